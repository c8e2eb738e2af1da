Port streams
============

Each port has one ``port_streams`` unit in the core domain (90 MHz). It holds three parts: the ingress dispatch, which splits inbound bulk frames by payload kind, the write stream, which turns data frames into tracker segments and back-end writes, and the read stream, which fetches read data into the port's staging slots and sends it out in data frames. The unit has no clock crossing of its own. Every interface is a valid/ready stream in the core domain, except the read staging's completions and read data, which have no backpressure.

The dispatch and the write stream take the port reset from one register in ``port_streams``, and every handshake output of theirs comes from a register that this reset clears, except the two named under Verdict path. Their valids and readies are therefore low from the third cycle of ``port_rst`` until at least the second cycle after it ends. Inputs from the link, the walker and the context unit enter a two-register buffer, a queue or a register before any deep logic.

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
     - the depth of the job and commit queues
   * - frames passing a parked frame
     - 15
     - the tracker's fragment slots, one per link position of the gap rule's window (see Parked frames)
   * - frames waiting for the tracker's decision
     - 8
     - more than the tracker holds undecided (see Queue depths)
   * - staging hold
     - 512 beats, two EBR
     - the beats cut while the tracker decides the frames ahead of them (see Verdict path)
   * - block queue
     - 512 beats, two EBR, 32 blocks and the parked data frames, and a table of the newest block or parked frame of each tag in one EBR
     - data frames pass the blocks waiting for the command unit and the frames parked behind them (see Block queue and Parked frames)
   * - inbound data queue
     - 64 beats, two EBR
     - lets the context read and map of the next frame overlap the cut of the current one (see Queue depths)
   * - segment queue, write header queue
     - 16, 16
     - an open write spans at most 7 segments (see Queue depths)
   * - merged write
     - at most 4 data segments
     - keeps the cutter close behind the walker (see Merging)
   * - active read exchanges
     - 64
     - the specification's interleave limit
   * - read starts queued
     - 2,045 in two EBR, and a head register
     - every tag of the port can be opened as a read, and the open never waits on the scheduler (see Start queue)
   * - staging slots
     - 4 of 1,024 bytes
     - in the back-end's staging memory, several reads each (see Staging budget)
   * - read entries
     - 32
     - the interface's limit of reads outstanding per port

Ingress dispatch
----------------

The first payload word of a frame names its kind. Beats enter a two-register buffer, and the kind is decoded as they enter. Command blocks (kind 1) go from the buffer's front register into the block queue, because the buffer keeps one valid register for command beats and one for the others. Data frames (kind 2) go to the write stream, or are parked in the block queue while a block of their own tag waits (see Parked frames). Frames of any other kind are consumed, and one with a good verdict pulses ``count_kind_dropped``. The class of every frame (command, data, parked data or other) is queued as its first beat leaves the front register, which waits while the class queue has fewer than two entries free, and each verdict on ``rx_verdict`` is routed by the head of that queue. A verdict that arrives before its frame's first beat has left therefore waits for it. Command verdicts go into a queue of their own, one entry per slot (below), so ``cmd_verdict`` sees the verdicts of command blocks only and in order, and the link's next frame never waits for an open. A command verdict is loaded into the ``cmd_verdict`` register only when that register is empty, so that ``cmd_verdict_ready`` reaches nothing but that register and the slots below.

Block queue
~~~~~~~~~~~

The command unit takes one block at a time and takes its verdict only once the exchange is open (see the command unit note, Opening an exchange). Without a queue, a block waiting for the command unit held every frame behind it, so a burst of ``N`` blocks delayed the data frames behind it by about ``N`` times the open time of a block. The block queue lets those frames go on while the blocks wait.

The queue holds 512 beats of 69 bits in two EBR, the 68 bits of a link beat and a flag for a parked data beat. Every block goes through it. Its output goes into a register and nowhere else, because the RAM's clock-to-output time leaves no room for logic behind it, and ``cmd_rx`` comes straight from that register. The room flag keeps two entries free, as the data queue's does, so no address is read in the cycle it is written. A block on an idle queue reaches the command unit three cycles after it leaves the front register. Earlier versions passed the front register to ``cmd_rx`` while the queue was empty, because a block then waited behind the data frame of the exchange before it, but that data frame is now parked ahead of the block and leaves from the queue's output at one beat a cycle. Without that path ``small_io_writes_2_8`` (seed 1) gave worst responses of 3.94 and 3.21 us on ports A and B, against 3.33 and 3.93 us with it, and the path cost 66 LUTs a port.

Each block holds one of 32 slots from its first beat until the command unit takes its verdict. A command beat waits in the front register while fewer than two beats are free, or, for a block's first beat, while all 32 slots are held. The frames behind it then wait too. The slots cost only a count and the verdict queue's 32 entries, and 512 beats hold the 32 blocks whenever they average 16 beats (32 payload words) or less. With 16 slots the worst response of ``open_burst_rounds`` was 4.22 us and with 32 it is 1.29 us (seed 1), so the slot count, not the beats, limits a burst of small blocks. Larger blocks fill the beats first.

Parked frames
~~~~~~~~~~~~~

A data frame that arrives after a block of its own tag must not reach the write stream before that block's verdict has been taken, so that its context read can't pass the open of its exchange. Such a frame is parked. Its beats go into the block queue behind the block, and frames of other tags go on to the write stream and pass it. A parked frame leaves the queue's output for the write stream once the verdict of its block has been taken, so it waits for the blocks ahead of it in the queue to be taken by the command unit and for the check of its own, never for a block behind it.

Blocks are numbered modulo 128 as they take a slot, and parked frames modulo 32 as they are parked. A table of 2,048 entries in one EBR keeps, for each tag, the newest block or parked frame of that tag, as a number and its kind. A data frame is parked while that block still holds its slot, or while that parked frame is still in the queue. A data frame that goes straight on marks its tag's entry empty, so a number is rarely looked up long after its use. The later frames of a tag that has a frame parked are therefore parked behind it, and the frames of one tag reach the write stream in their link order. The first beat of a parked frame carries the number of its block in bits 17:11 of payload word 0, which are reserved. At the queue's output the blocks ahead of it have left and the blocks behind it can't be checked, so at most 32 verdicts separate that number from the verdict count, and bit 6 of the difference tells a block done from one pending. A frame parked behind a parked frame of its tag has nothing more to wait for there, and carries a number 32 behind the verdict count, which stays done through those 32 verdicts.

The look-up is made for the beat that is about to enter the front register, and the entry written in the same cycle is compared directly, because the table returns its old entry then. The RAM output and the pending test each go through a register, so every data frame waits two cycles at its first beat, which the link's rate covers for frames of more than four beats. While the frame waits, only its own first beat can add a block or a parked frame, so the pending set can only shrink and the registered test can only park a frame that need not be. A number left in the table from an earlier exchange can match a pending one, for example that of a long write whose frames come seldom, and this parks the frame behind blocks that are ahead of it anyway. A port reset clears the numbers but not the table, with the same effect.

The write stream's header and data entries take one frame at a time, from the front register or from the queue's output, and change hands only at a frame's end. A parked frame that may leave claims the entry a cycle ahead, and while the claim stands the front register starts no frame, so a steady run of frames from the link can't hold a parked frame back. Parked frames count among the 16 data frames in flight from their first beat.

The write stream pairs verdicts with frames in the order in which they enter it, and a parked frame leaves the link's order. The dispatch therefore queues each frame's path as its header goes in, keeps the verdicts of parked frames in a queue of their own, and takes the next verdict from the source that the head of the path queue names. Both queues have 16 entries, one per frame in flight. A frame that enters the write stream ahead of a parked frame came after it on the link, so the parked frame's verdict has always been routed before the verdict that waits for it. A verdict from the link waits until its frame's header is in, which takes a cycle or two for frames of one or two beats only.

A parked beat, like a command beat, waits in the front register while fewer than two beats of the queue are free, and a parked 2,048-byte frame takes 256 of the 512. This can't deadlock, because a parked frame waits only for blocks ahead of it in the same queue and the command unit takes those without any frame behind them. A block that reuses a tag waits in the command unit for the close of the old exchange (design review, row S29), and that close waits only for frames of the old exchange, which came ahead of the block on the link and are ahead of it in the write stream or the queue. A read's open that waits for the read stream to take its start holds the blocks behind it and the frames parked behind those, but no frame of another tag.

Frames of other tags enter the write stream ahead of a parked frame, so the tracker counts the gap rule's window in link positions and not in the order it takes frames (block CRC units note, Exchange table, fragments and the gap rule). Two numbers are kept.

- Every data frame with a good link verdict takes the next link position as its verdict is routed, in link order, and the position goes with the verdict through the parked verdict queue and the write stream's verdict queue to the tracker. Frames that the write stream later drops or fails take positions too, as the interface specification counts them.
- Every data frame also takes an intake number as its first beat leaves the front register, and a parked frame's intake number is queued until its first beat enters the write stream. A frame that would go straight on waits in the front register while it is 16 or more intake numbers past the oldest parked frame still in the queue. A frame with a bad verdict has an intake number but no position, so the tracker never sees a frame 16 or more positions ahead of one it has not yet seen, and its slot for the frame's position is never held by a newer fragment.

A parked frame behind a parked frame of its tag may fill a fragment that its predecessor left in the tracker after that predecessor was released. While such a chained frame waits, the limit counts from a floor taken when the first of the waiting chained frames was parked, and the reference returns to the oldest parked frame once no chained frame waits. The park follows the registered pending test of the cycle before, so the floor is chosen by the test of the park cycle itself:

- If the predecessor is still in the queue, the floor is the intake number of the oldest parked frame, which is no newer than the predecessor.
- If the predecessor has gone, it entered the write stream in the cycle before, because the registered test can only fall when its frame leaves the queue. The dispatch keeps the intake number of the parked frame that entered the write stream last, and that number is the floor. Frames up to 15 numbers after the predecessor still pass.

Either floor is no newer than any frame in the queue when it is taken, so it is no newer than the predecessor of any chained frame parked while it stands.

The dispatch takes these decisions on state registered a cycle or more before it acts, and each is safe as follows:

- The park (``tag_pending``). As above, it can only park a frame that need not be. Behind a block whose verdict has just been taken, the frame carries that block's number, which is done, so it leaves as soon as it reaches the queue's output. No frame of its exchange can be in the tracker, because a frame of the tag would have replaced the block in the table, so the limit counted from the oldest parked frame is enough, as for any parked frame. Behind a parked frame that has just left, it is chained and takes the floor above. In both cases its tag's entry names it as parked, so the later frames of the tag park behind it and keep their order.
- The look-up stages. No entry is written between the look-up and the pending test, because only the beat waiting in the front register can write the table, and the entry written in the cycle of the look-up is compared directly.
- The room flag of the passing limit (``pass_room``). Only a data frame's first beat raises the intake count or lowers the reference, and first beats leave the front register at least three cycles apart. A frame that leaves the queue only raises the reference.
- The claim of the entry (``queue_claim``). The beat at the queue's output changes only when it is taken, and a released number stays done, so a claim always names the beat that is there.
- The room flags of the block queue, the class queue and the write stream's queues keep two entries free for their lag of one cycle.
- Verdict routing reads the heads of the class queue, the path queue and the parked verdict queue in the cycle that it uses them.

The write stream takes a parked frame like any other, through the same header, data and verdict queues, and makes no decision from the dispatch's table or queues.

The wait only arises while a parked frame is held long enough for 16 frames to pass it, and it holds the link's frames behind it as a held block once did. A parked frame waits only for blocks ahead of it, so the wait always ends.

Under one-block writes offered faster than the context unit takes them (``one_block_writes_3_92``, about 28.4 core cycles a write against 23.4), parked frames move the queue of waiting writes from the front end into the adapter. A frame whose tag is pending was once held in the front register, so the front end kept it unsent, and that wait fell before the frame's last byte reached the pins. Now up to 16 such frames are parked behind their blocks, already received, and the same wait counts in the response time. Over seeds 1 to 4 the worst response went from 12.51 to 13.64 us with release 1.2's dispatch to 15.42 to 16.18 us at the commit that brought in the parked frames (``08d55c2``), with the rate and the credit withheld unchanged. Parking one frame at a time brought it back to 12.88 to 14.00 us, but lowered ``rate_64_both_12_reads`` (350.4 and 348.8 against 362.5 and 353.2 MB/s out at seed 1) and some one-block figures, so it is not built. The bisection ran each point's ``rtl/`` under the testbench of commit ``eee0a3d`` (``make test-top-seeds``, seeds 1 to 4).

Keeping the predecessor's intake number costs 8 flip-flops and 5 logic cells. Out of context (``make time-stream``) ``port_streams`` packs into 9,665 logic cells and 4,676 flip-flops, and reaches 118.0 and 117.0 MHz at seeds 1 and 2, against 9,660, 4,668, 117.6 and 113.8 MHz with the dispatch of release 1.4. The worst paths of both seeds run in the read stream, with no cell of the dispatch.

The positions and the limit were measured against base 988d6d8 out of context (``make -f mk/stream.mk time-stream`` and ``pack-stream``, and ``synth_ecp5 -nowidelut`` of each module alone).

.. list-table:: Link positions and the passing limit
   :header-rows: 1

   * - Figure
     - Base 988d6d8
     - With link positions
   * - ``port_streams``: logic cells, flip-flops, ``TRELLIS_RAMW``, EBR
     - 9,664, 4,990, 186, 14
     - 9,924, 5,038, 193, 14
   * - ``stream_dispatch`` alone: LUT4, CCU2C, DPR16X4, flip-flops
     - 559, 92, 5, 398
     - 644, 113, 10, 438
   * - ``write_stream`` alone: LUT4, CCU2C, DPR16X4, flip-flops
     - 1,843, 182, 146, 1,933
     - 1,826, 182, 148, 1,941
   * - Fmax at seeds 1 and 2 (MHz)
     - 118.0, 111.6
     - 115.0, 115.3

The unit misses 120 MHz before and after the change. The worst paths run from the write stream's staging buffer (seed 1) and the read stream's exchange index (seed 2), with no cell of the new logic. A first version compared the queued intake number without a register, and its path from the parked-order queue through the compare into ``rx_bulk_ready`` gave 102.5 MHz at seed 1. Of the 260 logic cells added to the unit, the two module runs account for about 125 (the dispatch about 140 more, the write stream about 15 fewer). The rest lies outside their own counts and was not traced. The whole design (``make area``) packs into 83,190 logic cells against 82,437 at 988d6d8, 99.5 % of the device. The port streams add 252 and the CRC units 93, and units that did not change moved by 408 (the LVDS ports 282 more and the context unit 284 more, the walker lanes 78 and the command units 60 fewer).

For a data frame the dispatch extracts the header (tag, last flag, offset and byte count) from payload words 0 to 2 and writes the data words to the write stream's data queue. Payload word 3 is in the upper half of the second beat, so data enters the queue one word off its beat boundary. At most 16 data frames are in flight, counted from their first beat to their commit.

Write stream
------------

The write stream is a pipeline of four stages joined by queues.

1. The context stage reads context items 0 to 3 for ``{port, tag}`` and decides what happens to the frame (table below). ``wctx_rsp_ready`` is a register, set when the context unit takes the read and cleared by its response. The context unit drops the response of every read of the port that it holds when the port reset arrives, and answers none of them afterwards, so the port reset also ends the wait. The streams testbench's context model drops them in the same way, and its reset case with an open read fails when the wait is kept across the reset.
2. A mapped frame goes to the walker port as a ``map`` request as soon as the walker port has taken the previous map, and the walker port returns the segments in map order. A frame of the same exchange and generation whose offset continues the newest map waits for that map's last segment instead, so that it starts from the hint where that map ended. The test compares the tag and the low 16 bits of the offset and the end, because a false match only holds the frame until the map ends. Any other frame takes the hint of item 1, or that of the last map to end when it is of the same exchange. A map that ends while a later one is open leaves no hint, because its tag is not kept.
3. The planner takes the segments, decides which data segments merge into one write, and queues the segments and the write headers.
4. The cutter sends ``frame_begin`` to the tracker in the cycle it takes the frame, then cuts the frame's data along the segments into tracker beats and staging beats. The commit stage pairs each frame with its link verdict and then with the tracker's decision.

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
     - probed if it starts below the byte count, then dropped
     - ``write_fail`` ``COUNT_MISMATCH``
   * - open write exchange, byte count 0, above 2,048, not a multiple of 4, or frame shorter than its header
     - probed if it starts below the byte count and is not short, then dropped
     - ``write_fail`` ``COUNT_MISMATCH``
   * - open write exchange
     - mapped
     - at commit, see below

