# zHPF command-offload adapter

FPGA image for a mainframe storage adapter on the LFE5U-85F (CABGA756, grade 8 first, then grade 7 on the same pins). Two front-end ports, each a source-synchronous LVDS link of eight pairs at 500 Mb/s per direction, feed a 90 MHz core that parses command blocks, keeps up to 4,096 open exchanges, maps out-of-order data frames onto descriptor lists, checks and generates block CRC-32Cs, and issues cache requests on a 64-bit 133 MHz back-end bus in each direction, with a 1Mx36 SRAM for contexts and descriptor lists.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | life cycle, failure rules, resets, clock loss, derived budgets |
| `doc/interface.rst` | everything seen at the pins and registers |
| `doc/design_review.rst` | review findings and cases, fixes and tests |
| `doc/microarchitecture.rst` | units, files and the interfaces between them |
| `doc/pins.rst`, `doc/clocks.rst`, `doc/io_timing.rst` | pin and bank plan, clock and reset plan, I/O timing budgets |
| `doc/link.rst`, `doc/context_cache.rst`, `doc/walker.rst`, `doc/crc_tracker.rst`, `doc/command_unit.rst`, `doc/port_streams.rst`, `doc/backend.rst` | one note per unit, with its out-of-context timing |
| `doc/verification.rst` | reference model, testbench, test plan |
| `doc/flow.rst` | synthesis and place-and-route flow |
| `runs/` | records of full-size runs |

## Build and test

The tools are those of this machine: Yosys with `read_slang`, nextpnr-ecp5 and ecppack with the Trellis database, Verilator 5, Icarus Verilog, Python 3, and rumur for the protocol models. `.ci/run` installs any that are missing from Debian's packages.

The test command, which CI runs:

```sh
make test
```

It runs, in order and failing on any step that fails or can't run: the tool check, lint of the whole RTL, the pin check against the Trellis database and its bad-input cases, the reference model's tests, every unit's testbench, the I/O ring tests, the top-level smoke scenario against the reference model, the four-state run after reset in Icarus with its planted unknown, synthesis and packing of the whole design for the device, and the planted-fault check (`scripts/run_tests.sh` lists the steps).

Outside CI:

| Command | What it does |
|---|---|
| `make model` | both Murphi models (link replay and credits; context cache pipeline) |
| `make test-top` | every top-level scenario |
| `make test-top-long` | the rate runs, with their figures in `build/top/dut/figures.txt` |
| `make test-top-profile TOP_PROFILE=name` | a scenario with port A's handshake and state counters, as a table over its measuring window |
| `make test-top-coverage` | line coverage of the RTL by the smoke and full scenarios, per unit and module |
| `make test-top-plant` | the testbench's reset checks on planted faults |
| `make time-<unit>` | a unit alone, out of context, at a third above its clock |
| `make flow-full SEEDS="1 2 3 4" RUN_NAME=name` | the full-size run with four seeds side by side, and its record in `runs/` |

Build products go to `build/`, which may be a link to a folder elsewhere.

## Status

Figures are from the commits and runs named in the unit notes, `doc/verification.rst` and `runs/`.

Met:

