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
| `make test-netlist-smoke` | after `make synth`, `smoke_mixed` on the synthesized netlist, once a copy with one LUT inverted has failed it (release run) |
| `make time-<unit>` | a unit alone, out of context, at a third above its clock |
| `make check-crossings` | every path between two clocks of the synthesized netlist, each matched to a row of `flow/crossings.tsv` (after `make test-crossings`, the check's own bad cases) |
| `make check-crossings-routed SEED=n` | the same on a routed seed, then each row's bound on the sign-off's routed crossing delays |
| `make flow-full SEEDS="1 2 3 4" RUN_NAME=name` | the full-size run with four seeds side by side, their sign-off, and its record in `runs/` |
| `make signoff SEEDS="1 2"` | hold, setup, crossing delays and I/O budgets of routed seeds with OpenSTA and the routed SDF (`doc/flow.rst`) |

Build products go to `build/`, which may be a link to a folder elsewhere.

## Status

Figures name the commit or run that made them. The unit notes, `doc/verification.rst` and `runs/` have the detail.

Met:

- Interface specification, specification with derived budgets, and the review table: findings R1 to R11, cases S1 to S11 and the open engine's rows O1 to O9, each with its fix and its test's result at commit 255509c where one was run.
- Pin plan of 292 pins on CABGA756 sites, checked against the Trellis database by `make check-pins`, which rejects four bad LPFs.
- Every path between two clocks of the synthesized netlist, 1,307 of them, matches one of the 116 rows of `flow/crossings.tsv`, each with its synchronizer and bound (`make check-crossings`, 6.6 s on the netlist of commit 4dc3e68 with the alignment handshake). The check rejects nine bad cases of its own. On the netlist of 4dc3e68 it found the receive aligner's flags read into the register unit's reply with no synchronizer (160 paths), which now cross through a handshake.
- Both protocol models run clean: link replay and credits (1.85 M states), and the context cache pipeline cut down to 3 contexts and 2 slots, now with the close that writes an uncached context without a fill (784,751 states). Their counterexamples are directed tests. The context unit's request registers are not in the model.
- Every unit is written at full width and size and passes its own testbench, each seen to fail on its planted faults.
- The top-level testbench passes all 47 smoke and full scenarios against the reference model at commit 255509c (`make test-top`; `smoke_mixed` runs in CI). Among them are the review findings R2 to R5, R7, R8 and R11, the review cases S1 to S5, S7, S8 and S10, every reset alone in mid-traffic (each port's clock and enable, each PLL's lock, the reset pin, the cache chip's clock), the read timeout with its quarantine (`read_response_lost`, `read_tag_parity`, `s7_reads_behind_stop`), the last frame named by a stopped or failed read (`read_abort_names_frame`, `read_parity_error`), `gap_frames`, the register map, the error log past 16 entries, both ports' supervisor states, item 1's exact covered count after a reopen, and the background release after a clock loss within the specification's 1 ms (207.9 us in `r11_clock_loss_2048`). The testbench checks at the pins that no port accepts a transfer while the logic behind it is in reset.
- Loss of each PLL's lock and of the cache chip's clock is detected, counted and shown in `CLOCK_STATE`, `PLL_LOSSES` and `BEI_CLOCK_LOSSES`, as the specification's reset table says. A port in reset sends training sequences with `NOLOCK`, and `PORT_STATE` follows the link state machine.
- Rate runs at commit 255509c (`make test-top-long`): `r1_rate_128` carries 480 to 482 MB/s into and 466 to 468 MB/s out of each port with the output bus at 84.6 %, and `rate_4k_contiguous` 461 to 493 MB/s on all four streams with the output bus at 97.4 %.
- Line coverage of the RTL by the smoke and full scenarios is 96.0 % at commit 255509c (`make test-top-coverage`), against 90 %; every folder of `rtl/` is above 90 % (the walker lowest, at 91.3 %).
- The four-state run of the whole design in Icarus (`make test-top-xcheck`) builds and shows no unknown control output after either of two resets (commit 6df91b9); CI runs it with its planted unknown.
- `smoke_mixed` passes on the netlist synthesized from commit 4dc3e68 and fails on a copy with one LUT inverted (`make test-netlist-smoke`, a release run of 35 minutes). The netlist run leaves out the testbench's checks at each port's core side during a port reset, because synthesis merges their nets away (verification note, Netlist smoke test).
- The whole design places and routes on the LFE5U-85F grade 8 with the committed pin plan and floorplan, with the release flow (no `--timing-allow-fail`): in the fifth full-size run (`runs/2026-12-21-fifth-full`, commit 255509c) every one of four seeds meets every clock, the core at 98.63, 95.88, 94.89 and 100.12 MHz against 90 and every other clock at least 9 % above its target, and every bitstream packs. The committed seed is 1.
- Whole-design synthesis and packing complete in CI. A dry run of `.ci/run` on a clean clone with an empty HOME took 13.0 minutes (commit 4310954; later commits change documents only).
- All seven planted faults of `tests/mutations.tsv` are caught (two are listed as equivalent, with the reason).
- Out of context on grade 8 (the goal is a third above each clock: 120 MHz core, 167 link and SRAM sides, 178 back-end), on seeds 1 and 2: link rx 203.7/192.9, tx 181.3/185.9 and core side 179.6/178.5 MHz; receive alignment 177.0/176.3; context unit core side 131.5/135.0 and SRAM side 211.6/214.2; write tracker 128.8/129.1 and read CRC 135.7/128.0; back-end core side 146.5/140.0 and beo side 191.5/190.6; register unit 149.8. These figures come from each unit's own note and the commit it names.

Open: everything in the known-issues list below. Of the ten top-level scenarios added for review rows S14 and S15, the stopped cache clock, the fragment search, the tracker's late event and the interface's table of meetings, six fail on the RTL of 4dc3e68 (`s14_reset_stale_read`, `s15_timeout_late`, `s15_timeout_early`, `bei_stop_read_waiting`, `fragment_search_worst`, `tracker_abort_reopen`), each with its known issue; the other 50 full scenarios and `smoke_mixed` pass, and line coverage stays at 96.0 %.

## Known issues

| Issue | Reason |
|---|---|
| The SRAM read capture has not been signed off with routed delays since it moved from the falling edge two and a half cycles after the address to the rising edge three cycles after it. The sixth full-size run (commit 4dc3e68, falling edge) fails `make signoff` on both seeds with a read setup margin of -0.873 ns; the same figures give +3.127 ns setup and +1.871 ns hold at the rising edge | sram_clk's ODDRX1F and output buffer and the data input buffer take about 2 ns more than the earlier hand budget assumed; the RTL fix keeps the controller's read latency, both testbenches' SRAM models now carry the budget's delays and fail the old capture, and the next full-size run checks the new one |
| Hold is met on every clock of both seeds of the sixth run, but only within nextpnr's timing model | nextpnr gives the global clock network zero delay and skew, has no pad-side figures for the I/O cell flops, checks IDDRX2F data against the slow clock and has no checks on ECLKSYNCB STOP or the CLKDIVF reset; the sign-off adds no uncertainty for these |
| The crossing bounds hold on the sixth run (commit 4dc3e68, seeds 1 and 2, all 81 timed rows), but that run predates the alignment handshake, so its 160 unsynchronized paths into `registers.reply_data` (up to 7.62 ns) fail the check and the handshake's rows are not yet bounded; the eight paths into ECLKSYNCB STOP and CLKDIVF RST have no routed delay | the fix came after the run's netlist; the sign-off has no timing check on those two primitive pins, and `make check-crossings-routed` fails until it has |
| The design takes 80,000 logic cells of 83,640 (95.7 %) and 186 of 208 EBR after packing (commit 255509c), against the requirements' estimate of 48,000 LUTs and 146 EBR and a plan of 63,000 cells | every unit but the context unit is above its estimate; the register stages at unit boundaries, the faster open engine, the tracker's parallel record compare, the walker's set tracking and the back-end's per-entry read state added about as much as the moves into block RAM saved (table in the microarchitecture note) |
| `read_scattered_64` reaches 446.5 MB/s per port against 450 (commit 255509c) | the read sender waits about four cycles for each block's trailer from the read CRC, so a 64-byte block takes 12.7 cycles against the 12.6 needed; the scheduler's three lookups ahead are not the limit |
| `r1_rate_64` misses: 419 and 426 MB/s in, 303 and 307 MB/s out per port, output bus 69.5 % (commit 255509c) | port A's profile: outbound, the read scheduler waits 31 % of the window for the back end to take its read requests (`read_request` stalled 27 %) and the sender waits for trailers 20 %; inbound, the link is held 41 % of the window while the command unit's list writes to the lanes stall 18 % behind walkers busy mapping 64-byte write frames (their loops evaluating 26 to 31 %) |
| `r6_short_reversed` writes 383.7 MB/s of data per port against the scenario's 391.3 (commit 255509c) | the inbound link is full (466 MB/s of payload): with the scenario's command blocks and 80-byte tail frames, 2,720 of every 3,536 link bytes are data, so the link carries at most 384.6 MB/s of data, while the minimum assumes 160-byte data frames alone; the write stream keeps up with the link, and the front ends never wait for credit in the measuring window |
| `sram_corner` misses 450 MB/s: 364 to 367 MB/s in and 338 to 346 MB/s out per port at 72.8 M SRAM accesses/s (commit 255509c), so the 125 M bound is not measured at the corner's full rate | every 544-byte data frame meets a cold lane line and waits a chunk miss (two dependent SRAM round trips, about 75 cycles) and a context fill, and the write stream maps one frame at a time |
| One-block exchanges complete at 2.23 and 2.29 M/s per port (`small_io_rate`, commit 255509c) against 3.85 M/s, with responses up to 33.4 us after their last byte against 4 us; writes alone reach 2.99 and 2.90 M/s against 3.71, with responses up to 17.5 us late (`small_io_writes`). `small_io_rate` was 2.7 M/s at cf41f65 | each one-block read holds one of the four read slots for about 250 cycles, so the slots carry at most 1.44 M reads/s per port against the 1.92 M this run needs (review row S12); 29 % of the list chunks find no room in their lane, so the walker misses on them; each one-block read then waits about 50 cycles for its descriptor, the open waits for the read start, and the close waits for its lane drop, which waits while a request of that walker is parked on a miss (a change that doubled the SRAM corner's rate); the write stream's context read is the next limit for writes |
| Out of context, units short of a third above their clock: port streams 112.1/115.5 MHz (seeds 1/2, commit 255509c), walker port 108.4/107.3 MHz against 120, the command unit at 118.98 MHz on seed 2, and the back-end's bei side at 175.2 MHz on seed 1 against 178 | the read stream's count checks and the dispatch, the walker's loop state into its search-store address and the command unit's table arbiter into the response queue are mostly routing; the back-end receiver's header decode is seven to nine LUT levels into the staging write enable |
| The read timeout can fall outside the interface's 45.5 to 57.2 us: up to 57.6 us when cancels queue behind the sweep, and about 43.3 us after placement when a header waits about 2.2 us for room in the output order (review row S15); probed from placement, `s15_timeout_late` reaches 57.42 us and `s15_timeout_early` 44.10 us, and both fail | the timer is stamped at the reservation's acknowledgement and judged by a 32-cycle sweep; stamping at placement would need a second write port on the entry flags |
| A port reset can let a read response from before the reset land in a new read of the same tag, generation and entry, with a good trailer and `GOOD`: it needs the output bus stopped across the reset with the old header queued, and the tag reopened seven times as writes before the read (review row S14) | the reset flushes the receiver's entries while old read headers stay in the output order; entries should stay quarantined until their own response; not fixed, and `s14_reset_stale_read` fails on it (the new read's data differs from offset 0) |
| `s15_timeout_late` fails with `STALE_READS` = 120 against its expected 192, although the design counts as the interface requires | the scenario's `hold_reads` step follows a 1.42 us wait on the cache actor, so the hold begins about 1.5 us after the read is opened and the first three of each read's eight requests reach the cache before the hold and are answered within 0.2 us, while their read is live; the interface uses such a response and makes only responses of requests outstanding at the timeout stale, and the 120 counted are exactly the five timed-out requests of each of the 24 reads; the scenario is left as written |
| The read staging's budget row counts bytes, but a slot is held whole from fill to send: scattered 64-byte reads keep 450 MB/s only while the cache answers within about 5.3 us, and about 401 MB/s at S9's 6.4 us round trip (review row S13) | four 1,024-byte slots; the row is to be derived in slot lifetimes |
| A `GAP` from two timed-out requests in one slot names the command of whichever entry the sweep reaches first, and the read stream's note does not say what follows a scattered block of an odd number of words (review rows S16, S17) | the sweep goes in entry order; the interface has no rule for two timed-out requests in one slot |
| The read staging as built, with requests gathered into the four slots, was reviewed from its documents only after its RTL had landed; the rows S12 to S17 that the review found are open | the reviewed plan (rows S7 to S11) was the ring of the first build, and the slot design replaced it to fit the device |
| The two read-path bugs fixed in 429639a (a dropped cancel overwriting a waiting reservation, a dead read slot revived by a new exchange on its table index) are shown only by the top-level `read_parity_error` on seeds 1 and 3 | no back-end or streams testbench case reaches either order of events yet |
| The back-end testbench's check that a read request never passes released writes in the output order was seen to fail on a read-first copy of the RTL only once, by hand | the case is kept as a scenario of the testbench, but not as a planted fault |
| A frame's commit that runs across its exchange's abort can fail the exchange that reopens the tag: in `tracker_abort_reopen` an abort taken during the fragment search of a bad frame is answered at once, the tag reopens, and the old frame's failure reaches the tracker 0.8 to 3.7 us after the abort and ends all eight new exchanges with `BLOCK_CRC`, their writes dropped. Late events from aborts during a tracker commit (seven, before the reopen) do no harm | not diagnosed; the timing points at the write stream's held commit, which gives the tracker the old frame's verdict only after the search, when the context belongs to the new exchange |
| The context cache keeps no SEC-DED on chip | the read response and the victim write-back would each need a decode; by our count of the pipeline that costs every read hit a cycle; not attempted |
| While the cache chip's clock is stopped, a request that the read stream offers back to back after a timed-out request is timed out as soon as the back end's sweep finds it, without a read timeout of its own; this can also end a read of another exchange that starts during the stop before its read timeout | the read stream offers a slot's later requests only after the earlier ones are taken, so they must fail together for the slot to end with `GAP` before the clock returns; the back end can't tell which exchange a request belongs to |
| The write stream's fragment search holds its commits for 364 core cycles (4.04 us) in the worst arrival order, and that exchange's response leaves 5.36 us after its last byte against 4 us (`fragment_search_worst`) | three-cycle probes over candidates filtered by four tag bits |
| The grade-7 image misses the core clock: 87.27 and 81.39 MHz against 90 in a first exploratory run of two seeds on the fifth run's netlist (`runs/2026-12-21-grade7-explore`); every other clock meets its target | the grade-8 image has 5 to 11 % in hand on the core, less than grade 7 takes away; its worst paths (the read stream's count checks, the cross-region paths into port B's link) need another register stage, not attempted |