Data cutter
~~~~~~~~~~~

Segments start and end on any word, and the data queue holds beats aligned to the frame. The cutter realigns them through a four-word buffer: every cycle it takes up to two words of the current segment from the front of the buffer and appends the next queue entry behind what remains. The data queue is a block RAM. Its output goes straight into a two-register buffer, because the RAM's clock-to-output time (4.3 ns in the timing report) leaves no room for logic behind it, and that buffer feeds the realignment buffer. The dispatch writes only while two entries are free, so no address is read in the cycle it is written, and the RAM needs no bypass. A tracker beat always carries words ``2k`` and ``2k + 1`` of its segment, so every segment is packed from its first word. The segment being cut is held in registers with flags for "two or more words left" and "at most two left", so that the take decision depends on registers only.

Every tracker beat carries its segment's fields, among them ``command_end`` as the walker gave it. Staging beats are the same words. A write begins with its header beat (class 1, length in words minus 1, context, cache address), followed by the data packed from its first word. A single word in a last beat has zero in its upper half.

Merging
~~~~~~~

The planner merges a data segment into the open write when its cache address continues the write, both lie in the same frame, the write so far has an even number of words and holds fewer than four data segments. The trailer between two merged blocks goes to the tracker only, because trailers are not written to the cache. The even-length rule keeps each segment's beats identical on both outputs, and blocks of an odd word count therefore never merge. The four-segment limit bounds how long the cutter waits for a write to close: a write's header needs its length, which is known only when the write closes, so a whole-frame merge of 30 small blocks would hold the first data back by about 120 cycles.

Segments from the walker enter a 16-entry queue in distributed RAM, and ``seg_ready`` is its registered spare-room flag. The planner spends two cycles on each segment. It registers the merge decision (a 36-bit address compare) and the segment's error, trailer and last flags in the first, and writes its queues in the second, so that the queue controls never depend on the distributed RAM's read. The walker delivers at most one segment every second cycle, so this costs no rate. A data segment that does not continue the open write closes it one cycle ahead. A write also closes at the frame's last segment, at an odd length and at four segments. When the walker reports an error, the planner closes the open write, queues a zero-length end marker and discards the rest of the map.

Verdict path
~~~~~~~~~~~~

Nothing of a frame is committed before its link verdict, and nothing before the tracker has decided it. Only the tracker knows whether a frame fails its exchange: it checks the count and the overlap with the covered mark and the held fragments, finds the open-block record of every split block and judges the complete blocks. The write stream therefore releases a frame's writes and writes its covered count only when the tracker accepts the frame. The commit stage takes the frames in order in two steps:

1. Load. The head of the commit queue is taken with its link verdict, and the tracker verdict leaves at once. It is ``good`` if the link verdict is good and the frame was not forced bad, and ``fail`` if the link verdict is good and the frame was forced bad, with the stream's status and command. A frame is forced bad by a walker error, or when its data ends before or after its byte count (``COUNT_MISMATCH``). The frame then waits in the decision queue. Frames dropped or failed at the context stage send no tracker verdict and leave the verdict register alone, because one of them can be loaded while the verdict of the mapped frame before it still waits for ``tk_verdict_ready``.
2. Decide. Once every staging beat of the head frame has been taken by the back-end staging, the stream takes the tracker's commit for it (``accepted``, ``dropped``, ``covered``) and the staging verdict leaves with ``good = accepted``. The commit is taken only in that cycle, so ``tk_commit_ready`` is not a register: the tracker holds the frame's events until its commit is taken, and turns a commit not yet taken into a dropped one when the exchange is aborted, so that an exchange that ends by abort or timeout has its unreleased writes dropped and its late frames counted. An accepted frame writes context item 1 (the tracker's covered count and the map's hint) and sends ``activity(ctx)``. A frame whose exchange was no longer open in the tracker pulses ``count_dropped``, as does a frame dropped at the context stage. A failure found at the context stage leaves on ``write_fail``.

The tracker reports every failure of a mapped frame, those of fail verdicts included, so the first failure of an exchange is settled in one place and in frame order. A frame that fails its exchange is not accepted, and every later frame of the exchange finds it failed in the tracker's exchange table and is dropped, also when it was already past the context stage.

- The tracker gets ``frame_begin`` before the frame's segments (the next ``frame_begin`` is loaded once the register is empty, so ``tk_begin_ready`` only clears it), and the frame's verdict only after its last beat has been taken. Segments of the next frame can pass the verdict, as the tracker allows.
- The tracker's events leave only after the commits pushed with them have been taken (see the block CRC units note), so a ``GOOD`` response never overtakes the release of its exchange's last writes.
- The tracker and staging outputs come from registers, except ``tk_commit_ready`` and ``bw_valid``, which the port reset masks in its first cycle because the staging hold moves a beat in most cycles. The commit waits on registered valid flags only, so a ready from outside never reaches the cutter or the commit in the same cycle.

The context port is shared with the context stage, and a context read may go out in any cycle but one in which the decide step can write item 1. Item 1 holds the hint (descriptor and its stream offset in words, 24 bits, enough for the 256-descriptor list limit) and the bytes covered in order from offset 0, exact in every arrival order (the rule is in the interface specification, context item 1). The stream takes the count from the tracker's mark and keeps no coverage of its own.

A ``COUNT_MISMATCH`` names the command holding the frame's first byte. The stream sends the last command of the exchange (item 0) with a frame that starts at or past the byte count. A mapped frame below it is sent with command 0, and the tracker replaces that with the command of the frame's first segment. A frame failed at the context stage below the byte count takes its command from a probe.

Probe
~~~~~

A data frame on a read exchange, or one with a bad byte count, fails at the context stage and is never cut, so no segment names its command. When it starts below the exchange byte count and is not shorter than its header, the stream sends the walker a map of one word at the frame's offset (``map_bytes`` = 4). The one segment that comes back belongs to the block holding the frame's first word, trailer included, and its command goes with the failure. An error segment names command 0.

- The probe goes out only when no other map of the stream is open, and the next map waits for the probe's segment. The planner therefore knows the probe's segment by a flag (``probe_open``) and needs no tag. It queues neither a segment nor a write header for it, and leaves the open write, the discard state and the stream's hint as they were. Only a failing frame is probed, so holding the maps around it costs nothing in traffic that does not fail.
- The frame passes the cutter as a failed frame. Its data is drained, no ``frame_begin`` or tracker verdict is sent and nothing reaches the staging. The cutter finishes the frame only once the probe's result is in, which keeps that wait out of the commit's own logic, and the frame's decision sends ``write_fail``. The tracker never opens read exchanges, so a failure reported through it would be lost.
- For a read exchange the map runs in the read's lane, as a write map does. The read stream's lookups name their descriptor by index, and a map writes none of the fields that a ``next`` request keeps (walker note, Parked requests), so the probe leaves the read's walk where it was. Like any map it pins the chunk it ended in and may prefetch the next one. The command unit stops the read when it takes the failure.
- The frame holds its fence slot until its decision, so a close of the exchange waits for the probe's map as for any other.

A probe adds one map to the frame's path, about 32 core cycles when it searches and a chunk read when the chunk is missing, as a write frame's map does.

Staging hold
~~~~~~~~~~~~

The back-end staging holds the writes of one undecided frame, because a verdict applies to every write received since the previous one. The tracker's decision comes about 20 to 30 cycles after the tracker verdict (the tracker testbench's commit latency), longer than a short frame takes to cut, so the cutter must not wait for it. Its staging beats enter a hold of 512 beats in two EBR instead, and each mapped frame leaves its beat count in a 16-entry queue as its commit entry is pushed. The drain loads the oldest count, passes that many beats to the staging through a two-register buffer, and waits for that frame's staging verdict to be taken before it loads the next count. When no count is queued, the drain takes the frame being cut instead and passes its beats as they are cut, and that frame leaves no count. A frame's writes are then staged a few cycles after its last beat rather than a whole cut later. This matters at a port reset, which drops the writes of every frame whose staging verdict has not gone out, even one the tracker has already accepted. With the count alone, ``r7_clock_stop_mid_frame`` and ``clock_loss_backend_stalled`` lost a frame that had arrived about 1 us before the reset. The RAM output goes straight into the buffer, as for the data queue, so the fetch depends on registers only. The hold's room flag is registered from its pointers, like the queues' spare-room flags, and the cutter stops on it. A 2,048-byte frame takes at most 256 data beats and one header beat per write, so the hold keeps more than one whole frame while the back end stalls.

Rate run 4 of the streams testbench sends frames 2 to 16 of one exchange in offset order and frame 1 last, the least favourable order for a fragment search. The frame that closes the hole now reaches its tracker verdict 19 cycles after its last beat, because the stream no longer searches, and the run fails above 75 cycles. The tracker's merge of the 15 fragments (two cycles each, see the block CRC units note) remains, and the specification's status budget has no line for it.

Close fence
~~~~~~~~~~~

A close must not drop the lane's list or the tracker entry while a frame that found the exchange open is still on its way to them, and the tag must not open again before that frame is done. The write stream therefore reports ``fence_busy`` for the tag that the command unit is closing (``fence_tag``). The command unit closes the context first, so every context read that follows sees the exchange closed and its frame is dropped without a map. The fence only has to cover the frames read before.

