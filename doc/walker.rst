Walker lane
===========

A walker keeps a cache of descriptor chunks for the exchanges assigned to it and maps each data frame onto those descriptors. Each port has four lanes, as the command unit sees them, and two walkers behind one ``walker_port``. Walker 0 holds the stores of lanes 0 and 1, walker 1 those of lanes 2 and 3. The port routes requests by the lane field to the walker that holds it and returns results in request order. The walker's loop is the first of the two feedback loops in the core: an EBR read, a compare and an update of the walk state, repeated once per descriptor.

Both lanes of a walker share its store, its loop and its store manager, so an exchange in lane 0 and one in lane 1 compete for the same slots and lines. The lane field only chooses the walker. The module is ``walker_lane`` with ``SET_BITS = 5``. With the default of 4 it is the single-lane store of earlier releases, which nothing instantiates now.

Storage
-------

Each walker holds 128 chunk slots of 16 descriptors in two memories of 2,048 x 72 bits, eight EBRs each. A walker therefore uses 16 EBRs, the budget of two lanes, and a port 32.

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
     - ``{1, 0, line, entry}``
     - the exchange's chunk index entries, 72-bit items as filled (a quarter of the half is used)

A start record is 26 bits: the start offset relative to the chunk's first descriptor (19 bits, enough for 16 blocks of 64 KB with trailers), the absolute command index (6 bits) and a poison bit. The lane builds the records when a chunk is loaded. The first descriptor starts at 0, every further one at the previous start plus its length plus one trailer word, and the command index is the index entry's command plus the first-of-command flags seen after the first descriptor. Absolute stream offsets are the index entry's offset plus the relative start.

A descriptor whose item is uncorrectable on load has unknown length, so its start record and every later one in that chunk are poisoned. A poisoned record stores the largest start offset, which keeps the start sequence sorted for the search, and a frame that needs a poisoned record ends with ``error = 1``.

The tables are kept in LUT RAM wherever they have a single writer:

- 128 slot records (valid, end of list, line, descriptor count), one LUT RAM per way indexed by set. Only the store manager writes them, and a line clear writes the four ways of a set in one cycle.
- 32 line records: the context (flip-flops, because every line is compared at once, with a LUT RAM copy for the line hand), the number of index entries stored without a gap from entry 0 (``known``), the entry of the list's last chunk when seen, and the pinned slot.

LUT RAM has no reset. After a reset the store manager clears the slot records one set per cycle (32 cycles) before it takes a chunk, and ``lane_room`` stays low meanwhile. Requests are taken from the first cycle, because every line is invalid and a request can only miss.

``known`` has one write port. A new line and a completed chunk have it first, and an advance from the loop that meets one of them is dropped. That is safe, because a short count only makes a later search walk forward chunk by chunk.

A slot is pinned when its line's pin names it. The store manager works this out in its own cycle (``M_PIN``) from the line records of the four ways, so no per-slot pinned bit is kept.

Chunk tags and replacement
--------------------------

A line stands for one exchange in the walker and is found by comparing the context with all 32 lines. The loop and the store manager share this compare. The manager has it in the cycle it looks up a fill's or a drop's context, and the loop takes no request in that cycle. A chunk is tagged by its line and its entry in the exchange's index, and it lives in set ``(line + entry) mod 32`` with four ways. A lookup therefore compares four tags, and a long list spreads over 16 sets.

A fill takes, in this order:

- a free way of its set;
- the first unpinned way from the set's hand on that the loop is not using;
- any way the loop is not using.

A new exchange takes a free line, or else the line at the line hand, skipping the line of a request in progress. Evicting a line clears its chunks one set per cycle (32 cycles). Index entries of a line are kept as long as the line, so a chunk evicted and read again costs no search knowledge.

Chunks arrive from two sources, with the same pipeline for both:

- ``lane_fill`` from the command unit, which writes lists through. The command unit starts a chunk only while ``lane_room`` is high and never waits for it. Once a chunk has started, ready may drop for up to about 40 cycles while a line is cleared.
- ``chunk_read`` from the context unit, on a miss or a prefetch. One read per walker is outstanding. A miss waits for an outstanding prefetch first.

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

One step every two cycles gives 45 M steps/s per walker at 90 MHz. The worst case is short frames out of order on both streams of one port:

- Write stream: 160-byte frames (40 words) over 64-byte blocks (17 words with the trailer). At 3.6 Gb/s that is 2.81 M frames/s. A frame touches 40/17 + 16/17 = 3.29 descriptors on average and four at most. Reversed within every window of 16 frames, nearly every frame searches.
- Read stream: 64-byte blocks at 3.6 Gb/s, so 6.62 M descriptors/s, each one ``next`` of two reads.

