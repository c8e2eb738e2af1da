Port streams
============

Each port has one ``port_streams`` unit in the core domain (90 MHz). It holds three parts: the ingress dispatch, which splits inbound bulk frames by payload kind, the write stream, which turns data frames into tracker segments and back-end writes, and the read stream, which fetches read data into the port's staging slots and sends it out in data frames. The unit has no clock crossing of its own. Every interface is a valid/ready stream in the core domain, except the slot levels and release pulses of the read staging.

We built the unit with these sizes:

.. list-table::
   :header-rows: 1

   * - Structure
     - Size
     - Reason
   * - data frames in flight (dispatch to commit)
     - 16
     - one link window of frames
   * - frames between context read and commit
     - 4
     - bounds the coverage history
   * - inbound data queue
     - 64 beats
     - lets the context read and map of the next frame overlap the cut of the current one
   * - segment queue, write header queue
     - 32, 16
     - an open write spans at most 7 segments
   * - merged write
     - at most 4 data segments
     - keeps the cutter close behind the walker (see Merging)
   * - active read exchanges
     - 64
     - the specification's interleave limit
   * - staging slots
     - 4 of 1,024 bytes
     - owned by the back-end, one read each

Ingress dispatch
----------------

The first payload word of a frame names its kind. Command blocks (kind 1) pass through to ``cmd_rx`` beat by beat, and data frames (kind 2) go to the write stream. Frames of any other kind are consumed, and one with a good verdict pulses ``count_kind_dropped``. The class of every frame is queued at its first beat, and each verdict on ``rx_verdict`` is routed by the head of that queue, so ``cmd_verdict`` sees the verdicts of command blocks only and in order.

For a data frame the dispatch extracts the header (tag, last flag, offset and byte count) from payload words 0 to 2 and writes the data words to the write stream's data queue. Payload word 3 is in the upper half of the second beat, so data enters the queue one word off its beat boundary. At most 16 data frames are in flight, counted from their first beat to their commit.

Write stream
------------

The write stream is a pipeline of four stages joined by queues.

1. The context stage reads context items 0 to 3 for ``{port, tag}`` and decides what happens to the frame (table below).
2. A mapped frame goes to the walker port as a ``map`` request. Only one map is outstanding, so that the next frame of the same exchange can take the hint where the previous one ended.
3. The planner takes the segments, decides which data segments merge into one write, and queues the segments and the write headers.
4. The cutter sends ``frame_begin`` to the tracker, then cuts the frame's data along the segments into tracker beats and staging beats. The commit stage pairs each frame with its link verdict.

.. list-table:: Context stage decisions (the event is reported only if the link verdict is good)
   :header-rows: 1

   * - Context
     - Frame
     - Event
   * - uncorrectable error on the context read
     - dropped
     - ``write_fail`` ``DESCRIPTOR_ECC``
   * - not open, or failed (item 2 bit 10)
     - dropped
     - ``count_dropped``
   * - read exchange
     - dropped
     - ``write_fail`` ``COUNT_MISMATCH``
   * - open write exchange, byte count 0, above 2,048, not a multiple of 4, or frame shorter than its header
     - dropped
     - ``write_fail`` ``COUNT_MISMATCH``
   * - open write exchange
     - mapped
     - at commit, see below

Data cutter
~~~~~~~~~~~

Segments start and end on any word, and the data queue holds beats aligned to the frame. The cutter realigns them through a four-word buffer: every cycle it takes up to two words of the current segment from the front of the buffer and appends the next queue entry behind what remains. The data queue has a register stage at its output, so the buffer is fed from flip-flops. A tracker beat always carries words ``2k`` and ``2k + 1`` of its segment, so every segment is packed from its first word. The segment being cut is held in registers with flags for "two or more words left" and "at most two left", so that the take decision depends on registers only.

Staging beats are the same words. A write begins with its header beat (class 1, length in words minus 1, context, cache address), followed by the data packed from its first word. A single word in a last beat has zero in its upper half.

Merging
~~~~~~~

