Walker lane
===========

A walker keeps a cache of descriptor chunks for the exchanges assigned to it and maps each data frame onto those descriptors. Each port has four lanes, as the command unit sees them, and two walkers behind one ``walker_port``. Walker 0 holds the stores of lanes 0 and 1, walker 1 those of lanes 2 and 3. The port routes requests by the lane field to the walker that holds it and returns results in request order. The walker's loop is the first of the two feedback loops in the core: an EBR read, a compare and an update of the walk state, repeated once per descriptor.

Both lanes of a walker share its store, its loop and its store manager, so an exchange in lane 0 and one in lane 1 compete for the same slots and lines. The lane field only chooses the walker. The module is ``walker_lane`` with ``SET_BITS = 5``. With the default of 4 it is the single-lane store of earlier releases, which nothing instantiates now.

Storage
-------

Each walker holds 128 chunk slots of 16 descriptors in two memories of 2,048 x 72 bits, eight EBRs each, and a context table of 4,096 x 5 bits in two EBRs. A walker therefore uses 18 EBRs, two more than the budget of two lanes, and a port 36.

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
     - start records of descriptors ``2 pair`` and ``2 pair + 1`` in bits [51:0], their command-end bits in [52] and [53], SEC-DED encoded by the lane
   * - search store, upper half
     - ``{1, 0, line, entry}``
     - the exchange's chunk index entries, 72-bit items as filled (a quarter of the half is used)
   * - context table
     - context
     - the line the context was last given

A start record is 26 bits: the start offset relative to the chunk's first descriptor (19 bits, enough for 16 blocks of 64 KB with trailers), the absolute command index (6 bits) and a poison bit. The lane builds the records when a chunk is loaded. The first descriptor starts at 0, every further one at the previous start plus its length plus one trailer word, and the command index is the index entry's command plus the first-of-command flags seen after the first descriptor. Absolute stream offsets are the index entry's offset plus the relative start.

Each start record also has a command-end bit, set when the next descriptor of the chunk starts a command or when the descriptor is the list's last. The lane holds each record until the next descriptor arrives, so a start pair is written one descriptor later than it is complete. The chunk's first descriptor's first-of-command flag goes into the slot record (``head``), which gives the command end of a chunk's last descriptor from the following chunk.

A descriptor whose item is uncorrectable on load has unknown length, so its start record and every later one in that chunk are poisoned. A poisoned record stores the largest start offset, which keeps the start sequence sorted for the search, and a frame that needs a poisoned record ends with ``error = 1``.

The tables are kept in LUT RAM wherever they have a single writer:

- 128 slot records (valid, end of list, head, line, descriptor count), one LUT RAM per way indexed by set. Only the store manager writes them, and a line clear writes the four ways of a set in one cycle.
- 32 line records: the context, the number of index entries stored without a gap from entry 0 (``known``), the entry of the list's last chunk when seen, the entries that may have a chunk stored (16 bits), and the pinned slot. Only the valid bits of the lines and of their pins are flip-flops.

LUT RAM has no reset. After a reset the store manager clears the slot records one set per cycle (32 cycles) before it takes a chunk, and ``lane_room`` stays low meanwhile. Requests are taken from the first cycle, because every line is invalid and a request can only miss.

``known`` has one write port. A new line and a completed chunk have it first, and an advance from the loop that meets one of them is dropped. That is safe, because a short count only makes a later search walk forward chunk by chunk.

A slot is pinned when its line's pin names it. The store manager works this out from the line records of the four ways, one way per cycle (``M_PIN``, four cycles), so the pin table needs one read port and no per-slot pinned bit is kept. A set with a free way takes that way whatever the pins say, so the manager leaves ``M_PIN`` after its first cycle there.

Chunk tags and replacement
--------------------------

A line stands for one exchange in the walker. The context table gives the line a context was last given, and the line is that context's only when it is valid and its record holds the context. The table is written with every new line and never cleared, not even by a reset, so this check is what makes a stale entry a miss. The loop and the store manager share the table's read port. The manager has it in the cycle it looks up a fill's or a drop's context, and the loop takes no request in that cycle. The read address is chosen a cycle ahead: the manager's context, the loop's own context while it returns from a miss, or else the request the loop would take next. The loop takes a request only when the read was made for it, which costs nothing in steady operation because a waiting request leaves only when its walker takes it. The line read is registered, and the line's context is read from its line record as the line leaves the block RAM. A context written to that line in the same cycle is flagged, and the route check then compares with the manager's context, which still holds it. The check is made in the following cycle (``L_ROUTE``, ``M_LINE_USE``, ``M_DROP_USE``), on registers.

A read may meet the write of its own address, when the manager gives a line to the context the loop is about to take. The table has no collision logic, because the check lets only the line just written through, so undefined data gives either that right line or a miss that reads the chunk again.

A chunk is tagged by its line and its entry in the exchange's index, and it lives in set ``(line + entry) mod 32`` with four ways. A lookup therefore compares four tags, and a long list spreads over 16 sets.

A fill takes, in this order:

- a free way of its set;
- the first unpinned way from the set's hand on that the loop is not using;
- any way the loop is not using.

A new exchange takes a free line, or else the line at the line hand, skipping the line of a request in progress. The hand moves past the line it evicts, in the cycle the eviction is decided (``M_LINE_USE``), so the lines are replaced in turn. Evicting or dropping a line clears its chunks. Each line record has a bit per index entry that is set when a chunk of that entry is stored, and the clear visits only the sets of those entries, one per cycle after a cycle to choose the first (``M_PICK``, then ``M_CLEAR``). The bits are not cleared when a single chunk is evicted, which costs at most a clear cycle that finds nothing. A line with one chunk is therefore cleared in 2 cycles, and one with 16 in 17, against 32 before. The ways of a set are compared in ``M_CLEAR`` and written in the cycle after, so the last write lands in ``M_SETUP`` or ``M_IDLE``. That is before ``M_SET`` reads a set and before the line can be valid again, and the sets of one clear all differ. Index entries of a line are kept as long as the line, so a chunk evicted and read again costs no search knowledge.

The command unit sends a drop only after the write stream holds no frame of the exchange that found its context open, so no map of a dropped exchange reaches the walker (command unit note, Closing). A drop is answered as soon as the line is invalid (``M_DROP_DONE``, three cycles after the manager takes it), and the clear follows. The manager takes nothing else until the clear ends, so no new line can reuse the dropped one before its chunks are gone, and no lookup reaches them meanwhile because the line is invalid.

Chunks arrive from two sources, with the same pipeline for both:

- ``lane_fill`` from the command unit, which writes lists through. The command unit starts a chunk only while ``lane_room`` is high and never waits for it. Once a chunk has started, ready may drop for up to about 30 cycles while a line is cleared and a way chosen.
- ``chunk_read`` from the context unit, on a miss or a prefetch. One read per walker is outstanding. A miss waits for an outstanding read first.

