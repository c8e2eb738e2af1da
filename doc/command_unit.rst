Command unit
============

Each port has one ``command_unit`` in the core domain. It opens exchanges from command blocks, supervises them while they run, builds their transport responses and closes them when the peer acknowledges the response. On a port reset it reports every exchange of the port on the back-end bus before the port is released.

The unit is built from four engines around two on-chip tables:

- the parser checks a block as it arrives and turns its descriptors into SRAM items in a buffer;
- the open engine, after a good verdict, allocates chunks, writes the list, opens the context and starts the exchange;
- the end engine takes the first end event of each exchange and queues its response;
- the close engine posts the status record and releases the exchange once the response is acknowledged.

The exchange record table holds what the unit must know about every tag of the port without an SRAM read. The response queue holds a copy of every response until the peer acknowledges it.

Files: ``rtl/cmd/command_unit.sv`` (engines and tables), ``command_parser.sv``, ``exchange_timer.sv``, ``command_hold.sv`` (shared output register), ``command_ram.sv`` (inferred block RAM). The list items sent to a lane are encoded by ``secded72`` from the walker folder.

Ports
-----

Every stream is valid/ready unless it says ``pulse``. A context index is ``{PORT, tag}``. Inputs that carry a context index use only its tag bits.

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Peer
   * - common
     - ``clk``, ``rst``, ``port_rst``, ``scan_busy`` (out)
     - supervisor
   * - registers
     - ``exch_timeout_us[19:0]``, ``status_all``; pulses ``count_opened``, ``count_failed``, ``count_dropped``; ``log_valid`` pulse with ``log_status[3:0]``, ``log_ctx[11:0]``, ``log_command[5:0]``
     - register unit
   * - command blocks
     - ``cmd_rx`` {``data[63:0]``, ``words[1:0]``, ``sof``, ``eof``}, ``cmd_verdict`` {``good``}
     - port streams
   * - abort requests
     - ``rx_prio`` {``data[31:0]``, ``sof``, ``eof``}
     - link
   * - responses
     - ``tx_prio`` {``data[31:0]``, ``sof``, ``eof``, ``len[3:0]``}, ``tx_prio_acked`` pulse
     - link
   * - context port
     - ``ctx_req`` {``ctx``, ``write``, ``item_mask[7:0]``, ``wdata[255:0]``}, ``ctx_resp_valid`` pulse with ``rdata[255:0]``, ``error``
     - context unit
   * - context open and close
     - ``ctx_open`` {``ctx``}, ``ctx_close`` {``ctx``}
     - context unit
   * - pool
     - ``chunk_alloc`` (request, no fields), ``chunk_grant_valid`` pulse with ``chunk[14:0]``, ``empty``, one per request in order; ``chunk_free`` {``chunk[14:0]``}
     - context unit
   * - list
     - ``list_write`` {``address[18:0]`` (72-bit item), ``data[63:0]``}; ``index_read`` {``ctx``, ``entry[3:0]``}, ``index_data_valid`` pulse with ``data[63:0]``, ``error``, in order
     - context unit
   * - lanes
     - ``lane_room[3:0]``; ``lane_fill`` {``lane[1:0]``, ``ctx``, ``entry[3:0]``, ``sof``, ``eof``, ``data[71:0]``}; ``lane_drop`` {``lane[1:0]``, ``ctx``}
     - walker port
   * - tracker
     - ``tracker_open`` {``ctx``}, ``tracker_abort`` {``ctx``}, ``event`` {``ctx``, ``fail``, ``status[3:0]``, ``command[5:0]``}
     - write tracker
   * - write stream
     - ``activity_valid`` pulse with ``activity_ctx``; ``stream_fail`` {``ctx``, ``status[3:0]``, ``command[5:0]``}
     - port streams
   * - read stream
     - ``read_start`` {``ctx``, ``lane[1:0]``, ``bytes[31:0]``, ``descriptors_m1[7:0]``, ``generation[2:0]``}; ``read_done`` {``ctx``, ``seq[11:0]``}; ``read_fail`` {``ctx``, ``status[3:0]``, ``command[5:0]``, ``seq[11:0]``, ``seq_valid``}; ``read_stop`` {``ctx``}; ``read_stopped_valid`` pulse with ``seq[11:0]``, ``seq_valid``, one per ``read_stop`` in order
     - port streams
   * - status records
     - ``status`` {``data[63:0]``}, one beat each
     - back-end unit

Opening an exchange
-------------------

Parser pipeline
~~~~~~~~~~~~~~~