A frame that searches costs at most 32 cycles: 3 to take the request and route it, 8 x 2 for the probes, 2 to look up the chunk, 3 to start and end the chunk search, and 4 x 2 for the steps. A ``next`` costs 9 cycles. Per port that is 2.81 M x 32 = 90 M cycles/s for maps and 6.62 M x 9 = 60 M cycles/s for descriptor reads, 150 M cycles/s against the 180 M of two walkers (83 %), when the exchanges are spread over both walkers. One walker alone cannot carry a whole port in this case. The spread relies on the command unit's least-loaded lane choice over the four lanes, and on each stream keeping requests for both walkers in flight: the walker port takes up to four map and four ``next`` requests before it blocks.

The testbench's rate run measures this case on four exchanges in four lanes, with the read stream working four more exchanges in the same lanes. It fails when either rate is below the need (2.8125 M frames/s and 6.62 M descriptors/s). ``walker-rate-plant`` runs it once with the frame need raised to 4.0 M and expects that failure.

.. list-table:: Rate run (Verilator, 90 MHz clock)
   :header-rows: 1

   * - Case
     - Four lanes of one walker each
     - Two walkers, this design
     - Needed per port
   * - reversed 160-byte frames, four lanes
     - 6.91 M frames/s
     - 3.10 M frames/s
     - 2.81 M frames/s
   * - in-order descriptor reads, same lanes at once
     - 16.4 M descriptors/s
     - 7.36 M descriptors/s
     - 6.62 M descriptors/s
   * - reversed 160-byte frames, one walker alone
     - 29.1 cycles per frame
     - 29.1 cycles per frame
     - 

The margin is now 10 % on frames and 11 % on descriptors. The rate run measures the case with the exchanges spread evenly, which is what the least-loaded lane choice aims at but does not guarantee.

Interfaces
----------

``walker_port`` follows the walker port section of the microarchitecture note. The points that note leaves open are fixed as follows:

- ``lane_fill`` carries one chunk as beats: first the index entry, then its descriptors in order, each a 72-bit item as stored in the SRAM. ``lane_fill_entry`` is the chunk's place in the exchange's index, and ``lane_fill_last`` marks the last beat. Descriptors past the entry's count are ignored.
- ``chunk_read`` returns the index entry and then the 16 descriptor items of the chunk, with ``chunk_data_last`` on the last beat.
- ``lane_drop`` has no lane field. Both walkers drop the context, and ready answers when both have.
- ``lane_room`` of a lane is the room of its walker, so lanes 0 and 1 always show the same value, as do lanes 2 and 3. It is low for the 32 cycles after a reset.
- ``seg_address`` of a trailer segment is the block's address plus ``L`` and is not meaningful.
- ``ecc_corrected`` and ``ecc_uncorrectable`` give the number of events in the cycle, 0 to 2.

The SEC-DED code is the Hsiao (72, 64) code of the SRAM layout. Check bit ``r`` covers the data bits whose column has bit ``r`` set. Data bits 0 to 55 take the 56 eight-bit values of weight 3 in increasing order, and bits 56 to 63 take ``0x1F`` rotated left by 0 to 7. Every row then covers 26 data bits. The package ``secded72_pkg`` holds the rule and its functions (check bits, syndrome, correction), and the module ``secded72`` is a combinational encoder and decoder built on them for other units to reuse. The walker calls the functions directly, so that it can register the syndrome before correcting.

Verification
------------

``make test-walker`` runs the following:

- Lint.
- The SEC-DED test: 2,000 words, every single-bit error and 20 random double errors each, against a reference code written from the rule above.
- The walker testbench, which compares every segment and every ``next`` result with a model of the lists. Its phases are:

  - one exchange with a double and two single errors;
  - the rate run;
  - 48 exchanges on one lane, more than its walker's 32 lines, with data for the oldest first;
  - a drop with a prefetch outstanding, then the context reopened with a new list;
  - 60 random epochs of up to 24 new exchanges of 1 to 256 descriptors and blocks of 64 B to 64 KB, with frames in order, reversed in windows of 16, at random offsets, starting in trailers and running past the list, stale hints, back-pressure, drops, skipped write-through and injected single and double errors;
  - a port reset in traffic, with a request taken in the first cycle after it.

- A copy of the walker with a planted bug in the start offset rebuild, which the testbench must fail.
- The rate run with the frame need raised above what the walkers reach, which must fail.

The testbench waits for ``lane_room`` after the first reset before it fills, and fails if that takes more than 40 cycles. It has been run with seeds 1 to 8 on this design, all passing.

The testbench also checks that no store address is read and written in the same cycle, which is what allows the block RAMs to be built without collision logic.

A single list (at most 256 descriptors, 16 chunks) always fits in one walker. Misses therefore come from many exchanges sharing a walker, not from one long list.

Timing and size
---------------

