Walker lane
===========

A walker lane keeps a cache of descriptor chunks for the exchanges assigned to it and maps each data frame onto those descriptors. Each port has four lanes behind one ``walker_port``, which routes requests by the lane field and returns results in request order. The lane is the first of the two feedback loops in the core: an EBR read, a compare and an update of the walk state, repeated once per descriptor.

Storage
-------

Each lane holds 64 chunk slots of 16 descriptors in two memories of 1,024 x 72 bits, four EBRs each, so a lane uses exactly its budget of eight EBRs.

.. list-table:: Lane memories
   :header-rows: 1

   * - Memory
     - Address
     - Contents
   * - descriptor store
     - ``{slot, index}``
     - the 72-bit descriptor item exactly as filled, with its SEC-DED check bits
   * - search store, lower half
     - ``{0, slot, pair}``
     - start records of descriptors ``2 pair`` and ``2 pair + 1``, SEC-DED encoded by the lane
   * - search store, upper half
     - ``{1, line, entry}``
     - the exchange's chunk index entries, 72-bit items as filled

A start record is 26 bits: the start offset relative to the chunk's first descriptor (19 bits, enough for 16 blocks of 64 KB with trailers), the absolute command index (6 bits) and a poison bit. The lane builds the records when a chunk is loaded. The first descriptor starts at 0, every further one at the previous start plus its length plus one trailer word, and the command index is the index entry's command plus the first-of-command flags seen after the first descriptor. Absolute stream offsets are the index entry's offset plus the relative start.

A descriptor whose item is uncorrectable on load has unknown length, so its start record and every later one in that chunk are poisoned. A poisoned record stores the largest start offset, which keeps the start sequence sorted for the search, and a frame that needs a poisoned record ends with ``error = 1``.

The remaining state is in fabric flip-flops:

- 64 slot records: valid, line, descriptor count, end of list and pinned.
- 32 line records: context, the number of index entries stored without a gap from entry 0 (``known``), the entry of the list's last chunk when seen, and the pinned slot.

Chunk tags and replacement
--------------------------

A line stands for one exchange in the lane and is found by comparing the context with all 32 lines. A chunk is tagged by its line and its entry in the exchange's index, and it lives in set ``(line + entry) mod 16`` with four ways. A lookup therefore compares four tags, and a long list spreads over all sets.

A fill takes, in this order:

- a free way of its set;
- the first unpinned way from the set's hand on that the loop is not using;
- any way the loop is not using.

A new exchange takes a free line, or else the line at the line hand, skipping the line of a request in progress. Evicting a line clears its chunks one set per cycle (16 cycles). Index entries of a line are kept as long as the line, so a chunk evicted and read again costs no search knowledge.

Chunks arrive from two sources, with the same pipeline for both:

- ``lane_fill`` from the command unit, which writes lists through. The command unit starts a chunk only while ``lane_room`` is high and never waits for it. Once a chunk has started, ready may drop for up to about 20 cycles while a line is cleared.
- ``chunk_read`` from the context unit, on a miss or a prefetch. One read per lane is outstanding. A miss waits for an outstanding prefetch first.

A chunk that is already present is taken and discarded. A chunk read still outstanding when its exchange is dropped is discarded when it returns, so a context reopened with a new list never sees the old one.

Pinning and prefetch
--------------------

At the end of every map the lane pins the chunk in which the frame ended, one pinned chunk per line. If the following chunk is neither present nor the end of the list, it is read at once. Pins only steer replacement. A set whose four ways are pinned still gives one up, so a lane can never fill with pinned chunks and stall.

The map loop
------------

The loop runs in two-cycle iterations. In the issue cycle the EBR takes the address. In the following wait cycle the data appears at the EBR's output, and the iteration's compares are made on it there and registered as one-bit results, together with the data. This EBR mapping has no output register, so the data is registered in the fabric. The evaluation cycle then acts only on registers. It updates the walk state and presents the next address, and the compare results only select between addresses prepared from registers, in the last logic level before the EBR. A step therefore takes two core cycles. It produces up to two segment records (the data part and the trailer), and the output stage sends them one per cycle.

Each compare is a single carry chain. The walk state keeps ``u2 = remain + inblk - 2``, where ``remain`` is the number of frame words still to map and ``inblk`` is the position inside the current block. The frame continues past this block when ``u2`` exceeds the block length minus 1, ends exactly with the trailer when the two are equal, and reaches the trailer when ``u2`` is at least the block length minus 1. After the block, ``u2`` minus the block length minus 1 is the new ``remain``. Values that need an extra constant (``start + 2``, ``inblk - 1``, ``u2 - 2``) are derived in the wait cycle.

