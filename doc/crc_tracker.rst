Block CRC units
===============

Each port has a write tracker, which checks the block CRCs and the coverage of inbound write exchanges, and a read CRC generator, which computes the trailers of outbound read data. Both run on the core clock. The tracker merges per-segment CRCs of blocks whose frames arrive in any order, stages everything a frame causes until the frame's verdict, and reports one event per exchange: complete, or failed with a status and a command index.

CRC algebra
-----------

The trailer is CRC-32C over the block's ``L`` data words (reflected, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF). We treat the block as a region of ``L + 1`` words, the trailer being word ``L``. For every segment the tracker computes a CRC from a zero state over the segment's words and multiplies it by ``x^(32k) mod P``, where ``k`` is the number of region words after the segment. The XOR of these terms is the syndrome. XOR is order-free, so the syndrome does not depend on the arrival order, and a block is good exactly when its syndrome equals the residue 0xB798B438 (0xFFFFFFFF times ``x^32``).

- The segment that starts at block word 0 starts from 0xFFFFFFFF instead of zero, which adds the initial-value term, so no term that depends on ``L`` is needed at judgment.
- A trailer segment is one word with ``k = 0``. Its term is the trailer times ``x^32``.
- A segment whose first beat holds a single word is processed as that word behind a zero word. From a zero state this changes nothing. A block's first segment then starts from 0x641F6454, the state that one zero word turns into 0xFFFFFFFF.
- A segment whose last beat holds only word 0 is padded with a zero word, and ``k`` is reduced by one to take it back. A data segment always has ``k >= 1``, so the reduction never goes below zero.

Every beat is therefore processed as a 64-bit step. The one-word step and the 64-bit step are written as flattened XOR matrices computed at elaboration from a bit-serial reference, because the loop form synthesizes into long XOR chains.

The step is linear, so ``step(s, d) = step(s, 0) ^ step(0, d)``. The tracker uses this to split the step over two cycles. The part that depends only on the beat, including the start state of a segment's first beat, is computed in a register stage at the input. The loop itself then only XORs the 32-bit CRC matrix product with that registered term.

The advance by ``k`` words has three cases:

- ``k = 0`` (trailer, or padded segment ending at the data end): no multiply.
- ``k = 1`` (segment ending at the block's data end in a full beat): one fixed zero-word step.
- ``k >= 2``: only the data segment that ends a frame in the middle of a block. It goes to the advance unit, so there is at most one per frame.

The advance unit splits ``k`` (at most 16,384) into a low digit of 8 bits and a high digit of 7 bits, and multiplies by ``x^(32 d)`` for the low digit, then by ``x^(32 x 256 d)`` for the high digit. The powers are a 321-entry table of 32-bit constants in one EBR, computed at elaboration. Each pass is a digit-serial product, Horner's rule over the table entry with 8 of its bits per cycle and the reduction modulo ``P`` folded into every cycle, so a pass takes 4 cycles. The high digit's entry is read while the low pass runs, and its pass is skipped when the digit is zero. An advance takes 6 cycles from start to result when ``k < 256`` (every block up to 1,020 bytes, and so all 64-byte blocks), and 10 cycles otherwise. No multiplier blocks are used.

The earlier unit used three 5-bit digits, constant tables in LUTs and a full 32 by 32 carry-less product with a separate reduction per pass, in 8 cycles. It took about 1,390 LUT4 and 308 flip-flops, against 359 LUT4, 109 flip-flops and one EBR now (synthesis of the unit alone). The rate section shows why a pass takes 8 bits per cycle and not fewer.

Write tracker
-------------

The tracker has three parts: the segment CRC engine, the staging buffer and the commit sequencer.

.. list-table:: Write tracker ports (valid/ready streams unless marked)
   :header-rows: 1

   * - Port
     - Fields
     - Notes
   * - ``frame``
     - ``ctx[11:0]``, ``offset[31:0]``, ``bytes[11:0]``, ``last``, ``total[31:0]``
     - one per data frame, before its segments
   * - ``seg``
     - ``block[7:0]``, ``command[5:0]``, ``command_end``, ``block_words[14:0]``, ``start[14:0]``, ``words[9:0]``, ``trailer``, ``data[63:0]``, ``mask[1:0]``, ``end``, ``frame_end``
     - one beat per cycle; segment fields held on every beat of the segment; ``command_end`` marks a segment that ends exactly at the end of the last block of its command
   * - ``verdict``
     - ``good``, ``fail``, ``status[3:0]``, ``command[5:0]``, ``arrival[7:0]``
     - one per frame, in frame order, at any time after the frame's last beat; ``fail`` marks a frame the port streams forced bad, which fails its exchange with that status; ``arrival`` is the frame's link position among the port's good data frames, modulo 256
   * - ``control``
     - ``open``, ``ctx[11:0]``
     - ``open = 1`` opens, ``0`` aborts; accepted when the tracker holds no other control
   * - ``commit``
     - ``accepted``, ``dropped``, ``covered[31:0]``
     - one per verdict, in order; ``accepted`` is high only for a good frame that leaves its exchange open, ``dropped`` for a good or failing frame whose exchange was not open; the port streams release the frame's writes and write its covered count when they take an accepted commit
   * - ``event``
     - ``ctx``, ``fail``, ``status[3:0]``, ``command[5:0]``, ``covered[31:0]``
     - complete (``fail = 0``) or the first failure of an exchange; leaves only after the commits pushed with it or before it have been taken
   * - ``block_good``, ``block_bad``
     - pulse
     - one per judged block

Within a segment the words are in stream order, word 0 before word 1. A beat with ``mask = 10`` may only be a segment's first beat, and one with ``mask = 01`` only its last. A block ends with its trailer, so only a trailer segment can carry ``command_end``.

Every ready and valid output and every output field comes from a flip-flop. The ``frame``, ``verdict`` and ``control`` inputs are registered before use, and their ready drops for at least one cycle after each transfer, which one transfer per frame allows. ``seg`` enters a two-register skid buffer, so its ready is registered and beats still move one per cycle. ``commit`` and ``event`` each have an output register behind their queue. ``port_rst`` is registered once in the tracker, and the registered reset, asserted at once by ``rst``, is the only reset the tracker's logic sees.

Segment engine and staging
~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine accepts a frame begin, then the frame's beats, one per cycle. A frame begin waits in the input register until the frame before it has staged its last entry. Each beat leaves the skid buffer into the beat register, where its words are normalized and its data term is computed, and the CRC step takes it from there in the next cycle. At each segment's end the result is registered, together with the number of words its block still lacks, and then merged. Consecutive results of one block within a frame (its data and its trailer) are folded into one staging entry by rewriting the entry just written, so a block that lies wholly in one frame costs one entry and no record. A staging entry holds a flag that it is complete (all ``L + 1`` words), the block number, command, ``L``, the word count and the folded syndrome (72 bits, 512 entries in two EBRs). When the frame's last entry is written, the frame's checks are pushed into a four-deep frame queue: context, start, end and total in words, a count-mismatch flag computed from the full 32-bit fields, the entry count, and the first and last command index.

The engine stalls between frames for three cycles, from the frame's last beat to the next frame's first. The advance does not stall it. A segment that needs the advance ends its frame in the middle of a block, so it is the only segment of that block in the frame and its entry is never merged. The entry is written at once with the value not yet advanced, which ends the frame and lets the next frame begin, and it is written again with the advanced value when the advance ends (6 cycles after its start, or 10 for ``k >= 256``). Until then the next frame's beats are taken, but none that ends a segment. This keeps the staging write port free for the advanced value, and it keeps the waiting frame the newest one in the frame queue, where the sequencer does not take it until the advance has ended.

Commit sequencer
~~~~~~~~~~~~~~~~

The sequencer takes the head of the frame queue together with the next verdict. A verdict is taken into its input register when it arrives and waits there until its frame is fully staged. For a bad verdict the frame's entries are dropped in one cycle and nothing else changes. A fail verdict reads the exchange entry, and if the exchange is open it fails it with the verdict's status, drops the frame's entries and pushes the failure event. The status and command are copied from the verdict register into the work registers as the verdict is taken, because the register takes the next frame's verdict while the exchange entry is read. A ``COUNT_MISMATCH`` then names the frame's first command, unless the frame starts at or past its total, where the verdict's command stands. A fail verdict was a good frame on the link, so it holds its link position for the gap rule (step 6). A good frame goes through these steps in order:

#. Read the exchange entry. An exchange that is not open (closed, failed or complete) is ignored: no entries are applied and no event is sent, but the frame still counts for the gap rule.
#. Check the frame: late for a fragment of its exchange (below), then count mismatch, then overlap (start below the mark, or any intersection with a fragment of the same exchange). A late frame fails the exchange with ``GAP`` and the mark's command index, the others with the frame's first command index.
#. Apply the entries in stream order. An entry that holds all ``L + 1`` words is judged at once. Any other entry reads, updates and writes its record, and the block is judged when the record reaches ``L + 1`` words, which frees the record. A bad block fails the exchange with ``BLOCK_CRC``, and a missing record with ``RESOURCE``. After the first failure the rest of the frame is dropped. The staging reads run two entries ahead, so complete entries are judged one per cycle. The first entry is read while the exchange entry is, so ``CHECK`` takes it. An entry that needs its record holds the next entry's read until the record is written, and takes four cycles more than a complete one.
#. Update coverage. A frame starting at the mark moves the mark to its end, then fragments starting at the mark are merged one at a time. Any other frame becomes a fragment.
#. Write the exchange entry, complete it if the mark has reached the total, and send the commit and at most one event for this exchange. The event waits in its queue until the commit has been taken, because the port streams release the frame's writes as they take the commit.
#. Apply the gap rule to the fragment slot of this frame's link position (below), then store this frame's fragment in that slot.

Record table
~~~~~~~~~~~~

Records are kept only for blocks split across frames. The table has 512 records in 64 sets of 8 ways. The set is ``block[5:0] ^ ctx[5:0] ^ ctx[10:6]``. Each record is split in two tables:

.. list-table:: Record tables
   :header-rows: 1

   * - Table
     - Contents
     - Layout
   * - tags
     - valid, epoch, key ``{ctx, block}`` (25 bits per way)
     - 64 rows of 8 ways, each way padded to 27 bits (three EBR bytes), 216 bits in six EBRs
   * - sums
     - syndrome and word count (47 bits)
     - 512 entries, addressed by set and way, in two EBRs

Each way of a row has its own byte enables, so a write changes only its way. A lookup takes four cycles after the entry's own:

#. ``ENTRY`` reads the set's row of tags.
#. ``RECORD_READ`` compares the eight ways with the key, the context and the exchange's epoch, and registers the results, because the row comes straight from the EBR output.
#. ``RECORD_PICK`` combines the flags, chooses the hit way, or else the lowest way known to be free, and reads the hit way's sum.
#. ``RECORD_DECIDE`` adds the entry to the sum and compares the words and the syndrome, and ``RECORD_WRITE`` writes the tag and the sum, judges the block when it is complete, and takes the next entry.

A way is known to be free when it is not valid, or when it holds the frame's own context with an old epoch. A way that holds another context is free when that context is no longer open or has been opened again since, which needs its exchange entry. Only when no way is known to be free does the sequencer look up the eight ways' exchanges, one per cycle, and the lowest free way found ends the search. That search takes up to 10 cycles, and a set without any free way fails the frame with ``RESOURCE``.

We serialize the record read-modify-write instead of pipelining it, so no two updates of one set are ever in flight and the EBRs need no bypass. The next record's row is read in the cycle after the write. The case of two segments of one block in consecutive cycles is taken by the staging merge register, which is a one-cycle register loop. This works because at most two entries per frame need records (the blocks cut by the frame's two ends).

