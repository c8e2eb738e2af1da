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

It runs, in order and failing on any step that fails or can't run: the tool check, lint of the whole RTL, the pin check against the Trellis database and its bad-input cases, the reference model's tests, the check of the handshake profile's state names against the RTL, every unit's testbench, the I/O ring tests, the top-level smoke scenario against the reference model, the four-state run after reset in Icarus with its planted unknown, synthesis and packing of the whole design for the device, and the planted-fault check (`scripts/run_tests.sh` lists the steps).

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

Figures name the commit or run that made them. The unit notes, `doc/verification.rst` and `runs/` have the detail.

Met:

- Interface specification, specification with derived budgets, and the review table: findings R1 to R11, cases S1 to S11 and the open engine's rows O1 to O9, each with its fix and its test's result at commit 255509c where one was run. Rows S16 and S17 are settled in the four-slot read staging, with their tests in the streams testbench, and rows S18 to S23 review the paged read staging that was tried and taken out again.
- Pin plan of 292 pins on CABGA756 sites, checked against the Trellis database by `make check-pins`, which rejects four bad LPFs.
- Both protocol models run clean: link replay and credits (1.85 M states), and the context cache pipeline cut down to 3 contexts and 2 slots, now with the close that writes an uncached context without a fill (784,751 states). Their counterexamples are directed tests. The context unit's request registers are not in the model.
- Every unit is written at full width and size and passes its own testbench, each seen to fail on its planted faults.
- The top-level testbench passes all 47 smoke and full scenarios against the reference model at commit 255509c (`make test-top`; `smoke_mixed` runs in CI). Among them are the review findings R2 to R5, R7, R8 and R11, the review cases S1 to S5, S7, S8 and S10, every reset alone in mid-traffic (each port's clock and enable, each PLL's lock, the reset pin, the cache chip's clock), the read timeout with its quarantine (`read_response_lost`, `read_tag_parity`, `s7_reads_behind_stop`), the last frame named by a stopped or failed read (`read_abort_names_frame`, `read_parity_error`), `gap_frames`, the register map, the error log past 16 entries, both ports' supervisor states, item 1's exact covered count after a reopen, and the background release after a clock loss within the specification's 1 ms (207.9 us in `r11_clock_loss_2048`). The testbench checks at the pins that no port accepts a transfer while the logic behind it is in reset.
- Loss of each PLL's lock and of the cache chip's clock is detected, counted and shown in `CLOCK_STATE`, `PLL_LOSSES` and `BEI_CLOCK_LOSSES`, as the specification's reset table says. A port in reset sends training sequences with `NOLOCK`, and `PORT_STATE` follows the link state machine.
- Rate runs at commit 255509c (`make test-top-long`): `r1_rate_128` carries 480 to 482 MB/s into and 466 to 468 MB/s out of each port with the output bus at 84.6 %, and `rate_4k_contiguous` 461 to 493 MB/s on all four streams with the output bus at 97.4 %. With the failure record of this worktree (on 4dc3e68), `r1_rate_128` carries 479.9 and 481.6 MB/s in and 465.9 and 468.1 MB/s out, output bus 84.6 % (a single run of the scenario, seed 1); `rate_4k_contiguous` was not run on it.
- Line coverage of the RTL by the smoke and full scenarios is 96.0 % at commit 255509c (`make test-top-coverage`), against 90 %; every folder of `rtl/` is above 90 % (the walker lowest, at 91.3 %).
- The four-state run of the whole design in Icarus (`make test-top-xcheck`) builds and shows no unknown control output after either of two resets (commit 6df91b9); CI runs it with its planted unknown.
- The whole design places and routes on the LFE5U-85F grade 8 with the committed pin plan and floorplan, with the release flow (no `--timing-allow-fail`): in the fifth full-size run (`runs/2026-12-21-fifth-full`, commit 255509c) every one of four seeds meets every clock, the core at 98.63, 95.88, 94.89 and 100.12 MHz against 90 and every other clock at least 9 % above its target, and every bitstream packs. The committed seed is 1.
- Whole-design synthesis and packing complete in CI. A dry run of `.ci/run` on a clean clone with an empty HOME took 13.0 minutes (commit 4310954; later commits change documents only).
- All seven planted faults of `tests/mutations.tsv` are caught (two are listed as equivalent, with the reason).
- Out of context on grade 8 (the goal is a third above each clock: 120 MHz core, 167 link and SRAM sides, 178 back-end), on seeds 1 and 2: link rx 203.7/192.9, tx 181.3/185.9 and core side 179.6/178.5 MHz; receive alignment 177.0/176.3; context unit core side 131.5/135.0 and SRAM side 211.6/214.2; write tracker 128.8/129.1 and read CRC 135.7/128.0; back-end core side 146.5/140.0 and beo side 191.5/190.6; register unit 149.8. These figures come from each unit's own note and the commit it names.

Open: everything in the known-issues list below.

## Known issues

| Issue | Reason |
|---|---|
| Hold, the clock-domain crossings and the I/O timing are not checked in the routed design, so the fifth run meets the release criterion for setup only; pin timing is budgeted on paper with assumed figures | nextpnr 0.11.1 reports no hold for ECP5 and times each clock alone; the record lists the longest path between each pair of clocks as a first bound, compared with nothing |
| The design takes 80,000 logic cells of 83,640 (95.7 %) and 186 of 208 EBR after packing (commit 255509c), against the requirements' estimate of 48,000 LUTs and 146 EBR and a plan of 63,000 cells. The failure record and the two timing registers of this worktree make each port's streams unit 115 cells larger (9,207 against 9,092 `TRELLIS_COMB` after packing, on 4dc3e68), about 230 for both ports; the whole design was not synthesized with them | every unit but the context unit is above its estimate; the register stages at unit boundaries, the faster open engine, the tracker's parallel record compare, the walker's set tracking and the back-end's per-entry read state added about as much as the moves into block RAM saved (table in the microarchitecture note) |
| `read_scattered_64` reaches 446.5 MB/s per port against 450 (worktree on 4dc3e68, as at 255509c, seed 1). The streams testbench's trailer run (scattered 64-byte blocks, trailers 4 cycles after the block's last beat) measures 5.03 bytes a cycle against 6.0 and is printed by `make test-stream` as a listed miss | the sender waits for each block's trailer, about four cycles a block through the CRC port's buffer, the read CRC's stage and its trailer hold, so a 64-byte block takes 12.7 cycles against the 12.6 that 450 MB/s needs (profile at 255509c: 29.6 % of the window waiting for trailers). An 8-beat send queue ahead of the link (commit 03239b1) removed the wait and reached 449.2 MB/s and 6.90 bytes a cycle, but it cost `r1_rate_128` about 15 MB/s out and 283 cells a port, so it was taken out |
| `r1_rate_64` misses: 418.8 and 426.0 MB/s in, 303.2 and 307.0 MB/s out per port, output bus 69.5 % (worktree on 4dc3e68, as at 255509c, seed 1) | Port A's profile at 255509c: outbound, the read scheduler waits 31 % of the window for the back end to take its read requests (`read_request` stalled 27 %) and the sender waits for trailers 20 %; inbound, the link is held 41 % of the window while the command unit's list writes to the lanes stall 18 % behind walkers busy mapping 64-byte write frames (their loops evaluating 26 to 31 %) |
| `r6_short_reversed` writes 383.7 MB/s of data per port against the scenario's 391.3 (commit 255509c) | the inbound link is full (466 MB/s of payload): with the scenario's command blocks and 80-byte tail frames, 2,720 of every 3,544 link bytes are data, so the link carries at most 383.7 MB/s of data, while the minimum assumes 160-byte data frames alone; the write stream keeps up with the link |
| `sram_corner` misses 450 MB/s: 364 to 367 MB/s in and 338 to 346 MB/s out per port at 72.8 M SRAM accesses/s (commit 255509c), so the 125 M bound is not measured at the corner's full rate | every 544-byte data frame meets a cold lane line and waits a chunk miss (two dependent SRAM round trips, about 75 cycles) and a context fill, and the write stream maps one frame at a time |
| One-block exchanges complete at 2.23 and 2.29 M/s per port (`small_io_rate`, worktree on 4dc3e68, seed 1, as at 255509c) against 3.85 M/s, with responses up to 33.4 us after their last byte against 4 us; writes alone reach 2.99 and 2.90 M/s against 3.71, with responses up to 17.5 us late (`small_io_writes`, 255509c). `small_io_rate` was 2.7 M/s at cf41f65. The paged read staging reached 2.47 and 2.54 M/s | each one-block read holds one of the four read slots for about 250 cycles, so the slots carry at most 1.44 M reads/s per port against the 1.92 M this run needs (review row S12); 29 % of the list chunks find no room in their lane, so the walker misses on them; each one-block read then waits about 50 cycles for its descriptor, because the descriptor prefetch runs within one exchange; the close waits for its lane drop, which waits while a request of that walker is parked on a miss; the write stream's context read is the next limit for writes |
| Out of context, units short of a third above their clock: port streams 116.1/112.4 MHz on seeds 1 and 2 (worktree on 4dc3e68; 112.1/115.5 at 255509c, and 122.0/119.0 with the send queue that was taken out), walker port 108.4/107.3 MHz against 120, the command unit at 118.98 MHz on seed 2, and the back-end's bei side at 175.2 MHz on seed 1 against 178 | the port streams' worst paths are the read stream's stop lookup from the owner map's block RAM output (seed 1) and the write stream's cutter into its realignment buffer enables (seed 2), neither in logic this worktree changes; the walker's loop state into its search-store address and the command unit's table arbiter into the response queue; all are mostly routing; the back-end receiver's header decode is seven to nine LUT levels into the staging write enable |
| The read timeout can fall outside the interface's 45.5 to 57.2 us: up to 57.6 us when cancels queue behind the sweep, and about 43.3 us after placement when a header waits about 2.2 us for room in the output order (review row S15) | the timer is stamped at the reservation's acknowledgement and judged by a 32-cycle sweep; stamping at placement would need a second write port on the entry flags |
| A port reset can let a read response from before the reset land in a new read of the same tag, generation and entry, with a good trailer and `GOOD`: it needs the output bus stopped across the reset with the old header queued, and the tag reopened seven times as writes before the read (review row S14) | the reset flushes the receiver's entries while old read headers stay in the output order; entries should stay quarantined until their own response; not fixed, no test yet |
| One-block reads are limited by the four read slots: at the 6.4 us round trip of review row S9 they carry 0.58 M reads/s per port against 1.92 M, and 1.44 M at a 2 us answer (review row S12). The streams testbench's run 4 (one-block reads, 576-cycle answer) measures 0.58 M/s against 1.92 and is printed by `make test-stream` as a listed miss | each one-block read holds a 1,024-byte slot for about 250 cycles at a 2 us answer, so four are in flight. The paged staging of 16 pages of 256 bytes with 16 frame records (commit 0f3f596) measured 2.23 M/s in run 4 but made each port's streams unit 1,735 cells larger (10,827 against 9,092 packed), so the image no longer fit the device, and `r1_rate_128` fell to 420 and 422 MB/s out; it was taken out |
| Scattered reads lose rate when the cache answers late: a slot is held whole from its first request to the end of its read-out, so the four slots keep scattered 64-byte reads at 450 MB/s only while the round trip stays below 4.7 us, and carry 379 MB/s at 6.4 us (review row S13). The streams testbench's run 5 (scattered 128-byte blocks, 576-cycle answer) measures 4.80 bytes a cycle against 5.0 and is printed by `make test-stream` as a listed miss | four 1,024-byte slots, each about 2.27 us of 64-byte blocks at line rate; the paged staging of 0f3f596 measured 5.54 bytes a cycle in run 5, at the cost given in the row above. The 32 read entries alone stop at 340 MB/s at 6.4 us (review row S9) |
| Scattered blocks of an odd word count go out one block a frame, each in a slot of its own, so scattered 68-byte reads are limited to about 104 MB/s per port (review row S17, arithmetic only, no rate run) | a block that does not continue the run after an odd word starts the next slot, because a slot's beats are filled from the first word and the sender skips no word |
| The read staging as built with four slots was reviewed from its documents only after its RTL had landed. Of the rows S12 to S17 that review found, S12 to S15 are still open | the paged staging that settled S12 and S13 was reviewed on its plan (rows S18 to S23), built and taken out again because it does not fit the device |
| A read exchange whose outbound frame holds a response error and a request that never returns is failed only at that request's read timeout, up to 57.2 us later, and stays open meanwhile (review row S22) | a frame is judged when all its requests have ended, because the failed request with the lowest offset names the status and command |
| A cancel for a read entry whose reservation is not yet acknowledged is dropped, so that entry finishes with its normal response and is not counted as stale | the cancel is sent only for entries the receiver holds |
| The two read-path bugs fixed in 429639a (a dropped cancel overwriting a waiting reservation, a dead read slot revived by a new exchange on its table index) are shown only by the top-level `read_parity_error` on seeds 1 and 3 | no back-end or streams testbench case reaches either order of events yet |
| The back-end testbench's check that a read request never passes released writes in the output order was seen to fail on a read-first copy of the RTL only once, by hand | the case is kept as a scenario of the testbench, but not as a planted fault |
| The write tracker can send an event for a context after it has accepted that context's abort, when a commit of the context was already running | the control is now accepted into a register at once; a frame of an exchange whose response was acknowledged is not expected, and the command unit's guard against late tracker events is not proven for a reopened tag |
| The context cache keeps no SEC-DED on chip | the read response and the victim write-back would each need a decode; by our count of the pipeline that costs every read hit a cycle; not attempted |
| While the cache chip's clock is stopped, a read exchange whose next request was not yet sent ends only when the clock returns | each request needs the input side's acknowledgement of its reservation; nothing fails those exchanges early |
| The write stream's fragment search can hold its commits for up to about 370 cycles in the worst arrival order | three-cycle probes over candidates filtered by four tag bits; not measured in a testbench run |
| The grade-7 image misses the core clock: 87.27 and 81.39 MHz against 90 in a first exploratory run of two seeds on the fifth run's netlist (`runs/2026-12-21-grade7-explore`); every other clock meets its target | the grade-8 image has 5 to 11 % in hand on the core, less than grade 7 takes away; its worst paths (the read stream's count checks, the cross-region paths into port B's link) need another register stage, not attempted |
