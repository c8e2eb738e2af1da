Command unit
============

Each port has one ``command_unit`` in the core domain. It opens exchanges from command blocks, supervises them while they run, builds their transport responses and closes them when the peer acknowledges the response. On a port reset it reports every exchange of the port on the back-end bus before the port is released.

The unit is built from four engines around its on-chip tables:

- the parser checks a block as it arrives and turns its descriptors into SRAM items in a buffer;
- the open engine runs beside the parse of the same block: it looks the tag up, allocates chunks, writes the list, opens the context and the tracker entry, and takes the block's verdict once the exchange is open, failed or dropped;
- the end engine takes the first end event of each exchange and queues its response;
- the close engine posts the status record and releases the exchange once the response is acknowledged.

The exchange record table holds what the unit must know about every tag of the port without an SRAM read. The response queue holds a copy of every response until the peer acknowledges it.

Files: ``rtl/cmd/command_unit.sv`` (engines and tables), ``command_parser.sv``, ``exchange_timer.sv``, ``command_hold.sv`` (shared output register), ``command_ram.sv`` (inferred block RAM). The list items sent to a lane are encoded by ``secded72`` from the walker folder.

Ports
-----

Every stream is valid/ready unless it says ``pulse``. A context index is ``{PORT, tag}``. Inputs that carry a context index use only its tag bits. Every valid and ready of the unit is a flip-flop or a gate of its own flip-flops, with no input of another unit in its logic, and ``port_rst`` is registered once on entry. The end event inputs (``event``, ``read_done``, ``read_fail``, ``stream_fail``) each land in a register of the unit, and none is taken while another is held, so events of different cycles keep their order.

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
     - ``ctx_open`` {``ctx``} (not driven, see below), ``ctx_close`` {``ctx``}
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
     - ``activity_valid`` pulse with ``activity_ctx``; ``stream_fail`` {``ctx``, ``status[3:0]``, ``command[5:0]``}; ``fence_tag[10:0]`` (out), the tag being closed, and ``fence_busy``, a frame of it still in the stream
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
2. entry stage: a command entry goes into two 64-entry tables (descriptor count in LUT RAM, byte count in a block RAM); a descriptor entry is mapped onto its command, checked, and written as a 64-bit SRAM descriptor (``first`` and ``last`` flags set) into the descriptor buffer, and every sixteenth one records its chunk's command index and stream offset;
3. check stage: when a command's last descriptor has passed, its summed block words are compared with its byte count, read from the block RAM in that cycle.

The result is taken three cycles after the last beat. The buffer holds the 256 descriptors of the largest legal block, ready to write, so the raw 643 words need not be kept. The parser tells the open engine when beat 0 (tag, direction, commands, byte count) and beat 1 (descriptor count) are in, and how many descriptors are in the buffer, so that the list can follow it cut through.

Checks
~~~~~~

The checks run in the order of the interface specification, and the first that fails decides the status. The duplicate tag is checked by the open engine against the record table as soon as beat 0 is in. An empty chunk grant gives ``RESOURCE`` only when the parser's checks pass, so the parser's status always goes first, as in the table.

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

A block with a bad verdict is dropped by clearing the parser, after the open engine has undone what it made ahead of the verdict (see below).

Open ahead of the verdict
~~~~~~~~~~~~~~~~~~~~~~~~~

The open engine starts with beat 0 of a block and works beside the parser. Only the record makes an exchange visible to the end, close and scan engines, so it is written last, and everything before it can be undone.

1. Look-up. The record of the tag is read in the cycle after beat 0 is in. A tag that is open with its response queued is read again (see Closing), a stale tag waits for its release, and an open tag drops the block. No look-up is made while the close engine or the release holds the tag.
2. Chunks. The first chunk is asked for in the cycle beat 0 is taken, since every list has one. The others are asked for only after a good verdict and good checks, so that a block that will not open holds at most one chunk of the pool that both ports share.
3. List. After a look-up that lets the block open, each chunk goes out as its index entry and then its descriptors, on the list port and, when the lane has room at the chunk's first beat, on the lane. A chunk waits up to 15 cycles for room in its lane, which is busy while it drops a list or loads a chunk, and then goes to the SRAM only. A beat goes as soon as its chunk is granted and its descriptor is in the buffer. The index entry of chunk 0 names command 0 at offset 0 and goes before the first descriptor is parsed. Lane beats pass through a four-entry queue (see Lane fill queue below), so the list port never waits for the lane.
4. Context and tracker. One context write of items 0 and 1 opens the context (item 1 all zero). That is what ``ctx_open`` does before an item-0 write, so ``ctx_open`` is not driven and the open takes one pass of the context pipeline instead of two. A write exchange also opens its tracker entry.
5. Commit. With the verdict good, the checks passed, every chunk granted and every request above accepted by its neighbour (lane beats only by the lane fill queue), the tag's timer entry is written in the cycle the last list beat leaves, armed for a write and disarmed for a read (see Exchange timeout). The record of a write is written in a later cycle. A read is started on the read stream after the timer entry and recorded after its start, so that a stop can never reach the read stream before its start. The verdict ready flip-flop is set in the cycle the record is written.

The timer entry and a failed block's record wait while an abort request or an expiry of the block's tag is held for the end engine. Both came before the open, so the end engine must take them first, find the tag closed and drop them (an abort is counted in ``DROPPED``).

"Accepted" means the neighbour's ready was seen with the unit's valid, not that the request entered the unit's output register. A data frame behind the block waits for the verdict in the port streams, so its context read always finds the context written.

.. list-table:: Undo before the verdict is taken
   :header-rows: 1

   * - Case
     - What is undone
     - Then
   * - bad verdict
     - ``ctx_close`` if the context was written, ``lane_drop`` if a lane beat went out, ``tracker_abort`` if the tracker was opened, every granted chunk freed
     - verdict taken, nothing counted
   * - good verdict, a check failed
     - the same
     - failed-open record and end event, as for any failed block
   * - empty chunk grant
     - the same, started at once
     - ``RESOURCE`` if the verdict and checks are good
   * - duplicate tag
     - the first chunk freed
     - verdict taken, counted in ``DROPPED`` if good
   * - port reset before the record
     - ``ctx_close`` and the frees (the lane and the tracker are cleared by the same port reset)
     - engine idle, the parser cleared

