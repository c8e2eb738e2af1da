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

- Interface specification, specification with derived budgets, and the review table: findings R1 to R11, cases S1 to S11 and the open engine's rows O1 to O9 (S7 to S11 belong to a read staging change that was taken out again, see below).
- Pin plan of 292 pins on CABGA756 sites, checked against the Trellis database by `make check-pins`, which rejects four bad LPFs.
- Both protocol models run clean: link replay and credits (1.85 M states), context cache pipeline cut down to 3 contexts and 2 slots (0.95 M states). Their counterexamples are directed tests. The context unit's new request registers are not in the model.
- Every unit is written at full width and size and passes its own testbench, each seen to fail on its planted faults.
- The top-level testbench passes `smoke_mixed` (CI) against the reference model. Of the 46 scenarios of `make test-top`, 41 pass at commit f4cafca, among them the review findings R2, R3, R4, R5, R7 and R8, `gap_frames`, every reset alone (each port's clock and enable, each PLL's lock, the reset pin) and the stop of the cache chip's clock, the register map, the error log past 16 entries, both ports' supervisor states and item 1's exact covered count after a reopen. The testbench checks at the pins that no port accepts a transfer while the logic behind it is in reset.
- Line coverage of the RTL by the smoke and full scenarios is 95.8 % (`make test-top-coverage`, commit 5314a27), against 90 %; every folder of `rtl/` is above 90 % (the walker lowest, at 90.8 %).
- Rate runs (`make test-top-long`, commit cf41f65): with 4 KB blocks all four streams reach 483 to 493 MB/s against 450 and the output bus carries 92.7 %; in `r6_short_reversed` the links deliver 421 MB/s of frames (needed 420.7).
- Loss of each PLL's lock and of the cache chip's clock is detected, counted and shown in `CLOCK_STATE`, `PLL_LOSSES` and `BEI_CLOCK_LOSSES`, as the specification's reset table says.
- A port in reset sends training sequences with `NOLOCK`; `PORT_STATE` follows the link state machine.
- Context item 1 holds the bytes covered in order from offset 0 also when frames arrive out of order (streams testbench), and the open writes items 0 and 1 together.
- The second full-size run (`runs/2026-12-21-second-full`, a snapshot of the unit work) showed the two-region floorplan: its seed routed with every clock met except the core (87.4 MHz against 90) and the receive clocks (117.4 and 121.1 against 125). The floorplan is now part of the flow.
- The whole design places and routes on the LFE5U-85F grade 8 with the committed pin plan and floorplan, and meets every clock on the committed seed 1 and on seed 3 of four (`runs/2026-12-21-third-full`, commit 72a5d97, the release flow without `--timing-allow-fail`): the core at 90.93 and 91.34 MHz against 90, and every other clock at least 23 % above its target on those seeds. Both bitstreams pack.
- Whole-design synthesis and packing complete in CI. A dry run of `.ci/run` on a clean clone with an empty HOME took 11.7 minutes (commit 847c360).
- The four-state run of the whole design in Icarus (`make test-top-xcheck`) builds and shows no unknown control output after either of two resets, and the reset-time values of `beo_valid`, `bei_stop` and the SRAM select hold (commit 6df91b9); CI runs it with its planted unknown.
- All seven planted faults of `tests/mutations.tsv` are caught (two are listed as equivalent, with the reason).
- Out of context on grade 8 (the goal is a third above each clock: 120 MHz core, 167 link and SRAM sides, 178 back-end), on seeds 1 and 2: link rx 203.7/192.9, tx 181.3/185.9 and core side 179.6/178.5 MHz; receive alignment 177.0/176.3; context unit core side 128.5/123.5 and SRAM side 213.0/216.0; write tracker 128.8/129.1 and read CRC 135.7/128.0; back-end 137.5 (core), 195.3 (beo) and 181.7 (bei) at the lower seed before the read entries went in (see known issues); register unit 149.8. These figures come from each unit's own note and the commit it names.

Open: everything in the known-issues list below.

## Known issues