- Interface specification, specification with derived budgets, and the review table (findings R1 to R11 and cases S1 to S6).
- Pin plan of 292 pins on CABGA756 sites, checked against the Trellis database by `make check-pins`, which rejects four bad LPFs.
- Both protocol models run clean: link replay and credits (1.85 M states), context cache pipeline cut down to 3 contexts and 2 slots (0.95 M states in about 2 minutes). Their counterexamples are directed tests.
- Every unit is written at full width and size and passes its own testbench, and each testbench is seen to fail on a planted fault.
- The reference model passes its own 28 tests, including the CRC-32C check value 0xE3069283 and the out-of-order merge on 200 random splits.
- The top-level testbench passes `smoke_mixed` (CI) against the reference model, at the pins, with both ports, drifting clocks, stalls, replays and errors. Of the 45 scenarios of `make test-top`, 24 pass (RTL at 0c6d0d1 with the testbench changes that add the reset scenarios and checks), among them the review findings R2 (468.9 MB/s), R3 (latency 2.54 us, under 4 us), R4, R5 and R8 (idle port). The R7 and R11 scenarios (R11: 2,048 status records out 54.3 us after the clock stops, against 100 us) now fail only on the new check that a port in reset sends training, and the rest are listed below; `doc/verification.rst` has the table.
- Line coverage of the RTL by the smoke and full scenarios is 95.5 % (`make test-top-coverage`, RTL at 0c6d0d1), against 90 %; every unit is above 90 %.
- Whole-design synthesis and packing for the device complete; `make test` runs them in CI (a dry run of `.ci/run` on a clean clone with an empty HOME took 13.4 minutes, commit 4ada747).
- The whole design places and routes on the LFE5U-85F grade 8 with the committed pin plan, and its bitstream packs (`runs/2026-12-21-first-full`, seeds 1 to 3); timing is not closed.
- The back-end testbench stops the cache chip's clock in mid-response and takes the lock of each PLL away in turn, and is seen to fail on three planted faults (base commit 0c6d0d1 with the changes of the back-end unit note).
- All seven planted faults of `tests/mutations.tsv` are caught (two are listed as equivalent, with the reason).
- Out of context on grade 8, at a third above their clocks: link rx 203.7/192.9, tx 181.3/185.9 and core side 179.6/178.5 MHz on seeds 1/2 (167/167/120 wanted), context unit core side 128.5/123.5 MHz and sram side 213.0/216.0 MHz with its crossing FIFOs (120/167 wanted), receive alignment 177.0/176.3 MHz (167 wanted), write tracker 124.0 MHz and read CRC 128.0 MHz (the lowest of seeds 1 and 2, bare and in their shells), command unit 125.8 MHz, back-end 137.5/195.3/181.7 MHz (core/beo/bei, the lower of seeds 1 and 2) and register unit 149.8 MHz.

Open: everything in the known-issues list below.

## Known issues