The planner merges a data segment into the open write when its cache address continues the write, both lie in the same frame, the write so far has an even number of words and holds fewer than four data segments. The trailer between two merged blocks goes to the tracker only, because trailers are not written to the cache. The even-length rule keeps each segment's beats identical on both outputs, and blocks of an odd word count therefore never merge. The four-segment limit bounds how long the cutter waits for a write to close: a write's header needs its length, which is known only when the write closes, so a whole-frame merge of 30 small blocks would hold the first data back by about 120 cycles.

The planner spends two cycles on each segment. It registers the merge decision (a 36-bit address compare) in the first and writes its queues in the second. The walker delivers at most one segment every second cycle, so this costs no rate. A data segment that does not continue the open write closes it one cycle ahead. A write also closes at the frame's last segment, at an odd length and at four segments. When the walker reports an error, the planner closes the open write, queues a zero-length end marker and discards the rest of the map.

Verdict path
~~~~~~~~~~~~

Nothing of a frame is committed before its link verdict. The commit stage takes the frames in order and applies these rules:

- The verdict goes to the tracker and to the staging for every mapped frame. It is good only if the link verdict is good and the frame was not forced bad. A frame is forced bad by a walker error, or when its data ends before or after its byte count (``COUNT_MISMATCH``).
- The tracker gets ``frame_begin`` before the frame's segments, and the frame's verdict only after its last beat has been taken. Segments of the next frame can pass the verdict, as the tracker allows.
- A frame's first staging beat waits until the staging verdict of the previous mapped frame has been taken. A staging verdict therefore applies to every write received since the previous one, and the staging needs no frame numbers.
- After a good verdict the stage writes context item 1 and sends ``activity(ctx)``.
- The tracker and staging outputs pass through two-register buffers, and the commit waits on registered valid flags only, so a ready from outside never reaches the cutter or the commit in the same cycle.

Item 1 holds the hint (descriptor and its stream offset in words, 24 bits, enough for the 256-descriptor list limit) and the bytes covered in order from offset 0. A frame advances the covered count when it starts at or below it and ends beyond it. The base is the newest of the last four commits of the same exchange, or the value read at the context stage. The count is exact for frames in order. Frames that arrive out of order leave it short of the true figure (see Open points).

The commit takes two cycles, one to hold the entry with its coverage base and one to fire, so the 32-bit compares and the history lookup are in different cycles.

Read stream
-----------

``read_start`` allocates one of 64 exchange entries and reads context item 0 for the generation. The entries are held in distributed RAM (the per-entry valid and tag bits in flip-flops for the stop match), which keeps the unit out of the block RAM that the walker lanes need. The free entry is searched one cycle ahead, and no start is taken in the cycle after an allocation. The entry keeps the tag, generation, lane, descriptor count, total stream words, the next descriptor and the words of it already requested. The read stream writes no context items; items 4 and 5 stay unused because the 64 active exchanges live on chip and the running CRC lives in ``read_crc``.

Scheduler
~~~~~~~~~

When a slot is free, the scheduler picks the next requesting exchange after the one served last (round robin over the 64), fetches its next descriptor with a walker ``next`` request and builds one read:

- The frame budget is 256 words (1,024 bytes) of data and trailers.
- The rest of the current block is taken with its trailer if it fits. Otherwise 256 data words are taken, or 255 when exactly 256 remain, because a frame never ends between a block's last data word and its trailer.
- After a whole block, the next descriptor is fetched. It is merged when its cache address continues the read, its length equals that of the blocks merged before, and it fits whole with its trailer. A descriptor that does not merge is fetched again for the next read.
- The read request carries the tag ``{ctx, generation, slot}``, the cache address and the data length in words minus 1.

At the last descriptor the stream offset where it ends must equal the exchange byte count, and the walker's last flag must agree with the descriptor count. Either mismatch ends the exchange with ``read_fail`` ``COUNT_MISMATCH``, and a descriptor ECC error with ``DESCRIPTOR_ECC``.

Sender
~~~~~~