The block arrives cut-through, two words a beat. Word ``3 + 2e`` starts entry ``e`` in the upper half of beat ``1 + e`` and its second word is in the lower half of the next beat, so every beat from the third on completes exactly one command or descriptor entry. The parser therefore takes one beat a cycle in three stages:

1. beat stage: header fields from beats 0 and 1, and the entry completed by the beat;
2. entry stage: a command entry goes into a 64-entry table (descriptor count and byte count); a descriptor entry is mapped onto its command, checked, and written as a 64-bit SRAM descriptor (``first`` and ``last`` flags set) into the descriptor buffer, and every sixteenth one records its chunk's command index and stream offset;
3. check stage: when a command's last descriptor has passed, its summed block words are compared with its byte count.

The result is taken three cycles after the last beat. The buffer holds the 256 descriptors of the largest legal block, ready to write, so the raw 643 words need not be kept.

Checks
~~~~~~

The checks run in the order of the interface specification, and the first that fails decides the status. The duplicate tag is checked by the open engine against the record table after the verdict.

.. list-table::
   :header-rows: 1

   * - Check
     - Status
     - Command index
   * - tag already open on this port (including a queued, unacknowledged response)
     - none, block dropped and counted
     - \-
   * - payload words differ from 3 + 2 x commands + 2 x descriptors
     - ``FORMAT``
     - 0
   * - commands' descriptor counts do not add up
     - ``FORMAT``
     - 0
   * - a block shorter than 16 words
     - ``FORMAT``
     - that block's command
   * - a command's byte count differs from its blocks plus trailers
     - ``COUNT_MISMATCH``
     - the first such command
   * - command byte counts do not add up to the exchange byte count
     - ``COUNT_MISMATCH``
     - the last command
   * - a chunk grant comes back empty
     - ``RESOURCE``
     - 0

A block longer than 64 KB can't be expressed in the 14-bit length field, and the descriptor count field can't exceed 256, so the list limit can't be broken by a well-formed block. A failed block still opens its tag, because the interface counts the exchange open from the good verdict until its response is acknowledged. It gets no context, no chunks and no lane, and its residual count is its exchange byte count.

A block with a bad verdict is dropped by clearing the parser. Nothing was allocated or written for it, because allocation starts only after a good verdict.

List writing and its SRAM cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a good verdict the open engine requests all chunks of the list (one per 16 descriptors) back to back. If any grant is empty, the granted chunks are freed and the exchange fails with ``RESOURCE``. Nothing waits for pool space.

The list is then written chunk by chunk: the chunk's descriptors, then its index entry. The list port and the lane see the same beats in the same order, one beat a cycle, each from its own output register. Then the context is opened, items 0, 2 and 3 are written (item 3 holds the exchange byte count as the initial residual), the record is written, the exchange is armed for the timeout if it is a write, and ``tracker_open`` or ``read_start`` is issued. Only then is the verdict taken.

Per exchange of ``D`` descriptors in ``C = ceil(D / 16)`` chunks the SRAM sees ``2D + 2C`` word writes for the list and 6 for the context items, and ``2C`` word reads when the exchange is closed. A one-block write costs 10 words written and 2 read. At 64-byte blocks the descriptor writes are 2 words per block, as in the SRAM budget of the specification. The index reads at close are the only SRAM reads the unit needs in normal operation, besides the context read for the residual of a failed exchange.

The verdict is held until the exchange is open so that a data frame behind the block can't read a context that is not yet written. This requires that port streams start no frame behind a command block before that block's verdict has been taken. The open engine is busy 18 cycles for a one-block exchange with every neighbour ready (measured), and the parser adds the block's 4 beats and 3 cycles for its result. That is 25 cycles per exchange against the 23.4 cycles between one-block exchanges at the highest rate in the specification's status budget, a shortfall of about 7 %. The duplicate lookup and the chunk request can be moved ahead of the verdict to recover it.

Lane choice
~~~~~~~~~~~

The unit keeps the chunks held by each of its port's four lanes in four 16-bit counters, raised when an exchange opens and lowered when it closes. The lane with the fewest chunks is chosen, the lowest number on a tie, and is written into context item 0. ``lane_room`` of the chosen lane is sampled at the first beat of each chunk. A chunk that finds no room is written only to the SRAM, and the lane loads it on its first miss.

Supervising exchanges
---------------------

Exchange record table
~~~~~~~~~~~~~~~~~~~~~

