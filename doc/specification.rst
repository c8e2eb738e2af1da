Specification
=============

The adapter sits between two channel front-end chips and the cache chip of a disk array. Each front-end chip sends command blocks and write data over its own link and receives read data and one transport response per exchange. The adapter keeps up to 4,096 exchanges open, maps every data frame onto the blocks of its exchange's descriptor list, checks or generates each block's CRC, and moves the data to and from the cache on the back-end bus. It runs on an LFE5U-85F in CABGA756, grade 8 first and grade 7 later, with the same pins.

What is seen at the pins and registers is defined in the interface specification. The unit boundaries are in the microarchitecture note, and each unit has its own note. This document gives the rules that the units share and derives the sizes and margins.

Targets
-------

These targets are fixed and are never eased.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - Line rate
     - both ports, both directions at once, 3.6 Gb/s of payload per port and direction
   * - Status latency
     - a transport response leaves within 4 us of its exchange's last byte (the points are in the table below)
   * - Clock loss
     - a port whose forwarded clock stops reports all its exchanges within 100 us and relocks when the clock returns, while the other port runs undisturbed
   * - Clocks
     - core 90 MHz, link 125 MHz per port and direction, SRAM 125 MHz, back-end 133.33 MHz out and 133 MHz in
   * - Device
     - LFE5U-85F-8BG756 closed first, then LFE5U-85F-7BG756 with every rate, latency and pin unchanged

The status latency runs to the last byte of the transport response at the transmit pins, from the point that ends the exchange:

.. list-table:: Status latency, start points
   :header-rows: 1

   * - Exchange
     - Timed from
   * - write ending good
     - the last byte of its last frame at the receive pins
   * - read ending good
     - the last byte of its last data frame at the transmit pins
   * - failed by a frame (``OVERLAP``, ``COUNT_MISMATCH``, ``BLOCK_CRC``, ``RESOURCE``, ``DESCRIPTOR_ECC``)
     - the last byte of that frame at the receive pins
   * - read failed by a response error
     - the last beat of that response at the input bus pins, or the end of the last request of the same outbound frame if that comes later
   * - ``GAP``
     - the last byte, at the receive pins, of the 16th good data frame of the port after a held frame of the exchange that its covered count has not reached, or the expiry of ``EXCH_TIMEOUT`` or of the read timeout
   * - ``ABORTED``
     - the last byte of the abort request at the receive pins

Invariants
----------

- Every byte of an exchange lands at one cache address exactly once.
- Each block's CRC is judged over its bytes in stream order, whatever the arrival order.
- A gap, overlap, count mismatch, bad block CRC, uncorrectable descriptor error or exhausted resource fails only its own exchange.
- Nothing a frame causes is committed before the frame's good verdict.
- A released write always reaches the cache, whatever happens to its port afterwards.

Exchange life cycle
-------------------

An exchange opens when the parser checks its command block, after the block has passed its link verdict and left the receive buffer and the block queue. The parser writes the descriptor list into chunks of the SRAM pool with their index, writes it through to one of the port's four walker lanes when that lane has room, and opens the context with a new generation number. A write exchange then waits for data frames. A read exchange goes to the read stream.

Each data frame of a write exchange is mapped by its lane onto segments, each lying in one block and being either data or trailer. The segments go to the write tracker, and the data segments become writes in the port's staging. The tracker merges the segments' CRCs into the open-block records, and once it has accepted the frame the staging releases the frame's writes into the output order. A block is judged when all its data bytes and its 4 trailer bytes are present.

A write exchange ends good when its bytes are covered in order up to the exchange byte count, every block has been judged good, and every write is released. Its response is queued at that moment, because the output bus is strictly ordered and the exchange can no longer fail. It does not wait for the writes to leave on the bus.

A read exchange issues reads of at most 128 bytes, each into staging space reserved for its port, and each of its data frames of up to 1,024 bytes gathers the reads of several blocks. The frames are sent in offset order, with trailers generated in stream order and inserted after each block. The response is queued after the last data frame has been given to the link, and carries that frame's bulk sequence number, so that the front end does not act on it before the data it covers (see Read status and replay).

The exchange stays open until its response is acknowledged on the priority channel. The adapter keeps a copy of every response until then. Closing frees the context, the chunks, the lane space and any tracker records, and the tag can be reused. The close first closes the context and then waits until the write stream holds no frame of the exchange that found the context open, so a reopened tag never meets its old list or tracker entry.