Work already in flight is waited for first: outstanding chunk grants, list beats in the pipeline and the lane fill queue, a context write in the output register and a tracker open. A lane takes a chunk from its index entry to its last descriptor and serves no drop in between, so a chunk that has started on the lane is finished, with whatever the descriptor buffer holds, before the drop. A port reset after the record is written leaves the exchange to the scan, like any open exchange.

.. list-table:: Hazards of the open ahead of the verdict
   :header-rows: 1

   * - Hazard
     - Guard
     - Test
   * - a data frame behind the block reads a context not yet written
     - the verdict waits for the context write to be accepted by the context unit
     - context unit holds the write off 20 cycles
   * - a reused tag meets its old exchange's ``ctx_close``, ``lane_drop`` or ``tracker_abort`` after the new open
     - no look-up while the close engine holds the tag, which it does until each of the three was accepted
     - each neighbour in turn holds the close request off 40 cycles while the reused block waits
   * - a reused tag's index entries are written before the old close has read them
     - the same
     - the same, with the pool model's double-free check
   * - a stale tag after a port reset
     - a stale record sends the block to wait for the tag's release
     - block for tag 2,047 right after the reset
   * - a block that will not open holds chunks another exchange needs
     - one chunk ahead of the verdict, undo at the first empty grant
     - pool of 2 chunks, a 3-chunk block with a bad verdict never holds more than 1
   * - an empty pool hides a malformed block
     - the parser's status goes first
     - empty pool and a count mismatch in one block
   * - an abort or end event for the tag while it opens
     - the record is written last, so the end engine finds the tag closed and an abort is counted in ``DROPPED``
     - abort sent while the context write is held off
   * - a close's lane drop reaches the lane ahead of a beat of the same context still in the lane fill queue, and the lane keeps a stale chunk
     - the close's drop waits until the queue and its output register are empty
     - the lane holds off the list of a write that fails at once, and the tag is then opened again
   * - a lane drop while the lane is part way through a chunk of the block, which the lane never finishes
     - the undo finishes the chunk on the lane first
     - bad verdict while the last chunk is still being written, with a lane model that fails a drop in the middle of a chunk
   * - a port reset in the middle of an open
     - the undo runs under the port reset and waits for a context write in flight
     - port reset 2, 5, 9, 14, 40 and 150 cycles after beat 0
   * - a duplicate's undo reaches the open exchange, which has the same context
     - the undo sends ``lane_drop`` only if the block filled the lane and ``tracker_abort`` only if it opened the tracker entry
     - the block sent again as soon as its verdict is taken, with one and 20 descriptors and with no lane room, then the first exchange ended ``GOOD``
   * - a read meets the armed timer entry of a write that last used its tag
     - the open disarms the entry of a read before it starts the read
     - a read open for 60 us after a write on its tag at a 16 us timeout
   * - an expiry or abort of the tag's last life, held for the end engine, ends the new exchange
     - the timer entry, and with it the record, waits until neither is held for the tag
     - the old entry's expiry, and an abort for the closed tag, held behind a read's stop answer while the tag opens

``make -f mk/cmd.mk test-cmd-guards`` removes each guard above in turn from a copy of the unit and checks that the testbench then fails with the message of its hazard.

List writing and its SRAM cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Per exchange of ``D`` descriptors in ``C = ceil(D / 16)`` chunks the SRAM sees ``2D + 2C`` word writes for the list and 4 for the context, and ``2(C - 1)`` word reads when the exchange is closed, because the first chunk's number is kept on chip. A one-block write costs 8 words written and none read. At 64-byte blocks the descriptor writes are 2 words per block, as in the SRAM budget of the specification.

Rate
~~~~

The specification's status budget has one-block exchanges arriving every 0.26 us, 23.4 core cycles. For a write that is the link time of a 40-byte command block and a 92-byte data frame, 14 beats at the core. The port streams hold the data frame until the block's verdict is taken, and the link holds each frame's successor until the frame's verdict is taken, so block ``n + 1`` reaches the parser 13 cycles after verdict ``n`` (1 for the dispatch count, 10 data beats, 1 for the data frame's verdict, 1 for the ``cmd_rx`` register). The loop per write is 13 cycles plus the time from the block's first beat to its verdict.

.. list-table:: Measured in the unit testbench, 200 one-block exchanges each, with the changes described here on base commit 0c6d0d1
   :header-rows: 1

   * - Case
     - First beat to verdict
     - Per exchange
   * - writes, next block 13 cycles after each verdict, neighbours ready
     - 9.0 cycles
     - 22.0 cycles (limit 23)
   * - reads back to back, neighbours ready
     - 11.0 cycles
     - 12.0 cycles (limit 20)
   * - writes, 25 % random stalls on every neighbour
     - 10.6 cycles
     - 23.6 cycles
   * - reads, 25 % random stalls
     - 13.2 cycles
     - 14.2 cycles

At commit 0c6d0d1 the open engine alone took 18 cycles after the parser's result, 25 from the first beat. Reads are two cycles slower than writes because a read is started before it is recorded. The chunk grant is taken as one cycle after the request with the neighbours ready, as the pool allocator gives it.

At the top level, ``make test-top TOP_FULL=one_block_exchanges`` sends 300 one-block writes and then 300 one-block reads (64-byte blocks) back to back on port A, and notes the rate from the first block to the last response. The front end sends at the link rate until the receive buffer's credits run out, so the figures are what the port drains. The cycles spent waiting on each neighbour were counted with a temporary probe in the unit, not kept in the repository.

.. list-table:: Top-level testbench, core cycles per one-block exchange
   :header-rows: 1

   * - Figure
     - Commit 0c6d0d1
     - With the changes described here
   * - writes, first block to last response
     - 91.5
     - 42.9
   * - reads, first block to last response
     - 91.6
     - 52.0
   * - per write: command unit idle, waiting for the next block behind the data frame
     - not measured
     - 16.1
   * - per write: tracker open waiting for the tracker
     - not measured
     - 7.9
   * - per write: lane fill waiting for the lane
     - not measured
     - 7.9
   * - per write: context write, chunk grant, list port
     - not measured
     - 3.3
   * - per read: ``read_start`` waiting for the read stream
     - not measured
     - 20.6

So the command unit's own path is now a small part of the top-level figure. The write rate is set by the tracker and the lane taking their requests and by the port streams' loop below, the read rate by the read stream. At base commit a3c0eca, with the changes of this note, the scenario reads no uncorrectable errors in ``ECC_COUNT``. The 3,000 it read before came from lists written past a busy lane, whose unwritten items past each chunk's count the chunk reader used to read, and it now reads only the descriptors an index entry counts. The closes no longer trail either: a temporary probe in the unit saw the last chunk freed 0.4 us after the last response, and the run also passes when the 100 us wait before the registers are read is taken out of a scratch copy of the scenario. The same run took 66.5 core cycles per write and 70.8 per read from the first block to the last response, against the 42.9 and 52.0 of the table, because the responses now trail the blocks (the last write response came 28 us after the last write block was sent, the last read response 67 us after the last read block). That run was not profiled.

We profiled the one-block scenarios again at base 31359d0 with the changes of the context cache note, first with the close without a fill alone and then with the two cycles taken out of an open that misses, in a scratch copy that put a 64-entry FIFO between ``read_start`` and the port streams (not kept). The FIFO filled in both runs, because the read stream itself took one start per 77 cycles.

.. list-table:: Top-level profile, port A, core cycles or share of the measuring window
   :header-rows: 1

   * - Figure
     - Close change alone
     - Both context changes
   * - ``small_io_writes``, cycles per exchange
     - 32.1
     - 32.1
   * - ``small_io_writes``, write stream waiting for its context read
     - 70.9 %
     - 25.5 %
   * - ``small_io_writes``, write stream's context requests stalled
     - 23.5 %
     - 0.0 %
   * - ``small_io_writes``, ``tracker_open`` stalled
     - 31.2 %
     - 43.9 %
   * - ``small_io_rate``, cycles per exchange
     - 35.3
     - 35.1
   * - ``small_io_rate``, ``read_start`` stalled at the FIFO output
     - 97.4 %
     - 94.8 %

In the design itself, without the FIFO, the scenarios' own figures moved as follows (``make test-top``'s recipe, seed 1, port A and port B):