The manager takes a drop first, then a lane fill, then chunk data. Chunk data waits in the chunk reader meanwhile, so it does not lower ``lane_room``, and a list written through at open is not skipped because a chunk read of another exchange has just returned. A drop that finds chunk data of its own context waiting cancels that read, so the data is discarded when it is taken.

A request that misses while the command unit writes its own list through (the manager is filling a chunk of that context from ``lane_fill``, or a fill beat of it waits at the input) reads nothing. It waits in ``L_MISS_WAIT`` until the fill ends and looks its line up again. Before this, a ``next`` sent right after the open met a line that was not yet valid, read the chunk from the SRAM and waited about 75 cycles, and the chunk then arrived twice. The flag that detects the fill is registered, so it is a cycle late, which costs at most a wait cycle or a read that was not needed.

A chunk that is already present is taken and discarded. A chunk read still outstanding when its exchange is dropped is discarded when it returns, so a context reopened with a new list never sees the old one.

Pinning and prefetch
--------------------

At the end of every map the lane pins the chunk in which the frame ended, one pinned chunk per line. If the following chunk is neither present nor the end of the list, it is read at once. Pins only steer replacement. A set whose four ways are pinned still gives one up, so a lane can never fill with pinned chunks and stall.

Parked requests
---------------

A map and a ``next`` use separate output queues, so neither has to wait for a miss of the other kind. A request that misses before it has stepped, or that starts again for the next chunk's ``head`` bit, is parked once its chunk read is issued (``park`` is ``P_MAP`` or ``P_NEXT``). The loop then takes only requests of the other kind. When the read has completed and the loop is idle, the parked request returns as from a miss, through ``L_MISS_WAIT`` and the context table, and starts again from its line.

A parked request keeps its context, its resume point, its skip count and whether its hint was tried. Every other field it needs (offset, words, hint) is written only by maps, and ``rq_block`` only by ``next`` requests, so the other kind leaves them alone. A miss in the middle of a walk (``R_CHUNK``, ``R_CROSS``) still waits in ``L_MISS_WAIT``, as does a miss of the other kind while a request is parked, because one read per walker is outstanding. A drop waits only for a request of its own context, in the loop or parked. Drops used to wait for any parked request. A close then waited a whole chunk read, and the pending drop held ``lane_room`` low meanwhile, so the lists opened in that time skipped the lane and missed in turn. The line hand does not skip the parked request's line, so a new exchange can evict it, and the request then misses again when it returns.

The map loop
------------

The loop runs in two-cycle iterations. In the issue cycle the EBR takes the address. In the following wait cycle the data appears at the EBR's output, and the iteration's compares are made on it there and registered as one-bit results, together with the data. This EBR mapping has no output register, so the data is registered in the fabric, in the wait cycle only, and kept while an evaluation stalls. The evaluation cycle then acts only on registers. It updates the walk state and presents the next address, and the compare results only select between addresses prepared from registers, in the last logic level before the EBR. A step therefore takes two core cycles. It produces up to two segment records (the data part and the trailer), and the output stage sends them one per cycle.

Both stores are read in every cycle, so no read enable waits for the loop's decisions, and a state that may or may not need a read simply reads. Only the reads whose data an evaluation takes count as reads for the collision rule below. Every step reads the descriptor's start pair along with the descriptor, for its command-end bit.

Each compare is a single carry chain, and only its borrow is registered, straight from the chain, so that the evaluation combines it with the other registered terms. The walk state keeps ``u2 = remain + inblk - 2``, where ``remain`` is the number of frame words still to map and ``inblk`` is the position inside the current block. The frame continues past this block when ``u2`` exceeds the block length minus 1, ends exactly with the trailer when the two are equal, and reaches the trailer when ``u2`` is at least the block length minus 1. After the block, ``u2`` minus the block length minus 1 is the new ``remain``. Values that need an extra constant (``start + 2``, ``inblk - 1``, ``u2 - 2``) are derived in the wait cycle.

The hint names the descriptor that holds the first word after the frame, with that descriptor's start offset. When a frame ends exactly at the end of a trailer, the hint is the next descriptor, except at the end of the list.

A map request first routes its context to a line. If the frame's offset lies less than 32 K words after the hint's start and the hint's chunk is present, the first iteration reads the hint descriptor and its start record together. If the offset falls inside that descriptor, the loop steps from there. Otherwise the loop searches.

The search
----------

The search has two parts, both binary searches on the search store:

1. Over the line's index entries ``0`` to ``known - 1``: at most four probes. Entry 0 needs no probe, because its offset is 0.
2. Over the chunk's start pairs: at most three probes, plus one read of pair 0 if no probe moved the search. The pair read last gives both starts, so the descriptor follows without another read. Both starts are compared with the offset in the wait cycle, and the odd one's borrow is kept with the saved pair.

The bound is eight probe reads before the first step, each of two cycles. The next probe address is computed for both outcomes of the compare, so the compare only selects between them.

If the offset lies beyond the last stored entry, the loop moves forward one chunk at a time from the chunk the search found, reading chunks that are missing. This happens only for lines whose index was not written through, and at most 15 chunks are passed. A line with no entries starts with a read of entry 0, or of the hint's chunk when the offset can lie in the hint descriptor.

Command ends
------------

A trailer segment carries ``seg_command_end`` when its block is the last of its command, that is when the next descriptor has its first-of-command flag set or the block is the list's last. Only a trailer segment ends exactly at a block's end, so data and error segments never carry it. Within a chunk the bit comes from the descriptor's start record. For a chunk's last descriptor it comes from the next chunk's ``head`` bit, through the lookup of the next chunk that the loop makes anyway. If that chunk is not present, the loop reads it and starts the request again, skipping the records already sent, as after a corrected error. The prefetch at the end of every map makes this rare (2 to 15 times in a testbench run).

An uncorrectable descriptor counts as the start of a command, because its flag cannot be trusted. The frame that reaches it ends with ``error = 1`` in any case.

Errors
------

Every descriptor and search store read is checked alongside the compare, and the check does not gate the loop. The syndromes of the evaluation cycle are registered, and a nonzero one acts in the following cycle: it overrides whatever the loop went on to and sends it to the scrub. The loop therefore writes its records and responses into their queues in the evaluation cycle but marks them present only a cycle later, when the check has passed, and a pin waits a cycle as well. The scrub takes the item, its address and the registered syndrome in that cycle, before the loop's next read replaces them, and corrects it two cycles later. A single error is corrected in the store, counted once on ``ecc_corrected``, and the request starts again. Records already sent are counted and skipped on the second pass, and a second restart never lowers that count. A double error counts on ``ecc_uncorrectable`` and ends the request with a segment of ``error = 1``. Items loaded from a ``chunk_read`` with the error flag set are stored with two check bits inverted, so they read back as uncorrectable.