Failure rules
-------------

An exchange fails at the first of these events. It ends with that status, further frames for it are discarded and counted, its staged but unreleased writes are dropped with their frames, and its outstanding reads are orphaned through the generation number in their tags.

.. list-table::
   :header-rows: 1

   * - Event
     - Status
     - Where it is detected
   * - a frame starts below the covered mark or overlaps an out-of-order fragment
     - ``OVERLAP``
     - write tracker, at the frame's verdict
   * - a frame extends past the exchange byte count, a last flag does not end at it, a data frame arrives for a read exchange, or the command block's counts disagree
     - ``COUNT_MISMATCH``
     - tracker, port streams, parser
   * - a block's merged CRC does not match its trailer, or a read response has a parity error
     - ``BLOCK_CRC``
     - tracker when the block is complete; back-end for reads
   * - a held frame of the exchange is not reached by its covered count within 16 further good data frames on its port, counted in link order (interface specification, Data frame)
     - ``GAP``
     - tracker
   * - no frame of the exchange has passed its verdict for ``EXCH_TIMEOUT``
     - ``GAP``
     - command unit's timeout sweep
   * - a descriptor or context item has an uncorrectable error
     - ``DESCRIPTOR_ECC``
     - walker lane, context unit
   * - the pool has too few chunks, the list exceeds 256 descriptors, or no open-block record is free
     - ``RESOURCE``
     - parser, tracker
   * - the command block is malformed
     - ``FORMAT``
     - parser
   * - an abort request names the tag
     - ``ABORTED``
     - command unit

The 16-frame rule catches a hole left by a frame that was lost while a later frame of the exchange arrived. It cannot catch an exchange whose last frames never arrive, because the count starts only with a frame held beyond a hole, and on a busy port no idle timeout would ever run out. The exchange timeout covers that case: it runs per exchange, is restarted by each of the exchange's own good frames and fails the exchange however busy the port is. Its default of 1 ms is far above the window in which out-of-order frames can legitimately arrive (16 frames of 2 KB take 66 us) and short against the host's own channel timers.

The failing command index names the command of the block that failed, or for a gap the command that holds the lowest missing offset, and the residual count is the exchange byte count minus the bytes covered in order from offset 0.

Read status and replay
----------------------

The two sequence spaces let a response overtake bulk frames, which is what keeps the status latency bounded during a replay. For a read this is a hazard: the exchange's last data frame can be corrupted and replayed while its response arrives intact on the priority channel. The response therefore carries the bulk sequence number of the exchange's last data frame, and the front end holds it until it has accepted that frame. The link model checks that a held response is never acted on before its frame.

Resets
------

The adapter has eight clock domains. Every domain has its own reset, asserted asynchronously and released synchronously.

