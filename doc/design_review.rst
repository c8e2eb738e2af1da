Design review
=============

The plan was reviewed before design work by working concrete cases through it: rates, buffer depths, clock crossings, resources and pins. Each finding below has a failing case, and the fix is in the architecture and in the specification. A second set of cases, S1 to S6, was found later by reading the plan against the requirements and was settled the same way. Tests are named as they are in the verification note, with their result on the design at the last full run of the scenario list. A row whose test has not yet been run says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - R1
     - serious
     - Both ports writing and reading at 64-byte blocks need 133.2 M output beats/s of 133.3 M, before status and register traffic
     - Trailers count as payload, contiguous descriptors merge, status records go out for failed exchanges only by default. Both bus and port figures are external, so both are kept and the arithmetic is recorded in the specification. A shortfall is a known issue with its measured figure
     - With the cache answering in 100 to 300 ns, as the runs ``r1_rate_128_fast_cache`` and ``r1_rate_64_fast_cache`` now do: ``r1_rate_128`` (long run at 255509c: passes, 480 to 482 MB/s in and 466 to 468 MB/s out per port, output bus 84.6 %; 465.9 and 468.1 MB/s out in a single run of this build; with the send queue that was tried and taken out, 451.3 and 452.1 MB/s out; the paged read staging tried for rows S12 and S13 missed at 420 and 422 MB/s out); ``r1_rate_64`` (misses: 419 and 426 MB/s in, 303 and 307 MB/s out, output bus 69.5 %; one-block and short-exchange costs in the open and the walker lanes limit it, listed); ``rate_4k_contiguous`` (461 to 493 MB/s on all four streams, output bus 97.4 %). At the 2 us answer (long runs at 5c14b67, with the slot reuse of the port streams note) every outbound figure misses on the read slots' lifetime (row S13): ``r1_rate_128`` 448.6 and 448.6 MB/s, ``r1_rate_64`` 389.1 and 385.4 MB/s, ``rate_4k_contiguous`` 449.3 and 448.3 MB/s, with every inbound figure at 490 MB/s or more
   * - R2
     - serious
     - Port B's stalled transmitter fills the read staging, the single flow-control pin stops the input bus and port A's reads stop with it. Stale responses after an abort reach a reopened tag with fresh CRCs
     - Reads of at most 1,024 bytes, each into staging reserved per port. Tags carry a generation and a slot; a response matching no live reservation is discarded
     - ``r2_credits_withheld``, ``r2_abort_reuse`` (pass at the top level)
   * - R3
     - serious
     - A 2,048-byte last frame waits 1.93 us for its writes and 2.08 us behind a read frame, over 4 us; a bulk replay adds 6 to 16 us
     - The response is queued at the last frame's good verdict once its writes are in the ordered output, and goes on the priority channel, which is served at every bulk frame boundary
     - ``r3_latency_read_frame``, ``r3_latency_replay`` (pass at the top level, latency under 4 us)
   * - R4
     - serious
     - Fixed lane regions fill up, a command block blocks the receive FIFO, the port deadlocks; a legal 64-command block of 128 descriptors is rejected
     - Lists live in an SRAM pool of chunks, lanes are a cache of chunks, the parser never waits, pool exhaustion fails only the new exchange, the list limit is 256
     - ``r4_lanes_oldest_last``, ``r4_max_block``, ``r4_pool_exhaustion`` (pass at the top level)
   * - R5
     - serious
     - A 4 KB block in two 2 KB frames arriving in reverse order is judged before its data is complete, so a good exchange fails
     - Open-block records hold accumulator, data count and trailer, and a block is judged when all data and trailer bytes are present
     - tracker unit tests; ``r5_trailer`` (passes at the top level)
   * - R6
     - serious
     - Without start offsets, an out-of-order frame in a 124-descriptor list needs 123 steps; short reversed frames need 118 % of a lane
     - Descriptors' start offsets are rebuilt on load, each list has a chunk index, a miss costs a bounded number of probes, each port has four lanes
     - ``r6_short_reversed`` (long run at 255509c: the links deliver 466 MB/s of payload, their limit, and 383.7 MB/s of data is written against the scenario's 391, which counts 160-byte data frames alone while the scenario's command blocks take 11 % of the link; listed); walker unit tests
   * - R7
     - serious
     - Resetting only the rx domain of a stopped port corrupts the FIFO pointers, releases a cut frame's writes after relock and makes the ACK toggle see a false event
     - A port reset covers rx, tx, the port's core-side streams and both sides of its crossings, asserted core side first and released core side last; a cut frame is discarded
     - ``r7_clock_stop_mid_frame``, ``reset_global``, ``reset_port_disable`` (pass at the top level); I/O ring reset-ordering test (passes)
   * - R8
     - serious
     - An exchange with a missing frame never completes and never fails
     - Gap after 16 further data frames, plus the per-exchange timeout (see S5)
     - ``gap_idle_port`` and ``gap_frames`` (pass at the top level; a gap starting on a command boundary names the next command from the walker's command-end bit)
   * - R9
     - minor
     - The context cache and index table need 19 EBRs, not 16
     - Budgeted at 19
     - utilization of the full-size run
   * - R10
     - minor
     - Budgets left out the 4-byte trailers, 6 % at 64-byte blocks
     - Budgets restated with trailers as payload
     - specification, Sizes and margins
   * - R11
     - minor
     - Reading 1,024 uncached contexts for the abort takes 65 us
     - Aborts scan the on-chip open-exchange bitmap and post one-beat status records, with no SRAM read
     - ``r11_clock_loss_2048`` (the last of 2,048 records left 54.3 us after the clock stopped at 4ada747; at 255509c it passes, and the background release frees every context and chunk 207.9 us after the port's release, against the specification's 1 ms)
   * - S1
     - serious
     - The cache holds the output bus off while port A's clock stops. The port reset clears staged writes that a good verdict had released and whose response had already gone out, so the host has good status for data that never reaches the cache
     - A port reset rolls back only writes not yet released. Released writes, their pointers and the output order are outside the port reset and drain to the bus
     - ``clock_loss_backend_stalled`` (passes at the top level); back-end unit test
   * - S2
     - serious
     - Four 1 KB reads of one 4 KB block carry the same tag; if the cache answers the second first, its data is taken as the first and the block CRC is generated over swapped data
     - The read tag carries the staging slot, echoed in the response. Responses are stored by slot and sent in offset order
     - ``reads_out_of_order_4k`` (passes at the top level)
   * - S3
     - serious
     - A read's last data frame is corrupted and replayed, while its response on the priority channel arrives intact, so the front end completes the I/O without the last 1,024 bytes
     - The response carries the bulk sequence number of the exchange's last data frame, and the front end holds the response until it has accepted that frame. An aborted or failed read's response names its last frame too: the read stream answers every stop, and reports every failure, with that number
     - link model (property checked); ``read_last_frame_corrupted``, ``read_abort_names_frame`` and ``read_parity_error`` (pass at the top level at 255509c); streams testbench, a stop while a frame of the exchange moves on ``tx_bulk`` (passes)
   * - S4
     - serious
     - A response waiting in the priority queue is lost when the port clock stops, and the abort reports only open exchanges, so an exchange gets no outcome or a wrong one
     - The exchange stays open until its response is acknowledged and a copy is kept until then. On clock loss, exchanges with a queued response are reported with its status, the rest as ``LINK_LOST``
     - ``clock_loss_response_unacked`` (passes at the top level); command unit tests
   * - S5
     - serious
     - An exchange whose last frame never arrives on a busy port never fails: the 16-frame rule needs the last frame and the idle timeout needs an idle port
     - A per-exchange timeout, restarted by each of its own good frames, fails it with ``GAP`` however busy the port is
     - ``gap_last_frame_never`` (passes at the top level); command unit tests
   * - S6
     - serious
     - With 4,096 open exchanges of 16 64-byte blocks, 3-word descriptors and 8-word context moves need 157 M SRAM accesses/s of 125 M
     - Two-word descriptors with start offsets and command indexes rebuilt from the chunk index on load, and contexts of two items moved as four words, come to 120.9 M (96.7 %)
     - specification, SRAM bandwidth; ``sram_corner`` (long run at 255509c: 72.8 M accesses/s counted at 364 to 367 MB/s in and 338 to 346 MB/s out per port, so the corner's full rate is not reached and the 125 M bound is not measured at it; listed)
   * - S7
     - serious
     - The cache holds ``beo_stop`` for 25 us, which the interface allows, or takes longer than 12 us for one read. Reads queued behind the stop pass the 39.8 us timeout, their exchanges fail with ``GAP`` and the data arrives as stale
     - The read timers count only while the output bus is not stopped. The interface states an assumed 10 us maximum cache response time, and the timeout (45.5 to 57.2 us) is derived from it with the output order and input bus ahead (36 us)
     - back-end testbench, a read behind a 60 us ``beo_stop`` completes and a held read times out after 52.3 us (pass); ``s7_reads_behind_stop`` (passes at the top level at 255509c)
   * - S8
     - serious
     - A timed-out entry is freed and reused, the tag is reopened eight times so the 3-bit generation wraps, and the late response matches the new reservation. Wrong data goes out with a freshly generated good CRC
     - A timed-out entry is quarantined at the receiver. It is freed by the late response itself, which is discarded, by a port reset, or when the quarantine has lasted as long as the read timeout, when the response is more than 90 us late against the interface's 10 us. A response later still can land only if the tag has also been opened a multiple of eight times and the entry reused, which the interface excludes by its 10 us
     - back-end testbench, late response releases the entry, then the entry is reused (pass), and tag parity errors on all 32 entries of a port, each entry freed 45.5 to 57.2 us after its timeout, then reads on the port (pass); streams testbench, the model fails any request into an entry not yet released (pass); ``read_response_lost`` and ``read_tag_parity`` (pass at the top level at 255509c, late responses counted as stale)
   * - S9
     - medium
     - Both ports write and read scattered 64-byte blocks at line rate. Two coinciding 2,048-byte write verdicts put 542 beats ahead of the next read request, the round trip grows to 6.4 us, and 32 entries carry only 320 MB/s
     - None in this change: no tag bit is free without shortening the request length, which would raise the output load (S11). Listed as a known issue with this arithmetic. The staging, four slots of 1,024 bytes that each gather up to 15 blocks, was taken not to be the limit, which S13 shows wrong at this round trip
     - ``r1_rate_64`` (long run at 255509c: reads leave at 303 and 307 MB/s per port, limited elsewhere before the entries; listed); the streams testbench has one port and no output order
   * - S10
     - medium
     - A stop arrives while the exchange's frame waits for the link, which is replaying or has no credit. The stop answer waits for that frame's sequence number, and every later stop and response of the port waits behind it
     - The read stream is the link's only source of bulk frames, so it numbers its frame in flight itself (the link's last number plus one). A stop is answered three cycles after it is taken
     - streams testbench, a stop while a frame of its exchange moves on ``tx_bulk``, sequence number checked against the link model (pass)
   * - S11
     - medium
     - Both ports write 64-byte blocks at line rate and read contiguous data. Requests of at most 128 B put 7.0 M request beats/s on the output bus instead of 0.9 M, 127.0 M beats/s in all, above the 128-byte row of R1
     - Stated in the back-end note's bus budget: 95.3 % of the output bus, 6.3 M beats/s left for status records and replies. The worst case over all loads stays R1's 133.2 M (64-byte writes and scattered 64-byte reads)
     - ``r1_rate_128_fast_cache`` (long run at 255509c, then named ``r1_rate_128``: output bus 84.6 %, 7.0 M read request beats/s); ``r1_rate_64_fast_cache`` (69.5 %)
   * - S12
     - serious
     - One-block reads each take a slot of their own for about 250 cycles (the 2 us answer and the send), so four slots carry at most 1.44 M frames/s per port, against the 1.92 M reads/s of ``small_io_rate``; scattered blocks of alternating lengths end a slot at every block and fall to about 144 MB/s
     - Not fixed in this build; listed. A paged staging of 16 pages of 256 bytes with 16 frame records (commit ``0f3f596``) carried 2.23 M one-block reads/s, but it made each port's streams unit 1,735 logic cells larger (10,827 against 9,092 packed), so the image no longer fit the device, and ``r1_rate_128`` fell to 420 and 422 MB/s out. It was taken out again (port streams note, Paged staging attempt)
     - streams testbench rate run 4, one-block reads answered after 576 cycles: 0.58 M/s against 1.92, printed as a listed miss (2.23 M/s with the paged staging); ``small_io_rate`` (long run at 255509c: 2.23 and 2.29 M exchanges/s per port)
   * - S13
     - medium
     - The buffer row counts bytes, but a slot is held whole from its fill to its send: scattered 64-byte reads need 2.8 of the 4 slots at a 2 us answer, keep 450 MB/s only while the answer stays under about 5.3 us, and carry about 401 MB/s with S9's 6.4 us round trip, so S9's remark that the staging is not the limit is wrong
     - The row is derived in slot lifetimes in the port streams note (Staging budget) and in the specification. The shortfall is not fixed in this build; listed. The paged staging of S12 kept scattered 64-byte reads at 450 MB/s up to a 5.8 us round trip in its arithmetic, at the area cost given there
     - streams testbench rate run 5, scattered 128-byte blocks answered after 576 cycles: 5.14 bytes a cycle against 5.0 since the slot reuse of 5c14b67 (4.74 before it, 5.54 with the paged staging); at the top level ``r1_rate_128`` and ``rate_4k_contiguous`` with the 2 us answer, where the round trip under load is 4.7 to 6.2 us, carry 448.6 and 448.3 to 449.3 MB/s out per port at 5c14b67 (listed)
   * - S14
     - serious
     - A port reset flushes the receiver's entries while read headers of the port from before the reset still wait in the output order behind a stopped bus. The tag is reopened seven times as one-block writes, which need no bus, and the eighth open is a read with the same generation and entry 0 again; the old response then matches the new entry and its data leaves with a good trailer and ``GOOD``
     - The flush after a port reset quarantines the port's entries at the receiver, and the port takes no read request while an entry placed before the reset is in flight. The fence ends when those responses have arrived or after the read timeout counted from the reset, and a clear then frees the entries. A response that never comes therefore holds the port's reads for up to about 51 us after a reset
     - back-end testbench, a port reset with the read header of entry 0 waiting behind ``beo_stop``, then a read of the same tag, generation and entry (fails before the fix: the new read gets the old data)
   * - S15
     - medium
     - The read timeout falls outside 45.5 to 57.2 us at both ends: the tick and the 32-cycle sweep come to 57.24 us, more when cancels queue, and the stamp at the reservation's acknowledgement comes before a placement that can wait about 2.2 us for room in the output order, so a timeout can come 43.3 us after placement
     - The stamp is moved to the placement (a flip-flop per entry marks it placed), and the tick is 512 cycles with a 4-bit stamp and 9 ticks, 45.5 to 51.2 us. Timeouts are reported from the core's own state at once, so neither queued cancels nor a busy input bus delay them
     - back-end testbench, both ends measured from the placement: 47.8 us for a read placed about 1.8 us after a stop behind a full output order (44.2 us before the fix), and 51.4 to 52.4 us for 24 reads timing out together with the input bus busy (up to 58.6 us before the fix)
   * - S16
     - medium
     - Two timed-out requests in one slot are judged in entry order, so the ``GAP`` can name the later command while an earlier block of another command is missing too; the interface has no rule for two such requests
     - The failed request with the lowest offset in the frame names the status and the command, for timeouts and response errors alike (interface specification, Transport response)
     - streams testbench, ``ctx 201``: the fourth request of a slot times out before the third, and ``GAP`` must name the third's command; ``ctx 140``: a bad response on the fourth request, ``BLOCK_CRC`` must name its command (both pass, and both fail on the read stream of 4dc3e68)
   * - S17
     - minor
     - The read stream's note does not say what happens to a scattered block after a block of an odd number of words (a hole word the sender skips, or a new slot); in the second case scattered 68-byte reads fall to about 104 MB/s
     - A block that does not continue the run after an odd word starts the exchange's next slot, as the read stream already did, and the interface specification now says so (Data frame). Each such block holds a slot of its own, so scattered 68-byte reads stay at about 104 MB/s by this arithmetic; listed. With the 16 frame records of the paged attempt the link's frame overhead would have limited them to about 375 MB/s
     - streams testbench, ``ctx 202``: eight scattered 17-word blocks must go out in eight frames
   * - S18
     - serious
     - A frame waits behind its exchange's newest frame through a successor pointer. The record of that newest frame is taken, freed and reused by another exchange before the next frame of the first is issued, or the sender takes it in the cycle the next frame is issued, and the waiting frame is never released
     - Each frame keeps in flip-flops the number of the frame it waits behind, found at issue among waiting, live frames of the same exchange marked newest. A take releases the frames waiting behind it a cycle later, which also covers a frame issued in the cycle of the take, and a port reset clears all
     - streams testbench, at every cycle a live frame waits only behind a waiting frame of its own exchange (8 seeds, reset and reopen runs pass)
   * - S19
     - serious
     - A dropped frame frees every page with its record number, among them pages of an older frame with the same number that the sender is still reading, and the page is then taken twice
     - The pages of a frame are marked as taken a cycle after the sender takes it, before its first read, and only the sender frees them. A dropped frame frees only its pages not taken
     - streams testbench, no page is freed while free, and every staging read is checked against the beats written (8 seeds pass)
   * - S20
     - serious
     - Pages are taken as requests reach them. If several frames filled at once, all could hold part of their pages and none could finish
     - Not a fault of this design: the scheduler builds one frame at a time, and now lets it use only the pages free when it picked the exchange, so a request never waits for a page. That rule also keeps the scheduler free to take read starts when the staging is full
     - streams testbench, all runs finish within their time-out
   * - S21
     - medium
     - Requests are cut at page ends, so scattered 72-byte blocks on all four streams need 16 requests a frame instead of 13 and 133.9 M output beats/s, 100.4 % of the bus
     - Kept, with the arithmetic in the specification (Back-end bus). Letting a request cross into the frame's next page would need the bus receiver to follow the page list. Listed as a known issue
     - arithmetic only; no rate run at 72-byte blocks
   * - S22
     - medium
     - A frame is judged only when all its requests have ended, so a response error in a frame with a lost request is reported only at the read timeout, up to 57.2 us later, and the exchange stays open meanwhile
     - Kept, because naming the lowest offset needs every request of the frame to have ended. The rule and its outcome are in the interface specification's table of meeting requests. Listed as a known issue
     - none for the combination; each failure alone is covered by S16's tests
   * - S23
     - minor
     - The planned sender check asked for 10 cycles a 64-byte block with the link paced at 4 Gb/s, which carries one every 12.5 cycles
     - The check runs with the link unpaced and the read CRC model answering 4 cycles after a block's last beat
     - streams testbench rate run 2 with ``+trailer_delay=4``: 5.03 bytes a cycle against 6.0 in this build, whose sender waits for each trailer, printed as a listed miss (6.90 with the send queue that was taken out, 6.86 with the paged staging)

Rows S12 to S17 come from a review of the read staging as built, made from the documents after its RTL had landed. S14 and S15 are fixed, S16 and S17 are settled in the four-slot design, and S12 and S13 are still open. Rows S18 to S23 are the review of the paged staging attempt (commit ``0f3f596``), made on its plan before its RTL was written. S18 to S21 apply to the paged design only, which is not in this build, and their tests were run on it. S22 holds for the four slots too, because a slot is also judged only when all its requests have ended, and S23's trailer run is kept in the streams testbench as a listed miss of the four-slot sender. Rows S7 to S11 are the review of the read staging change with 32 read entries per port, the read timeout and the stop answer, made before its first RTL. That first build (commits ``d5c84a1`` and ``6f319e9``, with a 4 KB staging ring) passed its unit testbenches, but the image took 84,241 logic cells of the device's 83,640, so it was taken out again before the third full-size run. The interface of the change is in the interface specification again, and the rows apply to every implementation of it. The present design gathers the requests into the four 1,024-byte slots instead of a ring (port streams note, Read stream), and the test results above are those of this design at 255509c.

Open engine of the command unit
-------------------------------

The change that opens an exchange beside the parse of its block, ahead of its verdict, was reviewed the same way before its RTL was written. Rows O1 to O9 are its findings. Their tests are in the command unit testbench (``make -f mk/cmd.mk test-cmd``), and ``make -f mk/cmd.mk test-cmd-guards`` checks that each guard named here is needed: with the guard removed, its test fails.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - O1
     - serious
     - One-block reads and writes mixed so that both links are full (2.65 writes and 3.76 reads per us on a port). The port streams hold a data frame until the block ahead of it has its verdict, so each write costs its data frame, the next block and the open in series: 2.65 x 22 + 3.76 x 12 = 103 cycles per us of 90, and the receive buffer fills
     - Not fixed in the command unit, which now takes 9 cycles from a block's first beat to its verdict. The fix is in the port streams: a data frame's beats pass while only its context read waits for the verdicts ahead of it. The engine then needs 72 cycles per us. Listed as an open issue
     - unit rate tests (writes 22.0, reads 12.0 cycles per exchange); the mixed corner is not run
   * - O2
     - serious
     - The context unit takes one request per two cycles. With the response builder's context read counted for every exchange, one-block writes on both ports load it to 85 %, and the mixed corner of O1 to 109 %
     - The response of a good exchange needs no context read, and the open now writes items 0 and 1 in one request instead of ``ctx_open`` and a write. The mixed corner still comes to about 97 %, so the context unit's rate is listed as an open issue
     - arithmetic in the command unit note; not measured
   * - O3
     - serious
     - The peer acknowledges 17 or more responses in one H1, together with a block that reuses the last tag. The close engine takes the acknowledgements one at a time, the tag is still open after 90 cycles, and the block is dropped as a duplicate
     - A block for a tag with a queued response is looked up again until its verdict and while any acknowledgement waits or is being closed, and for 96 cycles after the later of the two. The wait is bounded by the window of 32 closes, about 5 us; the interface specification's 1 us bound needs the same change
     - 24 acknowledgements in one burst with the reused tag last (guard H9); the acknowledgement coming after the verdict of a 128-descriptor block that reuses the tag (guard H9b)
   * - O4
     - serious
     - A 256-descriptor block with a bad frame CRC holds all its chunks for 330 cycles ahead of its verdict, so the other port's block finds the pool empty and fails ``RESOURCE``
     - Only the first chunk is taken ahead of the verdict. The others wait for a good verdict and good checks, and an empty grant starts the undo at once. A block that will not open holds at most one chunk of the shared pool
     - pool of 2 chunks, a 3-chunk block with a bad verdict holds at most 1 (guard H4); the two-port case is not run
   * - O5
     - serious
     - The old exchange's ``tracker_abort`` or ``lane_drop`` waits in the unit's output register while the reused tag's ``tracker_open`` or lane fill goes out first, and the abort clears the new exchange
     - The close engine holds the tag until ``ctx_close``, ``lane_drop`` and ``tracker_abort`` have each been accepted by the neighbour, and the tag is not looked up meanwhile
     - each neighbour in turn holds the close request off 40 cycles while the reused block waits (guards H2a to H2d)
   * - O6
     - minor
     - The unit rate test modelled 10 cycles from a verdict to the next block, 3 fewer than the port streams and the link take
     - The test uses 13 cycles: the dispatch count, 10 data beats, the data frame's verdict and the ``cmd_rx`` register
     - unit rate test
   * - O7
     - minor
     - An empty pool and a malformed block in one exchange: ``RESOURCE`` and the parser's status compete
     - The parser's status goes first, as in serial order
     - empty pool and a count mismatch in one block (guard H5)
   * - O8
     - minor
     - The first chunk numbers add 2 EBRs to each copy of the unit
     - Taken: 9 EBRs per copy, 18 of the 24 budgeted for both. The growth limit of a tenth is the requirements' rule for the grade-7 restructure and is not applied here
     - synthesis and packing of the unit
   * - O9
     - minor
     - The receive buffer was said to hold 139 one-block command blocks
     - It holds 87, one 64-byte credit unit each
     - none needed

Tracker decision, close fence, quarantine end and SRAM turnaround
-----------------------------------------------------------------

Four changes were reviewed together by working cases through them: the write tracker deciding every frame (port streams note, Verdict path and Staging hold), the close fence (commits ``2d2fd7c`` to ``c13f599``, and their port onto the tracker's decision in ``dfb0d03``), the timed end of a read entry's quarantine (back-end note, Reservations, and row S8), and the idle cycle between an SRAM write item and a following read item (specification, SRAM bandwidth and pool). Rows S24 to S28 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - S24
     - serious
     - The fence of ``c13f599`` frees a frame's slot once the tracker has taken its verdict. With the tracker's decision the frame then still waits in the decision queue, and its ``write_fail`` and item 1 write leave only at its decision. Tag 5 is aborted and acknowledged while its frames F1 (mapped) and F2 (a byte count that is not a multiple of 4) wait behind a full write staging. Both slots are free, the close passes the fence, the tag is released and a block opens it again. F2's ``COUNT_MISMATCH`` then leaves at its decision and ends the new exchange, which the front end sees fail for a frame of the old one
     - Fixed in ``dfb0d03``: a slot is freed at the frame's decision, and a pending ``write_fail`` or item 1 write of the fenced tag keeps ``fence_busy`` high. Since ``45d3ccf`` there are eight slots, and a ninth undecided frame holds classification back until the oldest is decided
     - streams testbench, the planted copy that frees a slot as the tracker verdict leaves must fail the commit-wait check (``738012f``); not run here
   * - S25
     - serious
     - A slot keeps only the low six bits of the tag. A 4 MB write on tag 64 streams back to back (about 9 ms at line rate) while one-block reads end on the port at about 0.5 per us, and the read on tag 0 is acknowledged. Each frame of tag 64 is classified before the one ahead of it is decided, so ``fence_busy`` for tag 0 never falls until the write ends, and the serial close engine holds every later close of the port too. After 511 further responses the 512-entry response queue is full and the end engine stops, so no further response of the port is queued for milliseconds, against the 4 us status budget. No chunk is freed by the port's closes meanwhile. A block that reuses a tag acknowledged after tag 0 waits for the same close, unless its hold also stops the write's frames, which we did not trace. The note's claim that a false match only delays a close until that frame is done holds for one frame, not for a stream of them
     - Fixed: the slots, the front stage and the pending outputs compare all 11 tag bits with ``fence_tag``, so frames of another tag never hold a close. Frames of the closed tag itself that keep arriving back to back would still hold it, which takes a front end that sends frames for an exchange after its response. Whether a failure report that waits for the stopped end engine can also stop the decisions, and so hold the fence for good, was not followed through the tracker's event queue
     - streams testbench: ``fence_tag`` at 0 while tag 64 sends frames back to back for 100 us, ``fence_busy`` must fall once the frames held at the close are decided (not written); top level: the 4 MB write with reads acknowledged behind it, every response within 4 us (not written)
   * - S26
     - medium
     - The interface says each frame that passes its verdict restarts the exchange timeout, but ``activity`` is sent only at the frame's decision, after its beats have passed the 512-beat hold and been taken by the staging. With ``EXCH_TIMEOUT`` at its 16 us minimum, the cache holds ``beo_stop`` for 45 us, which the interface does not forbid. The last frame of a two-frame write arrives whole and good 9 us after the first and waits in the hold, while the sweep expires the exchange 16 to 41 us after the first frame's decision. ``tracker_abort`` then drops the waiting commit, and an exchange whose bytes all arrived good ends ``GAP``
     - Open. The interface now states the rule as built, that a frame restarts the timeout at its acceptance, and the timer still runs while ``beo_stop`` holds the staging full. The choices were that the exchange timeout counts only while ``beo_stop`` is low, as the read timers do (S7), or that the interface states that a frame restarts the timeout at its acceptance and that ``EXCH_TIMEOUT`` must exceed the longest stop of the output bus. The data is never wrong, because the writes of a dropped commit are not released
     - ``write_timeout_frames_late`` already shows it: the last frames of four one-chunk exchanges are mapped behind a 150 us stall, and the scenario expects all four to end ``GAP``, against the interface's rule
   * - S27
     - medium
     - The turnaround puts an idle cycle before a read item that follows a write item at once. In the SRAM corner of S6 the arbiter takes its sources in turn, so parser list writes and lane loads alternate and almost every descriptor load follows a write: 120.9 M accesses and up to 30.6 M idle cycles, 151.5 M a second of 125 M. S6's fix (96.7 %) no longer closes the corner, and the lanes and context fills then fall behind, so the ports' inbound rate drops to about 82 % of the corner's load
     - Open, and listed in the known issues. The idle cycles fit only if at most 4.1 M read items a second follow a write, so the arbiter would have to keep one direction for runs of about 8 read items. A lane load of a chunk must still follow the list write of that chunk, which the context model checks
     - ``sram_corner`` (long run, misses at 77.2 M accesses/s for another cause first); idle cycles are not counted at the SRAM pins
   * - S28
     - minor
     - After a read the SRAM turns off at most 3.5 ns after the edge that follows its data (assumed, set equal to the assumed clock to output), and the adapter's write drive comes on 3.9 ns after that edge at the earliest, a margin of 0.19 ns. Read capture would accept a part with a clock to output of up to about 6.6 ns (setup margin 3.127 ns), so a slower grade fitted by that check, with a turn-off of 4.0 ns, drives against the adapter for about 0.3 ns on 36 data pins at every read item followed by a write item
     - Open. The SRAM budget should state the part's limit for turn-off and clock to output (at most 3.69 ns), so that the part is chosen by the turnaround and not by read capture. An idle cycle after every read item would cost about 29 M cycles a second, which the SRAM does not have
     - sign-off budget, read-to-write line (0.190 ns on the small design of ``make test-signoff``, not yet on a routed seed)

These rows were made from the documents after the RTL of the four changes had landed. We read the specification, the interface specification and the port streams, block CRC units, command unit, back-end, context cache, I/O timing and walker notes, and of the RTL the write stream's verdict path and fence (before and after ``dfb0d03``), the command unit's close engine and the SRAM controller's idle line. We did not read the tracker's or the back end's RTL, and nothing was simulated or built for this review. S24 and S25 are fixed.

The cases below were worked and found sound:

- Tracker decision. An abort or timeout with the last frame's commit not yet taken drops its writes and its count together, so the residual matches what was written. A port reset in the cycle after a commit is taken leaves no ``GOOD`` response, because the end engine sees the reset before it queues one, and the staging never holds a verdict back. Short frames back to back keep the drain ahead of the link by our count (about 14 cycles of drain for a one-block frame against 16 of link time), because each frame's drain overlaps the tracker's decision of the next. The hold never deadlocks behind a full staging ring, because a frame's beats are always ahead of the next frame's.
- Close fence after ``dfb0d03``. A context read taken in the same cycle as ``ctx_close`` is served first and is counted by the registered ``fence_busy``. A stream failure of the closed tag held in the command unit is dropped at the fence, and one still in the stream keeps the fence up. Frames found closed take no live slot. A release close during a port reset passes at once, and a stale frame after the relock is dropped by the tracker and covered by the fence.
- Quarantine end. The second cancel counts from the quarantine's own stamp, so a quarantine delayed by a stopped ``bei_clk`` or a busy reservation queue only ends later. Every time base counts unstopped output bus, which is never more than wall time, so an entry is freed at least 91 us after its placement against the 10 us answer. The 4-bit stamp can only wrap towards a later end. A port reset ends the quarantine by the clear after its own 9-tick fence.
- Turnaround. A read that follows a write's second address word starts one cycle later, which leaves about 4.1 ns between the adapter's release and the SRAM's turn-on, with 3.2 ns after the SRAM's write data hold.

Block queue, link hunt, open hold and classification probe
----------------------------------------------------------

Four changes were reviewed together by working cases through them: the ingress dispatch's block queue with its same-tag hold (port streams note, Ingress dispatch and Block queue, commits ``a0d5d9a`` to ``d693d52``), the link receiver's hunt and rescan rule (link layer note, Receiver and Word boundary, commit ``939a172``), the command unit's timer entry at every open and the reuse hold counted from the verdict (command unit note, Open ahead of the verdict and Closing, commits ``fda4b0a`` and ``55ee90c``), and the write tracker's forced failure status, the write stream's tracker verdict register and its probe of a frame failed at classification (commits ``dfeba27``, ``a6c481a`` and ``ec59e21``). Rows S29 to S36 are the findings. S31 and S32 are fixed, S29 in part, and the others are open.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - S29
     - serious
     - The same-tag hold keeps a data frame in the dispatch's front register, so every frame behind it waits as well. The front end accepts 32 responses and acknowledges them in one H1, in the frame of block B, which reuses tag 40, the last of the 32. Data frame D of tag 40 follows B, and behind D comes the last 64-byte frame of write exchange W (tag 9). B is looked up again until the 32 closes are done, about 32 x 14 = 450 cycles (5 us) after its verdict with one-chunk exchanges and longer when they have more chunks, because every further chunk costs an SRAM read of its index entry. D waits for B's slot all that time and W's last frame waits behind D, so W's response leaves more than 5 us after its last byte, against the 4 us status budget. The interface says that data frames of other tags may be taken before a held block, which is not so for the frames behind its own data frame. Before the block queue B itself held the stream in the same way, so this is not a regression, but the queue does not remove it
     - Partly fixed. D is now parked in the block queue behind B (port streams note, Parked frames), so W's frame passes it. B still holds the command unit until the closes are done, so the blocks queued behind B wait as long, and so do frames parked behind those blocks (known issues)
     - streams case ``+queue_test=2`` (a frame of a held block's tag parked while another exchange's frame passes). No scenario sends a data frame of the reused tag and another exchange's last frame behind it
   * - S30
     - serious
     - The wait of an open for a held abort covers only the one abort in the abort register. An abort that reaches the command unit later than the block that reuses its tag still ends the new exchange. The front end sends an abort for tag 12 while the adapter is queuing tag 12's ``GOOD`` response, and the abort frame fails its frame CRC. The front end accepts the response, sends block B that reuses tag 12 with the acknowledgement in its H1, then takes the adapter's priority NAK and replays the abort at the next bulk frame boundary, which is the end of B. A short B on an idle command unit is parsed from the direct path and its record is written a few cycles after its verdict, while the replayed abort still has to be received whole (four words), cross into the core and reach the abort register. If the record wins, the abort meant for the old exchange ends the new one ``ABORTED``. The interface says an abort whose response is already queued is dropped, and the front end has no rule that tells it to wait
     - Open. The interface should state that a tag is not reused while an abort request for it is unacknowledged on the priority channel. The adapter should then take every abort that the link acknowledged before a block's first beat ahead of that block's record, for example by having the open wait until the aborts counted into the priority FIFO before the block's verdict have left the abort register. That covers an abort waiting in the FIFO behind another abort too
     - none. The command unit case of an abort held while the tag opens puts the abort in the register before the block. A link-level case would corrupt the abort frame and reuse the tag behind its replay
   * - S31
     - serious
     - The training watch now runs inside unit bodies, so write data that holds ``EYE``, ``MARK``, ``NOLOCK`` (0x00FF00FF, 0x000000FF, 0x00FF00FF) on word boundaries retrains the adapter's transmitter. The frame is accepted, as the link note says, but the retrain also discards the peer's units received meanwhile. The transmitter enters ``TRAIN`` at its next unit boundary (after up to one 1,024-byte frame, about 2 us), and leaves it after two sequences with ``LOCKED``, 32 words, plus three cycles of synchronizer, so inbound 64-byte frames (about 20 words each) arriving in that window are lost and come back only after a NAK and a go-back-N replay. A buffer that repeats the 12 bytes keeps the transmitter in ``TRAIN`` while its frame arrives (about 4 us for 2,048 bytes), because each occurrence after ``ACTIVE`` starts another retrain. Outbound responses and read frames stop for that time, and the inbound units behind the frame are replayed. Host data must not steer the link
     - Fixed. A status word inside a unit body is only noted, and acted on at the unit's verdict if the unit fails its frame CRC. A noted ``NOLOCK`` then retrains the transmitter, two ``LOCKED`` after it count as the peer being ready, and either kind clears the boundary counts. A unit that passes is data and changes no training or boundary state. While hunting, a status word counts only after 14 ``EYE`` and a ``MARK``, and ``IDLE`` does not show the peer ready, so a hunted payload needs a whole training sequence of 64 bytes to retrain the transmitter once (link layer note, Receiver). The retrain after a cut unit comes up to 646 words later, which the bound of Link outages already allows
     - ``write_training_words``, ``write_training_words_repeat`` and the link case ``payload_training_words``, not yet run. ``peer_retrain_cut_frame`` passes, with port B out of ``ACTIVE`` for 5.42 and 0.89 us against 8.4 us (1.05 and 1.07 us before the fix), and the link case ``peer_retrain_cut`` passes on seeds 1 to 3
   * - S32
     - minor
     - The link note lists as a limit that fill-word values in a hunted payload cost a scan, but these values are common in data. ``MARK`` is a little-endian 32-bit 255. A header error on a data frame that holds eight such words, each followed by another value, gives eight failed starts during the hunt. The aligner then goes back to its scan (3,200 cycles, 25.6 us) and the link trains again, so one bit error costs the outage that the change set out to avoid, and every response queued on the port meanwhile waits longer than 4 us
     - Fixed. While hunting, only a word after ``IDLE`` is tested as a unit start (link layer note, Word boundary). A one-byte slip still realigns, because a run of ``IDLE`` words keeps its value under the rotation and the hunted words are counted as before
     - none for a hunt through ``MARK`` values. ``header_error_hunt`` and the link case ``header_hunt`` pass, and ``rx_word_slip_retrain`` and the link case ``realign`` still realign (3.7 to 12.0 us after the stray byte, seeds 1 to 6, as before the fix)
   * - S33
     - minor
     - Every frame failed at classification is probed, and a probe job waits in the front stage until no map of the port is open, so nothing behind it is classified meanwhile. A front end sends 64-byte write data frames on a read exchange at line rate. Each frame is probed until the end engine has marked the read ended in item 0, which comes after the first frame's probe (about 50 cycles, the walker's answer latency and a search of up to 32 cycles), its decision, and the end engine's stop answer and context write, and later still when the end engine serves other ends first. With the end engine 300 cycles behind, about six frames are probed one after another, and no other frame of the port is classified for about 300 cycles (3.3 us, by reading, not measured). Only the first failure of an exchange is used, so the later probes are wasted, and the frames of other exchanges behind them lose that time against the 4 us status budget
     - Open. The stream should keep the tag and generation of its last probe and send later failing frames of that exchange with command 0 and no probe, since the command unit drops their failures anyway
     - none. The streams testbench checks the command of each probed frame but not the latency of other exchanges behind a run of them
   * - S34
     - minor
     - A failure found at classification of a write frame goes to the command unit on ``write_fail``, while a failure of an earlier mapped frame of the same exchange comes through the tracker's event queue. The command unit takes all its held inputs together only when none is held, then serves them by fixed priority. Exchange 5 has frame F1 (an ``OVERLAP`` found by the tracker) and frame F2 right behind it (byte count 6, ``COUNT_MISMATCH``). F1's event waits in the tracker queue behind another exchange's event, which sits in the output register while the command unit holds a read's done. When the held register clears, the command unit takes the other event and F2's failure in the same cycle, F1's event is refused while F2's is held, and exchange 5 ends ``COUNT_MISMATCH`` with F2's command. The port streams note says the first failure of an exchange is settled in frame order
     - Open. ``write_fail`` for a write exchange should wait until the tracker has no event queued or offered, which costs a few cycles on a failing frame only. The other way is to pass classification failures of write frames through the tracker as forced failures, whose status and command are now kept with the frame (``dfeba27``)
     - none
   * - S35
     - minor
     - An abort for a tag whose block still waits in the block queue is dropped, as the interface states, and the front end resends it 4 us later. A block can wait much longer than that. Behind a block held for 32 acknowledgements (450 cycles, S29) and 30 write opens of 22 cycles, it opens about 1,110 cycles (12.3 us) after reaching the queue, so the abort and up to three resends are dropped and counted in ``DROPPED``. Nothing is lost, but the interface gives the front end no bound on how often it must resend
     - Open. The interface should state the longest wait of a block before its open, from the 32 slots, the reuse hold and the open times. The adapter could also keep an abort whose tag has a block holding a slot, which the dispatch's table of newest blocks can answer, until that block has opened
     - none
   * - S36
     - minor
     - A block with a bad frame CRC that reuses a tag whose response is queued still runs the whole reuse hold. The front end sends block B reusing tag 7 with the acknowledgement in its own H1, and B fails its frame CRC, so the link drops that H1 and no close of tag 7 comes. B is looked up again for 96 cycles after its bad verdict and only then dropped, so the command unit, every block queued behind B and every data frame waiting for one of them lose about 1.07 us before B's replay opens
     - Open. The look-up should leave the hold at once when the block's verdict is bad, because such a block is undone in any case
     - none. The command unit case of a bad verdict followed by the same block good uses a tag with no queued response

These rows were made from the documents and the RTL after the four changes had landed. We read the interface specification (Training, Units, Channels, both channels' rules, Command block, Data frame, Transport response, Abort request, Exchange life cycle, Resets and clock loss, and the exchange tag cases of Where requests meet), the specification's Clock loss, the port streams note (Ingress dispatch, Block queue, Verdict path, Probe, Staging hold, Close fence), the link layer note (Receiver, Word boundary, Transmitter, and the figures of the word boundary rule) and the command unit note (Open ahead of the verdict, Exchange timeout, the response queue and Closing). Of the RTL we read ``stream_dispatch.sv`` and ``link_rx.sv`` whole, ``exchange_timer.sv`` whole, the training and choice states of ``link_tx.sv``, the open engine, abort receiver, held inputs and end engine of ``command_unit.sv``, and in ``write_tracker.sv`` and ``write_stream.sv`` the changed lines with the tracker's output queues and the stream's commit, verdict outputs and fence. We did not read the walker, the context unit, the rest of the tracker or any testbench, and of the block CRC units note only its ``forced_next`` case. Nothing was simulated or built for this review, and each figure marked as by reading is an estimate.

The cases below were worked and found sound:

- Serial numbers. The newest block of a tag always carries the newest number, and at most 32 blocks hold slots, so the modulo-512 test never lets a frame pass its own pending block. A stale entry can only alias. For example, a 4 MB write on tag 64 runs for about 9 ms while 512 other blocks pass in about 1 ms, and then one of its frames can wait for an unrelated block with the same number, until that block's verdict. A port reset clears the numbers but not the table, which again can only hold a frame.
- Duplicate blocks and replays. Frames between two blocks of one tag wait for the first and frames after the second wait for the second. A block with a bad link verdict is followed only by its go-back-N replay, because the receiver writes no later frame before the replay, and the replayed block takes a new number that the replayed data frames wait for.
- Queue limits. The largest block, 643 words or 322 beats, takes 5.1 us to arrive, and the open engine writes its list beside the parse, so by our reading blocks of that size back to back leave the queue about as fast as they arrive. While the command unit is held, the 510 free beats take about 8 us of blocks at link rate before the front register stops.
- Port reset and retrain in the dispatch. The reset clears both valid registers, the queue pointers, the slots, the numbers and the verdict queue together. A block cut by a loss of lock ends with a bad beat, and one cut by the peer's training runs to its length and fails its CRC, so its slot is freed at its verdict in either case.
- Timer entry. The arm, the activity and the sweep share one write port with the sweep's expiry ahead of the arm, and an arm marks the entry touched along the sweep pipeline, so the new stamp is never expired on the old one. An expiry registered before the arm shows as held for the tag, and the end engine's table read, which has priority over the open's, comes before the record. A bad verdict after the arm leaves an armed entry for a closed tag, whose expiry is dropped.
- Held abort for a block that never opens. The open engine raises its failure event only after its record, so the end engine always reaches the held abort. A duplicate block is undone without waiting, and the abort then ends the exchange that is open, as the interface states.
- Tracker verdict register and forced failure. A mapped frame is loaded only while the register is empty and other frames no longer load it. The forced failure takes its status and command with the frame, before the next verdict can replace them.
- Probe against a close, a lane drop and a reset. The probed frame holds a live fence slot until its decision, and the walker returns its segment before a later drop of the lane. A port reset clears ``probe_open`` with the job and result queues.
- Hunt. A header error with an intact boundary ends within 647 hunted words, and a false header in the payload resets the count. A unit cut by the peer's training adds no hunted words, because its body is consumed in ``BODY``, and a hunt that follows it inside a later unit is bounded in the same way.

Parked frames, start queue, status words in a body and early fill
-----------------------------------------------------------------

Four changes were reviewed together by working cases through them and by running some of the cases: the dispatch's parked data frames with their verdict and path queues (port streams note, Ingress dispatch, Block queue and Parked frames, commits ``5df2ff1`` and ``4453066``), the read stream's start queue (port streams note, Start queue, commit ``401b1c1``), the link receiver's handling of status words inside a unit body and while hunting (link layer note, Receiver and Word boundary, commit ``e9b7bd9``), and the context cache's fill sent ahead of the victim's clear and write-back (context cache note, Miss engine, commits ``7272a6e`` and ``9e7eb6b``). Rows S37 and S38 are the findings. Both are fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - S37
     - serious
     - The tracker counts the 16 frames of the gap rule in the order the write stream takes them, and a parked frame enters that order late. Port A has write tag 1 open (four 260-byte frames) and three other writes open. The front end sends frames 1 and 2 of tag 1, four one-block write blocks (tags 10 to 13), tag 13's 68-byte frame, frame 4 of tag 1, 15 frames of the other writes, and then frame 3 of tag 1, which is the 16th data frame after the last and so in time by the interface. Tag 13's frame is parked behind its block, frame 4 passes it, and the tracker counts tag 13's frame after frame 4, so frame 3 comes 17th and tag 1 ends ``GAP``. The port streams note states this effect, but it fails a good exchange on an order the interface allows, and a block followed by its own data frame parks that frame in ordinary one-block traffic
     - Fixed. The dispatch gives every data frame with a good link verdict its link position, which travels with the verdict to the tracker. The tracker takes a fragment's slot by that position and fails a frame 17 or more positions behind a fragment of its own exchange with ``GAP``. The dispatch holds a frame that would reach the write stream 16 or more frames ahead of a parked one, so no slot is taken by a newer fragment (port streams note, Parked frames; block CRC units note, Exchange table, fragments and the gap rule)
     - ``gap_window_parked_frame`` (that order) passes; before the fix tag 1 ended ``GAP`` and its writes never reached the cache. Tracker case ``gap_link_order``, which the tracker of 988d6d8 fails, and the streams testbench's check of every tracker verdict's link position
   * - S38
     - serious
     - The front end's receiver loses its boundary, and its transmitter cuts a long frame with training and ``NOLOCK``. The adapter now retrains only at that unit's failed CRC, up to 646 words (5.2 us) later, and stays ``ACTIVE`` meanwhile, so the priority frames it starts in that time reach a receiver that is not aligned and are lost. Nothing replays them until a later priority frame draws a NAK, or until the priority replay timer runs out after 8,192 link cycles (65.5 us) in ``ACTIVE``, and every retrain restarts that timer. In the link case ``peer_retrain_cut``, seed 2, end 1 sends priority frames 55 to 59 between 35.4 and 37.3 us, while end 0's receiver is out of lock from 35.5 us and end 1 retrains only at 40.1 us. They are the last priority frames of the run and arrive 192 to 194 us after they were sent, because two later cuts restart the timer. A response that is the last one sent in such a window waits at least 65.5 us, against the 4 us status budget. Before the change the same window lasted about 0.25 us
     - Fixed. A replay of both channels from the oldest unacknowledged frame at every return to ``ACTIVE`` (commit ``9d116a9``) met the limits on seeds 1 to 5, but on seed 6 end 0 took end 1's ACKs as outside its sent range 282,890 times and retrained after each, so it was taken out (commit ``aa8614b``). The loop came from the transmitter. End 1's first unit after training carried a NAK with its ACK, the bulk replay went first, and the priority replay was taken in the cycle of the ACK check. The check's jump test had read the send position from before the replay moved it back, so the apply left the priority base at 49 and the send position at 48. Frame 48 then counted as a first send, the sent count fell to 49, and the next ACK (frame 50) lay outside the sent range, again after every retrain. Any NAK could draw this race before ``9d116a9``. No replay now starts in a check cycle (``7b58a2c``, and from ``0a32eca`` the check waits for a replay about to start). The replay after a retrain waits for the peer to show that it takes units, an ``IDLE`` outside a hunt or a unit with a good frame CRC (``ca6530a``), because on seed 10 end 0 returned to ``ACTIVE`` 4.1 us before end 1 and its replay was lost again. On ``header_hunt`` seed 1 a false header of the hunt ran over the NAK's replay once the race was gone. A header with its channel's expected number now ends a unit found by a hunt (``b1bd5cf``), so the replay's first frame is taken inside a false unit. The second NAK that ``172f870`` sent at such a unit's failed frame CRC instead brought the same words again, whose hunt met the same false header, and kept a port's inbound traffic stopped (link cases ``hunt_false_length`` and ``realign_under_load``); it was taken out. The replay starts at ACK + 1 of the last H1 taken, which is all a side may assume of the peer after a retrain, and it leaves the first H1 after training as the port-reset rule describes it, since only the frames resent change
     - link case ``peer_retrain_cut``, held to its retrain limits of 13.7 us (priority) and 24.0 us (bulk) on seeds 1 to 12: worst 13.01 us priority (seed 10) and 20.77 us bulk (seed 3), against 194.0 us priority on seed 2 before the fix. Every other link case passes on seeds 1 to 6. The link testbench checks each channel's send position in every cycle, and that check fails on the build of ``9d116a9`` at seed 6 (priority 48 in 49 to 58). The link model runs with a retrain and a false unit found by a hunt. At the top level ``peer_retrain_cut_frame`` passes, with port B out of ``ACTIVE`` for 5.54 us in the round that loses the boundary and 0.90 us in the other against 8.4 us in ``make test-top``, as at release 1.3, and for 3.45 and 0.90 us on seed 1. ``header_error_hunt``, ``rx_word_slip_retrain``, ``write_training_words``, ``write_training_words_repeat``, ``r7_clock_stop_mid_frame`` and ``r11_clock_loss_2048`` pass on seed 1 and in ``make test-top``, which fails only the three scenarios of the known issues, and ``smoke_mixed`` passes on seed 1

These rows were made from the documents and the RTL after the four changes had landed. We read the port streams note (Ingress dispatch, Block queue, Parked frames, Start queue, Stop and failures), the block CRC units note (Exchange table, fragments and the gap rule), the interface specification's rules for data frames, ``GAP`` and the exchange timeout, the link layer note (Receiver, Word boundary, Verification), the context cache note (Miss engine, Model, Fill ahead of the write-back) and the command unit note on the reuse hold. Of the RTL we read ``stream_dispatch.sv`` whole, the start queue and stop look-up of ``read_stream.sv``, the changed lines and status snapshot of ``link_rx.sv``, the replay timers, acknowledgement apply and training states of ``link_tx.sv``, and the miss engine, SRAM requests and store ports of ``context_pipeline.sv``. We ran ``make test-stream``, ``make test-link`` and ``make test-ctx``, which pass, the link case ``peer_retrain_cut`` on seeds 1 to 6 with this receiver and with that of 245645a, and scratch top-level scenarios built for this review, which are not in the repository, on this build and for S37 also with the dispatch of 245645a. We did not run ``make test-top``, the long runs, the context model, synthesis or timing, and did not read the write stream, the tracker, the walker, the command unit's RTL or any testbench beyond the link case's driver.

The cases below were worked and found sound, or could not be shown:

- Parked frame numbers. A parked frame's block is ahead of it in the queue, and blocks behind it cannot be taken, so at most 32 verdicts separate its 7-bit number from the verdict count, and bit 6 of the difference tells done from pending. A frame parked behind a parked frame of its tag takes a number 32 behind the count, which stays done through the 32 verdicts at most that follow. A stale number in the table only parks a frame behind a block that is ahead of it anyway. The comment in the RTL names bit 7 of the difference, where the test uses bit 6.
- Verdict routing. A frame that enters the write stream ahead of a parked frame came after it on the link, so the parked frame's verdict has already gone into its own queue. Parked verdicts are queued whatever the write stream's state, and every queue holds one entry per frame in flight, so no verdict waits for a frame that waits for it.
- A parked frame waits for every block between its block and itself. The extra wait is the open time of those blocks, and it only arises while the command unit is behind by at least that many blocks. Scratch runs of 16 one-block blocks, a block B, 14 more blocks and B's frame (worst response 1.08 us), and of B, a block reusing the last of 32 tags acknowledged in one batch, another block and B's frame (0.93 us) stayed within 4 us. We did not check in those runs that the frame was parked or the reusing block held, so this case is neither shown nor excluded.
- Start queue entries duplicated by a stop and a reopen. Each begin clears the pending bit that exactly one start has set, so an extra entry is only dropped, and the one checked first begins the exchange now open. A stop's clear comes two cycles after the stop is taken and no check is read in those cycles, so it never displaces a check's clear. At most 2,046 entries are held against 2,047 places of the LFSR. Filling the queue needs about 1,984 reads waiting behind 64 active ones and some 60 duplicates, and the open then waits as it did at 245645a. The exchange timer is disarmed for reads at their open, so a start that waits long in the queue is not failed by it.
- Fill ahead of the victim. The victim's items are in the item store's registered output in the cycle after the victim read and are taken into the miss registers then. A fill return in that cycle writes the RAM but not that output, and one in the victim read cycle would need a round trip of zero cycles, because the fill is first offered in that cycle. The order therefore needs one cycle of latency, not the SRAM crossing. The install still waits for both returns and for the write-back's grant. ``make test-ctx`` answers a read miss with a dirty victim in 27 cycles and the simulation check did not stop in 300,000 cycles.
- Hunt with status words. While hunting, a status word counts only after at least 14 ``EYE``, and only a word after ``IDLE`` is tested as a unit start. A one-byte rotation leaves ``IDLE`` unchanged, and ``realign``, ``header_hunt`` and ``payload_training_hunt`` pass on seeds 1 to 3.

Gap rule in link positions, replay after a retrain, fill queues and restages
----------------------------------------------------------------------------

Six changes were reviewed together from the documents and the RTL, and some of the cases were run: the gap rule counted in link positions, with the dispatch's positions and passing limit, the write stream carrying them and the tracker's slot by position and late test (port streams note, Parked frames; block CRC units note, Exchange table, fragments and the gap rule; interface specification, Data frame, commits up to ``3c1dbcf``), the link replay of both channels after a retrain, the ACK check's wait for a replay, the second NAK of a hunted unit and the held priority ACK (link layer note, Replay after a retrain; interface specification, Training and Bulk channel, merges ``08affaa`` and ``7abaa9e``), the command unit's lane fill queue and the close's wait for it (command unit note, Lane fill queue, ``e9a3c40``), the context unit's fill table of two entries and the chunk reader's overlapped reads (context cache note, ``631a064``), the read stream's start bypass (port streams note, Start queue, ``faaf3f4``) and the walker lane's timing restage (walker note, Timing restage, ``8f9e02a``). Rows S39 to S43 are the findings. S39 and S43 are fixed and the others are open.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - S39
     - serious
     - A chained frame parked on a look-up one cycle old takes a passing floor newer than its predecessor, and a good exchange ends ``GAP``. The park decision uses ``tag_pending``, a flop of ``newest_pending``, so a data frame whose first beat leaves the front register in the cycle after its tag's parked frame left the queue is still parked, as a chained frame. When no chained frame waits, the floor is then taken from the oldest parked frame in the queue, which is newer than the predecessor that has just left. The port streams note says that this floor is no newer than any predecessor, and the comment in the dispatch names only the case of an empty queue, where the floor of intake minus 16 is safe. In link order: the block of write tag 1 behind two other blocks, tag 1's second piece P at position p, a block that reuses tag 100 (held, its response not yet acknowledged), tag 100's frame Z at p + 1, tag 1's first piece C at p + 2, and the first pieces of 16 exchanges opened ahead. P leaves the queue one cycle before C's first beat moves, so C is parked behind Z with the floor at Z. The limit lets frames up to position p + 16 go straight while C waits, the frame at p + 16 takes P's fragment slot in the tracker, and tag 1 ends ``GAP`` with its whole byte count as residual, although C came second after P. The reference model answers ``GOOD``
     - Fixed in 9b8adbe. When a chained frame parks and the compare of the park cycle (``newest_pending``) shows the predecessor gone, the predecessor is the parked frame that entered the write stream in the cycle before. The dispatch keeps that frame's intake number and takes the floor from it, so frames up to 15 numbers after the predecessor still pass, and the port streams note (Parked frames) says which look-up each floor assumes and lists the other decisions taken on registered state. The review had proposed the floor of intake minus 16 in that case, which holds every frame behind the chained frame until it leaves. A scratch copy of the dispatch with that change, built for this review and not kept, still parks C on the stale look-up in all 16 failing runs below, and tag 1 ends ``GOOD`` in each. It also passes ``smoke_mixed`` and the six ``gap_window_*`` scenarios on seed 1. The streams testbench and the rate runs were not run on that copy
     - scratch top-level scenario built for this review, not in the repository, with a probe in a scratch copy of the dispatch and the tracker: seed 1, P of 8 bytes, two blocks ahead of tag 1's block. The probe shows the chained park with the predecessor gone and the floor at Z, then the frame at position 17 expiring tag 1's fragment in slot 1, and tag 1 ends ``GAP`` (status 2, residual 68). Over the lengths of P and the blocks ahead, tag 1 ended ``GAP`` in 16 of 375 runs, exactly those with the stale park (paragraph below). The committed scenario ``gap_window_stale_park``, on fresh tags, ends its write ``GAP`` in two to four of its 60 rounds on seeds 1 to 6 (seed 2 with the fill check of row S43 guarded in a scratch copy), and passes on a scratch copy with the proposed change and on 9b8adbe (verification note, Parked frame leaving as the next frame of its tag arrives)
   * - S40
     - minor
     - A retrain of the adapter while the front end stays ``ACTIVE`` discards the front end's units without a NAK, and nothing asks for them again. The adapter's training sends ``LOCKED`` whenever its receiver is aligned, and a peer in ``ACTIVE`` ignores training with ``LOCKED``, so the front end does not retrain and has no retrain of its own to replay after. This happens when the adapter retrains on a protocol error, and in the case of row S38 when the front end has already returned to ``ACTIVE`` (it takes the adapter's ``IDLE`` as the sign) and made its one replay before the adapter reaches the cut unit's failed frame CRC, up to 646 words later. The adapter takes units received while it is not ``ACTIVE`` as ignored (``unit_ignored``), with no NAK, and its return to ``ACTIVE`` replays only its own frames. A later frame of the same channel then draws a NAK for the sequence gap, but the last frames before a pause wait for the front end's replay timer, 65.5 us. The cut unit's own failed CRC asks for a replay of its own channel only, so on the priority channel an abort sent during the adapter's training waits that long
     - Open. The adapter should ask for both replays in its first unit after every return to ``ACTIVE``, because it has discarded without a NAK whatever reached it in ``TRAIN``. The interface (Training) should then state it for both sides
     - none, found by reading and not shown. A scratch link case built for this review, not in the repository, forced end 1's transmitter into a retrain while its receiver was aligned, at 180 moments around end 0's last three bulk frames (seed 1). End 1 trained with ``LOCKED``, end 0 stayed ``ACTIVE``, and end 1 took one or two of end 0's bulk units as ignored in about 50 of the runs, but a later bulk frame drew the NAK in every one of them, every frame arrived within 12.2 us and no frame passed the case's limits. Its priority frames had all been sent earlier, so the priority part was not exercised, and we did not find a placement that caught end 0's last bulk frame
   * - S41
     - minor
     - A priority NAK asked for at a header error stays outstanding until a priority frame with the expected number arrives, and is repeated every 4,096 cycles meanwhile. Inbound priority frames are abort requests, so on a port without aborts the adapter sends a priority NAK every 32.8 us for as long as no abort comes. In a scratch scenario with one header error on port B's data and 300 us of quiet link after it, the front end received 1 bulk NAK and 10 priority NAKs, and made 1 replay. Each NAK replays nothing and costs a link control unit, but a front end that counts NAKs as link errors counts one every 32.8 us. The first NAK of a hunt predates this round, and the hunted unit's second NAK adds another occasion
     - Open. A NAK that finds nothing to replay is harmless under the interface's rules, which allow the repeat. The receiver could let a priority NAK lapse after one repeat without a priority unit of any number, or the interface could say that a repeat is sent only while units of that channel arrive
     - scratch top-level scenario built for this review, seed 1: ``priority_naks_in`` 10 at front end B in 300 us after the error
   * - S42
     - minor
     - The held priority ACK is not in the interface. The priority channel section still says that the receiver always has room for 32 priority frames and that ACKs follow the bulk rules, while the adapter now holds the priority ACK of a good frame for as long as its store holds more than 253 words. The command unit drains aborts at about 36 core cycles each when the context comes from the SRAM, so the 32 frames of a window take about 12.8 us, by our reading, and longer when the end engine is held. A front end that waits for an abort's ACK before it reuses the tag, which row S30 proposes, waits as long. If the ACK is held beyond 8,192 cycles the front end's replay timer resends its whole window, and every priority replay (after a NAK, a retrain or the timer) starts at the held ACK + 1, so up to 32 frames that the store already holds are sent again and discarded
     - Open. The interface (Priority channel) should state that the adapter acknowledges a priority frame only while its store has room for a whole window behind it, and give the longest hold from the abort rate, so that a front end can size its timer and its tag reuse
     - the link case ``priority_window`` and its planted receiver, which pass and fail as the link layer note says; no case measures the hold
   * - S43
     - minor
     - Every top-level run on seed 2 stops at 1.64 us since the fill table merged. The context pipeline's check "context fill returned without a table entry" is the only one of its new flop checks without the ``reset_seen`` guard, and on seed 2 the unknown values drawn before the first reset make ``fill_valid`` high in the first reset cycle, before ``reset_seen`` is set. ``make test-top-seeds`` therefore reports every scenario of seed 2 as broken. ``smoke_mixed`` runs to its end on seeds 4 to 8, so figures over seeds quoted since the merge can't include seed 2. CI runs seed 1 and is not affected
     - Fixed in 35f4d00, after the release commit: the pipeline's simulation checks run only once ``reset_seen`` is set and reset is low. The checks are simulation code, so the synthesized logic is unchanged. A scratch copy with that check made a message instead of a stop had shown it once, at 1.64 us with reset asserted
     - ``make test-top-seeds`` of the six ``gap_window_*`` scenarios on seeds 1 to 3: seeds 1 and 3 pass, seed 2 stopped with the check in every run before the fix; after it ``smoke_mixed``, ``one_block_writes_cold`` and ``gap_window_parked_16th`` run to their end on seeds 2 and 4, and the spreads over seeds 1 to 6 in the README include seed 2

These rows were made from the documents and the RTL after the six changes had landed. We read every RTL change since 988d6d8, ``stream_dispatch.sv`` whole, the sequencer, fragment slots and late test of ``write_tracker.sv``, the verdict queue and tracker verdict outputs of ``write_stream.sv``, the ACK check, snapshot, choice and training states of ``link_tx.sv``, the NAK, verdict, peer-active and held-ACK logic of ``link_rx.sv``, the lane fill queue, list issue and close outputs of ``command_unit.sv``, the fill table, C stage, responses, store ports and simulation checks of ``context_pipeline.sv``, ``chunk_reader.sv`` whole, the start queue of ``read_stream.sv``, and the manager sequence, slot record writes and route check of ``walker_lane.sv``. Of the documents we read the port streams note (Parked frames, Start queue), the block CRC units note (Exchange table, fragments and the gap rule), the interface specification (Training, Bulk channel, Priority channel, Data frame, the ``GAP`` status), the link layer note (Receiver, What had to be decided, Replay after a retrain) and the command unit note (Lane fill queue), and of the context cache and walker notes only their SRAM queue and lane room paragraphs. We did not read the context model or the link model, the testbenches beyond the streams testbench's queue cases and the top-level scenario builder, or the walker's timing paths.

We ran ``make test-stream``, ``make test-crc``, ``make test-link``, ``make test-cmd``, ``make test-ctx`` and ``make test-walker``, which pass, and ``make test-top-seeds`` with seeds 1 and 3 for ``peer_retrain_cut_frame`` (port B out of ``ACTIVE`` 5.42 and 4.99 us in the round that loses the boundary, 0.89 us in the other, against 8.4), ``peer_retrain_cut_responses`` (4.69 and 4.70 us), ``header_error_hunt`` (worst last copy 2.80 and 1.83 us on port B), the six ``gap_window_*`` scenarios (all pass), ``one_block_writes_cold_one_port`` (9.23 and 9.69 us), ``one_block_writes_cold`` (up to 10.23 us) and ``latency_open_burst_64`` (4.82 and 4.57 us on port B), the last three missing 4 us as the known issues say. For S39 a scratch scenario was swept over the length of P (4 to 60 bytes in steps of 4) and the number of blocks ahead of tag 1's block (1 to 5) on seeds 1 and 3 to 6, after a coarser sweep (5 lengths, 0 to 20 blocks, seeds 1 and 3) in which no chained park found its predecessor gone. Of the 375 runs of the fine sweep, 227 parked C as a chained frame, and 16 did so with its predecessor already gone, at three or four of the 75 pairs of length and blocks ahead on each seed. Tag 1 ended ``GAP`` in exactly those 16 runs and ``GOOD`` in the other 359. Every run of the scratch scenario ends at its time limit, because the reference model opens the block that reuses tag 100 while the adapter drops it when its hold ends, so only tag 1's response was read. For S40 we ran only the scratch link case described in its row. We did not run ``make test-top``, the long runs, either model, synthesis or timing, and built nothing for S42.

The cases below were worked and found sound, or could not be shown:

- Positions and intake numbers. The intake number counts every data frame at its first beat and the position only those with a good verdict, so 16 intake numbers never span more than 16 positions, and the limit is if anything early. A bad verdict and a replayed duplicate take no position, the tracker takes a slot only for good and fail verdicts, and a port reset clears the counters, the tracker and the queues together. The room flag's one-cycle lag only holds a frame longer. A fragment in the slot of a late parked frame is expired at that frame, and a frame of its exchange that passed meanwhile is caught by the late test, so neither step fails an exchange early when the predecessor's floor is right.
- Late test. A fragment is late for the frames 17 to 144 positions after it, so one 16 positions back is in time, and a frame that reaches the tracker up to 111 positions before a fragment's own position is not taken as late for it. The wrap of the position bits is the known issue.
- ACK check against a replay. A replay starts only in ``CHOOSE`` outside an apply and the settle cycle after it, and the check waits while a replay is pending in ``CHOOSE``. A check made in the cycle before a replay becomes pending is applied before the replay starts, so the jump test always reads the send position that the apply meets.
- Peer active. ``peer_active`` is cleared while the transmitter is not ``ACTIVE`` and the training lasts at least 32 words, so a snapshot taken before the retrain can't show it. A peer still in ``TRAIN`` sends neither ``IDLE`` nor units, so the replay waits for it.
- Lane fill queue. The lane takes a drop first, then a fill, and its ready falls for at most about 30 cycles, so the close's wait for an empty queue ends. A close meets a queued beat of its own context only if the exchange opened and ended within a few cycles, which the reuse hold makes impossible for a reopened tag. A lane that has no room for the next chunk stalls the list port through the full queue, which costs time but does not deadlock.
- Fill table. A request for a context in the table, a read of a client with a read in the table and a close all wait in C, and the hits that pass a parked miss never touch its slot, whose index entry is cleared. A request for the victim of a parked miss misses in turn, and its fill enters the SRAM queue behind the victim's write-back, because a miss starts only from ``M_IDLE``, which the first miss reaches once its write-back is queued. A full write that misses takes no table entry but moves the hand, which can reach a slot held by a fill only after 1,024 such misses within one fill's round trip.
- Chunk reader. The entry read is the return that leaves one read outstanding in ``ENTRY_WAIT``, because returns keep their order. A new chunk is taken at 14 items held at most, so 17 more fit in the 32-entry buffer.
- Start bypass. A start takes the bypass only when the queue, the candidate, the head and the pending push are all empty, so no entry of its tag is queued and no pending bit is needed. A stop that meets it in the head register is taken by the head's own stop compare in the cycle of the bypass or after it.
- Walker restage. The eviction armed in ``M_VICTIM`` is written in ``M_EVICT`` with the same hold and discard tests as before, and the delayed clear write lands before ``M_SET`` reads a set. The route check's registered context is flagged when ``M_SET`` writes the line in the cycle of the read. We did not check the restage against the walker's timing reports.