- Each frame takes one of eight slots when it is classified and frees it in the cycle the stream takes its decision (``commit_ready``). Frames are classified and decided in order, so the slots form a ring.
- A slot keeps the low six bits of the tag and a live bit, set when the frame was mapped or failed rather than dropped at classification.
- ``fence_busy`` is a register. It is set when a live slot, the frame in the context stage (including one whose context read goes out in that cycle), a pending ``write_fail`` or a pending item 1 write matches ``fence_tag``. The last two keep the tag busy from the decision until those outputs have been taken. The whole tag is compared, so frames of another tag never hold a close (design review, row S25). Frames of the closed tag itself that keep arriving back to back after its response, which no front end sends, would hold it.
- A frame is classified only while a slot is free. Up to 16 classified frames can wait for their decision, in the job queue (the cutter's frame among its four entries), the commit queue (4) and the decision queue (8), so a ninth undecided frame holds classification back until the oldest is decided.

The outputs of other tags do not hold a slot, so a failure report that waits for the command unit does not delay a close of another tag. Once ``fence_busy`` is low, the stream has taken the commit of every frame of the tag, so the tracker has carried that frame out and the close's ``tracker_abort`` cannot meet it. The walker has returned every segment of a frame before its decision, so the lane drop follows the frame's last map.

The streams testbench moves ``fence_tag`` to the tag of a recent frame and fails when ``fence_busy`` is low while a frame of that tag has begun at the tracker and its commit has not been taken. ``make test-stream`` also runs a copy that frees a slot as the frame's tracker verdict leaves instead of at its decision, which must fail this check.

Eight slots were enough in every run we made. With 16, no more than seven frames were ever undecided in the streams testbench (seed 1, its rate runs 1 to 4 and its failure, reset and reopen cases), and ``small_io_writes``, ``r6_short_reversed`` and ``fragment_search_worst`` give the same figures with 8 and 16 slots. The other eight slots would cost 167 logic cells a port (8,927 against 9,094 after ``make -f mk/stream.mk pack-stream``).

The figures below are from commit 45d3ccf and from commit 841a399 without the fence, with the same tools (``make -f mk/stream.mk pack-stream`` and ``time-stream``).

.. list-table:: ``port_streams``, one port
   :header-rows: 1

   * - Run
     - TRELLIS_COMB
     - TRELLIS_FF
     - Seed 1
     - Seed 2
   * - 841a399
     - 8,904
     - 4,519
     - 118.4 MHz
     - 118.4 MHz
   * - 45d3ccf
     - 8,927
     - 4,590
     - 117.0 MHz
     - 120.4 MHz

The worst path of seed 1 runs in the read stream, from ``lookup_known`` into ``read_fail_seq_valid``, with no cell of the fence on it. The whole design packs into 81,734 logic cells and 42,907 flip-flops at 45d3ccf (``make area``), against 81,615 and 42,763 at 841a399, 97.7 % of the device. At a947a42, with the later read stream and tracker changes, it packs into 81,842 and 43,405, against 81,644 and 43,261 at 6ebaaa2 without the fence.

Queue depths
~~~~~~~~~~~~

- Data queue. The cut of a frame can start when its context has been read, its map sent and its first segment planned. With the model's context latency of up to 9 cycles, 4 cycles for the stage's own registers, one walker step and the planner's 2 cycles, that is about 20 cycles, in which the link delivers at most 14 beats at 0.69 beats a cycle. The queue also has to cover the tail of the frame being cut. We keep 64 beats, which the two EBR hold with room to spare (they would hold 512), because a deeper queue in block RAM costs nothing.
- Segment queue. A merged write spans at most 7 segments (4 data segments and the 3 trailers between them), and its header can leave only when the write closes. The planner must therefore be 7 segments ahead of the cutter, so 8 entries suffice and 16 fill one distributed RAM without a read multiplexer.
- Write header queue. Every queued write has at least one data segment in the segment queue, so 16 headers never wait.
- Job and commit queues keep 4 entries, the window of frames between context read and commit. The decision queue has 8 entries, more than the six places a loaded frame can wait in on its way through the tracker and back: the tracker's verdict register, the commit in progress, two queued commits, the commit output register and the stream's two-register buffer. The result queue has 8, because the planner fills its queues on their registered spare-room flags, which keep two entries in hand and see a pop one cycle late. Depths up to 16 cost no more distributed RAM.

Read stream
-----------

``read_start`` enters the start queue below. The scheduler takes a start from the queue's head register, allocates one of 64 exchange entries and reads context item 0, which gives the generation, the lane, the descriptor count and the byte count. The entries are held in block RAM and read in the pick state. The valid and requesting bits of each entry stay in flip-flops. The free entry is searched one cycle ahead, and no start is taken in the cycle after an allocation. The entry keeps the tag, generation, lane, descriptor count, total stream words, the next descriptor and the words of it already requested. The read stream writes no context items. Items 4 and 5 stay unused because the 64 active exchanges live on chip and the running CRC lives in ``read_crc``.

Start queue
~~~~~~~~~~~

The command unit's open waits until the read stream takes its start, and the blocks behind it wait with it, as do their data frames through the dispatch's same-tag hold. The scheduler takes a start only while it is idle and one of the 64 exchange entries is free. It is not idle while a chunk's requests wait for the sender, and the sender can wait on the link for as long as the front end's NAK repeat timer. The command unit counts every tag as a possible open exchange, so up to 2,048 reads can be open on a port. The queue holds a start for each of them, and only the reused tags described below can fill it.

A start is queued as its tag alone, because its other fields are in context item 0, which the start reads for the generation anyway. The low nine bits of each entry are kept in one EBR (2,048 by 9). A second EBR (4,096 by 2) holds the high two bits of each entry in its lower half and a pending bit for each tag in its upper half. Entries are placed in the order of an 11-bit LFSR, which needs no carry chain and uses 2,047 places, and a count of the entries holds ``read_start_ready`` low from 2,045. ``read_start_ready`` is a register and is low for at least two cycles after each start, while its pending bit and its entry are written.

An entry is read into a candidate register. When the head register is empty, the candidate's pending bit is read, and if it is set the entry moves into the head register and the bit is cleared in the next cycle. An entry whose bit is clear is dropped. The scheduler takes the head as it took the head of the old queue.

A start that finds the head register empty and nothing queued, being written or in the candidate register is loaded straight into the head register and sets no pending bit. The path through block RAM puts a start in the head register seven cycles after it is taken, and the bypass puts it there in the next cycle, as the two-entry queue did. A stop that is pending in the start's cycle marks it cancelled there, as it drops a start whose pending bit is not yet written, and in later cycles the head register's compare applies. Any start that comes while the head register or the queue holds one goes through the block RAM behind them, so the order is kept and the open never waits. A bypassed tag leaves its pending bit as it was, which is harmless because the queue holds no entry of it.

Start path
~~~~~~~~~~

We measured each read's start at the top level in a scratch build whose read stream printed its start events, seed 1 with the phases of ``make test-top-seeds``, means over both ports and the middle three quarters of each run's reads:

.. list-table:: Start path in core cycles, with the bypass
   :header-rows: 1

   * - Step
     - ``r1_rate_128``
     - ``rate_64_both_12_reads``
     - ``one_block_mixed_3_92``
   * - taken to popped by the scheduler
     - 52.7
     - 196.4
     - 14,581
   * - popped to context read
     - 2
     - 2
     - 2
   * - context read to its answer
     - 6.1
     - 6.1
     - 24.7
   * - answer to allocation
     - 1
     - 1
     - 1
   * - allocation to first pick, waiting for a slot
     - 1,651
     - 448
     - 6,485
   * - pick to first descriptor
     - 20.2
     - 42.5
     - 77.0
   * - descriptor to first request
     - 12.3
     - 14.4
     - 4.0

A start waits at the head for the scheduler to finish the chunk it is building, so the queue's six cycles showed in the least wait (7 cycles against 1) more than in the means. Without the bypass ``r1_rate_128`` gave 53.1 and 1,948 cycles for the first and fifth rows. With it every start event of the run falls in the same cycle as with the read stream of 245645a, which had the two-entry queue.

In ``one_block_mixed_3_92`` the reads are offered faster than the four slots carry them, and the queue lets the opens run ahead. Thousands of starts wait in it, so when a start is begun its context and its descriptor chunk have left the caches. The start's context read took 24.9 cycles without the bypass and 9.8 with the two-entry queue, and the first descriptor 77.7 against 32.8, and the scheduler waits for both. The bypass does not change this, because there the queue is never empty.

A stop clears the pending bit of its tag in its second cycle, beside the owner map's lookup, so it never searches the queue. A stop for the start in the head register marks it cancelled, and one for the start being begun cancels that start. The answer is that of any stop that finds no exchange, four cycles after the stop, with no frame number and zero words sent.

A tag that was stopped while queued can be opened again before its old entry is checked, and then it has two entries. Whichever is checked first takes the start and clears the bit, and the start reads the context of the exchange now open, so no start is lost or begun twice. Such extra entries are the only way the count can reach its limit.

The block RAM has one read port and one write port. Writes go in this order of priority: a stop's clear, the clear after a check, a start's pending bit, a start's entry. The guards below keep every read off an address written in the same cycle, so the RAMs carry no read-during-write logic.

.. list-table:: Hazards of the start queue
   :header-rows: 1

   * - Hazard
     - Guard
   * - a stop clears the bit in the cycle of a check, or in the cycle after, when the check clears it
     - no check is read while a stop is in its first or second cycle
   * - a stop comes after the check has read the bit
     - the stop is compared with the tag as it enters the head register, and with the head register in every later cycle
   * - a stop comes before its start's pending bit is written
     - the start is dropped if the stop's clear matches it before its bit is written
   * - two checks of one tag in consecutive cycles, the second before the first one's clear
     - no check is read in the cycle after a check
   * - a start's pending bit written as a check of the same tag reads it
     - no check is read while a start's bit is due
   * - an entry read from the place being written
     - entries are read only while the count is above zero, and at most 2,046 are held, so the two places differ

A port reset clears the places, the count and the registers but not the pending bits. A bit left set is read only by an entry of its own tag, and such an entry is written only after its start has set the bit again.

Scheduler
~~~~~~~~~

When a slot is free or being read out (see Slot reuse), the scheduler picks the next requesting exchange after the one served last (round robin over the 64), takes its next descriptor from the prefetch (see Descriptor prefetch) and fills the slot:

- The frame budget is 256 words (1,024 bytes) of data and trailers.
- The rest of the current block is taken with its trailer if it fits. Otherwise 256 data words are taken, or 255 when exactly 256 remain, because a frame never ends between a block's last data word and its trailer.
- After a whole block, the next descriptor is taken. It is merged when its length equals that of the blocks merged before and it fits whole with its trailer. A block that continues the cache address and has the command of the current run extends that run of contiguous words. Any other block starts a new run at the next beat of the slot, so the data so far must end on a beat boundary, which 64-byte blocks always do. A descriptor that does not merge is kept for the exchange's next slot.
- Each run is cut into read requests of at most 32 words (128 bytes), each into the next 16 beats of the slot. A request takes a read entry from a queue of the 32 free entries in distributed RAM and carries the tag ``{ctx, generation, entry}``, the cache address, the length in words minus 1 and the slot beat ``{slot, beat}`` that its response fills. The requests of a run are made when the next block does not continue it and when the slot is closed.
- Once a slot has made its first request it is always closed and waited on, whatever becomes of its exchange, so that it is freed only after every response. When the exchange ends while the slot is filled, the slot makes no further request and is closed with those already made, and a slot with none is dropped.

Slot reuse
~~~~~~~~~~

A slot that the sender is reading out can take the next chunk, but only one, and a free slot is taken first. The slot keeps its state ``SENDING`` with a flag for the chunk behind it, and when the read-out ends it goes to ``WAIT`` instead of ``FREE``. Its record is rewritten when the chunk is issued, because the sender works from its own copy. The four records are kept in distributed RAM, which is read only at the sender's choice of slot, and each slot's exchange index is kept in flip-flops as well for the age matrix and the liveness checks, which look at all four slots at once.

A request into the slot being read waits until the sender has read the 16 beats it can fill, or until the read-out has passed the frame's last beat. The response then can't overwrite a beat the sender has yet to read. The compare is registered and is made for the request that follows this cycle's, since the read position only grows. After the last request of a run it is made again, because the next run starts at another beat. With the guard taken out, the streams testbench fails with staging reads of beats that hold no response.

The walker's first answer and the requests of the next chunk therefore overlap the read-out of the previous frame (see Round trip under load).

After a block that ends on an odd word, a block that does not continue the run starts the exchange's next slot, so no word of a slot is ever left empty inside a frame. Scattered blocks of an odd word count (68 bytes, for example) therefore go out one block a frame, and each takes a slot of its own.

A slot of 15 scattered 64-byte blocks (1,020 bytes) takes 15 requests, so the four slots could hold 60. The 32 entries, not the slots, bound the reads in flight.

At the last descriptor the stream offset where it ends must equal the exchange byte count, and the walker's last flag must agree with the descriptor count. Either mismatch ends the exchange with ``read_fail`` ``COUNT_MISMATCH``, and a descriptor ECC error with ``DESCRIPTOR_ECC``.

Descriptor prefetch
~~~~~~~~~~~~~~~~~~~

At the top level the walker answers a ``next`` about 18 cycles after it is sent, while the line rate needs one scattered 64-byte block every 13.6 cycles. The scheduler therefore does not wait for each lookup. A prefetch stream asks the walker for the blocks of the exchange being planned, in order, with at most four lookups unanswered or answers held (see below). The walker port keeps four in flight for ``next``. At the top level two, three and four lookups ahead gave the same rate in ``read_scattered_64``. The walker holds the answers in request order until they are taken.

The descriptor register holds the next block the scheduler needs and is released only when that block is used. A probed block that did not merge, or a block cut over several slots, therefore stays in it and starts the exchange's next slot without a second lookup. Answers enter a spare register first and move into the descriptor register when it is free or used, so neither register has a data multiplexer. ``desc_ready`` is a register, high while the spare is free or about to move on.

A walker's loop makes maps and ``next`` answers in turn, and it waits whenever it has an answer ready while its own answer register is still full. Its maps wait with it, and so does a close's drop of its lanes. Outside the loops the walker port holds two answers, one in a walker's answer register and one in the port's output buffer, and it returns the answers of both walkers in request order. Two rules keep every loop free:

- Lookups unanswered and answers in the spare and the descriptor register are four at most. When both registers are full, at most two answers are due, which the walker port holds outside the loops.
- When answers of a dropped stream are due from the other walker, the new stream keeps one lookup unanswered until they are in, so its own walker never holds a second answer behind them.

The stream belongs to one exchange entry. When the scheduler starts a slot for another entry, the stream is dropped and started again at the block needed. The stream is also dropped in the cycle its exchange's end is applied (a stop, a failure, or the frame that ends the read), and a stream started for an exchange that has already ended asks for nothing. The lookups of a dropped stream that are still unanswered are counted, and their answers are taken and discarded as they arrive. A scheduler that waits for a descriptor of an exchange that has ended stops waiting, and closes the slot if it has made requests. A slot of the stream's own exchange always starts at the stream's head, because the exchange's entry is written with the blocks its last slot used. A port reset clears the stream, and the walker clears its lookups with the same registered port reset, so no answer to an earlier lookup arrives after it.

The merge is decided in the cycle the scheduler waits for the descriptor register, on the held descriptor, and acted on in the next. With the answers waiting, a scattered block takes three scheduler cycles (decide, merge, request). A slot of another exchange waits once for the walker's latency.

Read entries
~~~~~~~~~~~~

The back-end reports the end of each entry on ``rd_done``: its response arrived (with an error flag), a cancel quarantined it (with a flag when the read timeout made the cancel), or the late response of a quarantined entry arrived. Completions are registered before use. The stream keeps per slot the number of requests outstanding and whether a request failed. A late response only frees its entry and never counts against a slot. An entry goes back into the free queue on its response or its release, never on a cancel, so a quarantined entry stays out of use until the back-end releases it. After a reset the queue is filled with the 32 entries, one a cycle, and completions are ignored meanwhile; the back-end drops the port's events until its flush is answered.

Each entry keeps the command of its request and its first beat in the slot (32 by 13 bits in distributed RAM). A run never crosses a change of command, so this is the command of every block the request covers. Requests of a slot are made in offset order, so the beat orders them by offset. A slot keeps the beat, command and kind of its failed request with the lowest offset, updated a cycle after each failed completion and cleared when the slot's next chunk starts.

The entries still outstanding for a slot whose exchange has ended are cancelled on ``rd_cancel``, one step of a sweep over the 32 entries a cycle, so that their responses arrive as stale. The sweep reads its own copy of each entry's slot (distributed RAM) at the sweep position only.

Sender
~~~~~~

A slot can be sent when all its requests have ended and no older slot of the same exchange is still reserved. An age matrix over the four slots keeps that order, so the data of each exchange leaves in offset order whatever order the responses return in. The sender takes sendable slots round robin and builds one data frame per slot:

1. Header words: kind 2, last flag, tag, offset in bytes and byte count, with ``len`` = 3 + the frame's words.
2. Data read from the slot (up to four beats in flight), realigned through a four-word buffer and passed at two words a cycle to ``tx_bulk`` and to ``read_crc``. A beat to ``read_crc`` never spans two blocks, and it carries ``first`` and ``last`` flags for the block.
3. After the last data word of a block the sender waits in its trailer state for ``rc_trailer`` and inserts it as the next word.

The trailer wait is about four cycles a block at the top level (the CRC port's buffer, the read CRC's stage and the one-entry trailer hold between them), and nothing else moves meanwhile. This is what holds ``read_scattered_64`` just below 450 MB/s (see Descriptor prefetch results). The choice of slot is registered and used in the following cycle. No slot is taken in a cycle in which an exchange's end is applied, because the slot's registered liveness does not show it yet. The outputs to ``tx_bulk`` and ``read_crc`` pass through two-register buffers, so that no ready from outside reaches the sender's logic in the same cycle. The slot is freed as soon as its data has been read, unless a chunk is already issued into it (see Slot reuse). When the frame's last beat has moved on ``tx_bulk`` and the frame ends the exchange, ``read_done`` reports the bulk sequence number taken when its first beat moved.

A slot with a failed request ends its exchange when it comes up for sending, which is after all its requests have ended. Its failed request with the lowest offset decides: ``BLOCK_CRC`` for a response error and ``GAP`` for a timeout, with the command of that request's first block. Each timed-out request gives one pulse on ``count_read_timeout``.

Stop and failures
~~~~~~~~~~~~~~~~~

``stop(ctx)`` reads the owner map (2,048 entries of a table index, one EBR) as it is taken, and the tag copy (one EBR) a cycle later. The tag compare is registered out of the block RAM, the index is checked against the valid bit in the next cycle, and the entry is cleared in the cycle after that. An allocation in the cycle of the map read is caught by a register of the last allocation. No slot is taken by the sender while a stop is checked or applied, so no frame of a stopped exchange starts after its answer. A frame already in the sender finishes, and no ``read_done`` follows. A stop for a start still queued or being begun cancels that start (see Start queue).

Every stop taken is answered on ``read_stopped`` four cycles later, in order, with the bulk sequence number of the exchange's last data frame (``read_stopped_seq_valid`` is low when none went out). ``read_fail`` carries the same number. The read stream is the link's only source of bulk frames, so the frame in the sender whose number the link has not yet returned is numbered as the link's last number plus one, and an answer never waits for the link. Each exchange keeps the number of its last frame in block RAM, which is read a cycle ahead for the stop being looked up or the failure being reported. A stop has the read port first, so a failure waits while a stop is answered.

The answer and ``read_fail`` also give the words the exchange has sent in order from offset 0 (``read_stopped_sent``, ``read_fail_sent``), from which the command unit takes the residual count. Frames of an exchange leave in offset order, so this is where its last frame ends. The block RAM keeps that end beside the frame number, and the frame in the sender counts whole, as its number does, because it is sent even when its exchange ends. An exchange that has sent nothing gives 0.

Staging budget
--------------

The staging is sized by how long its room is held, not by the bytes in flight. We count from a read request leaving the stream to its completion coming back (the round trip R), and add the time the room is held before the request and after the response.

- R is about 2.3 us with the specification's assumed cache latency of 2 us while the buses are otherwise idle. The reservation at the bus receiver, the output order, the bus and the completion crossing add about 0.3 us. With both ports writing and reading, R is longer (see Round trip under load).
- Review row S9 puts 542 beats of released writes ahead of a read request, and R grows to 6.4 us. The staging is sized for that case too.
- A one-block read holds its room for R + 0.5 us. The 250 cycles (2.78 us) measured with a 2 us answer are the figure this is taken from.
- At 64-byte blocks, 450 MB/s of payload is 6.62 M blocks/s, one every 151 ns, and 423.5 MB/s of data into the staging, because trailers are never staged. A frame of 15 such blocks is 1,020 payload bytes and 1,044 bytes on the link, which takes 2.09 us at 500 MB/s. Its requests are spread over 15 block times (2.27 us), and the sender reads it out at the link's pace.

With four slots of 1,024 bytes, each held whole from its first request to the end of its read-out, the slot count limits one-block reads and the whole-slot hold limits scattered ones:

.. list-table:: Four whole slots
   :header-rows: 1

   * - Load
     - Slot lifetime at R = 2.3 us
     - Slots needed
     - At R = 6.4 us
   * - one-block reads, 1.92 M/s
     - 2.78 us
     - 5.3
     - 0.58 M/s carried
   * - scattered 64-byte blocks at 450 MB/s
     - 2.27 + 2.3 + 2.09 = 6.66 us
     - 2.9
     - 379 MB/s carried

Four slots keep the scattered load at 450 MB/s only while R stays below 4.7 us (4 x 2.27 us of frames, less the fill and the send).

The four slots therefore miss both loads at S9's round trip (review rows S12 and S13, listed in the README). A paged staging of 16 pages and 16 frame records carries both, but it does not fit the device (see Paged staging attempt), so this build keeps the four slots.

Round trip under load
~~~~~~~~~~~~~~~~~~~~~

With both ports writing and reading at full rate, R is not 2.3 us but 4.7 to 6.2 us, even though the cache answers every read in exactly 2 us. Three things add to the answer:

- A read request waits in the back end's output order behind the writes released before it. In the rate runs the write beats of both ports take 73 to 92 % of the output bus, and a released run is a whole frame of up to 2,048 bytes (about 2 us of bus time), so the wait is 1.5 to 2.1 us on average and up to 5 us.
- The answers of both ports share the input bus, which the read data loads to 72 to 82 %. A slot's requests reach the cache close together, so their answers fall due together and leave one after another, 17 beats each for 128 bytes. The time from a request at the pins to the first beat of its answer is 2.9 to 3.7 us on average.
- The receiver, the completion crossing and the stream's registers add about 0.2 us.

A slot is held from the scheduler's pick to the end of its read-out. Its lifetime L is the sum of the walker's first answer, the requests, R of the slot's last request, the wait for the sender and the read-out, and four slots carry 4 F / L, where F is the slot's frame in payload bytes. We measured the parts on port A at the release RTL, before the Slot reuse, with the slot events of the read stream and the cache model's request and answer times logged in a scratch build of the testbench (``TOP_SEED=1``, means over each run's window):