.. list-table:: One-block exchanges at the top level, base 31359d0 and with the changes of the context cache note
   :header-rows: 1

   * - Figure
     - Base
     - With the changes
   * - ``small_io_writes``, exchanges per port (target 3.712 M/s)
     - 2.679 and 2.665 M/s
     - 2.947 and 3.009 M/s
   * - ``small_io_writes``, latest response after its last byte (4 us)
     - 15.8 and 16.2 us
     - 14.4 and 12.4 us
   * - ``small_io_rate``, exchanges per port (target 3.846 M/s)
     - 2.707 and 2.688 M/s
     - 2.768 and 2.785 M/s
   * - ``small_io_rate``, latest response after its last byte (4 us)
     - 18.5 and 19.2 us
     - 20.2 and 19.8 us

With the context unit out of the way, a write's loop is set by the tracker. The tracker serves one control at a time, between frames, and raises ready only when the control is done. The open of block ``n + 1`` therefore waits for the tracker to finish the data frame of exchange ``n``, whose processing starts only after that frame's verdict, and then for its own control. That gives 13 cycles for the data frame to pass, about 10 for the tracker's frame, about 5 for the open and 3 to commit, or 30 to 32. Two trials in the scratch copy changed nothing: raising ``tracker_open`` a cycle earlier, from the look-up (32.0 cycles), and leaving out the close's ``tracker_abort`` (32.1 cycles, ``tracker_open`` still stalled 25.5 %). The second looks safe, because a write exchange's tracker entry is complete, or aborted by the end engine, before its response is queued, but we did not check it further. Neither was kept. The unit's own path, 9 cycles from the first beat to the verdict, is not the limit, and the rest belongs to the port streams (see the next paragraph) and the tracker.

The tracker now accepts a control as soon as its control register is empty and carries it out before its next frame, in three cycles (see the block CRC units note, "Open and abort at the one-block rate"). ``tracker_open`` is then stalled 2.7 % of the window instead of 42.0 %, and ``small_io_writes`` takes 28.6 cycles an exchange instead of 33.0 (base c8337f6, seed 1, port A). The command unit is unchanged, and the close still sends ``tracker_abort`` for every write exchange, which costs the tracker three cycles. The loop is now set by the write stream's context read.

The loop above still serialises the engine with the port's stream. With the mix of one-block reads and writes that fills both links (2.65 writes and 3.76 reads per us), it needs 2.65 x 22 + 3.76 x 12 = 103 cycles per us of 90, so the port falls behind its link in that corner. The engine itself would need 2.65 x 10 + 3.76 x 12 = 72 cycles per us if the port streams let a data frame's beats pass while only its context read waits for the verdicts ahead of it.

We built that change in the port streams, with the stage keeping two context reads open, and took both out again. In the streams testbench's run 5, with each verdict held 10 cycles as the open takes it, 120 one-block writes took 15.3 cycles each against 29.3, but at the top level ``small_io_writes`` moved only from 30.1 to 29.6 cycles an exchange, because the context unit then held the write stream's reads, and ``r1_rate_128`` lost 13 % of its outbound rate at seed 1 (see the port streams note, One-block writes). The serialisation above therefore stays.

In ``r1_rate_64`` (64-byte blocks on all four streams) the inbound link is held 40.7 % of the window on port A at base 4dc3e68 with the changes of this note (418.8 and 426.0 MB/s against 450, ``make test-top-profile TOP_PROFILE=r1_rate_64``, seed 1). For 23.0 % of the window a command beat waits at the dispatch for the parser, which holds the next block until the current block's verdict, and a data frame behind a block waits for that verdict too (``dispatch.cmd_verdict`` is held 36.0 %). The open is in ``RUN`` 43.5 % of the window and writes 68 list items a block. Its list writes wait for the context unit's list port 17.9 % of the window and for the lane 5.7 %, so on the unit's side the list port, not the walkers, is the larger wait. The walkers' loops evaluate 26 to 31 % of the window, and the write stream holds their segments 19.5 %. Letting the parser take the next block while the list of the current one is written would need a second descriptor buffer (two EBR). It was not tried.

Lane fill queue
~~~~~~~~~~~~~~~