| Issue | Reason |
|---|---|
| The design fills about 97 % of the device's logic cells (about 80,800 of 83,640 after synthesis, against the requirements' estimate of 48,000 LUTs), so the full-size run is congested and timing far from closed. After packing, base commit 0c6d0d1 takes 81,205 logic cells and 40,579 flip-flops, and with the register stages in the link, I/O and context units 81,408 and 41,721 | every unit came out larger than its estimate; the walker lanes were restructured from 60,000 to about 23,000 logic cells, and large distributed RAMs moved to block RAM, but the port streams (about 15,000 cells, a unit the estimate does not list), the trackers and the walkers' small tables remain large |
| The first full-size run (`runs/2026-12-21-first-full`, exploratory, commit b470d48) places and routes with the committed pins and the bitstream packs, but at 99.6 % of the logic cells, and the core reaches 61 to 66 MHz against 90; rx_a, rx_b, tx_a and sram miss by 2 to 18 % on some seeds | congestion (most of each worst path is routing) and port-reset and handshake paths that cross units combinationally; the record lists the fixes that follow. The link layer, the receive alignment, the SRAM controller and the context unit have since been restructured for their paths of that run (see their unit notes), and are measured out of context only |
| Port streams time at 101.2 and 105.5 MHz out of context (seeds 1 and 2), short of the 120 MHz goal | the worst paths are now in the write side (dispatch class queue, result queue into the inbound ready); the read side was re-registered with its staging change |
| The back-end's bei clock times at 161.7 and 156.7 MHz out of context (seeds 1 and 2), short of the 178 MHz goal (its rate is 133 MHz) | the receiver's decode, the apply decision of a held reservation or cancel and the live and quarantine bits of 64 read entries are two logic levels too deep |
| The write stream's fragment search can hold its commits for up to about 370 cycles in the worst arrival order | three-cycle probes over candidates filtered by four tag bits; not measured in a testbench run |
| Walker port times at 113.6 and 109.8 MHz out of context (seeds 1 and 2), short of the 120 MHz goal (base commit 43cae00 with the changes of the walker note; the rate margin is 19 % on frames and 20 % on descriptor reads) | on both seeds the worst path runs from the loop state through the choice of the next search store address into that store's eight EBRs, about three quarters routing, 3.1 ns of it on the last hop |
| Walker port is 10,940 logic cells per port after packing (36 EBRs), against an aim of 7,500 | the line compare is now a context table in block RAM; the four-way slot lookups, the 30-bit walk arithmetic and the boundary buffers remain in logic |
| The write tracker reads a record set's eight ways at once, which costs each tracker 451 logic cells and six EBRs more than base commit a6b82fd (5,725 logic cells and 15 EBRs after packing); two trackers and two read CRC generators now take about 13,570 logic cells against a budget of 10,000 | the lookup needs the eight tag compares and a second record table for the sums; it lets 160-byte frames in any order reach 1.17 of the port rate in the tracker's `rate_160` case, against 0.81 before |
| Read rate with scattered 64-byte blocks was 0.87 Gb/s per port at the top level with the cache latency of 2 us (`read_scattered_64`, RTL at 0c6d0d1); the new read staging reaches 4.08 Gb/s in the streams' own testbench, and the top-level run is not yet repeated | four 1,024-byte slots held one read request each; 32 read entries and a ring now share the staging |
| With both ports writing and reading scattered 64-byte blocks (the R1 corner), 32 read entries per port carry 320 MB/s of reads while a write backlog of 542 beats lasts in the output order (arithmetic, not run) | the backlog stretches a read's round trip to 6.4 us; no tag bit is free for more entries without shortening the request length, which would raise the output bus load |
| One-block exchanges complete at 1.72 M/s per port with writes and reads in turn (`small_io_rate`) and 1.61 M/s with writes alone (`small_io_writes`), against 3.85 M/s, and responses leave up to 29.5 us after their last byte, against 4 us (base commit 43cae00 with the changes of the walker note; 1.28 and 1.14 M/s, 39.6 us without them) | an open waits for every acknowledgement close, and the close's SRAM read of the index entry is now its longest part; the walker answers a drop in three cycles and no longer misses in this run; the responses wait behind the command blocks held in the link |
| Back-to-back one-block exchanges on one port take 66.5 core cycles each for writes and 70.8 for reads at the top level at base a3c0eca (`one_block_exchanges`, run by name), against 23.4 for the fastest one-block rate; the command unit note measured 42.9 and 52.0 when the open engine was reworked, and about 91 for both at commit 0c6d0d1 | the command unit takes 9 cycles from a block's first beat to its verdict in its own testbench (22 per write with the data frame's 13-cycle gap); at the top level a write also waits about 8 cycles for the tracker to take its open and 8 for the lane to take its fill, and a read about 21 for the read stream to take `read_start`; at a3c0eca the responses trail the blocks (the last write response 28 us after the last write block, the last read response 67 us after the last read block), which was not profiled. The scenario's 100 us wait before the registers are read is no longer needed (a run without it passed) and is still in place |
| One-block reads and writes mixed so that both links are full need about 103 core cycles per us of 90 on a port | the port streams hold a data frame's beats until the verdict of the block ahead of it, so each write's data frame, the next block and the open run in series; letting the beats pass and holding only the frame's context read would bring the command unit to about 72 cycles per us |
| The context unit's one request per two cycles is about 97 % used by one-block reads and writes that fill both links on both ports | arithmetic only; the open already uses one request instead of two (``ctx_open`` is no longer driven by the command unit) |
| The interface specification still says a reused tag is held at most 1 us, and does not say that `RESOURCE` can be returned while the other port's block in flight holds one chunk | the command unit now holds such a block while any acknowledgement waits or is being closed (up to about 5 us for a batch of 32), and takes one chunk of a block ahead of its verdict |
| At the SRAM corner of 4,096 open exchanges (`sram_corner`) port A carries 173.7 MB/s in and 157.2 MB/s out, against 450, at 53.2 M SRAM accesses/s (43 % of the SRAM's cycles) (base commit 43cae00 with the changes of the walker note; 145.9 and 133.8 MB/s without them) | the per-exchange and per-block costs above, and walker lane misses (walker 0 waits for chunks 42 % of the time); the chunk reader now sets the pace of a miss, the victim line's clear having shrunk to its few chunks; the arithmetic gives 120.9 M accesses/s (96.7 %) at the full rate |
| The rate runs miss: `r1_rate_64` 159 MB/s in and 149 MB/s out per port (output bus 26 % loaded), `r1_rate_128` 272 and 228 MB/s (47 %), `r6_short_reversed` 306 MB/s of data against 391 (300 MB/s at base commit a6b82fd, the tracker no longer limits it); with 4 KB blocks (`rate_4k_contiguous`) all four streams reach 480 to 491 MB/s and the output bus 92 % | in the R1 runs the open engine waits for the read scheduler to take each read start, so write command blocks and then the link's inbound path stall; the scheduler spends 48 core cycles per 64-byte request (two walker descriptor lookups of about 12 cycles, the back end's reservation round trip of about 10); in `r6_short_reversed` the tracker's commit sequencer is idle 54 % of the window and the link's inbound bulk stream is stalled 45 % of cycles ahead of it; the 99.9 % bus arithmetic also needs more write data than the link carries with the command blocks, so the bus would be about 78 % loaded at full payload rate with the run's mix (R1) |
| The context cache keeps no SEC-DED on chip | one pipeline stage is not enough, because the read response, the victim write-back and the close's change of item 0 would each need a decode, and the change an encode after it. By our count of the pipeline that costs every read hit a cycle (one every four cycles instead of three) and every close two. Not attempted, so an upset in a cached item is not detected |
| A read whose response never arrives, or whose tag bytes have a parity error, waits for ever (`read_response_lost`, `read_tag_parity` fail) | there is no read timeout; the interface specification does not yet give its time, status or counter, so the scenarios accept any failing status |
| While the cache chip's clock is stopped, read requests wait, and a read exchange whose next request was not yet sent ends only when the clock returns | each request needs the input side's acknowledgement of its reservation; the watchdog holds `bei_stop` and counts the stop, but nothing fails those exchanges early |
| Pin timing is budgeted on paper with assumed figures; no crossing is bounded in a routed design; hold is not reported by nextpnr for ECP5 | nextpnr times each clock alone |
| The four-state reset run in Icarus does not build | Icarus 13 rejects named assignment patterns (backend_receiver, read_stream, write_stream, walker_lane), a packed array parameter (link_pkg) and a bit select of a function call (secded72_pkg, so the context unit does not build either); the verification note lists the lines; the link's constructs are rewritten |
| At 4,096 open exchanges good exchanges end with `DESCRIPTOR_ECC` and writes and reads go to addresses outside their lists (`sram_corner`) | the chunk reader takes a new read while descriptor reads of the previous chunk are still returning, and takes the first of them as the new index entry (its ready must also wait for nothing outstanding); it also reads all 16 descriptors of a chunk, past the end of a shorter list |
| `PORT_STATE` reports the link down while a released port trains without alignment, and training with all pairs aligned while the port is in reset after its clock stopped (`supervisor_states`, `supervisor_states_b` fail) | the link state field follows the receiver's alignment rather than the link state machine |
| The interface specification does not say how the cache chip learns of an adapter reset caused by a PLL; such a reset can cut a message on the output bus, which the testbench accepts as cut | not specified |
| `r11_clock_loss_2048` fails at base a3c0eca, with and without the duplicate fix of the command unit: `POOL_FREE` reads 0x6B51, 175 chunks short of 0x6C00, 600 us after the relock | the background release of the 2,048 exchanges is not finished by then, and with the wait made 1,500 us in a scratch copy of the scenario the run passes. A temporary probe in the command unit counted 29.4 core cycles per release close (669 us for 2,048), about 23 of them waiting for the context unit to accept `ctx_close` while the other port writes at full rate; in the unit testbench a whole release close takes 8.8 cycles. The release walks the tags in order and the context cache holds only the last 1,024 opened, replacing slots in turn, so every close misses and fills (29.2 cycles per close with the other port idle, 36.3 with it writing, base 5314a27). The specification gives no bound on the release |
| The command unit times at 122.8 and 118.98 MHz out of context (seeds 1 and 2) with the duplicate fix, short of 120 MHz on seed 2; base a3c0eca reaches 125.68 and 121.88 MHz | on both seeds the worst path runs from the table arbiter's scan and close requests through the end engine's grant into the response queue's write pointer enable, 76 % routing; the fix adds two gates on the undo's drop and abort requests, off that path, so the loss is a placement difference |
| Only one seed was used for the out-of-context timing of the port streams | time |
| The top level still forms the link's core reset as `rst_core \| port_rst` and resets the link's counter-event synchronizers with that OR | the link registers it on entry and keeps its ports, so the top level's instance stays as it is, and the synchronizers belong to the top level |
| The grade-7 image is not started | the grade-8 image is not closed |