The hint names the descriptor that holds the first word after the frame, with that descriptor's start offset. When a frame ends exactly at the end of a trailer, the hint is the next descriptor, except at the end of the list.

A map request first routes its context to a line. If the frame's offset lies less than 32 K words after the hint's start and the hint's chunk is present, the first iteration reads the hint descriptor and its start record together. If the offset falls inside that descriptor, the loop steps from there. Otherwise the loop searches.

The search
----------

The search has two parts, both binary searches on the search store:

1. Over the line's index entries ``0`` to ``known - 1``: at most four probes. Entry 0 needs no probe, because its offset is 0.
2. Over the chunk's start pairs: at most three probes, plus one read of pair 0 if no probe moved the search. The pair read last gives both starts, so the descriptor follows without another read.

The bound is eight probe reads before the first step, each of two cycles. The next probe address is computed for both outcomes of the compare, so the compare only selects between them.

If the offset lies beyond the last stored entry, the loop moves forward one chunk at a time from the chunk the search found, reading chunks that are missing. This happens only for lines whose index was not written through, and at most 15 chunks are passed. A line with no entries starts with a read of entry 0, or of the hint's chunk when the offset can lie in the hint descriptor.

Errors
------

Every descriptor and search store read is checked alongside the compare, and the check does not gate the loop. On a nonzero syndrome the request stops, and the item is decoded over three cycles (register, syndrome, correction). A single error is corrected in the store, counted once on ``ecc_corrected``, and the request starts again. Records already sent are counted and skipped on the second pass. A double error counts on ``ecc_uncorrectable`` and ends the request with a segment of ``error = 1``. Items loaded from a ``chunk_read`` with the error flag set are stored with two check bits inverted, so they read back as uncorrectable.

A frame running past the list's last descriptor gives its segments up to the end of the list, then a last segment with ``error = 2`` whose ``words`` is the part of the frame beyond the list. A frame that starts beyond the list gives only that segment. Error segments carry the request's own hint.

The ``next`` request
--------------------

The read stream asks for descriptors in order with ``next``. The lane reads the descriptor and the index entry of its chunk together, then the start pair, and returns the descriptor with its absolute start and command index. A block beyond the list returns ``error = 2``.

Rates
-----

One step every two cycles gives 45 M steps/s per lane at 90 MHz. The worst case is short frames out of order on both streams of one port:

- Write stream: 160-byte frames (40 words) over 64-byte blocks (17 words with the trailer). At 3.6 Gb/s that is 2.81 M frames/s. A frame touches 40/17 + 16/17 = 3.29 descriptors on average and four at most. Reversed within every window of 16 frames, nearly every frame searches.
- Read stream: 64-byte blocks at 3.6 Gb/s, so 6.62 M descriptors/s, each one ``next`` of two reads.

A frame that searches costs at most 32 cycles: 3 to take the request and route it, 8 x 2 for the probes, 2 to look up the chunk, 3 to start and end the chunk search, and 4 x 2 for the steps. A ``next`` costs 9 cycles. Per port that is 2.81 M x 32 = 90 M cycles/s for maps and 6.62 M x 9 = 60 M cycles/s for descriptor reads, 150 M cycles/s against the 360 M of four lanes (42 %), when the exchanges are spread over the lanes. One lane alone cannot carry a whole port in this case. The spread relies on the command unit's least-loaded lane choice, and on each stream keeping requests for several lanes in flight: the walker port takes up to four map and four ``next`` requests before it blocks.

The testbench's rate run measures this case on four exchanges in four lanes, with the read stream working four more exchanges in the same lanes:

.. list-table:: Rate run (Verilator, 90 MHz clock)
   :header-rows: 1

   * - Case
     - Measured
     - Needed per port
   * - reversed 160-byte frames, four lanes
     - 6.91 M frames/s
     - 2.81 M frames/s
   * - in-order descriptor reads, same lanes at once
     - 16.4 M descriptors/s
     - 6.62 M descriptors/s
   * - reversed 160-byte frames, one lane alone
     - 29.1 cycles per frame (3.1 M frames/s)
     - 

Interfaces
----------

``walker_port`` follows the walker port section of the microarchitecture note. The points that note leaves open are fixed as follows:

- ``lane_fill`` carries one chunk as beats: first the index entry, then its descriptors in order, each a 72-bit item as stored in the SRAM. ``lane_fill_entry`` is the chunk's place in the exchange's index, and ``lane_fill_last`` marks the last beat. Descriptors past the entry's count are ignored.
- ``chunk_read`` returns the index entry and then the 16 descriptor items of the chunk, with ``chunk_data_last`` on the last beat.
- ``lane_drop`` has no lane field. All four lanes drop the context, and ready answers when all have.
- ``seg_address`` of a trailer segment is the block's address plus ``L`` and is not meaningful.
- ``ecc_corrected`` and ``ecc_uncorrectable`` give the number of events in the cycle, 0 to 4.