A frame running past the list's last descriptor gives its segments up to the end of the list, then a last segment with ``error = 2`` whose ``words`` is the part of the frame beyond the list. A frame that starts beyond the list gives only that segment. Error segments carry the request's own hint.

The ``next`` request
--------------------

The read stream asks for descriptors in order with ``next``. The lane reads the descriptor and the index entry of its chunk together, then the start pair, and returns the descriptor with its absolute start and command index. A block beyond the list returns ``error = 2``. The lane takes a ``next`` while its previous response still waits at the port, and the new response waits for room where it is made. The loop, and every map of the walker, waits with it. The read stream therefore never has more lookups unanswered than the port holds outside the loops while it refuses answers, nor a second one on a walker whose answers wait behind the other walker's (port streams note, Descriptor prefetch).

Rates
-----

One step every two cycles gives 45 M steps/s per walker at 90 MHz. The worst case is short frames out of order on both streams of one port:

- Write stream: 160-byte frames (40 words) over 64-byte blocks (17 words with the trailer). At 3.6 Gb/s that is 2.81 M frames/s. A frame touches 40/17 + 16/17 = 3.29 descriptors on average and four at most. Reversed within every window of 16 frames, nearly every frame searches.
- Read stream: 64-byte blocks at 3.6 Gb/s, so 6.62 M descriptors/s, each one ``next`` of two reads.

A frame that searches costs at most 32 cycles: 3 to take the request and route it, 8 x 2 for the probes, 2 to look up the chunk, 3 to start and end the chunk search, and 4 x 2 for the steps. A ``next`` costs 8 cycles, because its chunk lookup starts in ``L_ROUTE``. Per port that is 2.81 M x 32 = 90 M cycles/s for maps and 6.62 M x 8 = 53 M cycles/s for descriptor reads, 143 M cycles/s against the 180 M of two walkers (79 %), when the exchanges are spread over both walkers. One walker alone cannot carry a whole port in this case. The spread relies on the command unit's least-loaded lane choice over the four lanes, and on each stream keeping requests for both walkers in flight: the walker port takes up to four map and four ``next`` requests before it blocks.

The testbench's rate run measures this case on four exchanges in four lanes, with the read stream working four more exchanges in the same lanes. It fails when either rate is below the need (2.8125 M frames/s and 6.62 M descriptors/s). ``walker-rate-plant`` runs it once with the frame need raised to 4.0 M and expects that failure.

.. list-table:: Rate run (Verilator, 90 MHz clock, testbench seeds 1 and 2)
   :header-rows: 1

   * - Case
     - Base commit 0c6d0d1
     - Base commit 43cae00
     - Commit 98abad9
     - With the changes described here
     - Needed per port
   * - reversed 160-byte frames, four lanes
     - 3.10 M frames/s
     - 2.96 and 2.99 M frames/s
     - 3.34 and 3.35 M frames/s
     - 3.52 and 3.52 M frames/s
     - 2.81 M frames/s
   * - in-order descriptor reads, same lanes at once
     - 7.36 M descriptors/s
     - 7.02 and 7.08 M descriptors/s
     - 7.92 and 7.94 M descriptors/s
     - 8.35 and 8.34 M descriptors/s
     - 6.62 M descriptors/s
   * - reversed 160-byte frames, one walker alone
     - 29.1 cycles per frame
     - 29.1 cycles per frame
     - 29.1 cycles per frame
     - 29.1 cycles per frame
     - 

With the changes described here the margin is 25 % on frames and 26 % on descriptors, from 19 % and 20 % at 98abad9. The ``next`` lookup saves a cycle per descriptor, and parked requests let one kind go on while the other waits for a chunk. We have not separated their shares. At 98abad9 the margin was up from 5 % and 6 % at 43cae00. The loop itself is as fast as before (29.1 cycles per frame). The boundary buffers of 43cae00 cost latency outside the loop: a response waits a cycle for its check and another in the buffer, and the port's order queues, which allow four requests of each kind in flight, fill sooner. We have not traced where the rate run gains it back. With seed 1, the copy that clears all 16 entries' sets of a line (``walker-drop-plant``) reaches 3.18 M frames/s and the copy with the half-rate chunk buffer (``walker-chunk-plant``) 3.33 M, so most of the gain comes with the shorter line clears. The descriptor reads finish last in the run, so both figures are limited by them. The rate run measures the case with the exchanges spread evenly, which is what the least-loaded lane choice aims at but does not guarantee. With the lane room changes it gives 3.51 and 3.50 M frames/s and 8.33 and 8.29 M descriptors/s on seeds 1 and 2, and 29.1 cycles per frame for one walker alone.

At the top level the drop and the chunk input matter more than the loop. Both top-level builds below differ only in the walker's RTL, and both runs miss their targets in the command unit and the context unit as well (``make test-top-long``, seed 1, and ``make test-top-profile`` on port A):

.. list-table:: Top-level runs
   :header-rows: 1

   * - Scenario and figure
     - Base commit 43cae00
     - Commit 98abad9
   * - ``small_io_rate``, exchanges per port
     - 1.29 and 1.28 M/s
     - 1.72 and 1.72 M/s
   * - ``small_io_rate``, worst response latency
     - 38.6 and 39.6 us
     - 28.7 and 29.5 us
   * - ``small_io_rate``, walker 0 loop in ``MISS_WAIT``
     - 40.0 %
     - 0 %
   * - ``sram_corner``, port A in and out
     - 145.9 and 133.8 MB/s
     - 173.7 and 157.2 MB/s
   * - ``sram_corner``, walker 0 loop in ``MISS_WAIT``
     - 49.2 %
     - 41.9 %
   * - ``sram_corner``, ``chunk_data`` valid without ready
     - 21.7 %
     - 0.1 %

In ``small_io_rate`` the walker no longer misses at all. At 43cae00 its manager spent 27 % of the time clearing lines for drops, during which ``lane_room`` is low, and we take it that the command unit then skipped the list's write-through, so the loop read those chunks back from the SRAM. In ``sram_corner`` the chunk reader, not the walker, now sets the pace of a miss.

Chunk misses in ``sram_corner``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sram_corner`` parks 1,920 exchanges per port, then sends the data of every 20th in two halves while reads of 16 64-byte blocks run. Every data frame meets a context and a lane line that are cold. We profiled it on port A at base commit 31359d0, with the walker's ``park`` state added to the profile (``make test-top-profile TOP_PROFILE=sram_corner``, seed 1), and found three causes in the walker:

- The line hand never moved. It was advanced when the new line became valid, and only if no line was free then, but the evicted line itself is free at that point. So whenever no line was free, a new exchange evicted the line given out last. Drops free a line now and then, so the lines kept their old exchanges while new ones displaced each other. A read list written through at open was often evicted before its first ``next`` (in one traced case 356 cycles after it was stored), and read back from the SRAM. The hand now moves past the line it evicts, in ``M_LINE_USE``.
- A map that missed held its walker's loop in ``L_MISS_WAIT`` for the whole chunk read, about 85 cycles, and every ``next`` for that walker waited behind it. Requests are now parked (see Parked requests).
- A ``next`` looked its chunk up a cycle later than a map looks up its hint's chunk. ``L_ROUTE`` now starts the lookup for both, and ``L_NEXT_LOOK`` is gone.

Walker 1 is almost idle in both runs. We take it that the command unit's lane choice puts the busy exchanges of this run on lane 0, because the parked exchanges filled the lanes in turn and the 96 chosen tags are multiples of 20. A port-level hash of the tag spread them over both walkers in a scratch build, but ``lane_room`` then has to be the room of both walkers, which cut the write-through of the walker testbench from 1,324 to 483 chunks, and the run gained only 3 % with the other changes in. It is not part of this change.

.. list-table:: ``sram_corner``, measuring window (seed 1)
   :header-rows: 1

   * - Figure
     - Base commit 31359d0
     - With the changes described here
   * - payload in and out, port A
     - 175.0 and 163.7 MB/s
     - 283.7 and 272.3 MB/s
   * - payload in and out, port B
     - 169.7 and 154.2 MB/s
     - 291.3 and 283.5 MB/s
   * - SRAM accesses (load)
     - 52.1 M/s (41.7 %)
     - 56.5 M/s (45.2 %)
   * - chunk reads, port A
     - 349 in 63,642 cycles
     - 172 in 38,066 cycles
   * - core cycles per ``next`` (``walker.next``)
     - 37.5
     - 22.6
   * - core cycles per map (``walker.map``)
     - 342.2
     - 211.5
   * - walker 0 loop in ``L_MISS_WAIT`` or ``L_MISS``
     - 46.5 %
     - under 1 %
   * - walker 0 with a parked map
     - 
     - 33.9 %

No ``next`` is parked in the new run, so nearly every chunk read is for a map, and both runs make nearly all of them in walker 0. Per chunk read, from the profile's state counts, a miss spends its cycles as follows (port A, cycles per read; the store manager's ``M_BEATS`` also counts write-through chunks, so it is left out):

.. list-table:: Where a chunk miss goes
   :header-rows: 1

   * - Step
     - Base commit 31359d0
     - With the changes described here
   * - chunk reader waits for the SRAM grant of the index entry (``ENTRY``)
     - 3.1
     - 3.5
   * - index entry round trip (``ENTRY_WAIT``)
     - 13.9
     - 14.2
   * - 16 descriptor reads issued (``DESCRIPTORS``)
     - 34.6
     - 24.6
   * - the request waits for its chunk (``L_MISS_WAIT``, or parked)
     - 85
     - 75

The rest of a miss is the return of the last descriptors through the SRAM crossing (about 16 cycles), the reader's buffer and head and the port's buffer (4), the store manager's pipeline (about 7) and the return of the request to its line (3). We have not traced why the descriptor reads issue faster in the new run. Two dependent SRAM round trips and 17 items at 1.44 core cycles each (two SRAM words per item) are most of a miss, so it cannot get much shorter in the walker. What limits the run now lies outside it: the write stream maps one frame at a time, so each 544-byte frame waits a whole miss and a context fill before its data moves, and the read scheduler sends one ``next`` at a time and waits about 23 cycles for each.

Lane room and drops in ``small_io_rate``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``small_io_rate`` every exchange has a one-chunk list, which the command unit writes through at open. The exchange is mapped or read once and dropped at its close. We profiled port A at base commit 4dc3e68 (``make test-top-profile TOP_PROFILE=small_io_rate``, seed 1). Only 1,706 of the 2,400 list items went to a lane, so 29 % of the chunks were written to the SRAM alone, and the walkers made 484 chunk reads. Three causes in the walker fed each other:

- Both walkers took every drop, so a close lowered the room of all four lanes while its drop waited and was served.
- A drop waited while any request of its walker was parked, which lasts a chunk read of about 75 cycles. The drop waiting at the input held ``lane_room`` low all that time, and the command unit gives up on a lane after 15 cycles. The lists opened meanwhile missed and parked in turn. Each walker had a request parked 35 to 38 % of the window, and the close engine waited on its outputs 53.6 % of it.
- A ``next`` or a map that reached the walker while its own list was still being written through found no line or no chunk, read the chunk and parked, and the chunk then arrived twice.

Chunk data that had just returned lowered the room as well, because the manager took it ahead of a waiting fill. The fixes are those described above: the drop names its lane, it waits only for a request of its own context, a request that meets its own fill waits for it, and drops and fills go ahead of chunk data. A set with a free way also skips the pin reads, which takes three cycles off such a fill.

.. list-table:: ``small_io_rate`` and ``small_io_writes`` (seed 1; profile of port A over its window)
   :header-rows: 1

   * - Figure
     - Base commit 4dc3e68
     - With the lane room changes
   * - core cycles per exchange in the window
     - 38.6 (46,365 for 1,200)
     - 32.7 (38,310 for 1,171)
   * - list items written to a lane (``command.lane_fill``)
     - 1,706 of 2,400 (71 %)
     - 2,244 of 2,342 (96 %)
   * - chunk reads (``context.chunk_read``)
     - 484
     - 156
   * - walker 0 with a request parked
     - 37.7 %
     - 15.2 %
   * - close engine waiting on its outputs (``OUTPUTS``)
     - 53.6 %
     - 10.1 %
   * - read scheduler waiting for a descriptor (``DESC``)
     - 60.8 %
     - 43.0 %
   * - ``small_io_rate``, exchanges per port (``make test-top-long``, base figures from commit 255509c)
     - 2.232 and 2.285 M/s
     - 2.654 and 2.664 M/s
   * - ``small_io_rate``, worst response after the last byte
     - 33.4 and 29.7 us
     - 20.56 and 20.86 us
   * - ``small_io_writes``, writes per port
     - 2.989 and 2.902 M/s
     - 3.319 and 3.306 M/s
   * - ``small_io_writes``, worst response
     - 15.8 and 17.5 us
     - 13.12 and 12.78 us

The rate figures include the context unit's spare list-write register (see the context cache note), which this table does not separate. The walker changes alone gave 2.655 and 2.658 M/s in ``small_io_rate`` and 3.202 and 3.231 M/s in ``small_io_writes``.

The next cause lies outside the walker. The open waits for the read stream to take its start (``command.read_start`` stalled 42.7 % of the window), and the read scheduler spends 43 % of the window waiting for descriptors, one read at a time, while each one-block read also holds a read slot for about 250 cycles (review row S12). Of the 156 chunk reads left, 49 are for the chunks (98 list items) that still found no room, while the manager loaded a chunk read or served a drop. We have not traced the others.