At most one open block per active exchange sits at its mark, plus at most two per fragment. That makes 64 + 2 x 16 = 96 blocks on a port at the limits. With 96 random keys the chance that more than 8 fall in one of the 64 sets is about 0.2 %. The set function spreads the consecutive blocks of one exchange and the low tag bits of different exchanges, so ordinary traffic should do better than random keys. This figure was computed, not measured.

Exchange table, fragments and the gap rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The exchange table has 2,048 entries of 31 bits (state, mark in words, the index of the command holding the word at the mark) in four EBRs. Offsets are kept in words with 23 bits, so an exchange byte count of 2^25 or more is reported as a count mismatch. The parser's limit of 256 blocks of 64 KB stays well below that. It is indexed by the tag. The state is one of closed, open, failed or complete.

The gap rule is counted in link positions. The port streams number every data frame with a good link verdict as the verdict arrives, in link order, whatever its tag and whatever the write stream later does with it, and the number reaches the tracker with the frame's verdict (port streams note, Parked frames). A held fragment is in time for exactly the frames of the next 16 positions, which is the interface specification's rule (Data frame). Frames reach the tracker out of link order when a parked frame is passed, and frames dropped or failed before the tracker never reach it, so the rule is applied in two places.

- Slot ``p mod 16`` belongs to link position ``p``. Before a frame stores its fragment in its slot, the sequencer looks at the slot's previous occupant. The port streams never let a frame reach the tracker 16 or more positions ahead of one that has not, so that occupant came at least 16 positions earlier. If it is still held, its exchange has a hole that no frame of the window can fill any more. The exchange then fails with ``GAP`` and the mark's command index, and its fragments are freed. Good frames, fail verdicts and frames of exchanges that are not open all apply this step. A bad verdict has no position.
- A frame that comes 17 or more positions after a fragment of its own exchange is late. It fails the exchange with ``GAP`` in ``CHECK``, before anything of it is applied. This catches the 17th frame when the 16th position never reached the tracker or reaches it later. Each fragment keeps bits 7:4 of its position, and the slot gives bits 3:0, so the test subtracts four bits per slot.

Each exchange's frames reach the tracker in link order, a fragment can be filled only by its own exchange's frames, and the port streams hold back a frame that would reach the tracker 16 positions ahead of a parked frame of a fragment's exchange. Neither step can therefore fail an exchange that the window still allows. An exchange whose last frame has arrived but is not covered holds that frame, or an earlier one, as a fragment, so the specification's rule is covered. The slots also bound the fragments to 16 without a search for free space. Every frame carries at least one word and fragments never overlap, so at most one fragment of an exchange starts at its mark, and the merge step needs no priority encoder.

The 16 fragment contexts are compared with a single key, and the match is registered. The key is the frame's context, except in the cycle before ``EXPIRE``, where it is the expiring fragment's context, and in the cycles before ``CONTROL_TAKE`` and ``CONTROL_WRITE``, where it is the control's target. One set of compares thus serves the overlap check, the merge, the failure at ``FINISH``, the gap rule and the controls. Simulation assertions check the match against each key where it is used.

- Command blocks and bad frames have no position, so command blocks interleaved with the data frames lengthen the window in bulk frames.
- A position that never reaches the tracker expires its slot's occupant only at the slot's next use, 16 positions later, or at a late frame of the occupant's exchange. ``GAP`` is then reported later than the frame that proved it, but never wrongly. A fragment whose slot is not used by any frame reaching the tracker for 128 positions or more can be taken as in time by a late frame of its exchange, because the position bits wrap.
- The slot check runs after the frame's own coverage update, so a frame that fills the hole in the 16th position is in time.
- The command index reported for ``GAP`` is the mark's, which is the command holding the lowest missing offset, as the interface specification requires. When the mark moves to the end of a frame (or of a merged fragment), the index is taken from that frame's last segment: its ``command``, plus one when it carries ``command_end``. Only a trailer segment can end a block, so a hole that starts at a trailer names the trailer's own command, and a hole that starts at a block boundary inside a command names that command. Every command has at least one block, so the next command's index is always one more.

The merge reads a fragment's stop and ``EXPIRE_READ`` reads a fragment's context at one slot. Both fields are written a second time into distributed RAM at ``INSERT`` and read there, because a 16-way mux of the flip-flops costs more cells than the RAM (about 410 logic cells a tracker). The flip-flops remain for the compares over all 16 slots. The copies are written in the same cycle, at the same slot, as the flip-flops, so every read returns the same value. A tracker whose copies were written wrongly failed the testbench's ``random`` case (wrong stop and context) and its ``gap`` case (wrong context alone).

Open, abort and reset
~~~~~~~~~~~~~~~~~~~~~

``open`` and ``abort`` are served between frames. A control is taken into its input register whenever that register is empty, and the transfer is its acknowledgement. The sequencer serves a held control in ``IDLE`` before it takes the next frame. A commit that is already running when the control is accepted finishes first. Every frame committed later sees the control applied, which covers every frame whose verdict follows the acknowledgement. A close sends ``abort`` only after the write stream has taken the commit of every frame of the exchange (port streams note, Close fence).

No event of a context leaves the tracker after its abort has been accepted, because the command unit may reopen the tag as soon as the abort is accepted, and an event of the old life would then end the new exchange. While an abort is held, the running commit pushes no event for its context (neither its own nor a ``GAP`` of an expiring fragment), and events of that context already in the event queue are marked and leave without ``event_valid``. The head that would move into the output register in the cycle of the acceptance is compared with the control inputs themselves, the one use of those inputs before their register. An event already in the output register when the abort is accepted has been offered and is not withdrawn. The command unit drops that one itself (see the command unit note, Stale tracker events). Commits of that context still in the commit queue or its output register lose ``accepted`` in the same way, and an accepted one then leaves with ``dropped`` set, because the port streams release a frame's writes only as they take its commit. The next control is not taken until the held one has been carried out, so controls are applied in the order they were accepted. ``IDLE`` reads the exchange entry, and ``CONTROL_TAKE`` writes it two cycles later, so a control keeps the sequencer for three cycles. Both free the exchange's fragments. Each exchange entry and each record carry a 4-bit epoch. Abort only closes the entry, and its records go stale: a record search counts a way whose context is not open, or whose epoch is old, as free. Open starts a new epoch with mark 0, and scans the 64 rows of tags (66 cycles) only when the epoch wraps on a context that may still hold records, once in 16 opens of a context that failed or was aborted. The scan clears every valid way of that context, and ``CONTROL_WRITE`` then writes the entry.