The SEC-DED code is the Hsiao (72, 64) code of the SRAM layout. Check bit ``r`` covers the data bits whose column has bit ``r`` set. Data bits 0 to 55 take the 56 eight-bit values of weight 3 in increasing order, and bits 56 to 63 take ``0x1F`` rotated left by 0 to 7. Every row then covers 26 data bits. The package ``secded72_pkg`` holds the rule and its functions (check bits, syndrome, correction), and the module ``secded72`` is a combinational encoder and decoder built on them for other units to reuse. The lane calls the functions directly, so that it can register the syndrome before correcting.

Verification
------------

``make test-walker`` runs the following:

- Lint.
- The SEC-DED test: 2,000 words, every single-bit error and 20 random double errors each, against a reference code written from the rule above.
- The walker testbench, which compares every segment and every ``next`` result with a model of the lists. Its phases are:

  - one exchange with a double and two single errors;
  - the rate run;
  - 48 exchanges on one lane, more than its 32 lines, with data for the oldest first;
  - a drop with a prefetch outstanding, then the context reopened with a new list;
  - 60 random epochs of up to 24 new exchanges of 1 to 256 descriptors and blocks of 64 B to 64 KB, with frames in order, reversed in windows of 16, at random offsets, starting in trailers and running past the list, stale hints, back-pressure, drops, skipped write-through and injected single and double errors;
  - a port reset in traffic, with a request taken in the first cycle after it.

- A copy of the lane with a planted bug in the start offset rebuild, which the testbench must fail.

The testbench also checks that no store address is read and written in the same cycle, which is what allows the block RAMs to be built without collision logic.

A single list (at most 256 descriptors, 16 chunks) always fits in one lane. Misses therefore come from many exchanges sharing a lane, not from one long list.

Timing and size
---------------

Each unit is synthesized alone and placed and routed out of context on the LFE5U-85F, grade 8, at 120 MHz (4/3 of the core clock), with the static placer and nextpnr's default seed (``make time-walker``). No other seed was run.

.. list-table:: Out-of-context results, grade 8
   :header-rows: 1

   * - Unit
     - LUT4
     - LUT RAM (16 x 4)
     - FF
     - EBR
     - fmax
   * - ``walker_lane``
     - 7,445
     - 61
     - 3,008
     - 8
     - 111.0 MHz
   * - ``walker_port``
     - 30,181
     - 247
     - 12,046
     - 32
     - 95.7 MHz

The port run used the lane before its last three timing changes (compares as subtractions, registered victim way, chosen way's bits registered), which took the lane alone from 107 to 111 MHz. The port was not run again after them.

Both miss 120 MHz, and both are above the 90 MHz core clock. The lane's worst path now starts at a loop data register and runs through the SEC-DED syndrome (three levels), its nonzero test and the error gating into a register enable (9.0 ns, 6.8 ns of it routing). The loop's address path is no longer the limit: its compares are made in the wait cycle on the EBR output, whose clock-to-output is 4.26 ns in this mapping, and its next address is a last-level select. We have measured these runs along the way:

.. list-table:: Lane fmax by change, one run each
   :header-rows: 1

   * - Change
     - fmax
   * - first version, all in one cycle
     - 51.6 MHz
   * - manager and fill pipelined, restart after an ECC error
     - 78.1 MHz
   * - block RAM without collision logic, address precomputed
     - 93.7 MHz
   * - compares moved into the wait cycle
     - 102.2 MHz
   * - scrub decode over three cycles, probes registered
     - 107.4 MHz
   * - compares as subtractions, victim way registered
     - 111.0 MHz (115.3 MHz in the run before the last change)

The next steps are, in order:

- Take the ECC check out of the evaluation cycle. A record pushed in that cycle would be withdrawn a cycle later if its read was bad.
- Place each lane next to its EBRs with a region, because routing is three quarters of every worst path.
- Use the EBR's own output register (``REGMODE = OUTREG``), which yosys does not infer for this device. It needs the block RAM instantiated directly, with a simulation model of our own.

The lane is about four times the 1,900 LUT4s that the resource table gives each lane. Two ports need about 60,000 of the device's 83,640 LUT4s, against 15,200 in the resource table. Two synthesis experiments show where they go: without SEC-DED the lane has about 1,000 fewer, and with 16 lines instead of 32 it has 1,400 fewer, because every line record is a set of flip-flops with several writers. The rest is the control of the two state machines and the 30-bit offset arithmetic. Sharing one loop and one store manager between the four stores of a port, with two requests interleaved in the loop, would bring the four lanes close to the size of one. That is the same restructuring as the one planned for grade 7.