A 2,048 x 15-bit table (two EBRs) holds, per tag: ``open``, ``ended``, ``queued``, ``live`` (context, list and lane in use), direction, generation, lane, chunk count and the reset period (``epoch``) in which the tag was opened. The ``open`` and ``queued`` columns are the open-exchange and response-queued bitmaps. The generation is kept here, so a new one is made without an SRAM read. The table has one port, granted per cycle to initialization, the reset scan or the release, the close engine, the end engine and the open engine in that order. Its output is registered once more before any engine looks at it, because the block RAM's clock-to-output time (4.1 ns) followed by the arbiter did not fit at 120 MHz. After ``rst`` the unit clears the table in 2,048 cycles, with ``scan_busy`` high.

Ending an exchange
~~~~~~~~~~~~~~~~~~

End events come from the tracker (``event``), the read stream (``read_done``, ``read_fail``), the write stream (``stream_fail``, for a descriptor ECC error or data on a read exchange), abort requests (kind 4 on ``rx_prio``), the timeout sweep, and the open engine for failed blocks. One event is taken at a time, in that priority. The end engine reads the tag's record and ignores the event unless the exchange is open, not yet ended and not stale (see Port reset and clock loss), so the first end wins. An abort that ends nothing (the tag is not open, or its response is already queued) is counted in ``DROPPED``.

For a failure the engine then counts it, logs ``{status, ctx, command}``, and stops the exchange: ``tracker_abort`` for a write, ``read_stop`` for a read unless the read stream reported the failure itself. The read stream answers every stop with the sequence number of the exchange's last bulk frame, which goes into word 2 of the response, so the front end holds an aborted read's response behind its data as it does a good one's.

The residual count is 0 for a good end. For a failure it is the exchange byte count (item 0) minus the bytes covered in order (item 1 for a write, item 4 bits [63:32] for a read), read through the context port. It is all ones when the exchange has no context or the read reports an error.

Exchange timeout
~~~~~~~~~~~~~~~~

Each tag has a 9-bit entry (one EBR): an armed bit and an 8-bit stamp of the time of its last activity. Time is counted in ticks of ``2^s`` microseconds, with ``s`` the smallest shift that makes ``EXCH_TIMEOUT`` at most 128 ticks, so the limit ``L = ceil(EXCH_TIMEOUT / 2^s)`` is at most 128 for every legal register value. Opening a write exchange arms it, every ``activity`` pulse (one per good data frame) re-arms it with the current tick, and read exchanges are never armed.

The sweep reads one entry a cycle through a four-stage pipeline (read, data, judge, act) that never stalls, so every tag is visited every 2,048 cycles (22.8 us). An armed entry whose age in ticks exceeds ``L`` is expired: its tag goes to the end engine as ``GAP`` and the entry is disarmed. Activity takes the write port whenever it is present. An entry written anywhere along the pipeline was just restarted and is left alone, so an exchange is never expired on a stale stamp. An entry that can't act because the write port or the output register is busy is judged again on the next lap. Because the sweep does not depend on the port being idle, an exchange times out however busy the port is.

In steady state an exchange is expired between ``EXCH_TIMEOUT`` and ``EXCH_TIMEOUT`` + 2 ticks + one lap, and one lap later for each time its act was blocked. The age never reaches 256 before the sweep sees it, because ``L + 2 + 22.8 us / 1 us`` is below 256.

A register write that changes the tick makes every stored stamp meaningless. Rather than re-stamp 2,048 entries against the activity traffic, the unit holds off every expiry for the new timeout plus 24 us. An exchange expired on an old stamp after that has been idle for at least the new timeout, so no expiry comes early. It can come up to 256 ticks late, once. A write that keeps the tick (the limit alone changes) applies at the next visit of each entry.

.. list-table:: Measured in the unit testbench
   :header-rows: 1

   * - ``EXCH_TIMEOUT``
     - Tick
     - Expired after
   * - 16 us, four other exchanges active every 7 cycles
     - 1 us
     - 19.8 us
   * - 300 us, set from 16 us while the exchanges were open
     - 4 us
     - 355.3 us

Responses and the response queue
--------------------------------

The end engine pushes each response into a 512-entry queue (67 bits wide): tag, status, command, residual, sequence number and its valid bit, and direction. The sender reads the queue in order and sends three words on ``tx_prio``. Entries stay in the queue until ``tx_prio_acked``, which comes in the same order, so the oldest entry is always the one acknowledged. A full queue stops the end engine and, behind it, the event sources. The full flag is registered from a count of 511 or more, because the pointer subtraction in front of the table arbiter did not fit at 120 MHz. Only one entry is pushed per cycle, so all 512 entries are still used.