``rst`` and ``port_rst`` act alike, except that ``port_rst`` takes effect one cycle after it is asserted and ends one cycle after it is released, because it is registered. Either one drops the staged frames, the frame in progress, the input registers, the beat register, the queued commits and events, and the fragments. From the second cycle of the reset until the tables are clear every input ready and every output valid is low. After the reset ends the tracker clears the exchange table and the record valid bits in 2,048 cycles. A frame begin offered from the first cycle after ``port_rst`` is released is taken in cycle 2,051. Every exchange is closed afterwards, so the command unit must open an exchange again before its frames are accepted. A frame of an exchange that was not opened again is committed with ``accepted`` low.

The tracker assumes that ``open`` is not given for a context while a frame of its previous life still waits for its verdict.

Read CRC generator
------------------

The read stream presents each data beat with its slot, the block length and the block position of its first valid word. All valid words of a beat belong to one block. The generator keeps one running CRC per slot (64 by 32 bits in distributed RAM) and returns the trailer, already little-endian in the word, two cycles after the beat holding the block's last word. A read stream that taps its beats one stage before its output register can then insert the trailer directly after the block's last word, with at most one idle cycle when that word sits in word 0.

.. list-table:: Read CRC generator ports
   :header-rows: 1

   * - Port
     - Fields
   * - ``beat`` (valid/ready, ready high out of reset)
     - ``slot[5:0]``, ``block_words[14:0]``, ``position[14:0]``, ``data[63:0]``, ``mask[1:0]``
   * - ``trailer`` (valid only)
     - ``slot[5:0]``, ``trailer[31:0]``

A beat at position 0 starts from 0xFFFFFFFF. Any other beat takes the slot's saved state, or the state of the beat just before it when that beat was on the same slot, because that beat writes the RAM at the same edge.

The step is linear, and a state stepped over a word gives the same result as the XOR of the two stepped from a zero state (``step32(s, w) = step32(s ^ w, 0)``). The state is therefore XORed into the beat's first word, and one 64-bit step from a zero state serves both widths, a single word being placed second behind a zero word. Separate one-word and two-word steps of the state took about 250 logic cells more. The saved state is read from the distributed RAM in the input stage, addressed by the beat's slot, because a read in the CRC stage (which would need no bypass) put the RAM read in front of the step and reached only 105 MHz. The RAM read, the slot compare and the zero test of the position are therefore the only logic between the inputs and the input registers. The block end is found in the CRC stage from the registered position and length. ``port_rst`` is registered once, as in the tracker, so ``beat_ready`` falls one cycle after ``port_rst`` rises.

Rates
-----

The tracker must keep up with 450 MB/s of payload per port, with 64-byte blocks (68 bytes with the trailer) and frames in any order within a window of 16. That is 5 bytes per core cycle, so a frame of ``N`` bytes arrives every ``N / 5`` cycles on average. The engine and the commit sequencer are decoupled by the staging buffer and the four-deep frame queue, so each of them must take fewer than ``N / 5`` cycles per frame on average.

- Engine: one beat per cycle, ``N / 8`` beats plus one for each beat shared by two segments (about one per block boundary), plus three cycles per frame. The advance of a frame that ends inside a block runs while the next frame's beats are taken, and it stalls the engine only when the next frame's first segment ends within the advance's 6 cycles.
- Commit: 10 cycles per good frame, one per staging entry and four more for each entry that updates a record. Out of order, nearly every frame cuts a block at each end, so two record updates are the normal case. A merged fragment adds two cycles, and a fragment that expires adds three.

.. list-table:: Cycles per frame at 64-byte blocks, from the counts above
   :header-rows: 1

   * - Frame
     - Link (``N / 5``)
     - Engine
     - Commit
   * - 160 B
     - 32
     - 20 + 3 + 3 = 26
     - 10 + 3 + 8 = 21
   * - 256 B
     - 51
     - 32 + 4 + 3 = 39
     - 10 + 5 + 8 = 23
   * - 2,048 B
     - 410
     - 256 + 30 + 3 = 289
     - 10 + 31 + 8 = 49

Both parts now keep up at 160 bytes, and the engine sets the rate. By the same counts the commit sequencer keeps up down to frames of about 110 bytes. This figure was computed, not measured. The advance takes 8 factor bits per cycle. Overlapped with the next frame, a slower advance would cost less than before, but we did not try one.

The testbench's rate cases measure this: eight exchanges of 60 blocks of 64 bytes (32,640 bytes, 6,528 cycles at 450 MB/s) in frames of one size, shuffled within a window of 16, with no stalls. The figure is the number of cycles from the first frame begin to the last commit. It is printed, not checked against a limit.

.. list-table:: Rate cases (``make -f mk/crc.mk crc-tracker``, seed 1)
   :header-rows: 1

   * - Case
     - Cycles, base commit a6b82fd
     - Cycles, with the changes described here
     - Needed (6,528) over measured, base / changed
   * - ``rate_160``
     - 8,044
     - 5,588
     - 0.81 / 1.17
   * - ``rate_256``
     - 5,707
     - 5,195
     - 1.14 / 1.26
   * - ``rate_2048``
     - 4,717
     - 4,661
     - 1.38 / 1.40

At the base commit ``rate_160`` took 38.7 cycles per frame (208 frames), set by the commit sequencer reading record ways one at a time. The changed tracker takes 26.9, close to the engine's count above. Seeds 2 to 4 of the cases give 5,569 to 5,582 cycles.