A lane takes the first beat of a chunk only once its manager has looked up the line and chosen a way, about ten cycles after that beat is offered. When the list writer sent each beat to the list port and the lane together, the commit of every block waited out that setup, and so did the next block, because the parser takes the next block only when the verdict is taken. Lane beats now go into a four-entry queue in LUT RAM, and the list port and the commit wait only for room in it. The lane's beats can therefore leave after the verdict is taken.

Two rules keep this safe:

- the undo waits until the queue is empty, as for any beat in flight, so that its ``lane_drop`` follows the chunk;
- the close's ``lane_drop`` also waits until the queue is empty, so that it never reaches the lane ahead of a beat of its own context.

A data frame that reaches the walker while its chunk is still in the queue misses and reads the chunk from the SRAM, where the list write was already accepted, and the lane discards the late fill as a duplicate. We did not count how often this happens. The lanes see the beats a cycle later than before.

We measured where each block's cycles go in ``latency_open_burst_64`` (seed 1, port A) with a temporary probe in a scratch copy of the unit, not kept. The link delivers the 64 blocks one every 9.9 core cycles.

.. list-table:: Core cycles a block, ``latency_open_burst_64``, seed 1, port A, mean of 64 blocks
   :header-rows: 1

   * - Step
     - Before
     - With the queue
   * - first beat to last beat
     - 5.9
     - 5.9
   * - last beat to the parser's result
     - 4.0
     - 4.0
   * - result to the last list beat leaving
     - 6.4 (4.8 of them the lane's setup)
     - 1.9
   * - to the commit, and the record write (0.9 and 0.8 waiting for the table)
     - 2.8
     - 2.6
   * - verdict taken to the next block's first beat
     - 1.0
     - 1.0
   * - first beat to the next first beat
     - 19.1
     - 14.3

The scenario's worst responses moved as follows (``make test-top-seeds``'s recipe, worst of ports A and B):

.. list-table:: Worst response after the last byte, ``latency_open_burst_64`` (limit 4 us)
   :header-rows: 1

   * - Seed
     - Before, A and B
     - With the queue, A and B
   * - 1
     - 7.51 us, 8.72 us
     - 1.35 us, 4.82 us
   * - 2
     - 7.12 us, 9.67 us
     - 3.78 us, 4.95 us
   * - 3
     - 1.28 us, 9.30 us
     - 1.28 us, 4.57 us

Port B still misses. Its front end sends the data of the newest blocks first, and the unit still checks a block in about 14 cycles against the link's 10, so the last of the 64 blocks is checked about 3 us after it arrived. A frame parked behind its own block waits for every block and parked frame ahead of it in the block queue (port streams note, Parked frames). On seed 1 the one frame of tag 1840 was sent at 85.05 us and parked, its block was checked at about 86.3 us, the blocks of the five newer tags and the frames parked for them were ahead of it in the queue, and its response left at 89.87 us. We did not trace the frame's release itself. The next steps are to let the parser take the next block while the current one commits (its descriptor buffer has room for a second bank in its two EBR) and to release a parked frame once its own block is checked. Neither was built.

The rate runs on seeds 1 to 3 move within their spread over seeds:

.. list-table:: Outbound MB/s, ports A and B (inbound meets 450 in every run, before and after)
   :header-rows: 1

   * - Run and seed
     - Before
     - With the queue
   * - ``r1_rate_64``, seed 1
     - 401.3, 376.4
     - 383.6, 400.7
   * - ``r1_rate_64``, seed 2
     - 391.8, 359.7
     - 380.6, 382.8
   * - ``r1_rate_64``, seed 3
     - 369.5, 380.9
     - 373.4, 361.8
   * - ``rate_64_both_12_reads``, seed 1
     - 323.0, 323.0
     - 361.7, 354.5
   * - ``rate_64_both_12_reads``, seed 2
     - 327.6, 333.1
     - 325.0, 323.4
   * - ``rate_64_both_12_reads``, seed 3
     - 332.3, 337.8
     - 351.5, 344.8

Port A of ``r1_rate_64`` is 2.1 % lower on the mean of the three seeds and port B 2.5 % higher. A queue with three usable entries gave 396.2 and 391.1 MB/s on that mean but lowered ``rate_64_both_12_reads``, and one of 16 entries lowered ``r1_rate_64`` to 360.8 and 339.9 MB/s on seed 1, so we kept four. The latency scenarios that bound this path still pass on seed 1: ``latency_start_interleaved`` 3.14 and 2.93 us (3.04 and 3.00 before), ``latency_block_burst`` 1.21 and 1.26 us (unchanged), ``latency_start_burst`` 2.90 and 2.97 us (2.98 and 3.05), ``open_burst_rounds`` 1.16 and 1.38 us (1.24 and 1.29) and ``latency_outbound_errors`` 1.84 us on port B (1.89).

Lane choice
~~~~~~~~~~~

The unit keeps the chunks held by each of its port's four lanes in four 16-bit counters, raised when an exchange opens and lowered when it closes. The lane with the fewest chunks is chosen, and on a tie the first of lanes 0, 2, 1 and 3, so that exchanges alternate between the port's two walkers. The choice is written into context item 0. ``lane_room`` of the chosen lane is sampled at the first beat of each chunk, after the wait of up to 15 cycles described above. A chunk that finds no room is written only to the SRAM, and the lane loads it on its first miss.

Supervising exchanges
---------------------

Exchange record table
~~~~~~~~~~~~~~~~~~~~~

A 2,048 x 15-bit table (two EBRs) holds, per tag: ``open``, ``ended``, ``queued``, ``live`` (context, list and lane in use), direction, generation, lane, chunk count and the reset period (``epoch``) in which the tag was opened. The ``open`` and ``queued`` columns are the open-exchange and response-queued bitmaps. Beside it, on the same port, a 2,048 x 15-bit table (two EBRs) holds the first chunk of each live exchange. Only the open writes it, so the other engines keep the narrow record. The generation is kept here, so a new one is made without an SRAM read. The table has one port, granted per cycle to initialization, the reset scan or the release, the close engine, the end engine and the open engine in that order. Its output is registered once more before any engine looks at it, because the block RAM's clock-to-output time (4.1 ns) followed by the arbiter did not fit at 120 MHz. After ``rst`` the unit clears the table in 2,048 cycles, with ``scan_busy`` high.

Ending an exchange
~~~~~~~~~~~~~~~~~~