A slot can be sent when the back-end reports it full and no older slot of the same exchange is still reserved. An age matrix over the four slots keeps that order, so the data of each exchange leaves in offset order whatever order the responses return in. The sender takes sendable slots round robin and builds one data frame per slot:

1. Header words: kind 2, last flag, tag, offset in bytes and byte count, with ``len`` = 3 + the frame's words.
2. Data read from the slot (up to four beats in flight), realigned through a four-word buffer and passed at two words a cycle to ``tx_bulk`` and to ``read_crc``. A beat to ``read_crc`` never spans two blocks, and it carries ``first`` and ``last`` flags for the block.
3. After the last data word of a block the sender waits for ``rc_trailer`` and inserts it as the next word.

The choice of slot is registered and used in the following cycle. The outputs to ``tx_bulk`` and ``read_crc`` pass through two-register buffers, so that no ready from outside reaches the sender's logic in the same cycle. The slot is released as soon as its data has been read. When the frame's last beat has moved on ``tx_bulk`` and the frame ends the exchange, ``read_done`` reports the bulk sequence number taken when its first beat moved.

Stop and failures
~~~~~~~~~~~~~~~~~

``stop(ctx)`` is matched against the 64 tags in one cycle and applied in the next. It clears the entry, and every slot still waiting for that exchange is released within two further cycles, so the back-end treats late responses as stale. The sender checks the table once more before it takes a slot, so no frame of a stopped exchange starts after the stop has been applied. A frame already on ``tx_bulk`` finishes, and no ``read_done`` follows. A stop for an exchange whose start is still waiting cancels that start. A response flagged with a parity error ends its exchange with ``read_fail`` ``BLOCK_CRC`` when the slot comes up for sending.

Line rate
---------

At 64-byte blocks a block with its trailer is 68 bytes, and 3.6 Gb/s carries one every 151 ns, which is 13.6 core cycles. The cutter spends 8 cycles on the data, 1 on the trailer and 1 on the write header, so 10 cycles a block. The walker produces two segments a block at one step per two cycles, which is 4 cycles. The read sender spends 8 cycles on the data and 1 on the trailer.

The testbench's rate runs measured these figures, with every neighbour ready and the walker model stepping every second cycle:

.. list-table:: Rate runs (``tb_port_streams +rate=N``)
   :header-rows: 1

   * - Run
     - Write stream
     - Read stream
   * - 1: 2,048-byte frames, contiguous 64-byte read blocks
     - 6.66 bytes a cycle (4.79 Gb/s)
     - 6.46 bytes a cycle (4.65 Gb/s)
   * - 2: 160-byte frames, scattered 64-byte read blocks
     - 5.35 bytes a cycle (3.85 Gb/s)
     - 3.51 bytes a cycle (2.53 Gb/s)
   * - 3: run 1 with the inbound beats paced at the link's 4 Gb/s
     - 5.50 bytes a cycle, source-limited
     - 6.46 bytes a cycle

The write stream keeps up with 160-byte frames, whose payload the link delivers at 3.48 Gb/s. The read stream does not reach line rate with scattered 64-byte blocks: each block is a read of its own into one of four slots, and with the model's 40-cycle response time the slots turn over too slowly. The link's framing of 68-byte frames would limit that case anyway.

Status budget
-------------

For review finding R3 the write stream's share of the path from a last frame's final byte to its response is the time from the frame's last beat on ``rx_bulk`` to its verdicts on ``tk_verdict`` and ``bw_verdict``. In rate run 3 (2,048-byte frames of 64-byte blocks, paced at link rate) the longest such time was 10 cycles (111 ns), provided the link's verdict is present when the cutter finishes the frame. The cutter stays ahead of the link, because it moves 6.66 bytes a cycle against the link's 5.56.

A 1,024-byte read frame in progress delays the response only on the link's transmitter. The sender starts a frame only when its slot is full, and then moves two words a cycle with at most one cycle of waiting for each trailer, which is faster than the link takes them. The frame therefore occupies the transmitter for the link's own 2.1 us and no longer. A status record or response never waits on the read stream itself.

Timing
------