At the top level (``make test-top-long TOP_LONG=r6_short_reversed``, seed 1) the data rate rose from 300.1 and 299.6 MB/s on ports A and B at the base commit a6b82fd to 306.1 and 305.3 MB/s with the changes described here, against 391.3 MB/s, so the run still fails. Its handshake profile (``make test-top-profile TOP_PROFILE=r6_short_reversed``) shows that the tracker is no longer what limits it:

- the commit sequencer is idle 54.5 % of the window, against 17.5 % at the base commit, where it spent 33.5 % in ``RECORD_READ``;
- the tracker's verdict, frame and segment inputs never wait for the tracker, and its segment input is empty 54 % of cycles;
- the link's inbound bulk stream is stalled 44.5 % of cycles ahead of the tracker, as at the base commit (45.5 %).

The profile's state names for the tracker still follow the base commit's state list, so only its ``IDLE`` figure is read here.

The testbench also measures the commit latency, from the first cycle a verdict is offered (right after its frame's last beat) to its commit entering the output queue. For the status budget's case, the last 2,048-byte frame of an exchange at 64-byte blocks (31 entries, the first of which completes a record), it is 51 cycles (0.43 us), against 65 cycles at the base commit a6b82fd measured the same way.

Open and abort at the one-block rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's status budget has one-block write exchanges arriving every 23.4 core cycles on a port. Each one costs the sequencer the commit of its data frame, the command unit's open and the abort sent when the exchange is closed. The commit of a one-block frame takes 11 cycles (``IDLE`` to ``INSERT`` with one complete entry and no fragment), and each control takes 3, so the sequencer is busy for 17 of the 23.4 cycles.

At base c8337f6 a control took 5 cycles (``CONTROL_READ`` to ``CONTROL_WRITE``, then ``IDLE``), and its ready was raised only when it had been carried out. The command unit takes a block's verdict only after ``tracker_open`` is acknowledged, and the port streams hold the block's data frame until that verdict. The open of block ``n + 1`` therefore waited for the commit of exchange ``n``'s data frame, which can only start after that frame's verdict, and then for its own control. The sequencer itself was idle 45.5 % of the time.

We changed two things:

- A control is accepted as soon as the control register is empty, and the transfer is its acknowledgement (see Open, abort and reset). Order is kept because the sequencer serves the held control before the next frame and takes no second control until the first is done.
- ``IDLE`` issues the exchange read of a held control, and ``CONTROL_TAKE`` writes the entry, so ``CONTROL_READ`` is gone and the separate ``CONTROL_WRITE`` remains only after a scan.

The close still sends its abort for every write exchange. An abort of a completed exchange has no effect that a later frame or open can see, but at 3 cycles it does not set the rate, so the command unit is unchanged. With the changes the profile shows the sequencer in ``IDLE`` 51.2 % of the window, 14 cycles an exchange in other states plus the three ``IDLE`` cycles that start the frame and the two controls.

The handshake profile (``make test-top-profile TOP_PROFILE=small_io_writes``, seed 1, port A) shows the effect:

.. list-table:: ``small_io_writes`` profile, port A, share of the measuring window
   :header-rows: 1

   * - Figure
     - Base c8337f6
     - With the control changes
   * - core cycles per exchange
     - 33.0
     - 28.6
   * - ``command.tracker_open`` stalled
     - 42.0 %
     - 2.7 %
   * - ``tracker.control`` stalled
     - 58.9 %
     - 7.2 %
   * - ``dispatch.cmd_verdict`` stalled
     - 48.5 %
     - 35.9 %
   * - ``write.front`` in ``READ`` (waiting for its context read)
     - 25.7 %
     - 67.3 %
   * - ``context.req_write`` stalled
     - 0.0 %
     - 24.5 %
   * - ``walker0.loop`` in ``MISS_WAIT``
     - 0.0 %
     - 21.2 %

The tracker no longer limits the loop. The next limit is the write stream's context read. At the higher rate the lanes run out of room more often, so lane fills are skipped (2,142 fills for 2,443 list writes, against 2,392 for 2,400), the walker misses and the chunk reader fills from the SRAM, and the context unit then stalls the write stream's reads. These units are outside this note.

.. list-table:: One-block exchanges at the top level (``make test-top`` recipe, seed 1, ports A and B)
   :header-rows: 1

   * - Figure
     - Base c8337f6
     - With the control changes
   * - ``small_io_writes``, exchanges per port (target 3.712 M/s)
     - 2.727 and 2.734 M/s
     - 3.137 and 3.083 M/s
   * - ``small_io_writes``, latest response after its last byte (4 us)
     - 12.48 and 12.28 us
     - 13.82 and 13.60 us
   * - ``small_io_rate``, exchanges per port (target 3.846 M/s)
     - 2.686 and 2.703 M/s
     - 2.723 and 2.679 M/s
   * - ``small_io_rate``, latest response after its last byte (4 us)
     - 21.11 and 19.43 us
     - 19.71 and 20.30 us

Both scenarios still fail. ``small_io_rate`` moves within the spread between ports, because its reads are limited by the read stream. The worst response latency of ``small_io_writes`` rose, and we did not examine why. The tracker testbench gives the same figures as before for every case, including the three rate cases (5,588, 5,195 and 4,661 cycles). The top-level scenarios that carry writes through aborts, gaps and resets pass with the changes (``r2_abort_reuse``, ``gap_frames``, ``gap_idle_port``, ``gap_last_frame_never``, ``reset_port_disable``, ``reset_port_a_disable``, ``reset_port_b_clock``, ``r11_clock_loss_2048`` and ``smoke_mixed``, seed 1).

Sizes and timing
----------------

Each unit is synthesized alone (``synth_ecp5 -nowidelut``). Cells are counted after packing (``make -f mk/crc.mk area-crc``, nextpnr-ecp5 ``--pack-only`` out of context). Logic cells are nextpnr's ``TRELLIS_COMB`` count: LUT4s, carry halves and distributed RAM.

.. list-table:: Cells after packing, bare units
   :header-rows: 1

   * - Unit
     - Version
     - TRELLIS_COMB
     - TRELLIS_FF
     - TRELLIS_RAMW
     - DP16KD
   * - ``write_tracker``
     - base commit a6b82fd
     - 5,274
     - 2,740
     - 48
     - 9
   * - ``write_tracker``
     - with the changes described here
     - 5,725
     - 2,614
     - 48
     - 15
   * - ``read_crc``
     - base commit a6b82fd, unchanged here
     - 1,060
     - 210
     - 32
     - 0

The tracker gained 451 logic cells and six EBRs, and lost 126 flip-flops. The tag rows take six EBRs and the sums two, against two EBRs for the single record table before. The eight-way compares, the choice of the way, the slow search's selection of a way's context and epoch, and the second staging write for the advanced entry account for the added cells. The four-stage record pipeline of the one-way search and the advance's holding registers are gone, and the copy of the tag row takes their place, so the flip-flop count fell. A first version wrote the tag row whole, from the copy taken at the lookup, and took about 320 logic cells more than the byte enables need. Two trackers and two generators now use 30 EBRs.

Each unit is placed and routed by nextpnr-ecp5 on the LFE5U-85F, CABGA756, grade 8, out of context, at 120 MHz with the static placer (``make -f mk/crc.mk time-crc SEED=n``). Out of context, the paths from a bare unit's input ports are not timed, so each unit is also run inside a shell that registers every port.

.. list-table:: Out-of-context fmax in MHz at 120 MHz, base commit a6b82fd and with the changes described here
   :header-rows: 1

   * - Run
     - Seed 1, base
     - Seed 1, changed
     - Seed 2, base
     - Seed 2, changed
   * - ``write_tracker``
     - 134.9
     - 130.4
     - 131.5
     - 124.0
   * - ``write_tracker_shell``
     - 137.8
     - 127.8
     - 133.9
     - 126.6

The base figures come from the same flow, run on the tracker RTL of a6b82fd. The read CRC generator is not changed here. From this tree it reaches 135.7 and 128.0 MHz bare and 133.5 and 129.3 MHz in its shell on seeds 1 and 2.

The tracker's worst paths start at EBR outputs. On seed 2 the path runs from the sum table through the word-count compare into ``update_complete`` (8.07 ns), and on seed 1 from the staging buffer through the subtraction for ``work_needed`` (7.67 ns). An intermediate version combined the tag compares into hit and free flags in the same cycle and reached 119.4 and 118.0 MHz on seeds 1 and 2, with five LUT levels behind the 4.26 ns clock-to-output of the EBR. The flags are now formed from the registered compares in ``RECORD_PICK``, which costs no cycle because the sum is read there anyway.

The control changes of the one-block rate section were measured against base c8337f6 with the same flow:

.. list-table:: Write tracker, base c8337f6 and with the control changes
   :header-rows: 1

   * - Figure
     - Base c8337f6
     - With the control changes
   * - ``TRELLIS_COMB``, ``TRELLIS_FF``, ``TRELLIS_RAMW``, ``DP16KD``
     - 5,725, 2,614, 48, 15
     - 5,727, 2,613, 48, 15
   * - fmax, seeds 1 and 2 (MHz)
     - 130.4 and 124.0
     - 128.8 and 129.1
   * - fmax in the registered shell, seeds 1 and 2 (MHz)
     - 127.8 and 126.6
     - 122.1 and 132.8

The base figures are those of the table above, because the tracker RTL did not change between that table's changes and c8337f6.

The drop of an aborted context's events (see Open, abort and reset) was measured against base 4dc3e68 with the same flow. The base figures are those of the control changes in the table above, because that tracker RTL is the one of 4dc3e68, and the base was not placed again.

.. list-table:: Write tracker, base 4dc3e68 and with the event drop
   :header-rows: 1

   * - Figure
     - Base 4dc3e68
     - With the event drop
   * - ``TRELLIS_COMB``, ``TRELLIS_FF``, ``TRELLIS_RAMW``, ``DP16KD``
     - 5,727, 2,613, 48, 15
     - 5,896, 2,665, 48, 15
   * - fmax, seeds 1 and 2 (MHz)
     - 128.8 and 129.1
     - 125.4 and 121.6
   * - fmax in the registered shell, seeds 1 and 2 (MHz)
     - 122.1 and 132.8
     - 134.6 and 127.4

On both seeds the worst path runs from the tag rows' EBR output into ``way_context``, the path that was the worst on seed 2 before, and has no cell of the new logic on it. A version that read the contexts of the event queue in place, without the copy of 48 flip-flops, forced the queue out of LUT RAM and took 5,884 logic cells and 2,796 flip-flops.

A first version with only the control changes took 5,754 logic cells and reached 117.4 and 118.1 MHz. On both seeds its worst path ran from the sum table through the compares in ``RECORD_DECIDE``, five LUT levels behind the EBR (8.52 ns on seed 1), the path that was already the worst on seed 2 at the base. ``RECORD_DECIDE`` now registers the word-count compare and the syndrome compare in two 16-bit halves, and ``update_complete`` and ``update_good`` are formed from those flags in ``RECORD_WRITE``, without a cycle more. The worst paths are now a fragment compare into the exchange check on seed 1 (7.77 ns) and the tag row into ``way_context`` on seed 2 (7.74 ns).

Hold time is not reported by the out-of-context flow.

Timing closure of the write tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version missed 120 MHz. We read the critical path of each nextpnr run and changed the RTL for the paths it showed, without changing tool settings. All runs use the same flow and seed.

.. list-table:: Write tracker runs (bare unit / registered shell)
   :header-rows: 1

   * - Run
     - Change
     - Logic cells
     - FF
     - EBR
     - fmax (MHz)
   * - 1
     - first version
     - 6,222 / 6,242
     - 2,589 / 2,897
     - 10
     - 117.4 / 114.1
   * - 2
     - beat register, frame checks from the RAM output, registered fragment match
     - 6,342 / 6,325
     - 2,704 / 3,012
     - 10
     - 128.3 / 125.6
   * - 3
     - record table with one read port
     - 6,173 / 6,158
     - 2,636 / 2,944
     - 8
     - 125.6 / 125.0
   * - 4
     - entries judged one per cycle, no read-first bypass
     - 6,067 / 6,076
     - 2,259 / 2,567
     - 8
     - 128.9 / 129.8

- Run 1. The bare unit's worst path ran from ``work.start`` through the 23-bit compare with the exchange mark in ``CHECK`` and the failure priority into ``work_status`` (8.52 ns, 5.62 ns of it routing). The shell's ran from the registered ``seg_start`` through the start-state choice and the 64-bit step into ``crc_value`` (8.76 ns).
- Run 2. The step was split as described under CRC algebra, and the mark compare and the open test were registered straight from the exchange RAM output, beside ``exchange_taken``. The entry judgment (complete, equal to the residue, last entry) was also made into registered flags, and the complete flag is written with each staging entry. An intermediate run with only these changes reached 120.5 MHz bare and 113.9 MHz in the shell, where the worst path became the fragment search in ``MERGE_LOOK``: a 12-bit context compare, the compare with the mark and a priority encoder. The context match is now registered (it only changes in ``IDLE`` and ``INSERT``), and the index is an OR of the matches, because at most one fragment of an exchange starts at its mark. A simulation assertion checks both facts in every testbench case.
- Run 3. The record table was brought to one copy by reading one way per cycle. The fmax stayed above target. The worst path became the EBR output (4.26 ns clock-to-output) into the registered compares.
- Run 4. Synthesis had added read-first bypass logic behind every EBR (``emulate_read_first`` in the synthesis log), which put one LUT level on each RAM output path. No table is read at an address in the cycle it is written where the data is then used, so the memories carry the ``no_rw_check`` attribute. The same run pipelined the entry loop. Together the two changes saved 377 flip-flops. The worst path is now the merge of a staging entry, the word-count add and the complete flag into the staging EBR input (7.76 ns, 5.62 ns of it routing).

Only the default seed was run. Hold time is not reported by the out-of-context flow.

The fail verdict, the ``dropped`` flag, the event hold and the withdrawal of aborted commits were timed against the release RTL with ``make -f mk/crc.mk time-crc`` (seed 1):

.. list-table:: Write tracker, bare unit and registered shell, seed 1
   :header-rows: 1

   * - 
     - TRELLIS_COMB
     - TRELLIS_FF
     - fmax, bare / shell
   * - release RTL
     - 5,896
     - 2,665
     - 125.4 / 134.6 MHz
   * - with the fail verdict and the commit changes
     - 6,014
     - 2,724
     - 130.7 / 128.0 MHz
   * - with the fail status and command taken with the verdict
     - 6,021
     - 2,724
     - 131.7 / 131.2 MHz
   * - with one registered fragment match for every key
     - 5,670
     - 2,724
     - 128.9 / 131.2 MHz

Both worst paths of the first two rows start at the staging EBR's output (7.65 ns bare, 7.82 ns in the shell) and have no cell of the new logic on them. The tracker before the last change packs into 6,010 logic cells with the tools of the last row, so that change costs 11 cells and no flip-flop.

The link positions of the gap rule were timed against base 988d6d8 with the same flow (``make -f mk/crc.mk time-crc``). The base figures at seed 1 were run again and agree with the last row above. Seed 2 of the base was not run.

.. list-table:: Write tracker, base 988d6d8 and with link positions
   :header-rows: 1

   * - Figure
     - Base 988d6d8
     - With link positions
   * - ``TRELLIS_COMB``, ``TRELLIS_FF``, ``TRELLIS_RAMW``, ``DP16KD``
     - 5,670, 2,724, 48, 15
     - 5,804, 2,797, 48, 15
   * - fmax, bare / shell, seed 1 (MHz)
     - 128.9 / 131.2
     - 121.1 / 126.1
   * - fmax, bare / shell, seed 2 (MHz)
     - not run
     - 128.0 / 126.0

The 134 cells and 73 flip-flops are the position bits of the 16 fragments, the late test per slot and the position registers. The worst path of seed 1 runs from the control register into the event queue's target compare (8.26 ns), and that of seed 2 from the tag rows' EBR output into ``way_context`` (7.81 ns). Neither passes through the new logic.

Indexed fragment reads and the read step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measured the two area changes above with ``make -f mk/crc.mk area-crc`` and timed them with the ``time-crc`` targets of ``mk/crc.mk``, against base 8f9e02a. In the whole design (``make area``) the four units fall from 13,184 to 11,886 logic cells, and the design from 83,962 to 82,791 (99.0 %), with 202 EBR. The top-level scenarios (``make test-top``) print the same figures and verdicts with and without the change.

.. list-table:: Cells after packing and fmax, seed 1
   :header-rows: 1

   * - Unit
     - Version
     - TRELLIS_COMB
     - TRELLIS_FF
     - TRELLIS_RAMW
     - fmax, bare / shell (MHz)
   * - ``write_tracker``
     - base 8f9e02a
     - 5,804
     - 2,797
     - 48
     - 121.1 / 126.1
   * - ``write_tracker``
     - stop and context copies in distributed RAM
     - 5,395
     - 2,797
     - 57
     - 126.0 / 130.6
   * - ``read_crc``
     - base 8f9e02a
     - 1,060
     - 210
     - 32
     - 135.7 / 133.5
   * - ``read_crc``
     - state folded into the data
     - 807
     - 210
     - 32
     - 133.6 / 130.6

The nine added ``TRELLIS_RAMW`` cells are the write ports of the copies. The base figures of the tracker are those of the link positions above (same RTL, same cell count), and those of the generator were taken on an earlier tree whose generator RTL is the same as the base's. Neither base was timed again. At seed 2 the bare tracker reaches 136.8 MHz and the bare generator 130.7 MHz (128.0 and 128.0 MHz in the earlier runs), and the shells were not run. The tracker's shell reports its input ``verdict_arrival`` as undriven, so the shell packs into only 3,841 logic cells and times less than the whole tracker.

Verification
------------

``make -f mk/crc.mk test-crc`` runs these checks. Each one exits non-zero on a mismatch.

- Python model: bitwise CRC-32C against the check value 0xE3069283, and the merge of random splits in random order against the in-order CRC (300 blocks, one in five with a bad trailer).
- Package testbench: the check value, the residue and pre-image constants, the flattened steps against the bit-serial ones, the digit-serial product against the serial multiply, and the advance unit against repeated zero-word steps up to 16,384 words, including 255 to 257 words and multiples of 256, where the high digit's pass starts.
- Tracker testbench: twenty-two generated cases are run against a Python reference model, which judges blocks by their real CRC. The cases are random interleaved exchanges in a shuffled window with bad verdicts, 64 KB blocks, trailer first, a 4 KB block in two reversed frames with its trailer in a third, one- to seven-word frames (segments of one block in consecutive cycles), bad verdicts over partial blocks, bad block CRC, overlap, gap at the 16th frame and a fill in time, the gap's command index, count mismatch, record exhaustion, fail verdicts, abort with re-open, a port reset in mid-traffic, the status budget's long last frame, the three rate cases, stale records, an abort during a commit, fail verdicts followed at once by another verdict, and verdicts out of link order (below). Inputs and outputs are stalled at random, except in the consecutive-cycle and rate cases. Every event must leave after the commit of its own frame has been taken.
- Fail verdict case: an exchange gets a fail verdict with ``COUNT_MISMATCH`` on a frame in its second command, between good frames of another exchange, and its later good frames must be dropped (``dropped`` set, no event) while the other exchange completes. A frame that starts at its total keeps the verdict's command, and a ``DESCRIPTOR_ECC`` fail verdict names its own command.
- Link order case (``gap_link_order``): the verdicts carry link positions out of their order. A parked frame at position 2 is committed after position 3, and the hole behind position 3 is filled at position 19, which is in time. A hole is filled at the 17th position after its fragment while the 16th never reaches the tracker, and another at the 17th while the 16th is committed after it. Both must end ``GAP`` with the mark's command. The tracker of base 988d6d8, which counts commits, fails the case: the first exchange ends ``GAP`` and the second completes.
- Fail verdict followed at once (``forced_next``): the three kinds of fail verdict above (a last frame one word past the total, a frame starting at the total, a ``DESCRIPTOR_ECC``), each with the good verdict of an 8-byte frame of another exchange right behind it and no stalls, so that the verdict register is loaded again while the failure is committed. Each failure must keep its own status and command.
- Gap command case: four exchanges of blocks in commands 4, 4, 5 and 6 get a hole at a command boundary, at a block boundary inside command 4, at the trailer of command 4's last block, and at a command boundary reached by merging a held fragment. The events must name commands 5, 4, 4 and 5. The tracker of the base commit 0c6d0d1 fails this case (it names command 4 twice where 5 is expected), and so does the ``gap`` case, whose hole also starts at a command boundary. Every commit and event is compared in order, and the judged-block totals at the end. Simulation assertions in the RTL check the registered fragment match, that at most one fragment starts at the mark, that a key is live in at most one way, and that an advanced entry is never merged and never written together with another entry. They are armed when the reset is first released.
- Port reset case: records and a fragment are held, three frames are staged without verdicts and a fourth is cut after two beats when ``port_rst`` is asserted for five cycles. From its second cycle every ready and valid must be low. A frame begin and an open are offered from the first cycle after the release, and the frame must be taken when the table clearing ends. The same blocks then come in again with new data, and a frame of an exchange that was open before the reset must be ignored.
- Stale record case: eight exchanges hold records in all ways of one set. Two are aborted and one is aborted and opened again, so three further exchanges must find those ways through the slow search, and a fourth fails with ``RESOURCE``. Then a context is opened and aborted sixteen times with a record left from its first life, so that the epoch comes round again and the scan must clear the record. All blocks are completed afterwards. The rate and random cases never reach the slow search, which is why this case exists.
- Abort during a commit case: the abort of an exchange is offered once the commit of its last frame has read the exchange entry, and must be accepted before that commit finishes. The commit completes the exchange, but it must leave with ``accepted`` low and ``dropped`` set, its complete event must not follow, and the tag then opens again and completes normally. The tracker without the withdrawal fails the case with the commit accepted. The tracker of base 4dc3e68 fails this case with the complete event of the aborted life.
- Planted faults: the random case with one trailer bit flipped and the expected results unchanged must fail, the port reset case must fail on a copy of the tracker whose table clearing leaves the record valid bits set, the stale record case must fail on a copy whose slow search never finds a free way, the random case must fail on a copy whose events leave without waiting for their commits, and the link order case must fail on a copy that never finds a frame late for its fragment.
- Read testbench: 64 interleaved slots in 1,024-byte frames, every trailer compared in order.

The testbenches do not cover a reset asserted while a commit is in progress or while the output queues hold entries, and no formal proof was run. Apart from the abort during a commit case, the tracker testbench offers a control only when every earlier verdict has been committed, so a control accepted during a frame commit is otherwise exercised only by the top-level scenarios (``small_io_writes``, ``r2_abort_reuse``, the ``gap_`` and ``reset_port_`` scenarios and ``r11_clock_loss_2048``). The tracker testbench drives ``seg_command_end`` from its own model of the walker's rule. The walker's output and the write stream's pass-through are tested in their own units, and the whole path only by the top-level ``gap_frames`` scenario. Icarus compiles both units, but their testbenches are run in Verilator only.