End events come from the tracker (``event``), the read stream (``read_done``, ``read_fail``), the write stream (``stream_fail``, for a descriptor ECC error, a data frame on a read exchange or a frame with a bad byte count, naming the command that holds the frame's first byte or, past the byte count, the last command), abort requests (kind 4 on ``rx_prio``), the timeout sweep, and the open engine for failed blocks. One event is taken at a time, in that priority. The end engine reads the tag's record and ignores the event unless the exchange is open, not yet ended and not stale (see Port reset and clock loss), so the first end wins. An abort that ends nothing (the tag is not open, or its response is already queued) is counted in ``DROPPED``.

For a failure the engine then stops the exchange: ``tracker_abort`` for a write, ``read_stop`` for a read unless the read stream reported the failure itself. The read stream answers every stop with the sequence number of the exchange's last bulk frame, which goes into word 2 of the response, so the front end holds an aborted read's response behind its data as it does a good one's. The same answer, and ``read_fail``, give the words the read has sent in order from offset 0 (``read_stopped_sent``, ``read_fail_sent``). The failure is counted and logged (``{status, ctx, command}``) in the cycle its response is queued. A port reset can stop the engine after it has marked the exchange ended and before that cycle, and the reset scan then reports, counts and logs the exchange as ``LINK_LOST``.

The residual count is 0 for a good end. For a failure it is the exchange byte count (item 0, read through the context port) minus the bytes covered in order (item 1) for a write, or minus the bytes sent in order from the read stream's answer for a read. It is all ones when the exchange has no context or the context read reports an error.

Stale tracker events
~~~~~~~~~~~~~~~~~~~~

An event from the tracker that belongs to an earlier life of a tag must never reach the exchange that reopened it, because the end engine would take it as the new exchange's end. Such an event can exist when a commit of the context is running as the tracker accepts an abort (from a failure, a close or an undo). The tracker makes no event of the context valid after the acceptance, but one can already be in its output register, and one can wait in the unit's own input register while the end engine is busy. In the cycle ``tracker_abort`` is accepted the unit therefore:

- clears its input register if it holds an event of the aborted tag;
- drops an event of the aborted tag that it takes from the tracker in that cycle;
- marks an event of the aborted tag that the tracker offers but the unit does not take, and drops it when it is taken.

Every event dropped this way would have been ignored by the end engine at the time of the abort, since its exchange had already ended or was never recorded. Without the drop, such an event waiting in the input register while the end engine was held up was taken as the end of the reopened exchange (the testbench case below).

A stream failure of the tag waiting in the unit's input register is dropped in the cycle the close passes the write stream's fence. The fence has made sure that the stream's own output register holds none, so no failure of the old life is left after that cycle.

Exchange timeout
~~~~~~~~~~~~~~~~

Each tag has a 9-bit entry (one EBR): an armed bit and an 8-bit stamp of the time of its last activity. Time is counted in ticks of ``2^s`` microseconds, with ``s`` the smallest shift that makes ``EXCH_TIMEOUT`` at most 128 ticks, so the limit ``L = ceil(EXCH_TIMEOUT / 2^s)`` is at most 128 for every legal register value. Every open writes the entry of its tag before the record, armed with the current tick for a write and disarmed for a read, and every ``activity`` pulse (one per good data frame) re-arms it with the current tick. A close leaves the entry as it is. The entry of a closed write can therefore still be armed, and its expiry reaches the end engine, which ignores it because the tag is not open.

The sweep reads one entry a cycle through a four-stage pipeline (read, data, judge, act) that never stalls, so every tag is visited every 2,048 cycles (22.8 us). An armed entry whose age in ticks exceeds ``L`` is expired: its tag goes to the end engine as ``GAP`` and the entry is disarmed. Activity takes the write port whenever it is present. An entry written anywhere along the pipeline was just restarted and is left alone, so an exchange is never expired on a stale stamp. An entry that can't act because the write port or the output register is busy is judged again on the next lap. Because the sweep does not depend on the port being idle, an exchange times out however busy the port is.

In steady state an exchange is expired between ``EXCH_TIMEOUT`` and ``EXCH_TIMEOUT`` + 2 ticks + one lap, and one lap later for each time its act was blocked. The age never reaches 256 before the sweep sees it, because ``L + 2 + 22.8 us / 1 us`` is below 256.

A register write that changes the tick makes every stored stamp meaningless. Rather than re-stamp 2,048 entries against the activity traffic, the unit holds off every expiry for the new timeout plus 24 us. An exchange expired on an old stamp after that has been idle for at least the new timeout, so no expiry comes early. It can come up to 256 ticks late, once. A write that keeps the tick (the limit alone changes) applies at the next visit of each entry.

.. list-table:: Measured in the unit testbench, with the changes described here on base commit 0c6d0d1
   :header-rows: 1

   * - ``EXCH_TIMEOUT``
     - Tick
     - Expired after
   * - 16 us, four other exchanges active every 7 cycles
     - 1 us
     - 17.5 to 38.3 us over the runs of this change
   * - 300 us, set from 16 us while the exchanges were open
     - 4 us
     - 355.3 to 514.5 us over the runs of this change

The second figure depends on the phase of the old stamps against the new tick, which moves whenever the testbench's opens take a different number of cycles. The testbench checks it against the bound above, 300 us to 300 + 24 + 1,024 us and one lap.

Responses and the response queue
--------------------------------

The end engine pushes each response into a 512-entry queue (67 bits wide): tag, status, command, residual, sequence number and its valid bit, and direction. The sender reads the queue in order and sends three words on ``tx_prio``. Entries stay in the queue until ``tx_prio_acked``, which comes in the same order, so the oldest entry is always the one acknowledged. A full queue stops the end engine and, behind it, the event sources. The full flag is registered from a count of 511 or more, because the pointer subtraction in front of the table arbiter did not fit at 120 MHz. Only one entry is pushed per cycle, so all 512 entries are still used.

Closing
~~~~~~~

For each acknowledgement the close engine takes the oldest entry, posts its status record with bit 38 set if its status is not ``GOOD`` or ``STATUS_ALL`` is set at that moment, and clears the record (keeping the generation). For an exchange with a context it then requests ``ctx_close``. From the cycle the context unit accepts it, every later context read of the tag finds the exchange closed, and the write stream drops that frame. The engine then waits until ``fence_busy`` is low for its tag, which means that every frame of the tag that found the context open has been decided by the tracker, and that no failure report or item 1 write of the tag waits in the stream (see the port streams note, Close fence). Only then does it request ``lane_drop`` and, for a write, ``tracker_abort``, wait until each has been accepted by its neighbour, free the first chunk, whose number it read with the record, and read the index entry of each further chunk and free the chunk it names. A one-chunk exchange needs no SRAM read at close.

The release after a port reset, which skips the queue entry and the record read, closes 2,048 one-chunk exchanges in 22,240 cycles (10.9 each) with 25 % random stalls on the neighbours and in 20,500 cycles (10.0 each) with none. The fence costs two cycles a close when the stream holds no frame of the tag, because ``fence_busy`` is registered and the drop and abort now follow the context close. An acknowledgement close takes five cycles more for its queue entry and record. Acknowledgements go ahead of release closes in the close engine.

The open engine does not look a tag up while the close engine holds it, so a reopened tag never meets its own old close. Closes of other tags do not hold an open back. The front end may reuse a tag as soon as it has accepted the response, and the acknowledgement can reach the unit up to 1 us after the block that reuses the tag. Acknowledgements can also come in a batch of up to 32, which the close engine takes one at a time. A block whose tag is open with a response queued is therefore looked up again until its verdict is in and while any acknowledgement is waiting or being closed, and for 96 cycles after the later of the two, before it is dropped as a duplicate. The link trusts an H1 only once its frame has checked, so an acknowledgement in the block's own frame comes in 1 to 4 cycles after the block's verdict (rate runs at the top level). A block of 64 descriptors arrives over about 100 cycles at the link's rate, so a hold counted from its first beat would end before that acknowledgement. A batch of 32 one-chunk closes holds such a block for about 32 x 14 = 450 cycles (5 us). A block for a tag that is open with no response is dropped at once.

Port reset and clock loss
-------------------------

``port_rst`` is a level in the core domain, registered once on entry to the unit. The unit does not clear itself when it rises. It stops taking inputs, lets its engines finish their current work with the context unit (the port's own neighbours are in reset and are not waited for), processes acknowledgements that had already arrived, and then scans:

1. the response queue from the oldest unacknowledged entry: one record each, with the response's status, command, residual and direction, bit 38 clear;
2. the record table, one tag a cycle: every tag that is open in the current period with no queued response, ended or not, gets a ``LINK_LOST`` record (command 0, residual all ones, since the covered count would need an SRAM read), and is counted and logged.

Both passes read only on-chip memory. When the last record has been accepted on ``status``, the queue, the lane counters and the acknowledgement count are cleared, the period bit (``epoch``) toggles and ``scan_busy`` falls. ``scan_busy`` comes from a flip-flop. It is high from the second cycle after ``port_rst`` rises until then, and the supervisor holds the port in reset while it is high. The port reset sequencer passes through several states before it can release the core side, so the two cycles are covered.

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

.. list-table:: Measured in the unit testbench, 2,048 open exchanges, with the changes described here on base commit 0c6d0d1
   :header-rows: 1

   * - Records accepted
     - Last record after ``port_rst``
     - ``scan_busy`` high for
     - Every context and chunk released after the reset ended
   * - every cycle
     - 2,055 cycles, 22.8 us
     - 2,058 cycles, 22.9 us
     - 199.6 us
   * - every 2nd cycle (45 M/s, slower than one beat in two)
     - 4,103 cycles, 45.6 us
     - 4,106 cycles, 45.6 us
     - 200.7 us
   * - every 11th cycle (8.2 M/s, about one beat in 16)
     - 22,533 cycles, 250.4 us
     - 22,536 cycles, 250.4 us
     - 200.1 us

``scan_busy`` falls a cycle after the last record has left the unit's record FIFO, so the port can relock as soon as its records are out. The release that follows took about 18,000 cycles (200 us) for 2,048 one-chunk exchanges in every run, with 25 % random stalls on the neighbours (8.8 cycles a close). At base 31359d0 the second run has no stalls during the release and takes 16,404 cycles (182.3 us, 8.0 a close). At commit 0c6d0d1 it took 33,900 cycles, when each close still read its index entry. A block for tag 2,047 (the last in release order), sent as soon as ``port_rst`` fell, was held until its tag was released out of turn and taken 61 to 65 cycles after the reset ended. The release time has no bound in the specification. At the top level it is longer: in ``r11_clock_loss_2048`` at base a3c0eca, with the other port writing at full rate, a release close took 29.4 cycles, about 23 of them waiting for the context unit to take ``ctx_close``, so 2,048 closes took 669 us and were not finished when the scenario reads ``POOL_FREE`` 600 us after the relock. This was counted with a temporary probe in the unit. A later profile showed that the other port's traffic is not the main cause: the release closes tags in order while the cache holds only the last 1,024 contexts opened, so every close misses and goes through a write-back and a fill (29.2 cycles a close with the other port idle, 36.3 with it writing).

The context unit now closes a context that is not cached with one item write and no fill (see the context cache note, Close). At base 31359d0 with that change, ``r11_clock_loss_2048`` passes: the release closed its 2,048 exchanges in 30,590 core cycles (340 us) after ``port_rst`` fell, 14.0 cycles a close in steady state, with port B writing. That is within the bound of 1 ms for 2,048 exchanges with the other port at full rate. The figure was read from a temporary probe in a scratch copy, not kept in the repository. The close engine waits for ``ctx_close``, ``lane_drop`` and ``tracker_abort`` to be accepted in turn, which costs more than in the unit testbench (8.0 to 8.8 cycles a close), where the neighbours answer at once or after random stalls. An acknowledgement close takes the same path. A one-block exchange's context is nearly always still cached when it is acknowledged, so its close now takes one cycle of the context pipeline's decision stage instead of two, and a close that misses no longer evicts the context of an exchange still running.

Block RAM and timing
--------------------

.. list-table:: Memories per port
   :header-rows: 1

   * - Memory
     - Size
     - Mapped to
   * - exchange record table
     - 2,048 x 15
     - 2 DP16KD
   * - first chunk of each exchange
     - 2,048 x 15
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
   * - command byte counts, as words and a misfit bit
     - 64 x 24
     - 1 DP16KD
   * - command descriptor counts, chunk table, chunk numbers
     - 64 x 8, 16 x 36, 16 x 15
     - LUT RAM
   * - lane fill queue
     - 4 x 92
     - LUT RAM

No user of the block RAMs reads an address in the cycle it writes it, except the timeout sweep, which discards such a read because the entry was just restarted, and the parser's byte-count table, whose reads during the command entries are not used. The RAMs are therefore marked ``no_rw_check``, so that yosys builds no read-first logic around them. That logic had cost about 220 logic cells and 290 flip-flops.

The runs below are ``make -f mk/cmd.mk area-cmd`` (yosys ``synth_ecp5 -nowidelut``, then ``nextpnr-ecp5 --pack-only``) and ``make -f mk/cmd.mk time-cmd SEED=n`` (nextpnr-ecp5 out of context on the LFE5U-85F-8BG756 at 120 MHz, static placer).

.. list-table:: Cells after packing and fmax of ``clk``
   :header-rows: 1

   * - Figure
     - Commit 0c6d0d1
     - With the changes described here
   * - TRELLIS_COMB
     - 4,018
     - 4,139
   * - TRELLIS_FF
     - 1,875
     - 1,809
   * - TRELLIS_RAMW
     - 82
     - 86
   * - DP16KD
     - 7
     - 9
   * - fmax, seed 1
     - 121.7 MHz
     - 125.7 MHz
   * - fmax, seed 2
     - 122.4 MHz
     - 121.9 MHz

The two new EBRs hold the first chunk numbers. The open engine's new state, the registers of the end event inputs and the output flip-flops of the handshakes take what ``no_rw_check`` saved. Two paths set the margin on the way: the commit decision into the record table's write enable (the chunk count compare is now registered) and the descriptor-present compare into the descriptor buffer's read enable (now a count of descriptors ahead of the list writer). Before those two changes seed 2 reached 118.6 MHz.

With the gates on the undo's drop and abort requests (see Open ahead of the verdict), on base a3c0eca, the unit packs into 4,134 TRELLIS_COMB (4,139 at the base), 1,809 TRELLIS_FF, 86 TRELLIS_RAMW and 9 DP16KD, and reaches 122.8 MHz on seed 1 and 118.98 MHz on seed 2, against 125.68 and 121.88 MHz for the base. On both seeds the worst path runs from the table arbiter's scan and close requests through the end engine's grant into the response queue's write pointer enable, 76 % routing, and does not pass through the new gates.

With the drop of stale tracker events (see Stale tracker events), on base 4dc3e68, the unit packs into 4,197 TRELLIS_COMB, 1,821 TRELLIS_FF, 86 TRELLIS_RAMW and 9 DP16KD, against 4,164 and 1,809 for the base, and reaches 113.87 MHz on seed 1 and 120.8 MHz on seed 2. The base, synthesized and placed again with the same tools, reaches 123.26 and 125.52 MHz. On both seeds the worst path is again the table arbiter's scan request through the record table's write decision and the response queue's read address into the queue's write pointer or the record table's write data, with no cell of the new logic on it. A first version of the drop, which also looked at the cycle after the acceptance, reached 123.3 and 116.0 MHz. The figures of this unit move by up to 10 MHz with a change of a few cells, so the change is placement on that path and not a path of its own.

With the close fence, on base dc53e1c, the unit packs into 4,237 TRELLIS_COMB, 1,822 TRELLIS_FF, 86 TRELLIS_RAMW and 9 DP16KD, against 4,197 and 1,821 for the base packed again with the same tools. On seeds 1 to 4 it reaches 128.3, 117.4, 120.6 and 112.7 MHz, against 113.9, 120.8, 121.4 and 123.5 MHz for the base placed again. The seeds that miss 120 MHz have the worst path named above, from the table arbiter's scan request into the response queue's write pointer, with no cell of the fence on it. ``fence_tag`` is a register of its own, loaded with ``close_tag``. Driven from ``close_tag`` itself it gave 116.2, 113.9 and 113.5 MHz on seeds 1 to 3, with the same worst path and no cell of the fence on it, so we take the difference to be placement. On the tree of commit 45d3ccf, whose command unit is that of the close fence above, ``make -f mk/cmd.mk time-cmd`` gives 125.0 MHz on seed 1 and 124.9 MHz on seed 2.

At release commit 8e93245, with every open writing its tag's timer entry (see Open ahead of the verdict) and the hold of a reused tag counted from the block's verdict (see Closing), the unit packs into 4,312 TRELLIS_COMB, 1,868 TRELLIS_FF, 86 TRELLIS_RAMW and 9 DP16KD (4,288 and 1,868 at release 1.1). ``make -f mk/cmd.mk time-cmd`` reaches 123.8 MHz on seed 1 and 113.3 MHz on seed 2, against 118.6 and 117.8 MHz for release 1.1 placed with the same tools. The worst path of seed 2 is the one named above, from the table arbiter's scan request toward the read stop, with no cell of the new logic on it, and seed 2 misses 120 MHz (known issues in the README).

With the parser's byte counts in a block RAM (see the memory table), the unit packs into 3,994 TRELLIS_COMB, 1,836 TRELLIS_FF, 54 TRELLIS_RAMW and 10 DP16KD, against 4,312, 1,868, 86 and 9 at release commit 8e93245. It reaches 117.6, 128.4 and 114.3 MHz on seeds 1 to 3, against 123.8, 113.3 and 119.5 MHz for the release RTL placed with the same tools. A first version, with the 32-bit compare straight behind the block RAM, reached 107.0 MHz on seed 1 through a seven-level chain into the ``count_error`` enable. Storing word counts alone gave 102.7 MHz. The compare is now a tree of kept pieces, and ``count_error_command`` follows the checks until the first mismatch, so the compare drives only the flag. The worst paths of the final version do not pass through the parser. On seed 1 it runs from the parser's ``tag`` register through the first-chunk table's write enable, and on seed 3 from the table arbiter's scan request into the record table's write data. Seeds 1 and 3 miss 120 MHz, as seed 2 did before.

With the lane fill queue, the unit packs into 4,156 TRELLIS_COMB, 1,907 TRELLIS_FF, 77 TRELLIS_RAMW and 10 DP16KD, against 3,984, 1,836, 54 and 10 for its base packed with the same tools, so 172 logic cells a port, 344 for the two ports. The queue's 92-bit distributed RAM accounts for the 23 new TRELLIS_RAMW. We did not break the logic cells down further. ``make -f mk/cmd.mk time-cmd`` reaches 120.8, 118.99 and 125.4 MHz on seeds 1 to 3, against 120.6 and 125.5 MHz for the base on seeds 1 and 2. The worst path of seed 2 runs from the parser's ``tag`` register into the first-chunk table's write enable, 76 % routing, with no cell of the queue on it, and seed 2 misses 120 MHz.

Tests
-----

``make -f mk/cmd.mk test-cmd`` lints the unit, builds the Verilator testbench ``tests/cmd/tb_command_unit.sv`` and runs it. The neighbours are behavioural models with random stalls: the context unit (contexts, SRAM items, pool with double-free check), the walker port (lane fills checked through the SEC-DED decoder), the tracker, the read stream, the link's priority channel (acknowledgements in order, 32 outstanding) and the back-end's status input. The testbench checks every response and status record field against its own expectation, the SRAM list and index items and the lane fills item by item, the context items, and after each test that every context is closed and every chunk is back in the pool. At each verdict it checks that the context write, every list write and the tracker open of the block had already been accepted, and that the block's lane fills have left the unit within 200 cycles after it. The models fail on an open of a context or tracker entry that is already open, and on a lane fill of a context whose old list was not dropped.

The scenarios are: the one-block rate runs of the table above; good blocks of 1 to 64 commands and 1 to 256 descriptors, reads and writes, with and without lane room; each malformed case; a duplicate open tag, also sent right behind its own block; a bad verdict, then the same block good; pool exhaustion for a write and a read; the hazards of the open ahead of the verdict, listed with it; aborts of a write and a read (stop answered with a sequence number); a descriptor ECC failure followed by a late tracker failure that must be ignored; a close while the stream model still carries a frame of the tag, with a stream failure of that frame held while the end engine waits for a read's stop answer (no lane drop, close abort or reopen of the tag may come before the frame leaves, and the failure must not end the reopened exchange); a tracker event of a write ended by an abort request, taken while the end engine waits 1,500 cycles for a read's stop answer, during which the write is acknowledged, closed and its tag opened again (the new exchange must end only on its own event); read and tracker failures; aborts for closed tags; the timeout at 16 us under continuous activity of other exchanges (within 50 us, plus one lap for each lap on which the act was blocked) and after a scale change; a tag opened again after a write at a 16 us timeout, by a read that stays open for 60 us, by a write while the old entry's expiry is held behind a read's stop answer, and by a write while an abort request for the closed tag is held there (each new exchange must end only on its own event, and the held abort must be counted in ``DROPPED``); a port reset with unacknowledged responses and an open exchange, followed by a block in the first cycle after the reset; a port reset with 2,048 open exchanges at three record rates, the second one with no stalls on the neighbours during the release; a second port reset while most of 200 exchanges of the first are still waiting for their release; and a port reset that reaches the end engine as it marks a good write's end, and another while it reads the context for a read failure, each of which must be reported, counted and logged once as ``LINK_LOST``. With 2,048 exchanges the testbench checks that every record is out within 99 us of ``port_rst`` at the first two rates (the third is below the specified share and shows the miss), that ``scan_busy`` falls within 4 cycles of the last record, that a block for tag 2,047 sent right after the reset is taken only after its old context was closed and then opens with a correct list, and that every context is closed and the pool is back at its size before the opens, with a lane drop and, for a write, a tracker abort for every exchange released after ``port_rst`` fell.
The scenarios are: the one-block rate runs of the table above; good blocks of 1 to 64 commands and 1 to 256 descriptors, reads and writes, with and without lane room; each malformed case; a duplicate open tag, also sent right behind its own block; a bad verdict, then the same block good; pool exhaustion for a write and a read; the hazards of the open ahead of the verdict, listed with it; aborts of a write and a read (stop answered with a sequence number); a descriptor ECC failure followed by a late tracker failure that must be ignored; a close while the stream model still carries a frame of the tag, with a stream failure of that frame held while the end engine waits for a read's stop answer (no lane drop, close abort or reopen of the tag may come before the frame leaves, and the failure must not end the reopened exchange); a tracker event of a write ended by an abort request, taken while the end engine waits 1,500 cycles for a read's stop answer, during which the write is acknowledged, closed and its tag opened again (the new exchange must end only on its own event); read and tracker failures; aborts for closed tags; the timeout at 16 us under continuous activity of other exchanges and after a scale change; a port reset with unacknowledged responses and an open exchange, followed by a block in the first cycle after the reset; a port reset with 2,048 open exchanges at three record rates, the second one with no stalls on the neighbours during the release; a second port reset while most of 200 exchanges of the first are still waiting for their release; a port reset that reaches the end engine as it marks a good write's end, and another while it reads the context for a read failure, each of which must be reported, counted and logged once as ``LINK_LOST``; and a 128-descriptor block that reuses a tag whose acknowledgement comes 4 cycles after the block's verdict, which must open. With 2,048 exchanges the testbench checks that every record is out within 99 us of ``port_rst`` at the first two rates (the third is below the specified share and shows the miss), that ``scan_busy`` falls within 4 cycles of the last record, that a block for tag 2,047 sent right after the reset is taken only after its old context was closed and then opens with a correct list, and that every context is closed and the pool is back at its size before the opens, with a lane drop and, for a write, a tracker abort for every exchange released after ``port_rst`` fell.

``test-cmd-plant`` runs the testbench with a corrupted command byte count that it still expects to succeed, and passes only if the run fails on that response. ``test-cmd-guards`` (about 10 minutes, not part of ``test-cmd``) removes each guard of the open engine, its timer entry, the close fence, the close's wait for the lane fill queue and the drop of a held stream failure in turn from a copy of the unit, as listed in ``tests/cmd/guards.tsv``, and passes only if the testbench then fails with the message of the guard's hazard. All 20 guards are caught with the lane fill queue. The check that the lane fills leave the unit within 200 cycles of the verdict failed, as it should, on a scratch copy whose queue let beats out only when full.

Not covered here: the neighbours' real RTL, an SRAM error on an index read at close, a data frame or abort for a stale tag after the relock, and two ports sharing the pool.