``make -f mk/stream.mk time-stream`` synthesizes ``port_streams`` alone and places and routes it out of context at 120 MHz on the LFE5U-85F, grade 8.

The last run (nextpnr 0.11.1, yosys 0.69, default seed, ``--placer static``) reached 103.9 MHz, below the 120 MHz target and above the 90 MHz clock.

.. list-table:: ``port_streams``, one port
   :header-rows: 1

   * - LUT4
     - CCU2C
     - Flip-flops
     - Distributed RAM (DPR16X4)
     - EBR
     - fmax
   * - 6,121
     - 399
     - 4,968
     - 294
     - 0
     - 103.9 MHz (target 120)

The unit started at 39.9 MHz. Each run below fixed the worst path that nextpnr reported and the endpoints grouped from its detailed report.

.. list-table:: Timing runs
   :header-rows: 1

   * - fmax
     - Worst path
     - Fix for the next run
   * - 39.9 MHz
     - round-robin pick over 64 exchanges, written as a loop, became a 64-LUT chain
     - two-level find-first-set
   * - 81.0 MHz
     - commit: history lookup, then 32-bit compares, into the context write data
     - commit split into hold and fire cycles
   * - 78.5 to 80.7 MHz
     - sender pick of a slot, table allocation, the stop match and the outside readies feeding the cutter and sender
     - registered slot choice, allocation one cycle ahead, stop applied a cycle after its match, two-entry output buffers
   * - 92.6 MHz
     - planner: 36-bit address compare into the write queue
     - merge decision registered, planner at two cycles a segment
   * - 97.4 MHz
     - dispatch room checks on queue pointers, rotating pick mask
     - registered spare-room flags, mask from the registered index
   * - 103.9 MHz
     - ``tx_bulk_ready`` into the output buffer enables, ``rx_verdict`` into the class queue, the cutter's take into the realignment buffer (9.4 ns)
     - not done (see Open points)

The paths that start at a port (``tx_bulk_ready``, ``rx_verdict_valid``) are partly an artefact of timing the unit out of context, where the ports have no placement. The realignment buffer path is real: it runs from the buffer count through the take decision to the shifted words.

Interfaces
----------

Signal names are those of ``rtl/stream/port_streams.sv``. Every stream has ``*_valid`` and ``*_ready``. The read staging signals ``slot_full``, ``slot_error`` (levels, one bit a slot) and ``slot_release`` (a one-cycle pulse a slot) have no handshake, and ``slot_rd_data_valid`` returns slot reads in order without backpressure. The unit limits slot reads in flight to four.