| Issue | Reason |
|---|---|
| Seeds 2 and 4 of the third full-size run miss the core clock (85.36 and 89.62 MHz against 90); hold is not reported by nextpnr for ECP5, so the release criterion is met for setup only, on seeds 1 and 3 | on every seed the core's worst path started at a port's read stream start and ran through its slot and sender logic, about ten levels and 80 % routing; the start now enters a queue of registers, and no full-size run has been made since |
| The design takes 79,334 logic cells of 83,640 (94.9 %) after packing (commit cf41f65), against the requirements' estimate of 48,000 LUTs and a plan of 63,000 | every unit is above its estimate; the register stages at unit boundaries, the faster open engine, the tracker's parallel record compare and the walker's set tracking added about as much as the moves into block RAM saved (table in the microarchitecture note) |
| The read staging with 32 read entries per port, the read timeout and the stop answer grow the whole image from 79,294 to 79,748 logic cells of 83,640 (95.3 %, 227 more per port) and from 176 to 186 EBR (base 8e6cf3b and that commit with the changes of the port streams and back-end notes, `make synth-pack`); out of context `port_streams` is 97 logic cells smaller and `backend_unit` 784 larger (both ports) | the back-end's per-entry state, cancels and timers, the receiver's 64-entry table and the header queue; the read stream paid for its own part by moving its tables into block RAM |
| The read timeout is stamped when the receiver acknowledges a reservation, a few cycles before its header enters the output order; a header held behind a full output order starts its timeout early by that wait | the header queue's placement would need a second write port on the entry flags |
| Scattered 64-byte reads at the top level (`read_scattered_64`) reach 446.5 MB/s per port against 450 (base f06d0e1 with the descriptor prefetch of the port streams note) | the read sender waits about four cycles for each block's trailer from the read CRC (29.6 % of the window on port A), so a 64-byte block takes 12.7 cycles against the 12.6 needed; two, three and four lookups ahead give the same figure |
| The rate runs miss (cf41f65): `r1_rate_64` 132 MB/s in and 125 out per port (output bus 22 %), `r1_rate_128` 237 and 204 (41 %), `r6_short_reversed` 383.7 MB/s of data against 391 (31359d0 with the write stream changes of the port streams note, Short frames) | the read scheduler holds each read start for about 48 cycles (two walker lookups and the back end's reservation round trip), the open engine waits for it, and the inbound link then stalls; in `r6_short_reversed` the inbound link is full, because its command blocks take 11 % of it while its minimum counts 160-byte data frames alone, and the link carries at most 383.7 MB/s of data in that mix (arithmetic) |
| `sram_corner` misses 450 MB/s: 283.7 and 272.3 MB/s in and out on port A, 291.3 and 283.5 on port B, at 56.5 M SRAM accesses/s (base 31359d0 with the walker's line hand fix and parked requests; 175 and 164 MB/s at 31359d0), so the 125 M bound is not reached | every 544-byte data frame meets a cold lane line, and the write stream maps one frame at a time, so each frame waits a whole chunk miss (about 75 cycles, two dependent SRAM round trips) and a context fill; the read scheduler sends one `next` at a time and waits about 23 cycles for each; the command unit's lane choice puts all busy exchanges of this run on lane 0, so one walker carries the port |
| One-block exchanges complete at 2.77 M/s per port (`small_io_rate`, 31359d0 with the changes of the context cache note; 2.7 M/s at cf41f65) against 3.85 M/s, and responses leave up to 20.2 us after their last byte against 4 us; writes alone reach 3.14 and 3.08 M/s against 3.71 (`small_io_writes`, c8337f6 with the tracker's control changes), with responses up to 13.8 us late | the open waits for the read stream to take each read start, and a write's data frame waits for the verdict of the block ahead of it; with a deep start queue in a scratch copy and the shorter context misses (31359d0 with the changes of the context cache note), one-block writes alone took 32.1 cycles each, because the tracker acknowledged an open only when done. The tracker now accepts an open at once (Block CRC units, "Open and abort at the one-block rate"), and writes take 28.6 cycles. The next limit is the write stream's context read, which waits behind lane misses and chunk-reader fills at that rate; the write stream's context stage keeps one read open, which would allow about 27 cycles an exchange against 23.4 |
| Out of context, units short of a third above their clock: port streams 111.4/110.6 MHz (seeds 1/2, base f06d0e1 with the descriptor prefetch; the worst path of seed 1 is in the read stream's count checks, that of seed 2 in the dispatch) and walker port 108.4/107.3 MHz against 120 (113.6/109.8 at 31359d0, before the line hand fix and the parked requests), and the command unit at 118.98 MHz on seed 2; the back-end misses its bei target with the read entries, 160.7/170.0 MHz against 178, and on seed 1 its core (119.6) and beo (176.9) targets by less than 1 % | the write stream's queue into its data memory output, the walker's loop state into its search-store address and the command unit's table arbiter into the response queue are mostly routing; the back-end receiver's header decode, with its 64-entry table and entry states, is nine LUT levels into the staging write enable |
| The context cache keeps no SEC-DED on chip | the read response and the victim write-back would each need a decode; by our count of the pipeline that costs every read hit a cycle; not attempted |
| While the cache chip's clock is stopped, a read exchange whose next request was not yet sent ends only when the clock returns | each request needs the input side's acknowledgement of its reservation; nothing fails those exchanges early |
| The write stream's fragment search can hold its commits for up to about 370 cycles in the worst arrival order | three-cycle probes over candidates filtered by four tag bits; not measured in a testbench run |
| The interface specification still says a reused tag is held at most 1 us, does not say that `RESOURCE` can be returned while the other port's block in flight holds one chunk, and does not say how the cache chip learns of an adapter reset caused by a PLL or the input bus watchdog | the command unit now holds such a block up to about 5 us; a reset can cut a message on the output bus, which the testbench accepts as cut |
| Pin timing is budgeted on paper with assumed figures; no crossing is bounded in a routed design; hold is not reported by nextpnr for ECP5 | nextpnr times each clock alone |
| Only one seed was used for the out-of-context timing of the port streams | time |
| The grade-7 image is not started | the grade-8 image is not released: its rates, the read timeout and hold are open |