.. list-table:: Slot lifetime at a 2 us cache answer, port A
   :header-rows: 1

   * - Part
     - ``r1_rate_128``
     - ``r1_rate_64``
     - ``rate_4k_contiguous``
   * - pick to first request (walker answer)
     - 0.35 us
     - 0.61 us
     - 0.26 us
   * - first to last request
     - 0.51 us
     - 1.57 us
     - 0.13 us
   * - last request to last completion (R)
     - 5.48 us
     - 4.68 us
     - 6.18 us
   * - of which the output order wait (all requests)
     - 1.67 us
     - 1.47 us
     - 2.05 us
   * - of which request to answer at the pins (all requests)
     - 3.35 us
     - 2.95 us
     - 3.68 us
   * - last completion to send
     - 0.23 us
     - 0.37 us
     - 0.36 us
   * - read-out
     - 1.42 us
     - 1.74 us
     - 1.18 us
   * - lifetime L
     - 7.99 us
     - 8.97 us
     - 8.11 us
   * - requests per slot
     - 6.5
     - 13.2
     - 6.7
   * - frames per second
     - 0.492 M
     - 0.396 M
     - 0.486 M
   * - payload per frame F (outbound figure over frames)
     - 872 bytes
     - 914 bytes
     - 844 bytes
   * - lifetime for 450 MB/s with four slots (4 F / 450 MB/s)
     - 7.75 us
     - 8.12 us
     - 7.50 us

At 128-byte and 4 KB blocks the slots are busy nearly all the time, and 4 / L is within 2 % of the frame rate. A frame had to live 0.24 us less than it did at ``r1_rate_128`` and 0.61 us less at ``rate_4k_contiguous``.

With the Slot reuse the next chunk's walker answer and requests overlap the read-out, so a slot is taken again about 1.3 us before it is empty. The frames then come faster, and the round trip grows with the load on both buses, which takes back part of the gain. Measured in the same way at 5c14b67:

.. list-table:: Slot reuse at a 2 us cache answer, port A
   :header-rows: 1

   * - Part
     - ``r1_rate_128``
     - ``r1_rate_64``
     - ``rate_4k_contiguous``
   * - last request to last completion (R)
     - 6.13 us
     - 4.67 us
     - 6.00 us
   * - of which the output order wait (all requests)
     - 2.20 us
     - 1.44 us
     - 1.86 us
   * - of which request to answer at the pins (all requests)
     - 3.60 us
     - 2.96 us
     - 3.80 us
   * - frames per second
     - 0.513 M
     - 0.429 M
     - 0.532 M
   * - time between frames of one slot (4 over the frame rate)
     - 7.80 us
     - 9.32 us
     - 7.52 us
   * - needed for 450 MB/s (4 F / 450 MB/s)
     - 7.77 us
     - 8.06 us
     - 7.51 us

At 128-byte and 4 KB blocks the four slots now miss 450 MB/s by less than 1 %, and the figure moves by about 10 MB/s with small changes of timing (see the verification note, Rate runs). The read entries are not the limit. By the request rate and the measured waits about 17 of the 32 are in use at 128-byte blocks and about 24 at 64-byte blocks.

At 64-byte blocks the scheduler is a second limit. It spends about 11 cycles a block and 0.6 us a slot waiting for the walker, so it is idle only 12 % of the window, and 4 / L (0.446 M frames/s) is above the 0.396 M measured. With the cache answering in 100 to 300 ns, R is about 1.8 us shorter, and the four slots carry 469 to 472 MB/s at 128-byte blocks while 64-byte blocks stay at 419 to 421 MB/s, the scheduler's rate.

The ``r1_rate_128`` and ``r1_rate_64`` figures elsewhere in this note, except in the Five-slot attempt, were measured with the cache answering in 100 to 300 ns, the load of ``r1_rate_128_fast_cache`` and ``r1_rate_64_fast_cache``.

More whole slots cure the lifetime but not within the device (see Five-slot attempt), and the paged staging, which frees its room page by page, costs more (see Paged staging attempt). Neither the output order nor the input bus can be shortened in the read stream, because a read request must not pass released writes and the input bus carries nothing but read data.

Line rate
---------

At 64-byte blocks a block with its trailer is 68 bytes, and 3.6 Gb/s carries one every 151 ns, which is 13.6 core cycles. The cutter spends 8 cycles on the data, 1 on the trailer and 1 on the write header, so 10 cycles a block. The walker produces two segments a block at one step per two cycles, which is 4 cycles. The read sender spends 8 cycles on the data and 1 on the trailer. These per-block costs set the rates only while the read round trip is short. At the cache's 2 us answer with both directions loaded, the four slots' lifetime sets the outbound rate first (see Round trip under load).

The testbench's rate runs measured these figures, with every neighbour ready and the walker model stepping every second cycle (write stream of this tree, read stream at base commit f06d0e1 with the descriptor prefetch, each read answered 180 cycles, 2 us, after its request, and each ``next`` 12 cycles after it):

.. list-table:: Rate runs (``tb_port_streams +rate=N``)
   :header-rows: 1

   * - Run
     - Write stream
     - Read stream
   * - 1: 2,048-byte frames, contiguous 64-byte read blocks
     - 6.70 bytes a cycle (4.82 Gb/s)
     - 6.45 bytes a cycle (4.64 Gb/s)
   * - 2: 160-byte frames, scattered 64-byte read blocks
     - 5.72 bytes a cycle (4.12 Gb/s)
     - 6.44 bytes a cycle (4.64 Gb/s)
   * - 3: run 1 with the inbound beats paced at the link's 4 Gb/s
     - 5.50 bytes a cycle, source-limited
     - 6.45 bytes a cycle

Two more runs check the write side alone. Run 4 is the fragment search's least favourable order (see Verdict path) and fails when the frame that closes the hole takes more than 75 cycles from its last beat to its tracker verdict. Run 5 sends 120 one-block writes, each a 40-byte command block and a 92-byte data frame, with the command model holding each verdict 10 cycles and the context model opening each exchange only when its verdict is taken. It fails on a context read of an exchange whose verdict has not been taken, and when the writes take more than 23.4 cycles each. Run 5 fails on this tree (29.3 cycles a write, see One-block writes) and is therefore not part of ``test-stream``. ``+plant=8`` makes the context model open each exchange 30 cycles after its verdict, and ``test-stream`` requires that run to fail with the message of the early context read.

The write stream keeps up with 160-byte frames, whose payload the link delivers at 3.48 Gb/s. The testbench's tracker model decides each frame 24 cycles after its tracker verdict, or 8 cycles after the previous decision if that is later. At 31359d0 the stream moved 6.61 and 5.02 bytes a cycle in runs 1 and 2, and 6.68 and 5.53 with the changes of Short frames, when the staging verdict left as the commit entry was taken. The read stream fails a rate run below 5.6 bytes a cycle in run 1 and below 5.0 (3.6 Gb/s) in run 2. With scattered 64-byte blocks a slot gathers 15 blocks, one request each, and 16 requests cover the 2 us answer at the link's rate, well within the 32 entries. At base commit 8e6cf3b each scattered block was a read of its own into one of four slots, and run 2 reached 3.51 bytes a cycle with the 40-cycle answer the testbench then used. The walker model answers ``next`` after ``+next_latency`` cycles (12 unless given) in the rate runs, close to the top level's round trip. With that model, f06d0e1 (one lookup at a time) moved 4.07, 3.96 and 4.07 bytes a cycle in runs 1 to 3. With the 3-cycle answer the testbench used before, it moved 6.40, 6.39 and 6.40, and the prefetch 6.46, 6.44 and 6.46.

Runs 4 and 5 have no write traffic, and their reads are answered after 576 cycles (6.4 us). The trailer run answers each trailer 4 cycles after the block's last beat, about as the read CRC does at the top level, while the other runs answer in 1. This build gives the figures of 255509c in runs 1 to 3 and the trailer run, and the Slot reuse changes runs 4 and 5. The send queue and paged staging columns are those of the attempts described under Timing.

.. list-table:: Read rate runs
   :header-rows: 1

   * - Run
     - This build
     - Send queue
     - Paged staging
     - Fails below
   * - 1: contiguous 64-byte blocks
     - 6.43 bytes a cycle
     - 7.04 bytes a cycle
     - 7.01 bytes a cycle
     - 5.6
   * - 2: scattered 64-byte blocks
     - 6.43 bytes a cycle
     - 7.04 bytes a cycle
     - 7.01 bytes a cycle
     - 5.0
   * - 2 with ``+trailer_delay=4``
     - 5.03 bytes a cycle (missed)
     - 6.90 bytes a cycle
     - 6.86 bytes a cycle
     - 6.0
   * - 4: 400 one-block reads, ``+answer=576``
     - 0.59 M reads/s (missed)
     - 0.58 M reads/s
     - 2.23 M reads/s
     - 1.92 M/s
   * - 5: scattered 128-byte blocks, ``+answer=576``
     - 5.14 bytes a cycle
     - 4.80 bytes a cycle
     - 5.54 bytes a cycle
     - 5.0

Run 4 is a listed miss of the four slots, and the trailer run is a listed miss of the sender. Run 5 met its limit once the Slot reuse let a slot being read out take its next chunk. ``make -f mk/stream.mk test-stream`` runs all three with ``+listed_miss=1``, which prints each figure with ``MET`` or ``MISSED`` against its limit instead of failing the run, and the target fails when a figure line is missing. Run 4 matches the four-slot arithmetic of the Staging budget (0.58 M/s), because a one-block frame is read out in a few cycles and leaves the reuse nothing to overlap. The testbench's link takes a beat every cycle, so the send time is shorter than on the real link, and run 5 is kinder to the four slots than the arithmetic. In the trailer run the sender stands in its trailer state for about four cycles after every block, so a 64-byte block takes about 13 cycles instead of 9.

Short frames
~~~~~~~~~~~~

At 31359d0 the top-level run ``r6_short_reversed`` (160-byte frames, two exchanges interleaved and reversed in windows of 16) moved 346 MB/s of data a port against 391 MB/s. Its handshake profile on port A showed one map every 39.1 cycles with the walker idle most of the time:

.. code-block:: text

   walker.map       1621   2.6 busy   92.3 starve   39.1 cyc/xfer
   tracker.seg     32961  52.0 busy   48.0 starve    1.9 cyc/xfer
   write.front      DECIDE 66.8, READ 18.2, IDLE 15.1
   write.cut        SEGMENT 89.3, IDLE 3.1, DRAIN 2.6, DONE 2.6, BEGIN 2.6

Two waits set the frame rate:

- The context stage held each decided frame until the previous map's last segment had been planned, so the walker took one map at a time and the next frame's segments started only after the previous map and its walk were through. In this run consecutive frames belong to different exchanges, or run backwards, and no frame used the hint it waited for.
- A frame's first staging beat waited for the previous frame's commit to fire, which took the hold, base and check phases, plus any cycles in which a context read held the port. Counters added to the cutter for one run, with the maps already overlapped, showed 8 cycles a frame of this wait inside the segment state.

We now send a map as soon as the walker port has taken the previous one, except for a frame that continues the newest map (see Write stream), and the staging beats of a frame no longer wait for the previous frame's commit (see Staging hold). The cutter also loads ``frame_begin`` in the cycle it takes a job, without a cycle in the begin state. With the same counters the staging wait fell to 4 cycles a frame, and the cutter now waits for jobs 16 % of the time.