``walker_port`` is synthesized alone and placed and routed out of context on the LFE5U-85F, grade 8, at 120 MHz (4/3 of the core clock), with the static placer and nextpnr's default seed (``make time-walker``). The check fails below the 90 MHz core clock and reports the 120 MHz goal as met or missed. No other seed was run.

Where the area went
~~~~~~~~~~~~~~~~~~~

The lane of the previous release was 7,445 LUT4s, four times the resource table's share. We attributed every LUT4 of the synthesized netlist to the registers and block RAM inputs that its logic feeds, shared equally where it feeds several. The tables of slots and lines, not the loop, held most of it: every table entry was a set of flip-flops with several writers, each with its own decoder, and read through several wide multiplexers. The loop and its 30-bit arithmetic were about a sixth.

.. list-table:: LUT4s per port by function (synthesis, before packing)
   :header-rows: 1

   * - Function
     - Four lanes
     - Two walkers
   * - line table, line compare, free line and line hand
     - 9,740
     - 1,949
   * - slot table, lookup, victim choice and pins
     - 8,124
     - 1,076
   * - SEC-DED checks, scrub, fill pipeline and store write paths
     - 5,128
     - 2,152
   * - loop control and arithmetic
     - 4,996
     - 2,020
   * - record queues, segment and descriptor outputs, port routing
     - 1,792
     - 1,284
   * - total
     - 29,780
     - 8,482

The "four lanes" column is four times the lane's own figures. The split is approximate, but the totals are the synthesis counts.

The changes, each run through the testbench and synthesized:

.. list-table:: Port area by step (yosys ``synth_ecp5 -nowidelut``)
   :header-rows: 1

   * - Step
     - LUT4
     - LUT RAM (16 x 4)
     - FF
     - EBR
   * - four lanes (previous release, port run)
     - 30,181
     - 247
     - 12,046
     - 32
   * - two walkers of two lanes' stores each
     - 18,274
     - 154
     - 7,174
     - 32
   * - slot records and ``known`` in LUT RAM, clear after reset
     - 10,557
     - 206
     - 5,079
     - 32
   * - pins worked out from the line records
     - 9,407
     - 230
     - 4,865
     - 32
   * - one line compare for loop and manager
     - 8,482
     - 230
     - 4,865
     - 32

Halving the lines (the other proposal) was not needed, and each walker keeps 32 lines, which is 16 per lane. The SEC-DED decoders were not shared between walkers. They are now about a quarter of the port, and sharing the fill decoder and the scrub between the two walkers is the next step if more area is needed.

Timing
~~~~~~

.. list-table:: Out-of-context results, grade 8, default seed
   :header-rows: 1

   * - Run
     - LUT sites (comb)
     - FF
     - EBR
     - fmax
   * - four lanes (previous release)
     - 
     - 12,046
     - 32
     - 95.7 MHz
   * - two walkers, pins worked out, two line compares
     - 12,655
     - 4,865
     - 32
     - 101.0 MHz
   * - two walkers, one line compare
     - 11,730
     - 4,865
     - 32
     - 93.8 MHz
   * - record queue in flip-flops (this design)
     - 11,620
     - 5,449
     - 32
     - 96.3 MHz

The LUT site count from nextpnr includes the carry chains (two per ``CCU2C``) and the LUT RAM (four per 16 x 4 block).

Both runs are above the 90 MHz core clock and miss the 120 MHz goal, and the one-line-compare run has only 4 % in hand. Both worst paths are of the kind the lane already had: they start at a loop data register (``descriptor_q`` in the last run, ``search_q`` in the one before) and run through the SEC-DED syndrome and the error gating into a register enable of the record or response queue (10.7 ns and 9.9 ns, eleven logic levels). The line compare is not on either. The two runs differ by 7 MHz on one seed each, which we take as placement spread rather than a cost of the shared compare, but that was not checked with other seeds.

The output record queue has two entries of 146 bits. yosys had put it into 37 LUT RAMs per walker, which cost more logic cells than a two-way multiplexer on flip-flops, so it is now kept in flip-flops (``ram_style = "logic"``). That saves 110 logic cells per port for 584 flip-flops. The latest run is 2.5 MHz faster on the same seed, which we again take as placement spread.

The other walker tables stay in LUT RAM. Each has 32 entries and is read combinationally by the loop or the store manager, several of them through up to four read ports, so a block RAM would need a copy per read port and an extra cycle in the loop or the manager.

The next steps for timing are unchanged from the lane:

- Place each walker next to its EBRs with a region, because routing is most of every worst path.
- Use the EBR's own output register (``REGMODE = OUTREG``), which yosys does not infer for this device. It needs the block RAM instantiated directly, with a simulation model of our own.
- Interleave two requests in the loop, as planned for grade 7, which also restores the rate margin that two walkers gave up.