Closing
~~~~~~~

For each acknowledgement the close engine takes the oldest entry, posts its status record with bit 38 set if its status is not ``GOOD`` or ``STATUS_ALL`` is set at that moment, clears the record (keeping the generation), and for an exchange with a context issues ``ctx_close``, ``lane_drop``, ``tracker_abort`` for a write, then reads each chunk index entry of the list and frees the chunk it names. The open engine waits while an acknowledgement is pending or an acknowledgement close is in progress, so a tag is free again exactly when its acknowledgement has been processed, and a reopened tag never meets its own old close. A release close after a port reset (below) holds back only a block for its own tag. Acknowledgements go ahead of release closes in the close engine, because a pending acknowledgement stops the open engine.

The front end may reuse a tag as soon as it has accepted the response, and the acknowledgement can reach the unit up to 1 us after the block that reuses the tag. A block whose tag is open with a response queued is therefore looked up again, for up to 90 cycles, before it is dropped as a duplicate. A block for a tag that is open with no response is dropped at once.

Port reset and clock loss
-------------------------

``port_rst`` is a level in the core domain. The unit does not clear itself when it rises. It stops taking inputs, lets its engines finish their current work with the context unit (the port's own neighbours are in reset and are not waited for), processes acknowledgements that had already arrived, and then scans:

1. the response queue from the oldest unacknowledged entry: one record each, with the response's status, command, residual and direction, bit 38 clear;
2. the record table, one tag a cycle: every tag that is open in the current period with no queued response gets a ``LINK_LOST`` record (command 0, residual all ones, since the covered count would need an SRAM read), and is counted and logged.

Both passes read only on-chip memory. When the last record has been accepted on ``status``, the queue, the lane counters and the acknowledgement count are cleared, the period bit (``epoch``) toggles and ``scan_busy`` falls. ``scan_busy`` is high from the cycle ``port_rst`` rises until then, and the supervisor holds the port in reset while it is high.

Every record still open from the earlier period is now stale. It has been reported but its exchange is not closed yet. A release then walks the table in tag order in the background, with the port running again. Each stale record is cleared and, if it has a context, handed to the close engine, which closes it like an acknowledgement (``ctx_close``, ``lane_drop``, ``tracker_abort`` for a write, index reads, chunk frees) without touching the lane counters. ``lane_drop`` and ``tracker_abort`` are skipped while ``port_rst`` is still high, since those neighbours are in reset.

Until its release, a stale tag is not open to the end engine, so a timeout, abort or other event for it is ignored (an abort is counted in ``DROPPED``). A command block for a stale tag waits, as one for a tag with an unacknowledged response does, but without a time limit. The open engine asks the release to take that tag next, out of turn, and opens the block once the tag's close has finished. Chunks and the context are therefore never reused before their close, and the index is read before the new list overwrites it.

A second port reset while the release is running stops the release after its current close. The table pass then reports only tags opened since the relock, and writes every stale record back with the current period, so that the release after this reset, which starts again from tag 0, closes it. This costs one table cycle per stale tag.

100 us budget
~~~~~~~~~~~~~

The worst case is 2,048 open exchanges. The scan makes at most one record per core cycle (90 M/s) and passes over the table in 2,048 cycles (22.8 us) while the records drain, so the output bus share decides the time.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - clock stopped to ``port_rst`` (watchdog)
     - 1.0 us
   * - engines finish: a 256-descriptor list (about 300 cycles) or a close with 16 index reads through the SRAM crossing (assumed 0.5 us each)
     - at most 8.0 us
   * - 2,048 records at one output beat in two, 133.33 MHz (66.7 M records/s)
     - 30.7 us
   * - total
     - 39.7 us, against 100 us

With the other port at full rate at 64-byte blocks, its writes, read requests and split headers take 66.6 M beats/s, and the records take the other 66.7 M, so both fit while the records drain.

The records need their share of one beat in two. Had they been held to the register replies' one beat in 16, 2,048 records would take 2,048 x 16 / 133.33 MHz = 245.8 us and miss 100 us, as the last row below shows.

.. list-table:: Measured in the unit testbench, 2,048 open exchanges
   :header-rows: 1

   * - Records accepted
     - Last record after ``port_rst``
     - ``scan_busy`` high for
     - Before the release ran in the background
   * - every cycle
     - 2,054 cycles, 22.8 us
     - 2,056 cycles, 22.8 us
     - 445 us
   * - every 2nd cycle (45 M/s, slower than one beat in two)
     - 4,101 cycles, 45.6 us
     - 4,103 cycles, 45.6 us
     - 468 us
   * - every 11th cycle (8.2 M/s, about one beat in 16)
     - 22,525 cycles, 250.3 us
     - 22,527 cycles, 250.3 us
     - 671 us

``scan_busy`` falls two cycles after the last record is accepted, so the port can relock as soon as its records are out. The release that follows took 33,900 cycles (377 us) for 2,048 one-chunk exchanges in every run, with index reads of 3 to 10 cycles' latency and 25 % random stalls on the neighbours. A block for tag 2,047 (the last in release order), sent as soon as ``port_rst`` fell, was held until its tag was released out of turn and taken 120 to 133 cycles after the reset ended. The release time has no bound in the specification.

Block RAM and timing
--------------------

.. list-table:: Memories per port
   :header-rows: 1

   * - Memory
     - Size
     - Mapped to
   * - exchange record table
     - 2,048 x 14
     - 2 DP16KD
   * - timeout stamps
     - 2,048 x 9
     - 1 DP16KD
   * - descriptor buffer
     - 256 x 64
     - 2 DP16KD
   * - response queue
     - 512 x 67
     - 2 DP16KD
   * - command table, chunk table
     - 64 x 40, 16 x 36
     - LUT RAM

The run below is ``make -f mk/cmd.mk time-cmd``: yosys ``synth_ecp5 -nowidelut``, then nextpnr-ecp5 out of context on the LFE5U-85F-8BG756 at 120 MHz (4/3 of the core clock), static placer, seed 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - LUT4 after synthesis (4,018 logic cells after packing, with carry and LUT RAM)
     - 2,582
   * - flip-flops
     - 1,875
   * - EBR (DP16KD)
     - 7
   * - LUT RAM (DPR16X4)
     - 82
   * - fmax, ``clk``
     - 121.7 MHz against 120 MHz

The margin is 1.4 %. Three paths were cut to get there, each a block RAM output (4.1 ns clock-to-output without its output register) feeding logic in the same cycle: the record table output is registered before the engines use it, the descriptor buffer output is registered before the SEC-DED encoder, and the command table moved to LUT RAM. The run before the last change, on the end-of-block checks, reached 119.95 MHz. The background release first reached 119.2 MHz (a stale check in front of the table arbiter), then 118.0 and 119.7 MHz (the response queue full flag in front of it), and 121.7 MHz once the restamp, the release's table address and the full flag were taken from registers. Only seed 1 was run.

Tests
-----

``make -f mk/cmd.mk test-cmd`` lints the unit, builds the Verilator testbench ``tests/cmd/tb_command_unit.sv`` and runs it. The neighbours are behavioural models with random stalls: the context unit (contexts, SRAM items, pool with double-free check), the walker port (lane fills checked through the SEC-DED decoder), the tracker, the read stream, the link's priority channel (acknowledgements in order, 32 outstanding) and the back-end's status input. The testbench checks every response and status record field against its own expectation, the SRAM list and index items and the lane fills item by item, the context items, and after each test that every context is closed and every chunk is back in the pool.

The scenarios are: good blocks of 1 to 64 commands and 1 to 256 descriptors, reads and writes, with and without lane room; each malformed case; a duplicate open tag; a bad verdict, then the same block good; pool exhaustion for a write and a read; aborts of a write and a read (stop answered with a sequence number); a descriptor ECC failure followed by a late tracker failure that must be ignored; read and tracker failures; aborts for closed tags; the timeout at 16 us under continuous activity of other exchanges and after a scale change; a port reset with unacknowledged responses and an open exchange, followed by a block in the first cycle after the reset; a port reset with 2,048 open exchanges at three record rates; and a second port reset while 197 of 200 exchanges of the first are still waiting for their release. With 2,048 exchanges the testbench checks that every record is out within 99 us of ``port_rst`` at the first two rates (the third is below the specified share and shows the miss), that ``scan_busy`` falls within 4 cycles of the last record, that a block for tag 2,047 sent right after the reset is taken only after its old context was closed and then opens with a correct list, and that every context is closed and the pool is back at its size before the opens, with a lane drop and, for a write, a tracker abort for every exchange released after ``port_rst`` fell. ``test-cmd-plant`` runs the testbench with a corrupted command byte count that it still expects to succeed, and passes only if the run fails on that response.

Not covered here: the neighbours' real RTL, an SRAM error on an index read at close, a port reset in the middle of an open (the state machine handles it, but no test places the reset there), and a data frame or abort for a stale tag after the relock.