No chunk ahead of its frame in ``sram_corner``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The walker learns of a frame only from its map. In ``sram_corner`` the write stream takes a frame's header only once the previous frame's data has left its buffer, so while a miss is served the next map does not exist yet: with the walker's drop and fill changes in, port A's ``dispatch.header`` is starved 99.4 % of the window, ``walker.map`` 97.6 %, and the write stream's cutter waits for segments 89.5 %. The frames alternate between 96 exchanges per port, three times a walker's 32 lines, so by a frame's second half its line has gone, and the prefetch at the end of a map has nothing to read, because each list is one chunk. A frame therefore costs its data (68 beats), its context fill and a whole chunk miss in turn, about 163 core cycles against the 108 that 450 MB/s needs. To fetch the chunk ahead, the walker needs the next frame's context, lane and offset while the current frame's data is still moving, which the write stream does not give it. We made no change for this in the walker.

``make test-top-long`` (seed 1) gives 384.3 MB/s into both ports and 348.3 and 351.3 MB/s out, with 77.2 M SRAM accesses/s (61.8 % of the SRAM's cycles), against 367.4 and 363.6 in, 346.4 and 338.4 out and 72.8 M/s at commit 255509c, whose RTL base commit 4dc3e68 keeps. Most of the gain comes from the spare list-write register in the context unit. The 125 M/s bound is therefore still not measured at the corner's full rate.

List writes in ``r1_rate_64``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inbound shortfall of ``r1_rate_64`` was put down to the walkers holding the command unit's list writes while they map 64-byte write frames. Port A's profile with the walker's drop and fill changes in does not bear that out: the list writes stalled 17.5 % of the window in the context unit's single list-write register, and the lane fills 5.7 %, while the loops evaluated 28 % of the window and their maps were never refused (``walker.map`` stalled 0 %). The fill stall is the store manager's setup before a chunk's first beat (line, set, way), which the port's two-register buffer covers only in part. The context unit now has a spare list-write register (see the context cache note), and a set with a free way skips its pin reads. We did not change the map loop for small frames.

.. list-table:: ``r1_rate_64``, port A (seed 1)
   :header-rows: 1

   * - Figure
     - Walker changes only
     - With the spare list-write register
   * - list writes stalled (``command.list_write``)
     - 17.5 %
     - 3.2 %
   * - lane fills stalled (``command.lane_fill``)
     - 5.7 %
     - 6.6 %
   * - inbound link held (``link.rx_bulk`` stalled)
     - 41.6 %
     - 30.1 %
   * - open engine writing lists (``RUN``)
     - 43.0 %
     - 37.6 %
   * - walker loops evaluating
     - 28.3 and 29.2 %
     - 28.2 and 27.8 %
   * - payload in, ports A and B (``make test-top-long``)
     - 422.5 and 422.5 MB/s
     - 458.5 and 466.4 MB/s
   * - payload out, ports A and B
     - 313.4 and 311.8 MB/s
     - 335.9 and 349.2 MB/s

The inbound target of 450 MB/s is met. The lane fill stall is now the larger of the two, and a deeper fill buffer in the port or a way chosen before the chunk's first beat would shorten it. The walkers' segments wait for the write stream 21.7 % of the window. Outbound, the read scheduler waits for the back end (``backend.read_request`` stalled 22.9 %) and for merge descriptors (``MERGE_DESC`` 37.7 %).

Interfaces
----------

``walker_port`` follows the walker port section of the microarchitecture note. The points that note leaves open are fixed as follows:

- ``lane_fill`` carries one chunk as beats: first the index entry, then its descriptors in order, each a 72-bit item as stored in the SRAM. ``lane_fill_entry`` is the chunk's place in the exchange's index, and ``lane_fill_last`` marks the last beat. Descriptors past the entry's count are ignored.
- ``chunk_read`` returns the index entry and then the 16 descriptor items of the chunk, with ``chunk_data_last`` on the last beat.
- ``lane_drop`` carries the lane the exchange was opened in. Only the walker of that lane drops the context, because fills, maps and ``next`` requests all carry the lane and no other walker can hold it. A drop therefore leaves the other walker's manager and room alone.
- ``lane_room`` of a lane is the room of its walker, so lanes 0 and 1 always show the same value, as do lanes 2 and 3. It is low for the 32 cycles after a reset, while a drop of the walker waits or is served, and while the manager loads a chunk read. It is registered, so it falls a cycle after the walker's room does, and a chunk started in that cycle waits at the port until the walker takes it.
- ``seg_address`` of a trailer segment is the block's address plus ``L`` and is not meaningful.
- ``seg_command_end`` is valid with ``seg_valid`` and is set on the trailer segment of a block that is the last of its command (see Command ends). The write stream passes it to the write tracker as ``tk_seg_command_end``.
- ``ecc_corrected`` and ``ecc_uncorrectable`` give the number of events in the cycle, 0 to 2, a cycle after the events.

The SEC-DED code is the Hsiao (72, 64) code of the SRAM layout. Check bit ``r`` covers the data bits whose column has bit ``r`` set. Data bits 0 to 55 take the 56 eight-bit values of weight 3 in increasing order, and bits 56 to 63 take ``0x1F`` rotated left by 0 to 7. Every row then covers 26 data bits. The package ``secded72_pkg`` holds the rule and its functions (check bits, syndrome, correction), and the module ``secded72`` is a combinational encoder and decoder built on them for other units to reuse. The walker calls the functions directly, so that it can register the syndrome before correcting.

Boundary
~~~~~~~~

The port reset is registered once in ``walker_port`` and fans out from that flip-flop, so the port answers it a cycle after it arrives. Every request and response crosses the boundary through a buffer (``walker_skid``) whose valid, data and ready are flip-flops, and every ready arriving from another unit goes only into such a buffer. The valid/ready rules of the interface are unchanged. A buffer that passes a transfer every cycle needs a spare register and a multiplexer, so only the segment output, ``lane_fill`` and ``chunk_data`` have one, the latter two so that the command unit's list write and the chunk reader are not slowed. The others hold one transfer and take the next a cycle after it leaves, which their rates allow.

.. list-table:: Boundary buffers and added latency
   :header-rows: 1

   * - Interface
     - Buffer
     - Added latency
   * - ``map``, ``next``
     - one register, a transfer every other cycle
     - 1 cycle
   * - ``lane_fill``
     - two registers, a transfer every cycle
     - 1 cycle
   * - ``chunk_data``
     - two registers, a transfer every cycle
     - 1 cycle
   * - ``lane_drop``
     - one register, a transfer every other cycle
     - 1 cycle
   * - ``segment``
     - two registers, a transfer every cycle
     - 2 cycles (1 for the check, 1 for the buffer)
   * - ``desc``
     - one register, a transfer every other cycle
     - 2 cycles (1 for the check, 1 for the buffer)
   * - ``chunk_read``
     - one register, a transfer every other cycle
     - 1 cycle
   * - ``lane_room``, ``ecc_corrected``, ``ecc_uncorrectable``
     - flip-flop
     - 1 cycle
   * - ``port_rst``
     - flip-flop
     - 1 cycle; a request offered in the first cycle after the reset is taken at the second clock edge

Behind the ``next`` buffer each walker has a register of its own for a waiting request, so that a ``next`` for a busy walker does not hold up one for the other. A map request waits at the head of its buffer, because a register per walker for maps gave the loop to the maps at the cost of the descriptor reads in the rate run.

The syndrome of a fill item and the check bits of a chunk read are worked out once in the port for both walkers.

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
  - drops beside a parked miss: walker 1 parks a map whose chunk read takes 300 cycles, then a drop for lane 0 and a drop of another context of walker 1 are each timed from offer until the port can take the next drop (at most 8 cycles), and ``lane_room`` of lanes 2 and 3 must stay high through the lane 0 drop;
  - requests during their own fill: a map and a ``next`` reach walker 0 while their list is being written through, and no chunk may be read for them;
  - 60 random epochs of up to 24 new exchanges of 1 to 256 descriptors and blocks of 64 B to 64 KB, with frames in order, reversed in windows of 16, at random offsets, starting in trailers and running past the list, stale hints, back-pressure, drops, skipped write-through and injected single and double errors;
  - a port reset in traffic, with a request offered in the first cycle after it, which must be taken at the second clock edge (the port registers its reset and its ready).

- A copy of the walker with a planted bug in the start offset rebuild, which the testbench must fail.
- A copy of the walker that ignores the next chunk's ``head`` bit (``walker-end-plant``), which the testbench must fail on ``seg_command_end``.
- A copy of the walker that clears all 16 entries' sets of a line, however few chunks it has (``walker-drop-plant``), which the drop check below must fail.
- A copy of the port whose ``chunk_data`` buffer takes a beat every other cycle (``walker-chunk-plant``), which the chunk read check below must fail.
- A copy of the walker that takes the context table's line without checking the line's context (``walker-context-plant``), which the testbench must fail.
- A copy of the walker whose line hand stays where it is (``walker-hand-plant``), which the line hand check below must fail.
- The rate run with the frame need raised above what the walkers reach, which must fail.
- Three copies for the lane room (``walker-room-plant``): a port that gives every drop to both walkers, a walker whose drops wait for any parked request, and a walker whose requests read the chunk while their own fill runs. The two directed phases above must fail on each, with the message the make file names.

Two checks bound the cost of drops and chunk reads:

- Each of the 48 drops after the line pressure phase waits until the loops and store managers of both walkers are idle and no chunk read is outstanding, then is timed from its offer. The port must be able to take the next drop within 8 cycles (6 are measured), and both walkers must be idle again within 12 (at most 10 are measured, for lines of up to three chunks). The design before the entry bits took 38 cycles for both.
- For every chunk read, the context unit model offers a beat in every cycle, and beats 2 to 16 must be taken in 14 cycles. The first two beats are left out, because they wait in the buffer while the store manager chooses a way. The design with a one-register buffer took 28.

While the line pressure phase opens and maps its 48 exchanges in lane 3, the testbench records the lines walker 1 evicts. There must be at least two evictions, and they must take as many different lines as there are evictions, up to 16, because the hand moves past every line it evicts. ``walker-hand-plant`` makes 20 evictions there, all of one line.

The testbench checks ``seg_command_end`` on every trailer segment against the model's first-of-command flags. Where the next descriptor is uncorrectable in one of its two sources (the fill or the chunk read), either value is accepted, because the testbench does not know which source the walker loaded. It counts the command ends, those at a chunk's last block, and the chunk reads made for one, and fails if any of them is zero.

The testbench waits for ``lane_room`` after the first reset before it fills, and fails if that takes more than 40 cycles. It has been run with seeds 1 to 5 at 98abad9, and with seeds 1 to 3 at base commit 4dc3e68 and with the lane room changes, all passing. The context unit model now drops a chunk read whose latency spans a port reset, as the context unit does. Without that, the new directed phases moved the timing so that a stale beat reached the walker after the reset and the reset case failed. The testbench stops with a failure after 5,000,000 cycles (``+cycle_limit``), because the first version of the broadcast plant hung it. A first version of the drop check, which waited only for the managers, failed once on seed 4 with 38 cycles. We did not trace that drop, and the check now also waits for the loops and for outstanding chunk reads. Icarus 13 compiles the walker's RTL, with warnings only, which took a temporary variable in ``secded72_pkg``, packed arrays for the ways' slot records and ``if`` statements in place of conditional expressions between enumeration values.

The testbench also checks that no store address is read and written in the same cycle by a read whose data an evaluation takes, which is what allows the block RAMs to be built without collision logic. The other reads may meet a write, and their data is then undefined and unused. It also checks that the chunk lookup key never moves in the cycle before a step's evaluation, because that evaluation uses the registered lookup result without comparing its key.

A single list (at most 256 descriptors, 16 chunks) always fits in one walker. Misses therefore come from many exchanges sharing a walker, not from one long list.

Timing and size
---------------

``walker_port`` is synthesized alone and placed and routed out of context on the LFE5U-85F, grade 8, at 120 MHz (4/3 of the core clock), with the static placer (``make -f mk/walker.mk time-walker SEED=n``). The check fails below the 90 MHz core clock and reports the 120 MHz goal as met or missed. ``pack-walker`` gives the cell counts after packing.

Area
~~~~

.. list-table:: Cells per walker port after packing (nextpnr ``--pack-only``)
   :header-rows: 1

   * - Run
     - TRELLIS_COMB
     - TRELLIS_FF
     - TRELLIS_RAMW
     - DP16KD
   * - base commit 0c6d0d1
     - 11,620
     - 5,449
     - 156
     - 32
   * - base commit 43cae00
     - 11,313
     - 6,499
     - 132
     - 32
   * - base commit 31359d0
     - 10,940
     - 5,722
     - 172
     - 36
   * - base commit 4dc3e68
     - 10,951
     - 5,764
     - 172
     - 36
   * - lane room changes
     - 11,115
     - 5,745
     - 172
     - 36
   * - timing restage, commit b28797f
     - 11,149
     - 5,785
     - 160
     - 36

The lane room changes add 164 logic cells and take out 19 flip-flops per port against base commit 4dc3e68, packed again with the same tools. We take most of them to be the context compares of the drop check and the fill wait. No offset was found inside the walker. The changes of base commit 4dc3e68 added 11 logic cells and 42 flip-flops per port, mostly the parked request's context, resume point and skip count in each walker. Intermediate versions, with a context compare in the drop check and the line hand skipping the parked request's line, gave 11,070 to 11,161 logic cells. We left both out, because the count moves by about 100 between syntheses and the growth allowed for this change was 150 logic cells per port. The aim was 7,500 logic cells per port, and it is not met. Each step below was run through the testbench, packed and placed on both seeds. The cell counts of one design move by about 100 between syntheses, so small differences are noise.

.. list-table:: Steps (cells after packing, fmax on seeds 1 and 2)
   :header-rows: 1

   * - Step
     - TRELLIS_COMB
     - TRELLIS_FF
     - Seed 1
     - Seed 2
   * - base commit 0c6d0d1
     - 11,620
     - 5,449
     - 100.2 MHz
     - 94.7 MHz
   * - command-end bits, check registered
     - 11,687
     - 5,577
     - 98.7 MHz
     - 96.1 MHz
   * - every boundary through a two-register buffer
     - 12,266
     - 6,754
     - 93.6 MHz
     - 97.4 MHz
   * - pins and last chunks in LUT RAM, narrower state, one-register buffers, scrub on the loop's syndrome, queue write enables
     - 11,286
     - 6,310
     - 98.9 MHz
     - 95.5 MHz
   * - fill check shared, stores read in every cycle
     - 11,251
     - 6,305
     - 101.1 MHz
     - 95.8 MHz
   * - one-hot loop state, eviction checked on ``ch_slot``
     - 11,274
     - 6,353
     - 100.4 MHz
     - 103.5 MHz
   * - manager's compare flags and set hand registered
     - 11,396
     - 6,361
     - 106.2 MHz
     - 103.0 MHz
   * - request kind chosen a cycle ahead
     - 11,279
     - 6,363
     - 106.5 MHz
     - 101.9 MHz
   * - compare key and victim line registered, ``lane_fill`` back to two registers
     - 11,382
     - 6,492
     - 110.0 MHz
     - 110.0 MHz
   * - last-chunk record read a cycle ahead, wait-cycle borrows registered alone
     - 11,342
     - 6,497
     - 110.6 MHz
     - 111.5 MHz
   * - chunk's end registered in the wait cycle, rewrites for Icarus (base commit 43cae00)
     - 11,313
     - 6,499
     - 105.3 MHz
     - 115.1 MHz
   * - entry bits for line clears, drop answered before its clear, ``chunk_data`` buffer at full rate
     - 11,728
     - 6,600
     - 108.4 MHz
     - 99.6 MHz
   * - context table in block RAM in place of the line compare
     - 10,987
     - 5,720
     - 114.1 MHz
     - 109.5 MHz
   * - whether a step's record goes out registered in the wait cycle (base commit 31359d0)
     - 10,940
     - 5,722
     - 113.6 MHz
     - 109.8 MHz
   * - line hand, parked requests, ``next`` lookup started in ``L_ROUTE`` (base commit 4dc3e68)
     - 10,951
     - 5,764
     - 108.4 MHz
     - 107.3 MHz
   * - drops routed by lane and blocked only by their own context, fill wait, fills ahead of chunk data, pin reads skipped for a free way, the clear set steered by a flop, ``late_error`` a flop of its own (base commit 988d6d8)
     - 11,115
     - 5,745
     - 111.3 MHz
     - 114.5 MHz
   * - line context read with the context table's line, line clears written a cycle after their compare (commit cd1fb04)
     - 11,164
     - 5,769
     - 109.2 MHz
     - 106.3 MHz
   * - eviction armed in ``M_VICTIM``, loop checked on a copy of its busy flag (commit 9b3f4db)
     - 11,196
     - 5,779
     - 107.0 MHz
     - 106.6 MHz
   * - odd start of a start pair compared in the wait cycle (commit 5fad3d5)
     - 11,228
     - 5,783
     - 122.8 MHz
     - 108.7 MHz
   * - a context written in the cycle of the line read flagged, not passed on (commit b28797f, this design)
     - 11,149
     - 5,785
     - 114.7 MHz
     - 112.3 MHz

The boundary buffers cost about 600 cells, and the LUT RAM tables, narrower state and one-register buffers won back about 900. The full-rate ``chunk_data`` buffer, the entry bits and their clear logic added about 400 cells, and the context table took out about 740 logic cells and 880 flip-flops (the 32 contexts of 12 bits, their compare and its encoders) for four EBRs per port. No count, width, table size or check was cut. The design now uses 8 more EBRs than before, about 154 of the device's 208.

The other tables stay in LUT RAM. Each has 32 entries and is read in the cycle its address is known, by the loop or the store manager, so a block RAM would add a cycle to the loop or the manager. The remaining large pieces are the four-way slot lookups and the 30-bit walk arithmetic of the loop.

Timing
~~~~~~

.. list-table:: Out-of-context fmax, grade 8, static placer
   :header-rows: 1

   * - Run
     - Seed 1
     - Seed 2
   * - base commit 0c6d0d1
     - 100.2 MHz
     - 94.7 MHz
   * - base commit 43cae00
     - 105.3 MHz
     - 115.1 MHz
   * - base commit 31359d0
     - 113.6 MHz
     - 109.8 MHz
   * - base commit 4dc3e68
     - 108.4 MHz
     - 107.3 MHz
   * - lane room changes
     - 111.3 MHz
     - 114.5 MHz
   * - timing restage, commit b28797f
     - 114.7 MHz
     - 112.3 MHz

The goal of 120 MHz is met on seed 3 only (see Timing restage below). The changes that moved the worst path, each measured on both seeds:

- The check of an evaluation is registered and acts a cycle later (the path the base run named, from ``descriptor_q`` through the syndrome into the queue enables).
- Records and responses are written into their queues in every cycle that can make one, and marked present by the late check, so the wide write enables no longer wait for the evaluation's decisions.
- The stores read in every cycle, and the loop registers their data in the wait cycle only, so the read enables left the path.
- The loop state is one-hot (``fsm_encoding``), the manager's compare and retire flags are flip-flops, and the victim line and the set's hand are registered a cycle before use.
- The line compare's key is a register chosen a cycle ahead (see Chunk tags and replacement).
- The last-chunk record of a request's line is read a cycle ahead, as ``known`` already was.
- The wait-cycle compares register only their borrows, and whether the step is at the chunk's end is registered in the wait cycle.
- The line compare became the context table, whose check is made on registers a cycle after the read.
- Whether a step's record goes out (``emitted >= skip``) is registered in the wait cycle. With the full-rate chunk buffer and the entry bits alone, that compare headed the worst path on both seeds, through the step's decision into the walk state (99.6 MHz on seed 2).

On the last run both seeds end at the search store's read address. The path starts at the loop's state, runs through the choice of the next read (``search_read_address``, the probe and step addresses) and takes 3.1 ns of routing on its last hop to the EBR's address pins (8.8 ns on seed 1 with seven logic levels, 9.1 ns on seed 2 with eight, of which 1.8 and 2.0 ns are logic). On seed 1 of the run with the context table alone, the worst path ran from the loop state through the context table's read address (the key choice) into that EBR (8.8 ns). The two seeds differ by 4 to 10 MHz on one netlist, so a single run of a step says little.

The changes described here cost about 2 MHz. On four seeds the walker port reaches 108.4, 107.3, 108.7 and 112.2 MHz, against 113.6, 109.8, 109.4 and 111.8 MHz for the netlist of base commit 31359d0 (seeds 3 and 4 were placed for this comparison only). The worst paths are of the kinds the base runs show: from the loop state through the eviction check into a slot record's write enable (seeds 1 and 3, and seed 3 of the base), through the choice of the next read into the search store's address (seed 2), through the choice of the context table's key into that EBR's address (seed 4), and from the line record through the route check into the loop's decisions (seed 4 of the base). The parked request adds terms to the request accept and the drop check, and to ``pick_next``, which chooses the context table's key, so it lies on the seed 4 path.

With the lane room changes the port reaches 111.3 and 114.5 MHz on seeds 1 and 2. Intermediate netlists fell to 98.3 to 105.3 MHz on three kinds of path, and each was cut:

- The manager's state decode chose the set that the slot records are read at, and the read ran through the line compare of ``M_CLEAR`` into the records' write enables. The set is now chosen by a flop (``m_clearing``) that follows ``M_SWEEP`` and ``M_CLEAR``.
- The drop check compared contexts chosen by the manager's state and fed the context table's key. The check that lets a waiting drop start is now a flop (``drop_waits``), a cycle late, and ``M_DROP_USE`` checks again on the drop's own context before the line goes.
- The late check's two flags were combined in front of every request accept. ``late_error`` is now a flop of its own.

On the final netlist seed 1 ends at a loop register's enable, from the line record through the route check (8.98 ns, 2.19 ns of it logic), and seed 2 at a slot record's write enable from the manager's set (8.74 ns, 2.10 ns of logic). Seeds 3 and 4 were not placed.

The next steps for timing:

- Check the eviction against the loop with a registered result, which needs the lookup to drop a result read from a way written in the same cycle.
- Place each walker next to its EBRs with a region, because routing is most of every worst path. The search store's eight EBRs take one read address, and its last hop alone is 3.1 ns.
- Use the EBR's own output register (``REGMODE = OUTREG``), which yosys does not infer for this device. It needs the block RAM instantiated directly, with a simulation model of our own.
- Interleave two requests in the loop, as planned for grade 7, which also restores the rate margin.

Timing restage
~~~~~~~~~~~~~~

The release's full-size seeds 3 and 4 missed the core clock on port B's walker 0, from the store manager's set through a slot record's read in ``M_CLEAR`` into the records' write enables, the path of seed 2 out of context. We placed the netlist of base commit 988d6d8 on seeds 1 to 3 and restaged its worst paths and those that followed them, each without moving a cycle:

- Seed 1 ran from ``line_match`` through ``line_ctx`` and the route check into the loop's enables, and seed 3 from ``m_match`` through the same read into the manager's line choice. ``line_ctx`` is now read at the context table's output and registered (``compare_line_ctx``), so both checks compare registers. The flops have a reset, because yosys otherwise turns them back into a registered read address, which gives the old path.
- Seed 2 is the release's path. ``M_CLEAR`` now registers its four way compares (``clear_ways``) and writes them in the following cycle.
- The eviction in ``M_EVICT`` is armed per way in ``M_VICTIM`` (``evict_armed``), and the loop's side of the check uses a copy of the busy flag (``loop_busy_copy``), so the state decode is out of the write enables.
- With those in, every seed ended in ``L_PAIR_END`` on a 19-bit compare of ``rel`` with the saved pair's odd start, in front of the error and state choices. That borrow is now registered in the wait cycle and kept with the pair (``pair_odd_ge``).
- At first a context written in the cycle of the line read was passed on into ``compare_line_ctx``. That put a line compare behind the context table's block RAM output (4.26 ns clock to output) and the LUT RAM read, which headed seed 1 (8.15 ns) and seed 4 (106.5 MHz). The write is now flagged (``compare_line_new``) and the route check chooses between two register compares.

The walker testbench prints the same output, cycle stamps and rate run figures included, as the base commit on seeds 1 to 3 after each step, so the port behaviour and the cycle counts of the Rates section are unchanged.

.. list-table:: Out-of-context fmax on seeds 1 to 3 (``make -f mk/walker.mk time-walker SEED=n``)
   :header-rows: 1

   * - Netlist
     - Seed 1
     - Seed 2
     - Seed 3
   * - base commit 988d6d8
     - 111.3 MHz
     - 114.5 MHz
     - 116.1 MHz
   * - commit cd1fb04
     - 109.2 MHz
     - 106.3 MHz
     - 117.4 MHz
   * - commit 9b3f4db
     - 107.0 MHz
     - 106.6 MHz
     - 116.7 MHz
   * - commit 5fad3d5
     - 122.8 MHz
     - 108.7 MHz
     - 121.1 MHz
   * - commit b28797f
     - 114.7 MHz
     - 112.3 MHz
     - 121.0 MHz

On seed 4, placed for comparison only, the base reaches 113.4 MHz, commit 5fad3d5 106.5 MHz and commit b28797f 116.6 MHz. We kept commit b28797f because its lowest seed is the highest of the restaged netlists. It meets the 120 MHz goal on seed 3 and misses it on seeds 1 and 2, so the goal is not met. Its worst paths:

- Seeds 1 and 2 (8.72 and 8.90 ns, 2.02 ns of logic in ten levels) run from ``late_error`` through the loop's decisions into a loop flop whose netlist name is derived.
- Seed 3 (8.26 ns, 2.01 ns of logic) ends at the search store's read address, the path described above.

A variant of commit 5fad3d5 with the loop's own busy flag in place of the copy reached 112.0, 111.1 and 113.9 MHz, with the eviction check back on seeds 1 and 2 and the search store's address on seed 3, so the copy stays. On seeds 2 and 3 of commit 5fad3d5 the copy's input, which is the loop's whole next-state decision, headed the path (from ``known_q``, 9.20 and 8.26 ns).

Against the base the change adds 34 logic cells and 40 flip-flops per port and takes out 12 LUT RAM write sites, because ``line_ctx`` has one read port fewer (cells of the timed runs, nextpnr's report). The count moves by about 100 between syntheses. The full-size design has not been placed with this change.

Routing is 76 to 77 % of each of these paths. To meet the goal on every seed, the paths from the late check and from the loop's next-state logic would need another stage, or the walker a region next to its block RAMs, as listed above.