.. list-table:: ``r6_short_reversed``, data per port (FIGURE lines of the run's comparison)
   :header-rows: 1

   * - 
     - A_start to A_stop
     - B_start to B_stop
     - inbound payload
     - cycles a map
   * - 31359d0
     - 346.0 MB/s
     - 345.8 MB/s
     - 421.1 MB/s
     - 39.1
   * - with the changes of this section
     - 383.7 MB/s
     - 383.7 MB/s
     - 466 MB/s
     - 35.4

The run still misses its 391.3 MB/s, now because the inbound link is full. Each group of two exchanges carries 2,720 stream bytes in 16 frames of 160 bytes and 2 of 80, each with 12 header bytes and 12 bytes of link overhead, and two 184-byte command blocks. That is 16 x 184 + 2 x 104 + 2 x 196 = 3,544 link bytes, so 500 MB/s of link bytes carry at most 500 x 2,720 / 3,544 = 383.7 MB/s of data, and 466 MB/s of payload, which is what the run measures. The minimum of 391.3 MB/s is 90 % of the link for 160-byte frames alone and leaves out the command blocks, which take 11 % of the link here.

One-block writes
~~~~~~~~~~~~~~~~

The one-block runs are set outside the write stream, and the changes above leave them about where they were:

.. list-table:: One-block exchanges per port (FIGURE lines of the runs' comparisons)
   :header-rows: 1

   * - Run
     - 31359d0, A / B
     - with the changes of Short frames, A / B
     - need
   * - ``small_io_writes`` rate
     - 2.679 / 2.665 M/s
     - 2.681 / 2.681 M/s
     - 3.712 M/s
   * - ``small_io_writes`` worst response time
     - 15.84 / 16.15 us
     - 15.8 / 16.8 us
     - 4 us
   * - ``small_io_rate`` rate
     - 2.707 / 2.688 M/s
     - 2.708 / 2.656 M/s
     - 3.846 M/s
   * - ``small_io_rate`` worst response time
     - 18.51 / 19.19 us
     - 19.76 / 19.34 us
     - 4 us

In ``small_io_writes`` at 31359d0 an exchange completed every 33.5 cycles. The profile of port A shows what holds it:

- A data frame waits at the dispatch for the open of its command block (``dispatch.header`` stalled 34 %, ``command.tracker_open`` stalled 29 % and ``tracker.control`` 51 % of the time).
- Each request of the write stream waits about 4 cycles before the context unit takes it (``context.req_write`` stalled 26 %, two requests a frame), and a read's response follows about 17 cycles after that, while the context cache misses and writes back (``context.miss`` busy 31 %).

The write stream's share is its context stage, which keeps one read open at a time. It was in the read state 70.6 % of the time, 24 cycles a frame, so with every other unit ready it would still allow only about 27 cycles an exchange against 23.4. The staging wait was below one cycle a frame, and the cutter waits about 12 cycles a frame for the walker's first segment, which is latency, not rate. The responses leave 16 to 20 us after their last byte because the exchanges queue at the rate the open allows. The write stream's own share of that time, from a frame's last beat to its verdicts, is the 13 cycles of the Status budget. In ``small_io_rate`` the open waits for the read stream as well (``dispatch.cmd_verdict`` stalled 64 %), and the write stream's context stage is idle about half of the time.

We tried a context stage with two reads open, which takes the second read's tag from a copy of the header queue's tag field. It passed the streams testbench and ``smoke_mixed``, but did not change ``small_io_writes`` (2.70 and 2.68 M/s), because the context unit then held its requests 58 % of the time. It was taken out again. The context unit keeps a read response in its one response register until the client takes it and decides no read hit meanwhile, so a second response that waited for the stage's decision register would hold up every client of both ports. A second read needs a response buffer of its own in the stage (about 90 flip-flops), and it pays only once the context unit takes requests faster.

We then built both changes that this section and the command unit note name, and took them out again:

- The dispatch let a data frame's beats pass the command blocks ahead of it and held only its context read. It stamped each data frame with the number of command blocks that had left on ``cmd_rx`` ahead of it, and cleared the frame for its read once that many command verdicts had been taken (a 16-entry stamp queue and two 6-bit counters).
- The context stage kept two reads open, with the 89-bit response buffer and a copy of the header queue's tags.

In the streams testbench's run 5 the two changes took 15.3 cycles a write, against 29.3 without them. At the top level they did not help. Port A's profile of ``small_io_writes`` (seed 1) went from 30.1 to 29.6 cycles an exchange (3.04 and 3.01 M/s), because the data frames then queued in the write stream instead of the dispatch while the context unit held the stage's requests 44.7 % of the window instead of 18.2 % (its miss engine busy 31 %, a third of it writing back victims). They also cost ``r1_rate_128`` its outbound rate at seed 1:

.. list-table:: ``r1_rate_128``, outbound per port (FIGURE lines, ports A and B)
   :header-rows: 1

   * - Version
     - Seed 1
     - Seed 2
   * - base 4dc3e68
     - 465.9 and 468.1 MB/s
     - 458.1 and 458.1 MB/s
   * - context stage only
     - 444.1 and 442.0 MB/s
     - not run
   * - dispatch and context stage
     - 408.2 and 409.7 MB/s
     - 452.2 and 450.7 MB/s

Limiting the stage to one read open gave the same 408.2 and 409.7 MB/s, so the loss comes from when the write side moves, not from the second read itself. We did not find the mechanism before taking both changes out. The one-block write rate stays with the context unit and the stage's single read.

In ``one_block_writes_opened_ahead`` every frame meets a context and a walker line that are in the SRAM, and the stage keeps its one read open for 72 % of the window. We built a stage that reads the next frame's context while the head waits for its response or for the walker to take its map. Up to two reads are open, the tag of the header queue's second entry comes from a copy of the queue's tag field, and the second response is taken into a buffer of its own at once, so that it never holds the context unit's response register. The fence compares the tag of the read ahead as well. It passed ``make lint``, ``make test-stream`` with every planted copy caught, and the top-level runs below, but it did not change the frame interval. The stage's state shares hardly moved, so it rarely had a second frame to read. The data queue was full and held the dispatch for 42 % of the window. A scratch build with the same stage, a data queue of 256 beats and eight frames between context read and commit (job and commit queues of 8) kept the queue filled. The stage then waited for the walker port to take its map for most of the window, and the interval stayed the same.

.. list-table:: ``one_block_writes_opened_ahead``, port A, seed 1 (``make test-top-profile``)
   :header-rows: 1

   * - Figure
     - eee0a3d
     - read ahead
     - read ahead, deeper queues
   * - window of 64 frames, core cycles
     - 2,340
     - 2,349
     - 2,322
   * - context stage in ``READ``, ``IDLE``, ``DECIDE`` (%)
     - 72.3, 25.0, 2.7
     - 73.5, 23.8, 2.7
     - 12.0, 10.1, 77.9
   * - ``dispatch.data`` stalled (%)
     - 42.0
     - 42.1
     - 0.0
   * - ``walker.map`` stalled (%)
     - 0.0
     - 0.1
     - 79.7
   * - walker 0 and walker 1 with a map parked (%)
     - 78.9, 79.4
     - 78.6, 79.6
     - 79.2, 79.8
   * - worst response, ports A / B, seed 1 (us)
     - 9.87 / 9.76
     - 9.91 / 9.92
     - 9.71 / 9.69

In all three builds each of the port's two walkers has a map parked for its chunk read about 79 % of the window, and a walker takes no other map while one is parked (walker note, Parked requests). A port's frames in this run are therefore paced at about 36 core cycles by the walkers' chunk reads, and the context read already lies inside that time. We expect a read ahead to pay only once a frame's chunk read is shorter or two maps of one walker can wait for chunks at once. The read-ahead stage was taken out. Out of context (``make time-stream``, seed 1) it had cost 138 logic cells and 93 flip-flops a port (9,798 and 4,761 against 9,660 and 4,668) and placed at 112.0 MHz against 117.6, with its worst path in the staging hold and none through the new logic. With ``make test-top-seeds`` on seeds 1 and 2 its other one-block runs stayed within 0.25 us of eee0a3d, and ``smoke_mixed``, ``write_fail_status_held``, ``exchange_timer_tag_reuse_mixed`` and ``gap_window_parked_16th`` passed on both.

Status budget
-------------

For review finding R3 the write stream's share of the path from a last frame's final byte to its response is the time from the frame's last beat on ``rx_bulk`` to its verdicts on ``tk_verdict`` and ``bw_verdict``. In rate run 3 (2,048-byte frames of 64-byte blocks, paced at link rate) the longest time to the tracker verdict was 10 cycles (111 ns), provided the link's verdict is present when the cutter finishes the frame. The cutter stays ahead of the link, because it moves 6.70 bytes a cycle against the link's 5.56. The tracker's decision follows, and the staging verdict leaves as soon as the frame's last staging beat has been taken, and with it the tracker's event for the exchange (see Verdict path).

A 1,024-byte read frame in progress delays the response only on the link's transmitter. The sender starts a frame only when all its requests have ended, and then moves two words a cycle and one cycle for each trailer, which is faster than the link takes them. The frame therefore occupies the transmitter for the link's own 2.1 us and no longer. A status record or response never waits on the read stream itself.

Timing
------

``make -f mk/stream.mk time-stream`` synthesizes ``port_streams`` alone and places and routes it out of context at 120 MHz on the LFE5U-85F, grade 8. ``SEED=n`` picks the placer seed, and ``STREAM_TOP=write_stream`` times the write stream on its own. ``make -f mk/stream.mk pack-stream`` stops after packing and prints the cell counts.

Block queue
~~~~~~~~~~~

At release commit 8e93245, with the block queue, its table of each tag's newest block and the probe, ``port_streams`` packs into 9,424 TRELLIS_COMB, 4,984 TRELLIS_FF and 12 DP16KD a port (9,128, 4,834 and 9 at release 1.1) and reaches 116.4 and 116.5 MHz on seeds 1 and 2, against 116.6 and 118.6 MHz for release 1.1 placed with the same tools. Both worst paths are the read stream's (the slot choice of seed 1, the block word count into the last-block test of seed 2), with no cell of the dispatch or the probe on them. Both seeds miss 120 MHz (known issues in the README).

Parked frames
~~~~~~~~~~~~~

With parked frames ``port_streams`` packs into 9,630 TRELLIS_COMB, 5,016 TRELLIS_FF and 12 DP16KD a port, against 9,424, 4,984 and 12 at release commit 8e93245. The dispatch alone (``synth_ecp5 -nowidelut``) grows by 97 LUT4, 25 CCU2C, 2 TRELLIS_DPR16X4 and 32 flip-flops. The write stream's entry multiplexer takes most of the LUTs, and the path and parked-verdict queues take the two distributed RAMs.

.. list-table:: Out-of-context Fmax at 120 MHz, ``--placer static``
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
   * - release commit 8e93245
     - 116.4 MHz
     - 116.5 MHz
     - 118.1 MHz
     - 121.6 MHz
   * - parked frames
     - 112.8 MHz
     - 116.7 MHz
     - 116.9 MHz
     - 117.4 MHz

The worst paths of seeds 1 and 2 are the write stream's (the staging hold's drain count, and the cutter's realignment buffer), with two thirds of their delay in routing and no cell of the dispatch on them. Every seed but the base's fourth misses 120 MHz (known issues in the README), and seed 1 is 3.6 MHz slower than before.

Write side
~~~~~~~~~~

These figures are from base commit 0c6d0d1 and from that commit with the changes described here (nextpnr 0.11.1, yosys 0.69, ``--placer static``). Cells are counted after packing.

.. list-table:: ``port_streams``, one port, cells after packing
   :header-rows: 1

   * - 
     - TRELLIS_COMB
     - TRELLIS_FF
     - TRELLIS_RAMW
     - DP16KD
   * - 0c6d0d1
     - 9,056
     - 4,927
     - 290
     - 0
   * - with the changes described here
     - 9,060
     - 4,955
     - 257
     - 2

Synthesized on their own, the dispatch and the write stream took 2,057 LUT4, 154 CCU2C, 2,279 flip-flops and 201 DPR16X4 at 0c6d0d1, about a third of the unit's logic and 46 % of its flip-flops, and the read stream took the rest. With the changes they take 2,195 LUT4, 178 CCU2C, 2,304 flip-flops, 168 DPR16X4 and 2 EBR. The write side therefore did not come down: 33 distributed RAMs fewer and 2 EBR more, with about the same logic and flip-flops. These changes saved area:

- The data queue moved into two EBR (67 distributed RAMs and their read multiplexers less).
- The walker's segments enter a queue in distributed RAM instead of a 133-bit two-register buffer (about 260 flip-flops and 130 LUT4 less, 34 distributed RAMs more).
- The command beats leave the dispatch's input buffer directly instead of passing a second two-register buffer (about 140 flip-flops less).
- The segment queue went from 32 to 16 entries, one distributed RAM deep (see Queue depths).
- The cutter and the commit read their entries at the head of the job and commit queues instead of copying them into registers.
- The total and covered counts are carried in 25 bits, not 32.

These cost area: the input buffers for ``rx_bulk`` and ``rx_verdict`` (about 140 flip-flops), the fragment table with its search and the generation fields (about 150 flip-flops and 150 LUT4), the timing registers listed below, and the block RAM's output buffer. The write side holds no per-exchange state, so there was none to move into RAM.

.. list-table:: Out of context at 120 MHz
   :header-rows: 1

   * - Run
     - Seed 1
     - Seed 2
   * - ``port_streams`` at 0c6d0d1
     - 99.3 MHz, read stream
     - 95.8 MHz, read stream
   * - ``port_streams`` with the changes described here
     - 98.2 MHz, read stream
     - 97.4 MHz, read stream
   * - ``write_stream`` alone, with the changes described here
     - 123.2 MHz
     - 121.1 MHz
   * - ``stream_dispatch`` alone, with the changes described here
     - 176.7 MHz
     - 199.3 MHz

In both ``port_streams`` runs the worst path lies in the read stream (its slot choice and its pick of the next exchange), and the report names no path of the write side. The write stream and the dispatch were therefore also timed on their own, where their ports have no placement. The write stream's worst paths were these:

- Seed 1 (8.12 ns): the walker queue's read pointer, the distributed RAM read, the planner's merge and push decisions, the enable of the write header queue's pointer.
- Seed 2 (8.26 ns): the commit queue's read pointer, the distributed RAM read, the fragment candidates, the enable of the pending set.

On the way there the runs showed these write-side paths, each fixed as listed:

- The fragment search, from the slot register through the distributed RAM and the 39-bit compare to the count's enable (9.6 ns). The entry is registered before the compare, so a probe takes three cycles.
- The data queue's block RAM output (4.3 ns clock to output) into the realignment buffer, and the cutter's take decision into the RAM's read enable (11.2 ns). The RAM output goes into a two-register buffer, and the room flag no longer waits on the fetch.
- The spare-room flags of the queues, from a consumer's ready or a producer's decision through the count adder (9.5 ns). The flags leave out this cycle's pop, and a push only selects between two compares made from the pointers.
- The planner's second cycle, from the distributed RAM through the segment's flags into the queue pointers (8.6 ns). The flags are registered with the merge decision, and the planner pushes on the queues' spare-room flags.
- The commit's history lookup from the commit queue's head into the coverage base (8.1 ns), and after a first fix the base into the 32-bit compares (9.1 ns). The matches are registered when the entry is taken and the base is selected in a cycle of its own.
- The cutter's move decision. The staging gate (no writes before the previous frame's staging verdict) and the end-marker test are registered flags.

The changes of the Short frames section were measured against base commit 31359d0 with the same tools, the write stream and the dispatch each synthesized and packed alone (``make -f mk/stream.mk pack-stream STREAM_TOP=...``) and the write stream placed and routed alone on seeds 1 and 2:

.. list-table:: Write side alone, cells after packing and out-of-context timing at 120 MHz
   :header-rows: 1

   * - 
     - ``write_stream`` TRELLIS_COMB
     - TRELLIS_FF
     - TRELLIS_RAMW
     - DP16KD
     - ``stream_dispatch`` TRELLIS_COMB / FF / RAMW
     - ``write_stream`` seed 1
     - seed 2
   * - 31359d0
     - 3,354
     - 2,085
     - 167
     - 2
     - 353 / 219 / 1
     - 123.2 MHz
     - 121.1 MHz
   * - with the changes of Short frames
     - 3,406
     - 2,120
     - 167
     - 2
     - 353 / 219 / 1
     - 120.7 MHz
     - 121.9 MHz

The map count, the low bits of the newest map's end, the staging-sent flag and the copies of the held commit's tag and generation account for the 35 flip-flops. The copies keep the commit queue's distributed RAM out of the fragment compares, which was the worst path (8.34 ns) of one intermediate run. The worst paths of the final runs lie in logic these changes did not touch:

- Seed 1 (8.28 ns): the walker queue's read pointer, the spare-room compare, the planner's decision, the enable of the write header queue's pointer.
- Seed 2 (8.21 ns): the end-marker flag of the segment being cut, the take decision, the realignment buffer's words.

With the tracker's decision and the staging hold (see Verdict path) the write stream loses its coverage phases, commit history and fragment table, the commit queue's read pointer into ``ahead`` among them, which was the core's worst routed path at the release. ``make -f mk/stream.mk time-stream SEED=1`` on this tree and on the release RTL gives:

.. list-table:: ``port_streams``, one port, from the synthesis log, and out of context at 120 MHz, seed 1
   :header-rows: 1

   * - 
     - LUT4
     - TRELLIS_FF
     - TRELLIS_DPR16X4
     - CCU2C
     - DP16KD
     - fmax
   * - release RTL
     - 6,868
     - 5,089
     - 203
     - 499
     - 7
     - 118.5 MHz
   * - with the tracker's decision
     - 6,161
     - 4,514
     - 181
     - 505
     - 9
     - 115.8 MHz

The two EBR are the staging hold. The worst path lies in the read stream, which this change does not touch: its pick of the next exchange into the exchange index register (8.64 ns, of which 6.6 ns routing). An intermediate version of this change, with a two-register buffer on the tracker's commits, placed at 123.9 MHz with its worst path in the same pick. The write stream alone (``STREAM_TOP=write_stream``, seed 1) reaches 134.7 MHz and takes 1,591 LUT4, 1,818 flip-flops, 145 DPR16X4, 177 CCU2C and 4 DP16KD, against 2,260, 2,393, 167, 168 and 2 at the release RTL (synthesis log).

Read side
~~~~~~~~~

These figures are from base commit 8e6cf3b and from that commit with the read-side changes described in this note (nextpnr 0.11.1, yosys 0.69, ``--placer static``, cells after ``make -f mk/stream.mk pack-stream``). The back-end's share of the read path is in the back-end note.

.. list-table:: ``port_streams``, one port
   :header-rows: 1

   * - Run
     - TRELLIS_COMB
     - TRELLIS_FF
     - TRELLIS_RAMW
     - DP16KD
     - Seed 1
     - Seed 2
   * - 8e6cf3b
     - 9,059
     - 4,955
     - 257
     - 2
     - 91.2 MHz
     - 97.8 MHz
   * - with the read-side changes
     - 8,962
     - 4,739
     - 191
     - 7
     - 104.4 MHz, write stream
     - 104.1 MHz, write stream

The read stream pays for its new work (read entries, the gathering of scattered blocks, cancels, frame numbers and the stop answer) by moving its tables into block RAM: the 64-entry exchange table (2 EBR), the owner map, the tag copy and the frame number of each exchange (one EBR each). The 64 tag registers and their 64 compares for the stop, and the exchange table's distributed RAM, are gone. The start queue takes the path from the command unit's start into the table, which was the worst core path of the third full-size run.

On both seeds the worst path now lies in the write stream (its write queue's distributed RAM through the realignment buffer into the data memory's output register), so every read-stream path is faster than 104 MHz. On the way the runs showed these read-stream paths, each fixed as listed:

- The stop's tag compare straight out of the tag copy's block RAM (4.3 ns clock to output) into the stop decision (103.7 MHz). The compare is registered, and the stop is applied a cycle later.
- The sender's take, from the chosen slot through the slot's exchange, its valid bit and the pending ends into the enables of the frame registers (102.1 MHz). The slot's liveness is registered with the ends applied in that cycle, and no slot is taken in a cycle in which an end is applied.
- Moving the frame numbers into block RAM saved 118 cells but cost 13 MHz on both seeds (93.6 and 96.8 MHz) until the sender's take was registered.

The base was timed again for this table. Its 91.2 and 97.8 MHz, against the 98.2 and 97.4 MHz of the table above, show how far a seed's figure moves with small changes elsewhere in the unit.

Descriptor prefetch results
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measured the prefetch and the per-entry command against base commit f06d0e1, with the same tools and targets as above. The base was packed again for this table.

.. list-table:: ``port_streams``, one port
   :header-rows: 1

   * - Run
     - TRELLIS_COMB
     - TRELLIS_FF
     - TRELLIS_RAMW
     - DP16KD
     - Seed 1
     - Seed 2
   * - f06d0e1
     - 9,019
     - 4,774
     - 191
     - 7
     - 104.4 MHz, write stream
     - 104.1 MHz, write stream
   * - with the descriptor prefetch
     - 9,094
     - 4,839
     - 195
     - 7
     - 111.4 MHz, read stream
     - 110.6 MHz, dispatch
   * - 255509c (the prefetch with the two read-path fixes of 429639a)
     - 
     - 
     - 
     - 
     - 112.1 MHz
     - 115.5 MHz

The prefetch adds 27 flip-flops with the registered merge decision, and the commands of the read entries add 36 (the slots' gap commands and the run's command) and 4 distributed RAMs. The cell counts moved by up to 75 between logically equal versions of the read stream on the way, so the difference of 75 cells is only good to that margin.

On seed 1 the worst path runs from the held descriptor's length through the adders of the count checks (8.98 ns, of it 3.04 ns logic), so a read-stream path is the worst there, at a higher figure than the write stream's path at the base. Two paths of the new logic limited intermediate runs and were changed:

- The merge decision into the descriptor register's release and ``desc_ready`` (105.9 MHz). The merge is now decided while the scheduler waits for the descriptor and registered.
- The stop compare of an allocation into the stream's drop (103.0 MHz). The stream is now dropped on any start at its entry.

At the top level ``read_scattered_64`` moved 446.5 MB/s per port against 450, from 313 MB/s at f06d0e1 (``make test-top-profile TOP_PROFILE=read_scattered_64``, seed 1). Port A's profile shows the walker's ``next`` at one transfer every 10.1 cycles and the scheduler waiting for a free slot 23 % of the time. The read sender is the limit now: it spends 60.3 % of the window on data and 29.6 % waiting for trailers, about four cycles a block for the round trip through the CRC port's buffer, the read CRC's stage and its trailer hold. A 64-byte block takes 12.7 cycles against the 12.6 that 450 MB/s needs. Two, three and four lookups ahead gave the same 446.5 MB/s in a version without the registered merge decision.

Fragment search
~~~~~~~~~~~~~~~

The write stream's own fragment search was taken out when the tracker's decision took over the covered count (see Verdict path). The figures below are the record of that search, and of the dispatch and context stage changes that were taken out again (see One-block writes). They were measured against base 4dc3e68, which was synthesized and placed again for this table with the same tools (``make -f mk/stream.mk time-stream``, ``SEED=1`` and ``2``, cells from the synthesis log).

.. list-table:: ``port_streams``, one port
   :header-rows: 1

   * - Run
     - LUT4
     - TRELLIS_FF
     - TRELLIS_DPR16X4
     - CCU2C
     - Seed 1
     - Seed 2
   * - 4dc3e68
     - 6,510
     - 4,839
     - 195
     - 489
     - 112.1 MHz
     - 115.5 MHz
   * - dispatch and context stage changes (taken out)
     - 6,579
     - 4,980
     - 200
     - 507
     - 110.4 MHz
     - 110.9 MHz
   * - the same with the whole-start compare (not kept)
     - 7,251
     - 5,487
     - 191
     - 507
     - 109.1 MHz
     - 111.7 MHz
   * - the same with the low-bit compare
     - 6,861
     - 5,253
     - 200
     - 511
     - 107.3 MHz
     - 104.6 MHz
   * - the low-bit compare alone (this tree)
     - 6,797
     - 5,112
     - 195
     - 496
     - 107.6 MHz
     - 108.1 MHz

In every run after the base the worst path lies in the read stream, which these changes do not touch: the read scheduler's allocation and pick of an exchange entry, or an entry's count through the piece adder into the context response register's enable. The figures move by several MHz with any change of the write side, because the read stream's paths are long and depend on where the placer puts its neighbours, so the drop is placement and not a path of the new logic. The write stream timed alone (``STREAM_TOP=write_stream``) reached 125.7 and 123.4 MHz with the dispatch and context stage changes and the low-bit compare, and was not timed alone in its final form. Two paths of the dispatch and context stage changes limited intermediate runs and were changed before those changes were taken out: the beat decision into the stamp queue's write pointer (103.4 MHz) and into the tag copy's write pointer in the write stream (97.1 MHz, 2.5 ns of routing across the unit), both by registering the push.

After packing (``make -f mk/stream.mk pack-stream``) the unit takes 9,401 TRELLIS_COMB, 5,112 TRELLIS_FF, 195 TRELLIS_RAMW and 7 DP16KD, against 9,092, 4,839, 195 and 7 at the base, so the fragment search costs the two ports about 620 logic cells and 550 flip-flops. Nothing in the unit was found to offset them.

Failure record results
~~~~~~~~~~~~~~~~~~~~~~

This build keeps the sender of 4dc3e68 with its trailer wait, adds the failure record of the lowest offset (review row S16) and two register stages for timing. We measured it against base commit 4dc3e68, whose streams unit is that of 255509c, and against the send queue attempt of 03239b1 described below, with the same tools (``make -f mk/stream.mk time-stream``, seeds 1 and 2, cells from ``make -f mk/stream.mk pack-stream``). The base was synthesized and packed again but not timed again, so its MHz are those of 255509c.

.. list-table:: ``port_streams``, one port
   :header-rows: 1

   * - Run
     - TRELLIS_COMB
     - TRELLIS_FF
     - TRELLIS_RAMW
     - DP16KD
     - Seed 1
     - Seed 2
   * - 4dc3e68
     - 9,092
     - 4,839
     - 195
     - 7
     - 112.1 MHz
     - 115.5 MHz
   * - this build
     - 9,207
     - 4,816
     - 203
     - 7
     - 116.1 MHz, read stream stop
     - 112.4 MHz, write stream
   * - send queue attempt (03239b1)
     - 9,375
     - 4,827
     - 221
     - 7
     - 122.0 MHz, dispatch
     - 119.0 MHz, write stream
   * - paged staging attempt (``0f3f596``)
     - 10,827
     - 5,093
     - 249
     - 7
     - 116.3 MHz
     - 115.9 MHz

After packing this build is 115 logic cells larger than the base, about 230 for the two ports. The entries' first beats and the per-slot failure record take 8 distributed RAMs more, and the per-slot gap command goes. The whole design was not synthesized with it.

The two register stages came from the first runs of the send queue attempt, at 108.1 and 107.5 MHz. Neither worst path there was new logic, but both moved with the placement:

- The rest of the current block, a subtractor behind the table entry's position, into the piece length and the count checks (108.1 MHz on seed 1). The rest is now registered. The held descriptor and the table entry are loaded at least a cycle before the descriptor is used, so the register is current by then.
- The compare of a stop just taken with the start being allocated, into the write enables of the 64 requesting flags (111.1 MHz on seed 1). The compare is now made a cycle ahead from ``stop_ctx``, because the start does not change between the wait for its context and the allocation.

This build is slower than the attempt on both seeds and slower than the base on seed 2, although neither worst path lies in logic it changes:

- Seed 1 (8.61 ns): the stop lookup, from the owner map's block RAM output (4.26 ns clock to output, then 1.51 ns of routing) through the next check entry into a register beside the tag copy. It is the only failing endpoint of the run.
- Seed 2 (8.90 ns, 6.88 ns of it routing): the write stream's cutter, from the segment being cut through the write queue's flags into the enables of the realignment buffer.

At the top level ``r1_rate_128`` carries 479.9 and 481.6 MB/s in and 465.9 and 468.1 MB/s out per port on seed 1 with the output bus at 84.6 %, as the read stream of 4dc3e68 did. ``read_scattered_64`` moves 446.5 MB/s per port, as at 255509c, because the sender again waits about four cycles a block for each trailer (see Descriptor prefetch results).

Slot reuse results
~~~~~~~~~~~~~~~~~~

We timed the Slot reuse (5c14b67) against the release RTL on four seeds with ``make time-stream`` and packed both with ``make pack-stream``:

.. list-table:: ``port_streams``, one port
   :header-rows: 1

   * - Run
     - TRELLIS_COMB
     - TRELLIS_FF
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - release RTL
     - 9,530
     - 5,089
     - 118.5 MHz
     - 115.7 MHz
     - 118.0 MHz
     - 120.9 MHz
   * - Slot reuse
     - 9,607
     - 5,094
     - 112.8 MHz
     - 114.4 MHz
     - 117.7 MHz
     - 109.8 MHz

The reuse adds 77 logic cells a port. Its worst paths lie in the dispatch, the write stream, the exchange pick and the sender's piece logic, 6.5 to 7.1 ns of routing each, and none passes through the reuse's flag, guard or slot search. A first form with the guard's compare unregistered put that compare on the worst path of seed 2 (113.0 MHz). The unit stays above the 90 MHz core clock on every seed, but below the 120 MHz target that the release RTL reached on seed 4 only.

Read-side area
~~~~~~~~~~~~~~

Two changes give back logic cells in the read stream without changing any port cycle for cycle:

- The four slot records (90 bits each) were flip-flops behind a 4:1 multiplexer for the sender and four fixed views for the order checks. They are now distributed RAM with one read port at ``chosen_slot``, written as before at the issue, and a 6-bit copy of each slot's exchange stays in flip-flops for the age matrix and the liveness registers.
- The cancel sweep tested ``slot_dead[sweep_slot[n]]`` for each of the 32 entries. That test only counts when ``cancel_sweep`` equals ``n``, so it is made once at the sweep position, and the slot copy becomes a 32 by 2 distributed RAM with that one read.

Both are the same logic read differently, and the streams testbench (``make -f mk/stream.mk test-stream``) passes after each with the same listed misses (rate 2 at 5.03 bytes a cycle, rate 6 at 0.59 M/s), and so does ``make test-top-xcheck``. We measured them with ``make -f mk/stream.mk pack-stream`` and ``time-stream``:

.. list-table:: ``port_streams``, one port
   :header-rows: 1

   * - Run
     - TRELLIS_COMB
     - TRELLIS_FF
     - TRELLIS_RAMW
     - Seed 1
     - Seed 2
   * - base faaf3f4
     - 9,953
     - 5,038
     - 193
     - 115.7 MHz
     - 115.2 MHz
   * - slot records in distributed RAM
     - 9,824
     - 4,732
     - 215
     - not run
     - not run
   * - and the sweep's slot copy
     - 9,660
     - 4,668
     - 217
     - 117.6 MHz
     - 113.8 MHz

The two changes give back 293 logic cells a port, 586 for both ports, within the 50 or so that any reordering of the netlist moves. The base was synthesized and timed again from an export of faaf3f4 with the same targets. Synthesized with its hierarchy kept (``read_slang --keep-hierarchy`` and ``synth_ecp5 -nowidelut -noflatten``), the read stream goes from 3,845 LUT4, 353 CCU2C, 18 DPR16X4 and 2,097 flip-flops to 3,430, 349, 42 and 1,727. The worst path of seed 1 runs from the write stream's count queue into ``drain_left``, and that of seed 2 from the walker queue's read pointer through the planner into the result queue's write pointer, so neither passes through the logic that changed. Seed 2 is 1.4 MHz lower than the base and seed 1 1.9 MHz higher. Seeds 3 and 4 give 120.0 and 107.7 MHz against 111.9 and 115.5 at the base, so the mean of the four seeds is 114.8 MHz against 114.6, but seed 4 is 7.8 MHz lower. Its worst path runs from the sender's record copy ``send`` through the read-out count into ``slot_rd_valid`` and the sender's piece flags, logic that is the same in both builds and was only placed differently. We did not try to recover it.

The whole design (``make area``) packs into 82,577 logic cells (98.7 %) and 202 EBR at ac28359, against 83,178 at faaf3f4, so 601 fewer. The port streams' rows fall by 1,086 (19,274 to 18,188), more than the unit's own figure, and units that did not change moved by the rest (the LVDS ports 700 more, the command units 165 and the CRC units 133 fewer, the others 30 or less). These moves were not traced. ``make test-top`` gives the same 97 passes and the same seven listed misses as the base, with identical latencies and end times in every scenario's log.

Send queue attempt
~~~~~~~~~~~~~~~~~~

Commit 03239b1 put an 8-beat queue between the sender and the link. Beats went to the read CRC as they left the sender and waited in the queue on their way to ``tx_bulk``, and the beat that ended a block was followed by its trailer at the queue's output. The read CRC link held up to four trailers, and the CRC took beats only while at most one was held. The sender therefore went on to the next block while the CRC worked, and the trailer run of the streams testbench reached 6.90 bytes a cycle. We took it out again for these reasons:

- ``r1_rate_128`` fell to 451.3 and 452.1 MB/s out per port against 465.9 and 468.1 with the sender of 4dc3e68 in an otherwise identical build. The sender could not start a frame until the previous frame's end had left on the link, so the queue ran empty between frames.
- ``read_scattered_64`` reached only 449.2 MB/s per port against 450.
- Each port's unit grew by 283 logic cells (9,375 against 9,092 packed), about 570 for both ports, on a device that is about 98 % full.

Port A's profiles of ``r1_rate_128`` on seed 1 differed in these figures:

.. list-table:: ``r1_rate_128``, port A, share of the window
   :header-rows: 1

   * - Figure
     - 4dc3e68
     - Send queue
   * - sender idle, no complete slot
     - 18.2 %
     - 30.4 %
   * - sender waiting for trailers
     - 15.5 %
     - none
   * - sender waiting for its frame's end on the link
     - 1.8 %
     - 5.1 %
   * - scheduler in its request state
     - 5.6 %
     - 8.9 %
   * - ``read_request`` stalled by the back end
     - 2.9 %
     - 7.4 %
   * - ``tx_bulk`` busy
     - 64.8 %
     - 62.8 %

Five-slot attempt
~~~~~~~~~~~~~~~~~

To shorten nothing but the slot count's share of the Round trip under load, we tried five slots of 816 bytes (204 words, 102 beats) in the same 512-beat staging memory, before the Slot reuse. Twelve 64-byte or six 128-byte blocks fill a frame. The slot's base beat was computed in the read stream, so the back end and the interface kept their widths. The rate runs at a 2 us answer (``TOP_SEED=1``, ports A and B) gave:

.. list-table:: Five slots of 816 bytes against four of 1,024
   :header-rows: 1

   * - Run
     - Four slots
     - Five slots
   * - ``r1_rate_128`` out
     - 429.3 and 429.9 MB/s
     - 449.7 and 449.7 MB/s
   * - ``rate_4k_contiguous`` out
     - 410.3 and 412.4 MB/s
     - 429.3 and 430.9 MB/s
   * - ``r1_rate_64`` out
     - 362.1 and 370.5 MB/s
     - 334.2 and 347.0 MB/s
   * - ``r1_rate_64`` in
     - 490.9 and 493.0 MB/s
     - 456.7 and 475.7 MB/s
   * - ``read_scattered_64`` out
     - 442.0 and 442.0 MB/s
     - 443.0 and 443.0 MB/s
   * - ``r1_rate_128_fast_cache`` out
     - 471.9 and 469.4 MB/s
     - 483.3 and 482.4 MB/s

We took it out again for these reasons:

- ``r1_rate_64`` lost in both directions. The scheduler pays the walker's latency once a slot, and with 12 blocks a slot instead of 15 it was idle 4.3 % of port A's window instead of 12.0 %. The open then waited for the read start (``read_start`` stalled 6.5 %, none before), and the inbound link stalled 32.4 % of the window instead of 23.8 %.
- ``r1_rate_128`` still missed by a hair, and ``rate_4k_contiguous`` by 20 MB/s.
- ``port_streams`` grew from 9,530 to 10,210 logic cells after packing (``make pack-stream``), 680 a port, and took two multipliers for the slot base. The two ports would need 1,360 cells, more than the device has left.

Paged staging attempt
~~~~~~~~~~~~~~~~~~~~~

Commit ``0f3f596`` replaced the four slots with 16 pages of 256 bytes and 16 frame records. A frame took a page with its first request into it, up to four, and the sender freed each page as it read the page's last beat. Requests never crossed a page end, and each frame held the number of the frame of its exchange that it waited behind. With the same send queue and failure record, it carried runs 4 and 5 of the Line rate table (2.23 M one-block reads/s and 5.54 bytes a cycle), which settles review rows S12 and S13 in the streams testbench. Rows S18 to S23 are its own review. We took it out again for these reasons:

- Each port's unit grew to 10,827 logic cells, 1,735 more than the base, where its plan estimated 250 to 450. The state of 16 frames and 16 pages was kept in flip-flops with parallel logic per frame (requests outstanding, liveness compares against the three end indices, order compares, page owners). The two ports would add about 3,470 cells to an image at about 80,800 of 83,640 with other fixes, so the image no longer fits the device.
- ``r1_rate_128`` fell to 420 and 422 MB/s out per port, against 466 to 468 at 255509c, for a cause not found. Port A's profile showed the read scheduler 28 % of the window in its request state with ``read_request`` stalled 29 % by the back end.

Two cheaper forms were not tried: frame liveness from a per-entry epoch read at the take instead of per-frame compares, and the outstanding counts in distributed RAM with one completion flag per frame.

History
~~~~~~~

Before the write-side changes above, the last run (nextpnr 0.11.1, yosys 0.69, default seed, ``--placer static``) reached 103.9 MHz, below the 120 MHz target and above the 90 MHz clock.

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

Signal names are those of ``rtl/stream/port_streams.sv``. Every stream has ``*_valid`` and ``*_ready``. ``rd_done`` (one completion a cycle at most), ``read_stopped`` and ``slot_rd_data`` have no backpressure, and ``slot_rd_data_valid`` returns slot reads in order. The unit limits slot reads in flight to four.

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
     - ``ctx[11:0]``, ``seq[11:0]``; ``ctx[11:0]``, ``status[3:0]``, ``command[5:0]``, ``seq[11:0]``, ``seq_valid``, ``sent[22:0]`` (words)
   * - ``read_stopped``
     - to the command unit
     - ``seq[11:0]``, ``seq_valid``, ``sent[22:0]`` (words), one answer per stop taken, in order
   * - ``write_fail``, ``activity``
     - to the command unit
     - ``ctx[11:0]``, ``status[3:0]``, ``command[5:0]``; ``ctx[11:0]``
   * - ``count_dropped``, ``count_kind_dropped``, ``count_read_timeout``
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
     - ``block[7:0]``, ``command[5:0]``, ``command_end``, ``address[35:0]``, ``block_words[14:0]``, ``start[14:0]``, ``words[9:0]``, ``trailer``, ``last``, ``error[1:0]``, ``hint_desc[7:0]``, ``hint_offset[29:0]``
   * - ``next``, ``desc``
     - walker port
     - ``ctx[11:0]``, ``lane[1:0]``, ``block[7:0]``; ``address[35:0]``, ``block_words[14:0]``, ``offset[29:0]`` (words), ``command[5:0]``, ``last``, ``error[1:0]``
   * - ``tk_begin``
     - to the write tracker
     - ``ctx[11:0]``, ``offset[31:0]``, ``bytes[11:0]``, ``last``, ``total[31:0]``
   * - ``tk_seg``
     - to the write tracker
     - segment fields as ``seg`` plus ``ctx[11:0]``, then ``data[63:0]``, ``beat_words[1:0]``, ``end`` (last beat of the segment); ``command_end`` is the walker's bit on every beat of its segment, and zero on the end marker of a map cut short
   * - ``tk_verdict``
     - to the write tracker
     - ``good``, ``fail``, ``status[3:0]``, ``command[5:0]``
   * - ``tk_commit``
     - from the write tracker
     - ``accepted``, ``dropped``, ``covered[24:0]``, one per ``tk_verdict``, in order
   * - ``rc``, ``rc_trailer``
     - read CRC
     - ``exchange[5:0]``, ``data[63:0]``, ``words[1:0]``, ``first``, ``last``; ``trailer[31:0]`` back, one per ``last`` beat, in order
   * - ``bw``, ``bw_verdict``
     - to the back-end write staging
     - ``data[63:0]``, ``header``, ``end``; ``good``
   * - ``rd_req``
     - to the back-end
     - ``tag[19:0]`` ``{ctx, generation, entry}``, ``address[35:0]``, ``words_minus_1[4:0]``, ``beat[8:0]`` ``{slot, beat}``
   * - ``rd_done``
     - from the back-end
     - ``entry[4:0]``, ``error``, ``cancelled``, ``timeout``, ``release``
   * - ``rd_cancel``
     - to the back-end
     - ``entry[4:0]``
   * - ``slot_rd``, ``slot_rd_data``
     - back-end read staging
     - ``slot[1:0]``, ``beat[6:0]``; ``data[63:0]``

The back-end reports exactly one completion for each request (``rd_done`` with neither ``cancelled`` nor ``release``), or one cancel and later one release for a request whose entry it quarantined. A cancel of an entry that is no longer live has no answer.

What was run
------------

``make -f mk/stream.mk test-stream`` runs the lint, eight random seeds of the full scenario, a port reset in mid-traffic followed by a second scenario, a port reset during write traffic at a moment when a context read of the write stream is open, the scenario run a second time on the same contexts reopened with the next generation, three seeds of the full scenario with the tracker model taking a verdict in only 20 % of the cycles (``+tracker_flow=20``), the three rate runs, and seven runs with a planted fault, which must fail: one wrong trailer in the ``read_crc`` model, the command end flipped on one map in the walker model, one exchange's final covered count stored short by the context model, frame numbers returned one ahead by the link model, a read timeout reported by the back-end model as a plain cancel, one reported as a completion with an error, which frees the quarantined entry, and the first block's command given by the walker model to every block of an exchange whose read times out. A copy of the read stream with the lookup limit and stream drop of earlier versions, no limit behind the other walker's answers and no sent count in its stop answer must fail as well. The queue case (``+queue_test=1``, seeds 1 to 3) sends two one-block writes with both command blocks ahead of both data frames, and the command model holds the second block's verdict. The first exchange's data frame must read its context while that verdict is held, and the second one's must have reached the dispatch and still read its context only after the verdict. It fails on the dispatch of release 1.1, and a copy of the dispatch that never parks a frame (``tests/cases/stream/tag_hold_plant.sed``) must fail it with a context read ahead of the verdict. The park case (``+queue_test=2``, seeds 1 to 3) sends the held exchange's data frame, four times as long, ahead of the other one's. The other frame must read its context while the verdict is held, which it can do only by passing the parked frame, and a copy of the dispatch that keeps a frame of a pending tag in its front register (``tests/cases/stream/park_hold_plant.sed``) must fail it. The passing case (``+queue_test=3``, seeds 1 to 3) parks the held exchange's data frame in front of 24 one-block frames of exchanges opened ahead of it, and holds the block's verdict for 1,500 cycles. Exactly 15 frames must reach the tracker before the verdict is released, and a copy of the dispatch without the passing limit (``tests/cases/stream/pass_limit_plant.sed``) must fail it with a tracker verdict 24 positions behind a later one. The stale park case (``+queue_test=4``, every seed of the target) holds the gap rule where a data frame arrives just as the parked frame of its own tag leaves the block queue (design review, row S39). Each of its ten rounds runs on fresh tags, in link order: the blocks of 16 one-block writes, the block of a write T of one 256-byte block, T's second piece (bytes 4 to 64), the blocks of eight more one-block writes, the block of a write L and L's first piece, T's first piece, and the first pieces of the 16 writes. The command model takes T's verdict in a planned cycle, and the link model gives T's first piece so that its first beat is taken from 3 cycles before to 6 cycles after that verdict, one offset a round, while L's verdict is held until 1,500 cycles after T's. The rest of every write follows 2 us after the first pieces. T's first piece is the second good data frame after its second piece, so T must end ``GOOD`` with every word written once. In this case the tracker model also applies the gap rule to the link positions that the unit gives, as the tracker does: a fragment still held when a frame 16 or more positions later arrives fails its exchange with ``GAP``, and so does a frame 17 or more positions after a fragment of its own. A ``GAP`` that the rule does not give in link order is an error. The random runs do not apply it, because their shuffled exchanges keep frames more than 16 link positions apart (``ctx 2`` on seed 1). Every round must end ``GOOD``. The dispatch of release 1.4 fails the case in the round of offset 0 on seeds 1 to 8, where T's first piece is parked on the look-up of the cycle before and the frame 16 positions after T's second piece reaches the tracker ahead of it, with ``ctx 95 ends GAP at the tracker at link position 151 with its fragment of position 135 held, while its missing frame of position 137, in time by the gap rule, has not reached it``. A copy of the dispatch with that chained floor (``tests/cases/stream/stale_floor_plant.sed``) must fail it in the same way, and a log without the case's result line fails the target. The start queue case (``+start_queue_test=1``, seeds 1 to 3) offers 120 one-block reads while the link takes no outbound frame, so that the scheduler waits on the sender and stops taking starts, and stops the 111th read as soon as its start has been taken. Once the stop is answered, the same tag is opened again as a new read while its old entry still waits, and the link is released after every start has been taken. Every start must be taken within 8 cycles of its offer, at least 32 starts must be taken and not begun when the stop comes and at least 8 when the tag is opened again, the stop must be answered within 5 cycles with no frame number and zero words sent, the stopped read must never read its context, and the tag must be begun exactly once and end with the new exchange's data. A copy of the read stream whose queue refuses a start once two entries wait in block RAM (``tests/cases/stream/start_queue_plant.sed``) must fail it with a start held, and a copy whose check leaves the pending bit set (``tests/cases/stream/start_clear_plant.sed``) with the tag begun twice. The testbench checks every tracker segment word against the stream, every cache word written exactly once with its value, the hint in item 1, the covered count in item 1 of every write exchange (most of them arrive out of order), the command end on every tracker beat, the events and counters, that a tracker verdict holds still from its first offer until it is taken, every outbound frame word including the trailers, the order of offsets, ``read_done`` with its sequence number, every stop answer and ``read_fail`` against the number of the exchange's last frame on the link and the words it has sent, that no third lookup is unanswered while ``desc_ready`` is low and no second one on the walker whose answers wait behind the other's, that no answer of a stopped exchange is refused and no lookup of it is offered after its stop answer, every read request against the entries in use and the staging beats of live requests, every staging read against the beats written, ``GAP``, its command and ``count_read_timeout`` for a read that times out, the command of every ``write_fail`` ``COUNT_MISMATCH`` against the block holding the frame's first word, the link position on every tracker verdict against the frame's place among the good data frames sent (in runs without a port reset) and that no tracker verdict comes 16 or more positions behind an earlier one, and that from the third cycle of the port reset no input is ready and no output valid. Those failures come from frames on a read exchange (in its first command, in a trailer of the first command, in its second command and past its byte count) and from frames of write exchanges whose byte count is not a multiple of 4. Its back-end model answers each read 5 to 255 cycles after the request, one read of a stopped exchange after 3,000, and the third read of ``ctx 113`` and of ``ctx 116`` never before the model times it out 400 cycles after the request, with the late response 500 cycles after that. The third read of ``ctx 116`` covers blocks of the exchange's second command, while its slot starts with the first, so a report of the slot's first block fails. The walker model answers ``next`` 1 to 17 cycles after the request in the random runs. It also fails when the scenario did not produce a merged write, a merged read, a slot gathering blocks that are not contiguous, a frame starting in a trailer, a response returned ahead of an earlier one, a planned stop with a read outstanding, a stop answered with lookups of its exchange unanswered, a stop while a frame of its exchange was offered to the link, a read timeout, a cancel of an ended exchange's read, or 64 read exchanges active at once.

The covered-count checks were seen to fail with the fix taken out of a copy of the write stream: without the fragment absorption four out-of-order exchanges end short on seeds 1 and 2, and without the generation in the commit history the reopen run fails on seeds 1 to 6. The reopened exchanges are one block shorter than before, so that a count carried over from the previous exchange cannot end equal to the new total. The reset run with an open context read fails (wrong totals and hints at the tracker) when the stale response is left for the next read to take, as it was at 0c6d0d1.

For the changes of the Short frames section the streams testbench was run as ``make -f mk/stream.mk test-stream``, and two faults were planted by hand in a copy of the write stream to see that the existing checks still guard the staging verdict now that it leaves early: a staging gate that is always open fails seeds 1 to 3 with a staging verdict inside a write, and a staging verdict taken from the previous commit's link verdict fails them with cache words written 0 or 2 times. At the top level ``make test-top-smoke``, ``make test-top-xcheck`` and ``make lint`` pass, and 16 scenarios of the full list that carry write traffic pass as they do at 31359d0 (``short_frames``, ``out_of_order_window``, ``gap_frames``, ``gap_idle_port``, ``gap_last_frame_never``, ``overlap``, ``count_mismatch``, ``context_covered_count``, ``r5_trailer``, ``frame_crc_replay``, ``block_crc``, ``interleave_64``, ``backend_stalls``, ``r2_abort_reuse``, ``reset_port_disable``, ``reset_port_b_clock``). ``r6_short_reversed``, ``small_io_writes`` and ``small_io_rate`` were profiled (see Line rate). The rest of the full list was not run with these changes.

For the descriptor prefetch and the per-entry command (base f06d0e1 with the changes of the Descriptor prefetch section) we ran ``make -f mk/stream.mk test-stream``, which passes, ``make lint``, ``make test-top-smoke`` and the top-level scenarios ``read_response_lost``, ``read_tag_parity``, ``read_parity_error``, ``read_abort_names_frame``, ``s7_reads_behind_stop`` and ``reads_out_of_order_4k``, which pass, and the profile of ``read_scattered_64``, which misses 450 MB/s (see Descriptor prefetch results). The new check of the ``GAP`` command failed on the read stream of f06d0e1 (``ctx 116``, command 0 named, command 1 covered) before it was fixed. Icarus 13 compiles the read stream with warnings only. The full and long top-level runs were not made.

For the fragment search (base 4dc3e68) we ran ``make -f mk/stream.mk test-stream``, which passes with the new run 4 and the planted fault 8, ``make lint``, ``make test-top-smoke``, ``make test-top-xcheck``, every scenario of the full list at seed 1, which pass, and every rate run of ``make test-top-long`` at seed 1, one at a time, which give the figures of the README (``r1_rate_128`` and ``rate_4k_contiguous`` met, the others missing as listed there). Run 4 fails on the search of the base (384 cycles against 75). The runs with the dispatch and context stage changes, which were taken out, are in One-block writes. The top level was not run on other seeds except ``r1_rate_128`` at seed 2.

For the send queue attempt (base 4dc3e68 with the send queue and the failure record) we ran ``make -f mk/stream.mk test-stream``, ``make lint``, ``make test-profile-states``, ``make test-top-xcheck`` and the top-level read scenarios listed below, which passed on seed 1. The testbench's cases ``ctx 201`` (the fourth request of a slot times out before the third), ``ctx 140`` (a bad response on the fourth request) and the trailer run failed on the read stream of 4dc3e68. The case ``ctx 202`` (eight scattered 17-word blocks in eight frames) passes there too, because the rule of review row S17 was already in that RTL. The slot order check runs at every cycle: a complete slot of a live exchange must be sendable exactly when no older busy slot of its exchange exists, and the sender must never take a slot behind one. ``test-stream`` also runs it on a copy of the read stream whose sendable flag ignores the age matrix (``tests/cases/stream/slot_order_plant.sed``), where it must fail.

For this build (4dc3e68's sender with the failure record and the two register stages) we ran ``make -f mk/stream.mk test-stream``, which passes and prints the trailer run and runs 4 and 5 as listed misses, with ``ctx 201``, ``ctx 140``, ``ctx 202`` and the planted slot order fault as above. We also ran ``make lint``, ``make test-profile-states``, ``make test-top-xcheck``, ``make test-top-smoke``, and on seed 1 the scenarios ``read_response_lost``, ``read_tag_parity``, ``s7_reads_behind_stop``, ``read_abort_names_frame``, ``read_parity_error`` and ``reads_out_of_order_4k`` (``make -f mk/top.mk test-top TOP_FULL=...``), and ``r1_rate_128``, ``read_scattered_64``, ``r1_rate_64`` and ``small_io_rate`` one at a time with ``test-top-long``. ``make test-top``, the whole long list, the profiles, the coverage run and the whole-design synthesis were not run on this build.

For the tracker's decision and the staging hold we ran ``make -f mk/stream.mk test-stream``, which passes. Its new runs are the scenario with three failing write exchanges (``+fail_test=1``, seeds 1 to 3): a repeated frame, an early last flag and a repeat behind frames still in flight. Each must end with no cache word of the failing frame or a later one written, no second write of a word, item 1 at the count before the failure, its ``OVERLAP`` or ``COUNT_MISMATCH`` from the tracker model and its later frame in ``count_dropped``. A copy of the write stream whose staging verdict ignores the tracker (``tests/cases/stream/release_plant.sed``) fails these runs, and ``test-stream`` requires it to. We also ran ``make -f mk/crc.mk test-crc`` and ``make lint``, which pass, and at the top level (``make test-top TOP_FULL=...``, seed 1) ``smoke_mixed``, ``overlap``, ``count_mismatch``, ``block_crc``, ``context_covered_count``, ``gap_frames``, ``gap_idle_port``, ``gap_last_frame_never``, ``fragment_search_worst``, ``r2_abort_reuse``, ``tracker_abort_reopen``, ``short_frames``, ``out_of_order_window``, ``r5_trailer``, ``frame_crc_replay``, ``interleave_64``, ``backend_stalls``, ``reset_port_disable``, ``reset_port_b_clock`` and the failure scenarios ``write_overlap_no_rewrite``, ``write_early_last_residual``, ``write_resource_residual``, ``write_frames_after_failure``, ``write_timeout_frames_late`` and ``write_late_repeat_reuse``, which pass. ``count_mismatch_command`` fails on its data frame for a read exchange, which names command 0 (see Verdict path). With ``test-top-long`` (seed 1) ``r1_rate_128`` carries 490.1 and 487.4 MB/s into and 465.2 and 469.2 MB/s out of ports A and B, against 488.5, 490.7, 471.9 and 469.4 at the release, and ``r6_short_reversed`` writes 384 MB/s of data on each port, as at the release, at the link's ceiling of 384.6 MB/s for its frames (a listed miss of its 391.3). The rest of the full list, the other rate runs and seeds other than 1 were not run.

For the Round trip under load and the Five-slot attempt we ran ``make test-top-long`` on the release RTL with the rate runs at a 2 us answer (commit 209f762), ``make test-top-profile`` for ``r1_rate_64``, ``r1_rate_128``, ``rate_4k_contiguous`` and ``sram_corner``, and the slot lifetimes in a scratch build whose read stream logged its slot events. For the Slot reuse (5c14b67) we ran ``make test-stream``, which passes (run 5 of the Line rate table now meets its limit) and now also runs a copy of the read stream whose requests do not wait for the read-out (``tests/cases/stream/slot_guard_plant.sed``), which must fail with staging reads of beats that hold no response, ``make test-top`` (55 of 56 pass, ``tracker_abort_reopen`` fails as listed), ``make test-top-long``, the rate runs at 1.9 to 2.1 us on seeds 1 to 3 against the release RTL, ``make pack-stream`` and ``make time-stream`` on seeds 1 to 4 against the release RTL. The five-slot read stream was built only in a scratch copy, run at the top level on ``smoke_mixed`` (passes) and the six runs of its table, and packed with ``make pack-stream``. The streams testbench, the full top-level list and the timing of the unit were not run on it.

The command check of every ``write_fail`` ``COUNT_MISMATCH``, the three ``+tracker_flow=20`` runs, whose tracker model takes a verdict in only one cycle of five and which check that a tracker verdict holds still until it is taken, and the block queue case (``+queue_test``) with its planted copy without the same-tag hold, all pass at release commit 8e93245 and each failed on the write stream or dispatch of release 1.1 (run record ``runs/2026-12-23-release-1-2``).

For the start queue (base 245645a) we ran ``make test-stream``, which passes with the start queue case on seeds 1 to 3 (the longest wait for a start is 3 cycles, the stop comes with 80 to 82 starts taken and not begun and is answered after 4 cycles) and with both of its planted copies failing. The read stream of 245645a fails the case with a start held 132 cycles, only 3 starts queued at the stop and at most 66 starts taken. The rate runs of ``test-stream`` give the same figures as on 245645a. Two changes were needed in the testbench, because starts are now taken long before the read stream begins them. Its back-end model holds responses until the scenario's reads have been begun (their context reads), not taken, which had been the same thing with the two-entry queue. The check of 64 read exchanges active at once counts the read stream's exchange table. Without the first change the second scenario of the reset run (seed 102) no longer cancelled a read of a stopped exchange. We also ran ``make lint``, ``make test-cmd``, ``make test-top-xcheck`` and ``make test-top`` (85 of 85 pass at seed 1). The long runs, the profiles, the coverage run and the whole-design synthesis were not run.

.. list-table:: Start queue, out of context (``make time-stream``) and packed (``synth_ecp5 -nowidelut``, ``nextpnr-ecp5 --pack-only``)
   :header-rows: 1

   * - Figure
     - 245645a
     - Start queue
   * - ``read_stream`` alone: logic cells, flip-flops, EBR
     - 5,574, 2,684, 5
     - 5,626, 2,658, 7
   * - ``port_streams``: logic cells, flip-flops, EBR
     - 9,424, 4,984, 12
     - 9,538, 4,958, 14
   * - Fmax at seeds 1 to 6 (MHz)
     - 116.4, 116.5, 118.1, 121.6, 115.4, 114.2
     - 116.3, 111.3, 117.2, 114.0, 112.5, 114.7

The figures of 245645a at seeds 1 and 2 are those of the earlier runs on that commit and were not run again. The cell counts move by about 50 in either direction with any change that reorders the netlist, so the two rows differ by more than the queue itself. None of the worst paths of the six runs passes through the start queue. They are in the write stream's queues (seeds 1 to 3), the stop and the sender's slot choice (seed 4), the scheduler's piece of a block (seed 5) and the read entries' sweep (seed 6). The mean of the six seeds is still 2.7 MHz lower than at 245645a.

For the start bypass (base 988d6d8) we ran ``make test-stream``, which passes. Its new check takes the first read start after each clear of the models, which an idle read stream takes, and fails when its context read comes more than 3 cycles after it is taken. Every run with reads gives 3 cycles, and a copy whose starts all pass through the block RAM (``tests/cases/stream/start_bypass_plant.sed``) gives 9 and must fail. We also ran ``make test-top-xcheck`` and, at seed 1, ``latency_outbound_errors`` (worst response 1.89 us), ``read_data_frame_mixed`` (0.80 us) and ``smoke_mixed``, which pass, and ``make test-top``, where 91 of 94 pass at seed 1 and ``one_block_writes_cold`` (22.00 and 22.20 us), ``latency_open_burst_64`` (7.51 and 8.72 us) and ``gap_window_parked_frame`` fail as at the release. The rate runs are ``make test-top-seeds`` at seeds 1 and 2. The column for 245645a's read stream was run on this tree with only ``read_stream.sv`` taken from that commit, in the scratch build of Start path, whose probe prints but changes nothing (its figures with the bypass equal those of ``test-top-seeds``).

.. list-table:: Rate runs, ports A / B
   :header-rows: 1

   * - Run
     - Seed
     - 988d6d8
     - Bypass
     - Read stream of 245645a
   * - ``rate_64_both_12_reads`` out, MB/s
     - 1
     - 323.0 / 323.0
     - 329.8 / 334.5
     - 339.6 / 329.2
   * - 
     - 2
     - 327.6 / 333.1
     - 325.6 / 328.7
     - 336.1 / 338.7
   * - ``one_block_mixed_3_92``, M exchanges/s
     - 1
     - 2.351 / 2.324
     - 2.295 / 2.362
     - 2.576 / 2.640
   * - 
     - 2
     - 2.275 / 2.401
     - 2.355 / 2.282
     - 2.571 / 2.629
   * - ``r1_rate_128`` out, MB/s
     - 1
     - 409.6 / 408.7
     - 423.0 / 421.5
     - 423.0 / 421.5
   * - 
     - 2
     - 424.3 / 425.0
     - 425.1 / 428.2
     - 425.1 / 428.2

``rate_64_both_12_reads`` keeps 12 reads open a port, and a start there sometimes waits behind another in the block RAM. Against 988d6d8 it gains on seed 1 and loses a little on seed 2. Against the read stream of 245645a it stays about 10 MB/s lower on three of the four ports and 5 MB/s higher on the fourth, about the spread that small timing changes give. We did not trace it further.

``make -f mk/stream.mk pack-stream`` gives 9,745 logic cells, 4,990 flip-flops and 14 EBR for ``port_streams`` against 9,664, 4,990 and 14 at 988d6d8, so the bypass costs about 81 cells a port. ``make -f mk/stream.mk time-stream`` gives 115.7, 117.9, 117.1 and 115.6 MHz on seeds 1 to 4, against 118.0, 111.6, 120.8 and 109.1 at 988d6d8 (6,781 LUT4 against 6,700), so every seed is short of 120 MHz with the bypass, and one was not without it. Neither worst path of seeds 1 and 2 passes through the start queue. Seed 1 runs from the frame-number RAM's address through the words sent into ``read_fail_sent``, and seed 2 from the sender's slot record through the response queue into ``slot_rd_valid``. The paths of seeds 3 and 4 were not read.

The neighbours are behavioural models written from the microarchitecture. The unit has been run inside the top level in ``make test-top-smoke`` (``smoke_mixed`` passes at base commit 8e6cf3b with the changes described here) and in the top-level scenarios ``read_response_lost``, ``read_tag_parity``, ``read_parity_error`` and ``read_abort_names_frame``, which pass, and not against the real walker, tracker, context unit, link or back-end in this testbench. Icarus compiles the dispatch and the write stream. It does not compile the read stream at 0c6d0d1, so the unit as a whole was not compiled with it.

Open points
-----------

- A start that waits behind another reaches the head register through the block RAM, at least two cycles after the head is taken, which the start states of the scheduler cover. Only a start that finds the queue empty takes the bypass.
- While reads are offered faster than the slots carry them, the start queue lets the opens run ahead, and the starts then find their contexts and descriptor chunks out of the caches (see Start path). ``one_block_mixed_3_92`` completes about 10 % fewer exchanges than with the two-entry queue, which held the opens back instead. A scratch build that read each head's context item 0 while the start waited, so that the scheduler no longer waits for it, gave 2.477 and 2.514 M/s in that run (seed 1) but worst responses of 42.55 and 37.44 us against 29.43 and 29.58, and 408.1 and 408.0 MB/s in ``r1_rate_128`` against 423.0 and 421.5, so it was not kept. The streams testbench was not run on it.
- A tag that is stopped and opened again while its old entry waits leaves one entry more in the queue, and only such entries can fill it. The start queue case makes one.
- The unit's Fmax over six seeds is lower with the start queue than without it, although no worst path passes through it (see What was run).

- The command unit's open writes item 0 only. Item 1 must be cleared with it (item mask ``0x03``, item 1 zero) for a reopened context to start from no coverage. The covered count comes from the tracker, whose exchange entry starts at mark 0 at every open, and the testbench's context model clears item 1 at the open.
- The streams testbench models the tracker's decision. It fails a good frame that overlaps or breaks the byte count, as the tracker does, but leaves an exchange open after a failure the stream found, so that the scenario's frames sent again complete it. The tracker's own handling of fail verdicts is tested in its testbench.
- The write side did not come down in area (see Timing, Write side). The boundary buffers and the timing registers outweigh what the moves into RAM saved.
- The reopen run checks the generation rule only through the final count of each exchange.
- A command verdict is taken only into an empty ``cmd_verdict`` register, so two command verdicts leave at least two cycles apart.
- The four slots miss run 4 of the Line rate table (one-block reads with a 6.4 us answer), which ``test-stream`` prints as a listed miss. The paged staging that carried both does not fit the device (see Paged staging attempt).
- With both ports writing and reading and the cache answering in 2 us, the round trip is 4.7 to 6.2 us. With the Slot reuse the four slots carry 448 to 449 MB/s out of each port at 128-byte and 4 KB blocks, against 450 (see Round trip under load). Five slots of 816 bytes do not fit (see Five-slot attempt).
- The Slot reuse lowered the unit's out-of-context figure on all four seeds we ran, although none of the critical paths passes through its logic (see Timing).
- The sender waits about four cycles for each block's trailer, so ``read_scattered_64`` stays at 446.5 MB/s and the streams testbench's trailer run at 5.03 bytes a cycle, both listed misses. The send queue that removed the wait cost ``r1_rate_128`` about 15 MB/s and 283 cells a port (see Send queue attempt).
- The testbench's walker answers in 3 cycles. The read scheduler still waits for each descriptor, so at the top level, with about 12 cycles a walker round trip, the request rate for scattered blocks has not been measured.
- The unit misses the 120 MHz target on seed 1 (118.6 MHz, see What was run), with its worst path in the read stream. Seed 2 was not run on this tree, and the write stream has not been timed inside the top level, where the ports have real drivers.
- ``r6_short_reversed`` misses 391.3 MB/s because its command blocks share the link with the data frames (see Short frames), and ``small_io_writes`` and ``small_io_rate`` are set by the open, the context unit and the stage's single context read (see One-block writes, which also records the dispatch and stage changes that were tried and taken out).
- One port's unit takes about 6,400 LUT4 and 4,700 flip-flops. The requirements' unit table has no line for the port streams, so the two copies are not in the 48,000-LUT estimate.