.. list-table::
   :header-rows: 1

   * - Interface
     - Direction
     - Fields
   * - ``rx_bulk``, ``rx_verdict``
     - from the link
     - ``data[63:0]``, ``words[1:0]``, ``sof``, ``eof``; ``good``
   * - ``tx_bulk``
     - to the link
     - ``data[63:0]``, ``words[1:0]``, ``sof``, ``eof``, ``len[9:0]``; ``tx_bulk_seq_valid``, ``tx_bulk_seq[11:0]`` back
   * - ``cmd_rx``, ``cmd_verdict``
     - to the command unit
     - as ``rx_bulk`` and ``rx_verdict``
   * - ``read_start``
     - from the command unit
     - ``ctx[11:0]``, ``lane[1:0]``, ``bytes[31:0]``, ``descriptors[7:0]`` (count minus 1)
   * - ``stop``
     - from the command unit
     - ``ctx[11:0]``
   * - ``read_done``, ``read_fail``
     - to the command unit
     - ``ctx[11:0]``, ``seq[11:0]``; ``ctx[11:0]``, ``status[3:0]``, ``command[5:0]``
   * - ``write_fail``, ``activity``
     - to the command unit
     - ``ctx[11:0]``, ``status[3:0]``, ``command[5:0]``; ``ctx[11:0]``
   * - ``count_dropped``, ``count_kind_dropped``
     - to the register unit
     - one-cycle strobes
   * - ``wctx_req``, ``wctx_rsp``; ``rctx_req``, ``rctx_rsp``
     - context ports
     - ``ctx[11:0]``, ``write``, ``item_mask[7:0]``, ``wdata[255:0]``; ``rdata[255:0]``, ``error``
   * - ``map``
     - to the walker port
     - ``ctx[11:0]``, ``lane[1:0]``, ``offset[31:0]``, ``bytes[11:0]``, ``hint_desc[7:0]``, ``hint_offset[29:0]``
   * - ``seg``
     - from the walker port
     - ``block[7:0]``, ``command[5:0]``, ``address[35:0]``, ``block_words[14:0]``, ``start[14:0]``, ``words[9:0]``, ``trailer``, ``last``, ``error[1:0]``, ``hint_desc[7:0]``, ``hint_offset[29:0]``
   * - ``next``, ``desc``
     - walker port
     - ``ctx[11:0]``, ``lane[1:0]``, ``block[7:0]``; ``address[35:0]``, ``block_words[14:0]``, ``offset[29:0]`` (words), ``command[5:0]``, ``last``, ``error[1:0]``
   * - ``tk_begin``
     - to the write tracker
     - ``ctx[11:0]``, ``offset[31:0]``, ``bytes[11:0]``, ``last``, ``total[31:0]``
   * - ``tk_seg``
     - to the write tracker
     - segment fields as ``seg`` plus ``ctx[11:0]``, then ``data[63:0]``, ``beat_words[1:0]``, ``end`` (last beat of the segment)
   * - ``tk_verdict``
     - to the write tracker
     - ``good``
   * - ``rc``, ``rc_trailer``
     - read CRC
     - ``exchange[5:0]``, ``data[63:0]``, ``words[1:0]``, ``first``, ``last``; ``trailer[31:0]`` back, one per ``last`` beat, in order
   * - ``bw``, ``bw_verdict``
     - to the back-end write staging
     - ``data[63:0]``, ``header``, ``end``; ``good``
   * - ``rd_req``
     - to the back-end
     - ``tag[16:0]``, ``address[35:0]``, ``words_minus_1[7:0]``
   * - ``slot_rd``, ``slot_rd_data``
     - back-end read staging
     - ``slot[1:0]``, ``beat[6:0]``; ``data[63:0]``

The back-end binds a slot to the tag when it accepts ``rd_req``, clears the slot's reservation and fill state on ``slot_release`` (a fill in progress becomes stale), and drops ``slot_full`` in the cycle after a release.

What was run
------------

``make -f mk/stream.mk test-stream`` runs the lint, eight random seeds of the full scenario, a port reset in mid-traffic followed by a second scenario, the three rate runs, and a run with one wrong trailer planted in the ``read_crc`` model, which must fail. The testbench checks every tracker segment word against the stream, every cache word written exactly once with its value, the hint in item 1, the events and counters, every outbound frame word including the trailers, the order of offsets, ``read_done`` with its sequence number, the slot releases, and that during the port reset no input is ready and no output valid. It also fails when the scenario did not produce a merged write, a merged read, a frame starting in a trailer, a response returned ahead of an earlier one, a stop with a read outstanding, or 64 read exchanges active at once.

The neighbours are behavioural models written from the microarchitecture. The unit has not been run against the real walker, tracker, context unit, link or back-end.

Open points
-----------

- The covered byte count in context item 1 is short for exchanges whose frames arrive out of order. The tracker holds the exact figure; we propose that its ``frame_committed`` carry the exchange's in-order coverage, which the write stream would then store.
- Item 1 of a reopened context still holds the previous exchange's hint and coverage. The command unit or ``ctx_open`` should clear it. The hint bypass inside the write stream is qualified by the generation and is safe.
- Scattered 64-byte read blocks do not reach line rate (rate run 2).
- The unit closes at 103.9 MHz, not at the 120 MHz target. The next step is a registered take count for the realignment buffer (the buffer would then move at most two words behind the decision), and timing it inside the top level, where the ports have real drivers.
- One port's unit takes about 6,100 LUT4 and 5,000 flip-flops. The requirements' unit table has no line for the port streams, so the two copies are not in the 48,000-LUT estimate.