.. list-table:: What a reset of one domain does
   :header-rows: 1

   * - Domain reset
     - Widened to
     - Effect
   * - ``rx_a`` or ``tx_a`` (``rx_b``, ``tx_b``)
     - port A (port B) reset
     - the port's link, its core-side streams and both sides of every crossing it owns are reset; its open exchanges are reported by status records; released writes and the other port are untouched
   * - ``core``
     - all domains
     - adapter reset
   * - ``sram``
     - all domains
     - adapter reset, because contexts and lists in flight to the SRAM can't be rebuilt
   * - ``beo`` or ``bei``
     - all domains
     - adapter reset, because a message cut on the bus can't be completed or retried
   * - PLL C, R or B loses lock
     - all domains
     - adapter reset while lock is absent, because the core, sram and beo clocks come from these PLLs (PLL R also gives ``tx_b``); each domain is released by its own clock when lock returns; the loss is counted in ``PLL_LOSSES``, which the adapter reset does not clear
   * - PLL L loses lock
     - port A reset
     - as a clock loss of port A; the port is released when lock returns and its transmit edge clock is restarted; counted in ``PLL_LOSSES``
   * - ``bei_clk`` stops (the cache chip's clock)
     - the input bus pins only
     - ``bei_stop`` is held high from the watchdog's detection (1 us) until the clock has run for 0.5 us; the back-end unit's ``bei`` state and crossings keep their values and go on with the clock, so neither side of a crossing moves alone; a response sent whole before the stop is used, one cut by the stop ends at the next header with its error bit (``BLOCK_CRC``), and one that never comes, or a cut one that no header follows, is ended by the read timeout; both ports keep running; counted in ``BEI_CLOCK_LOSSES``
   * - reset pin
     - all domains
     - adapter reset

A port reset is asserted on the core side first and released there last, so that no FIFO pointer or toggle synchronizer changes while the side across from it runs (review finding R7). The rx domain stays in reset while its clock is absent. The edge-clock restart (ECLKSYNCB stop, CLKDIVF reset, restart) runs from the core clock, because the port clock can't be trusted then.

No port accepts a transfer while the logic behind it is in reset:

- a link in reset sends training sequences with ``NOLOCK`` and accepts nothing, so its peer can't send frames;
- during an adapter reset ``bei_stop`` is high, ``beo_valid`` is low and the SRAM is deselected;
- a unit whose port is in reset holds its inputs not ready and its outputs not valid.

Clock loss
----------

A watchdog in the core domain samples a toggle divided down from each port's receive clock and declares the clock lost when it has not moved for 1 us. The supervisor then resets the port (see Resets). Before the port is released, its command unit scans the port's open-exchange bitmap, 2,048 bits on chip, and posts a status record for every open exchange: ``LINK_LOST`` if it had no response yet, or the status of its queued response with the acknowledged bit clear. No SRAM read is needed (review finding R11).

Frames still in the port's receive buffer are discarded, acknowledged or not, and so are command blocks still waiting in the port's block queue. A command block discarded this way never opened its exchange, so no status record is posted for it; the front end sees the same link loss and ends every exchange it has no response for. Writes released before the reset reach the cache. The writes of frames that the tracker had not yet accepted are dropped. Outstanding reads are orphaned: the port's read reservations are released, so their responses are stale. When the clock returns, the edge clock is restarted and the link trains again from sequence 0.

The exchanges that were open keep their contexts and chunks until the release after the reset closes them in the background, with the port already running. The release must free 2,048 exchanges within 1 ms of the port's release, with the other port at full rate. The bound keeps a front end that reopens its tags at once from meeting ``RESOURCE`` for more than a short time after a clock loss. It allows about 40 core cycles a close on average (2,048 closes in 0.9 ms).

Sizes and margins
-----------------

Link efficiency
~~~~~~~~~~~~~~~

Eight pairs at 500 Mb/s give 4 Gb/s, 500 MB/s per direction. We read the port's 3.6 Gb/s as transport payload: what the link carries after its own framing, trailers included. The adapter must keep up with that on both ports in both directions.

.. list-table:: Link framing per frame
   :header-rows: 1

   * - Frame
     - Payload
     - Link overhead
     - Efficiency
     - Payload at 500 MB/s
   * - outbound data frame, 1,024 data bytes
     - 1,036 B (12 B data header)
     - 12 B (H0, H1, CRC)
     - 98.9 %
     - 494 MB/s
   * - inbound data frame, 2,048 data bytes
     - 2,060 B
     - 12 B
     - 99.4 %
     - 497 MB/s
   * - transport response
     - 12 B
     - 12 B
     - 50 %
     - one per exchange

The 50 MB/s between 450 and the link rate pays for frame overhead, responses, link control units (12 B at least every 256 cycles, 0.4 %) and replays. Outbound, a 1,024-byte frame with its data header and link overhead is 1,048 B, so the architecture's allowance of 113 B per frame leaves 89 B for responses and control words between frames.

At 64-byte blocks a write also costs its descriptor in the command block: 8 B per 68 B block plus 12 B of block header and 8 B per command. The data share of the inbound payload is then 85 % to 89 %, depending on blocks per command. This does not change what the adapter must carry, because the 450 MB/s of transport payload is the most that can arrive, and it sizes the descriptor and SRAM budgets below.

Core headroom
~~~~~~~~~~~~~

Each port stream moves 64 bits per 90 MHz cycle, 720 MB/s against 450 MB/s. At 64-byte blocks a 68-byte block arrives every 151 ns, which is 13.6 core cycles. Its data needs 8.5 beats, so 5.1 cycles per block are left for the bubble at the block boundary and for segment splits.

Back-end bus (review finding R1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus moves 64 bits at 133.33 MHz, 133.3 M beats/s in each direction.

.. list-table:: Output bus load, both ports writing and reading at 450 MB/s
   :header-rows: 1

   * - Traffic
     - 64-byte blocks
     - 128-byte blocks
   * - blocks per second, per port and direction
     - 6.62 M
     - 3.41 M
   * - writes, header and data beats, both ports
     - 119.1 M (9 beats a block)
     - 115.9 M (17 beats a block)
   * - read requests, both ports
     - 13.2 M
     - 6.8 M
   * - extra headers for blocks split by frame ends, both ports
     - 0.9 M
     - 0.5 M
   * - total
     - 133.2 M (99.9 %)
     - 123.2 M (92.4 %)

The bus rate and the port rate are both external figures, so we keep both and record this arithmetic. Two things lower the 64-byte figure in practice: contiguous descriptors merge into one write or read request, and status records go out only for failed exchanges unless ``STATUS_ALL`` is set. With all four streams at 64-byte blocks and no contiguous addresses the bus has no room left for status records, and the rate run measures what is achieved. A shortfall there is listed as a known issue with this arithmetic.

The input bus carries read responses: at 64-byte blocks, 6.62 M blocks per port, each 8 data beats plus a header unless merged, 119.1 M beats/s. That fits the 133 MHz input bus at 89.5 %.

Status budget (review finding R3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case is a write whose last frame carries 2,048 bytes, with a 1,024-byte read frame just started on the same port's transmitter. Times run from the last byte of the frame at the receive pins to the last byte of the response at the transmit pins.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - capture, alignment and unit parsing to the frame CRC (6 rx cycles)
     - 0.05 us
   * - verdict across the rx-to-core FIFO (4 core cycles after the last data beat)
     - 0.05 us
   * - walker, cutter and tracker pipeline behind the data, which is cut through (about 25 core cycles)
     - 0.28 us
   * - tracker commit: the frame's staged results applied and its blocks judged (48 cycles, measured in the tracker's ``long_frame`` case)
     - 0.53 us
   * - staging release, a pointer move, and the exchange event (4 cycles)
     - 0.05 us
   * - response build with a context read that misses: SRAM fill through the crossing (about 40 core cycles)
     - 0.45 us
   * - crossing to the tx domain and queueing behind responses already waiting (at most 4 at 24 B)
     - 0.25 us
   * - wait for the bulk frame in progress: 1,048 B at 500 MB/s
     - 2.10 us
   * - the response itself: 24 B
     - 0.05 us
   * - total
     - 3.81 us

The priority channel is served at every bulk frame boundary, during a replay too, so a replay adds nothing. The window of 32 unacknowledged responses covers the acknowledgement round trip behind a 2,072-byte peer frame (4.6 us) at the highest response rate, one-block exchanges arriving every 0.26 us (18 in flight). The bound holds while the output bus keeps pace with both ports: a write exchange's response does not wait for its writes to leave, but the write stream stops when its staging is full. A gap's status is timed from the event that proves the gap: the 16th frame's verdict or the timeout.

Walker lane rate (review finding R6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The walker note derives the worst case: short frames reversed within each 16-frame window on both streams of a port. Its figures are given there.

SRAM bandwidth and pool
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM takes one access a cycle, 125 M per second, reads and writes alike. A read item that follows a write item at once waits one idle cycle for the bus turnaround, because the SRAM turns its outputs on about 1 ns after the edge that takes the last write data and the adapter's I/O cells release the data pins about 4 ns after it (I/O timing budgets, SRAM). A write that follows a read needs no idle cycle. The worst case is 4,096 open exchanges of 16 blocks of 64 bytes, with the lanes and the context cache full, both ports reading 450 MB/s and writing what is left of their inbound payload.

Per port, a read block costs 9.25 B of inbound payload (its descriptor and its share of the command block), so 6.62 M read blocks take 61 MB/s and leave 389 MB/s for writes at 77.25 B each, 5.03 M write blocks per second. Both ports together carry 23.3 M descriptors per second.

.. list-table:: SRAM cycles per second
   :header-rows: 1

   * - Traffic
     - Words per item
     - Rate
     - Cycles
   * - descriptors written by the parser
     - 2
     - 23.3 M
     - 46.6 M
   * - descriptors loaded into lanes
     - 2
     - 23.3 M
     - 46.6 M
   * - chunk index entries: written at open, read with the chunk, read at close to free it
     - 6
     - 1.46 M
     - 8.7 M
   * - contexts: a victim written back when the exchange opens, a fill at its first frame and the victim of that fill, 4 words each
     - 12
     - 1.46 M
     - 17.5 M
   * - pool free list spilled to or fetched from the SRAM past the on-chip stack, at most
     - 1
     - 1.46 M
     - 1.5 M
   * - accesses
     -
     -
     - 120.9 M (96.7 %)
   * - idle cycles, at most one before each read item: descriptor loads (23.3 M), index reads (2.9 M), context fills (2.9 M) and free-list fetches (1.5 M)
     -
     -
     - 30.6 M
   * - total, every read item behind a write
     -
     -
     - 151.5 M (121 %)

The review's case, with 3-word descriptors and 8-word context moves, came to 157 M accesses. Two-word descriptors, start offsets and command indexes rebuilt from the chunk index on load, and contexts of two items moved as four words bring the accesses within the SRAM, but with little margin: the controller must keep its queue full in this corner. The idle cycles then fit only if at most 4.1 M read items a second follow a write at once. The SRAM arbiter takes its sources in turn and does not group reads and writes, so this arithmetic does not assure the corner's full rate. The rate run (``sram_corner``) measures it, and a shortfall there is a known issue with this arithmetic.

The idle cycle is the only turnaround that meets the SRAM's figures. Releasing the data pins earlier in the cycle would have to fall after the SRAM's write data hold (0.5 ns, assumed) and before its turn-on (1.0 ns, assumed), a window narrower than the spread of the adapter's enable and clock output paths and the board matching.

The pool has 27,648 chunks of 16 descriptors, 442,368 descriptors, 108 per exchange on average with all 4,096 open. The list limit is 16 chunks, 256 descriptors per exchange, so a 64-command block of two blocks per command fits (review finding R4). A list the pool can't hold fails its exchange with ``RESOURCE`` and nothing waits.

Abort budget (review finding R11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - watchdog: the clock has not moved for 1 us
     - 1.0 us
   * - port reset asserted on the core side, scan of 2,048 bits at 64 per cycle
     - 0.4 us
   * - 2,048 status records at one in two output beats, 133.33 MHz
     - 30.7 us
   * - total
     - 32.1 us, against 100 us

Buffers against round trips
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Round trip it covers
     - Needed
   * - receive buffer, advertised credit
     - 87 units, 5,568 B
     - credit return behind our 1,048 B frame (2.1 us), crossings and the peer's pipeline (0.6 us, assumed), plus one 2,072 B frame in flight
     - 3,422 B
   * - receive buffer, slack
     - 41 units, 2,624 B
     - one maximum bulk frame (a 643-word command block) written and then found bad
     - 2,584 B
   * - bulk retransmit buffer
     - 8 KB
     - ACK behind the peer's 2,072 B frame (4.1 us) plus 0.6 us, plus our frame in flight
     - 3,398 B
   * - priority queue
     - 32 frames
     - as above at one response per 0.26 us
     - 18 frames
   * - read staging per port
     - 32 read entries, 4 KB of staging in four slots of 1,024 B
     - the round trip from a read request to its completion, 2.3 us with the cache's assumed 2 us and 6.4 us behind two 2,048-byte write verdicts (review row S9), for one-block reads at 1.92 M/s and scattered 64-byte reads at 450 MB/s, each slot held from its first request until it is read out (port streams note, Staging budget)
     - 5.3 slots for one-block reads and 2.9 for scattered 64-byte reads at 2.3 us; at 6.4 us the four slots carry 0.58 M reads/s and 379 MB/s, and the 32 entries 340 MB/s (review rows S12 and S13, listed)

Review cases
------------

The review table in the design review note lists every finding with its fix and test. The cases found later on the plan are settled here:

- A port reset discards only the writes of frames the tracker has not yet accepted. Released writes and their pointers are outside the port reset and drain to the bus.
- Read tags carry a read entry number, echoed in the response. Responses may return in any order and are sent in offset order. A read that is not answered within the read timeout fails its exchange, and its entry is kept from reuse until the late response, a port reset, or a second read timeout after the first.
- A read's response names its last bulk frame, and the front end holds the response until it has accepted that frame.
- A response is kept on the core side until it is acknowledged. On clock loss, exchanges with a queued response are reported with its status, and only those without one are reported ``LINK_LOST``.
- The exchange timeout fails an exchange whose last frame never arrives, however busy the port is.
- Descriptors are two SRAM words and a context is two items, moved as four words, so that the SRAM carries the descriptor traffic of 64-byte blocks (96.7 % of the SRAM at the worst corner).
