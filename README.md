# zHPF command-offload adapter

FPGA image for a mainframe storage adapter on the LFE5U-85F (CABGA756, grade 8 first, then grade 7 on the same pins). Two front-end ports, each a source-synchronous LVDS link of eight pairs at 500 Mb/s per direction, feed a 90 MHz core that parses command blocks, keeps up to 4,096 open exchanges, maps out-of-order data frames onto descriptor lists, checks and generates block CRC-32Cs, and issues cache requests on a 64-bit 133 MHz back-end bus in each direction, with a 1Mx36 SRAM for contexts and descriptor lists.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | life cycle, failure rules, resets, clock loss, derived budgets |
| `doc/interface.rst` | everything seen at the pins and registers, including where requests meet |
| `doc/design_review.rst` | review findings and cases, fixes and tests |
| `doc/microarchitecture.rst` | units, files, the interfaces between them and the area by unit |
| `doc/pins.rst`, `doc/clocks.rst`, `doc/floorplan.rst` | hand-off: pin and bank plan, clock and reset plan with the crossing list, floorplan |
| `doc/io_timing.rst` | timing budget of each external interface, routed figures beside device and assumed board figures |
| `doc/link.rst`, `doc/context_cache.rst`, `doc/walker.rst`, `doc/crc_tracker.rst`, `doc/command_unit.rst`, `doc/port_streams.rst`, `doc/backend.rst` | one note per unit, with its out-of-context timing |
| `doc/verification.rst` | reference model, testbench, test plan, planted faults, netlist smoke test |
| `doc/flow.rst` | synthesis, place-and-route and sign-off flow |
| `runs/` | records of full-size runs |

## Build and test

The tools are those of this machine: Yosys with `read_slang`, nextpnr-ecp5 and ecppack with the Trellis database, OpenSTA (`sta`), Verilator 5, Icarus Verilog, Python 3, and rumur for the protocol models. `.ci/run` installs any that are missing from Debian's packages (OpenSTA as `opensta`).

The test command, which CI runs:

```sh
make test
```

It runs, in order and failing on any step that fails or can't run: the tool check, lint of the whole RTL, the pin check against the Trellis database and its bad-input cases, the sign-off's and the crossing check's own tests, the reference model's tests, the check of the handshake profile's state names against the RTL, every unit's testbench, the I/O ring tests, the top-level smoke scenario against the reference model, the four-state run after reset in Icarus with its planted unknown, synthesis and packing of the whole design for the device, the planted-fault check, and the crossing check on the synthesized netlist (`scripts/run_tests.sh` lists the steps).

Outside CI:

| Command | What it does |
|---|---|
| `make model` | both Murphi models (link replay and credits; context cache pipeline) |
| `make test-top` | every top-level scenario |
| `make test-top-long` | the rate runs, with their figures in `build/top/dut/figures.txt` |
| `make test-top-profile TOP_PROFILE=name` | a scenario with port A's handshake and state counters, as a table over its measuring window |
| `make test-top-coverage` | line coverage of the RTL by the smoke and full scenarios, per unit and module |
| `make test-top-plant` | the testbench's reset checks on planted faults |
| `make test-netlist-smoke` | after `make synth`, `smoke_mixed` on the synthesized netlist, once a copy with one LUT inverted has failed it (about 35 minutes) |
| `make time-<unit>` | a unit alone, out of context, at a third above its clock |
| `make area` | logic cells, flip-flops and RAMs by unit after packing |
| `make check-crossings` | every path between two clocks of the synthesized netlist, each matched to a row of `flow/crossings.tsv` |
| `make flow-full SEEDS="1 2 3 4"` | the full-size run: the crossing check, four seeds side by side, their sign-off and routed crossing check; `make record RUN_NAME=name` then writes its record in `runs/` |
| `make signoff SEEDS="1 2"` | hold, setup, crossing delays and I/O budgets of routed seeds with OpenSTA and the routed SDF |
| `make check-crossings-seeds SEEDS="1 2"` | the crossing check on routed seeds, and each row's bound on the sign-off's routed delays |

Build products go to `build/`, which may be a link to a folder elsewhere.

## Release 1.0

Release 1.0 is commit `414e1dc` on grade 8. Every check below was run from clean checkouts of that commit (run record `runs/2026-12-22-release-1-0`). Later commits change documents and run records only. Grade 7 is the next step and is not part of this release.

| Release criterion | Result at `414e1dc` |
|---|---|
| Full-length Verilator runs show the stated rates | missed: `r1_rate_128` and `rate_4k_contiguous` meet 450 MB/s on every stream and `r1_rate_64` meets it inbound; `r1_rate_64` outbound (421/419 MB/s), `read_scattered_64` (442), `sram_corner` (384 in, 348/351 out), and the one-block runs (2.65/2.66 and 3.32/3.31 M/s against 3.85 and 3.71) miss, each after at least three fixes at its named cause (known issues), so they are stated here as not met and the release goes on. `r6_short_reversed` writes 384 MB/s against the scenario's 391.3, at the link's own ceiling of 384.6 MB/s for the scenario's frames |
| Status within 4 us of an exchange's last byte | missed under one-block load (responses up to 20.9 us late in `small_io_rate`); met in every other scenario that checks it, including the fragment search's worst order (1.88 us) |
| A port's exchanges aborted with status within 100 us of its clock stopping, the other port undisturbed | met (`r7_clock_stop_mid_frame`, `r11_clock_loss_2048`) |
| nextpnr meets every clock on the committed seed and at least one of three others, all four reported, no allow-fail or allow-unconstrained option | met: seeds 1 (committed), 3 and 4 meet every clock, the core at 98.65, 92.43 and 93.84 MHz against 90 and every other clock above its target (least margin rx_a at 125.66 MHz on seed 1); seed 2 misses the core at 86.21 MHz; all four reported, no allow-fail or allow-unconstrained option |
| Hold met | met within nextpnr's timing model: OpenSTA with each seed's routed SDF finds hold slack of 0.263 ns or more on every clock of every seed; the model gives the global clock network no delay or skew (known issues) |
| Every port has its pin and I/O standard | met (`make check-pins`, 292 pins) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met: all 1,375 paths between clocks of the synthesized netlist and 1,381 of each routed netlist match one of the 116 rows of the crossing table in the clock and reset plan, with their synchronizers, and every row keeps its bound on every seed (least margin 5.44 ns) |
| Each external interface has a timing budget with its assumed figures marked | met: the I/O timing note gives each interface the release run's routed figures beside the database figures and the marked assumed figures, every margin positive (port receive eye 1.256 ns, back-end input bus 2.884/2.543 ns setup/hold, output bus 1.897/2.951, SRAM address 1.647/3.201 and SRAM read 3.127/1.871 at its rising-edge capture); every bus bit leaves or enters through an I/O cell register, except two SRAM control pins tied to constants |
| The testbench covers 90 % of the RTL's lines | met, 96.0 % |
| The smoke test passes on the synthesized netlist | met: `smoke_mixed` passes on the synthesized netlist with Yosys's cell models, and the copy with one LUT inverted fails it (`make test-netlist-smoke`) |
| A short four-state run shows no unknown control output after reset | met (`make test-top-xcheck`) |
| The bitstream packs | met for seeds 1, 3 and 4; seed 2 stops before packing on its timing failure |
| CI lints, runs the top-level testbench against the reference model, synthesizes and packs, and catches at least three planted faults, one in constraints or flow settings | met: `.ci/run` passed in 19.7 minutes with an empty HOME; eight planted faults, two of them in the LPF and the flow settings |
| Hand-off: pin and bank plan, clock and reset plan, floorplan | met: `doc/pins.rst`, `doc/clocks.rst`, `doc/floorplan.rst` |
| What is seen at the ports and registers is specified wherever requests meet | met: interface specification, Where requests meet, each row with its scenario or reason |

## Status

Figures name the commit or run that made them. Release 1.0 is commit `414e1dc`; later commits change documents and run records only. The unit notes, `doc/verification.rst` and `runs/` have the detail.

Met:

- Interface specification, specification with derived budgets, and the review table: findings R1 to R11, cases S1 to S23 and the open engine's rows O1 to O9, each with its fix or the reason for none, and its test. S14 (an old read response landing in a new read after a port reset) and S15 (the read timeout window) are fixed, S16 (the command named by a `GAP` from two timed-out requests) and S17 (blocks of an odd word count) are settled in the four-slot design, and S18 to S23 are the review of the paged staging attempt, made on its plan before its RTL.
- The interface specification says, wherever two requests can meet on one address or resource, what is seen at the ports and registers or that the order is free: the same tag reused, one cache address from two exchanges or two ports, register writes in traffic, a port reset across a queued message, both ports on the SRAM and the output bus, and read completions (section Where requests meet). Each row names its scenario or the reason for none.
- Pin plan of 292 pins on CABGA756 sites, every port with its site and I/O standard, checked against the Trellis database by `make check-pins`, which rejects four bad LPFs.
- Every path between two clocks of the synthesized netlist matches one of the rows of `flow/crossings.tsv`, with its synchronizer's structure (`make check-crossings`, in CI). On the netlist of commit 4dc3e68 the check found the receive aligners' pair flags read into the register unit's reply with no synchronizer (160 paths); they now cross as one snapshot through a handshake. The check rejects ten bad cases of its own, and a synchronizer removed by the mutation script is caught.
- Both protocol models run clean at the release commit (`make model`): link replay and credits, and the context cache pipeline cut down to 3 contexts and 2 slots (784,751 states). Their counterexamples are directed tests.
- Every unit is written at full width and size and passes its own testbench, each seen to fail on its planted faults.
- The top-level testbench passes 55 of the 56 full scenarios and `smoke_mixed` against the reference model at the release commit (`make test-top`). Among them are every reset alone in mid-traffic, the review cases S1 to S5, S7, S8, S10, S14 and S15 (`s14_reset_stale_read`; the read timeout at 45.84 to 52.06 us in `s15_timeout_late` and 46.04 to 50.75 us in `s15_timeout_early` against 45.5 to 57.2), a read behind a stopped cache clock ending `GAP` 54 us after credit returned (`bei_stop_read_waiting`), the write stream's fragment search in its worst arrival order (commit held 0.56 us, response 1.88 us after the last byte), the contention scenarios, a port's clock stopping in mid-frame and with 2,048 exchanges open (`r7_clock_stop_mid_frame`, `r11_clock_loss_2048`, aborts with status within the specification's bound) and the background release after a clock loss within 1 ms (207.9 us). The testbench checks at the pins that no port accepts a transfer while the logic behind it is in reset. `tracker_abort_reopen` fails at the release commit and passes now that a close waits for the write stream's frames of its tag.
- Rate runs at the release commit (`make test-top-long`, seed 1): `r1_rate_128` carries 488.5 and 490.7 MB/s into and 471.9 and 469.4 MB/s out of the ports with the output bus at 86.2 %, `rate_4k_contiguous` 468.8 to 493.8 MB/s on all four streams with the output bus at 97.4 %, and `r1_rate_64` 491.8 and 490.2 MB/s inbound. The other rate runs miss (known issues).
- Line coverage of the RTL by the smoke and full scenarios is 96.0 % at the release commit (`make test-top-coverage`), against 90 %; every folder of `rtl/` is above 90 % (the walker lowest, at 91.4 %).
- The four-state run of the whole design in Icarus (`make test-top-xcheck`) shows no unknown control output after either of two resets at the release commit; CI runs it with its planted unknown.
- `smoke_mixed` passes on the synthesized netlist of the release commit with Yosys's models of the ECP5 cells, and a copy with one LUT inverted fails it (`make test-netlist-smoke`, about 35 minutes, run with the release and not in CI). The netlist run leaves out the testbench's checks at each port's core side during a port reset, whose nets synthesis merges away.
- The whole design places and routes on the LFE5U-85F grade 8 at 98.5 % of its logic cells (82,375 after packing, 186 EBR) with the committed pin plan and floorplan and the release flow: in the release run (`runs/2026-12-22-release-1-0`) seeds 1, 3 and 4 meet every clock, the core at 98.65, 92.43 and 93.84 MHz against 90, and their bitstreams pack. Seed 2 misses the core at 86.21 MHz. The committed seed is 1.
- The routed-delay sign-off (`make signoff`, OpenSTA over each seed's routed SDF) finds hold met on every clock of every seed, at 0.263 ns or more, and setup met on seeds 1, 3 and 4 in agreement with nextpnr; every external interface's budget has positive margins, and every crossing keeps its bound on every seed.
- Whole-design synthesis and packing complete in CI. A dry run of `.ci/run` on a clean checkout of the release commit with an empty HOME passed in 1,181 s (19.7 minutes), beside the release run's other jobs, and on a clean clone of commit 7fe3ae8 in 1,020 s (17.0 minutes).
- All eight planted faults of `tests/mutations.tsv` are caught (two are listed as equivalent, with the reason), one in the constraints, one in the flow settings and one a synchronizer removed by the `sync_bypass` operator and caught by the crossing check.
- Hand-off documents: the pin and bank plan (`doc/pins.rst`), the clock and reset plan with the full crossing list and its bounds (`doc/clocks.rst`), and the floorplan with its picture (`doc/floorplan.rst`).

Open: everything in the known-issues list below.

## Known issues

Missed targets, failing tests, parts not built and weaknesses found, each with its reason. Figures are from the release run at commit `414e1dc` unless another commit or run is named.

| Issue | Reason |
|---|---|
| One-block exchanges miss line rate and the status bound: `small_io_rate` completes 2.654 and 2.664 M/s per port against 3.846, with responses up to 20.9 us after their last byte against 4 us; `small_io_writes` 3.319 and 3.306 M/s against 3.712, responses up to 13.1 us late. At 255509c they were 2.23/2.29 and 2.99/2.90 M/s. Not met after these attempts: the tracker taking opens at once, drops to their own lane without waiting for other walkers' parked misses (list items reaching a lane 71 to 96 %), the paged read staging (`0f3f596`, taken out for area), and a dispatch and context-stage change for writes (taken out, it cut `r1_rate_128` to 408 MB/s) | port A's profiles at the release RTL: reads, the open waits for the read stream to take its start (`read_start` stalled 42.7 % of the window, the open engine in COMMIT 46.3 %) while the scheduler waits for one read's descriptor at a time (DESC 43.0 %), and the four read slots carry at most 1.44 M one-block reads/s against the 1.92 M needed (review row S12); writes, the context unit holds the write stream's context requests (`req_write` stalled 29.6 %), its miss engine writing back a victim on nearly every open of a new tag |
| `r1_rate_64` misses outbound: 421.0 and 418.9 MB/s per port against 450, output bus 82.2 % against the specification's 99.9 %; inbound meets at 491.8 and 490.2 MB/s (at 255509c 419/426 in and 303/307 out) | port A's profile at the release RTL: the read scheduler merges and fetches descriptors (MERGE_DESC 44.7 %, DESC 22.3 % of the window) and the sender waits for trailers (27.1 %); the back end now stalls read requests only 1.6 % (27.3 % at 255509c, before the 32-entry output order), so the external bus limit is not yet what sets the figure |
| `read_scattered_64` reaches 442 MB/s per port against 450 (446.5 at 255509c); the streams testbench's late-trailer run gives 5.03 bytes a cycle against 6.0 (listed miss) | the read sender waits about four cycles for each block's trailer (TRAILER 29.4 % of port A's window) and is idle 8.2 % for want of a complete slot; an 8-beat send queue (`03239b1`) reached 449.2 MB/s but drained between frames and cut `r1_rate_128` to 451 MB/s, so it was taken out |
| `sram_corner` misses 450 MB/s: 384.3 MB/s in and 348.3 and 351.3 MB/s out per port, at 77.2 M SRAM accesses/s (61.8 % of 125 M), so the specification's 125 M bound is not measured at the corner's full rate | the write stream takes a frame's header only after the previous frame's data has left its buffer, so no map exists to fetch a chunk for while a miss is served; the data goes to 96 exchanges in turn, three times a walker's 32 lines, so every 544-byte frame waits a context fill and a whole chunk miss (two dependent SRAM round trips) |
| The SRAM's derived worst case (specification, SRAM bandwidth and pool) needs up to 151.5 M cycles a second, 121 % of the SRAM, if every read item follows a write item at once; without idle cycles it is 120.9 M | a read that follows a write waits one idle cycle for the bus turnaround (I/O timing budgets, SRAM), and the SRAM arbiter takes its sources in turn without grouping reads and writes; at the load `sram_corner` made at the release (77.2 M accesses/s, 38.6 M items) the idle cycles add at most 19.3 M, 96.5 M in all; no rate run has been made with the idle cycle |
| `r6_short_reversed` writes 384.0 and 383.9 MB/s of data per port against the scenario's 391.3 | the inbound link is full (466 MB/s of payload, credit withheld 0 % of the window): with the scenario's command blocks and 80-byte tail frames 2,720 of every 3,536 link bytes are data, a ceiling of 384.6 MB/s, while the minimum assumes 160-byte data frames alone |
| The read staging is not sized by slot lifetime (review rows S12, S13): the streams testbench's runs 6 and 7 (listed misses) give 0.58 M one-block reads/s against 1.92 and 4.74 bytes a cycle of scattered 128-byte reads against 5.0 with a 6.4 us cache answer | four 1,024-byte slots, each held whole from its first request to the end of its read-out; the paged staging of `0f3f596` (16 pages of 256 bytes, reviewed before its RTL, rows S18 to S23) met both in that testbench but added 1,735 logic cells a port, which the device does not have, and cut `r1_rate_128` to 420 MB/s |
| Scattered blocks of an odd word count go out one block a frame, so scattered 68-byte reads are limited to about 104 MB/s per port (review row S17, arithmetic only) | the interface keeps frames to whole words, and a block that does not continue the run starts a new frame; the streams testbench's case ctx 202 checks the behaviour, and no top-level scenario runs the pattern |
| A frame with a response error and a request that never returns fails its exchange only at that request's read timeout (review row S22) | a slot is judged only when all its requests have ended |
| A write whose last frame closes a hole behind 15 fragments can take about 4.66 us from its last byte to its response against 4 us, by arithmetic (2,048-byte last frame); the scenario's worst order takes 1.88 us | the fragment search now takes at most 47 cycles (70 in the streams testbench's run 4, 384 before), but the tracker's own fragment merges add about 0.33 us, and the specification's status budget has no line for them |
| The streams testbench's one-block write run 5 gives 29.3 cycles a write against 23.4 and is not part of `make test-stream` | the same causes as `small_io_writes` |
| While the cache chip's clock is stopped, a read request offered right after a timed-out one is timed out as soon as the back end's sweep finds it, without a read timeout of its own, so a read of another exchange can end `GAP` early during a long stop | the intake drops held requests in this mode so that the read stream is never blocked behind a stopped clock |
| After a port reset, the port takes no read request while a read placed before the reset is unanswered, for up to one read timeout (about 51 us) if a response is lost | the fence keeps an old response from landing in a new read of the same tag (S14); its timed end relies on the interface's 10 us cache answer |
| The design takes 82,375 logic cells of 83,640 (98.5 %) and 186 of 208 EBR after packing at the release; the requirements estimate 48,000 LUTs and 146 EBR | every unit but the context unit is above its estimate (table in the microarchitecture note); this session's fixes added about 2,300 cells, none offset |
| The release run has thin timing margins: seed 2 misses the core at 86.21 MHz, and the committed seed 1 meets rx_a with 0.042 ns of setup slack (125.66 MHz). The core's worst path on seeds 1 and 2 runs from the write stream's commit queue read pointer into its `ahead` register (10.14 and 11.6 ns) | the device is 98.5 % full, and the path (the held frame's offset against the covered base, 11 levels) has not been restaged |
| Out of context, units short of a third above their clock: port streams 118.5/115.7 MHz (seeds 1/2, release RTL; 112.1/115.5 at 255509c), walker port 111.3/114.5 MHz, the command unit 113.9 MHz on seed 1, against 120 | mostly routing in paths these changes did not touch: the read stream's count checks and stop lookup and the write stream's cutter, the walker's line record into a loop register, the command unit's table arbiter into the response queue |
| Hold is met on every seed, but only within nextpnr's timing model | nextpnr gives the global clock network zero delay and skew, has no pad-side figures for the I/O cell flops, checks IDDRX2F data against the slow clock, and has no figures for ECLKSYNCB STOP and the CLKDIVF reset, which the sign-off checks with zero setup and hold; the sign-off adds no uncertainty for these |
| The SRAM read hold margin (1.87 ns) rests on the assumed SRAM output hold of 1.5 ns, and the simulation SRAM models use the late figures only | no device figure is confirmed; the models test setup, not the early hold corner |
| The crossing check reads structure only | it does not prove that a pointer is gray-coded, that held data stays still until the acknowledge returns, or the reset release order; the link and I/O testbenches and the reset scenarios cover those, and synchronizer MTBF is not computed |
| An adapter reset clears the edge-clock STOP and divider reset together and asynchronously | both edge clocks are restarted in full before the link is released; not covered by the clock-reset testbench |
| The netlist smoke test leaves out the testbench's checks at each port's core side during a port reset, and takes about 35 minutes, so it runs with the release and not in CI | synthesis merges the nets those checks read; the build of the flattened netlist in Verilator takes about 13 minutes a model |
| The second read-path bug fixed in 429639a (a dead read slot revived by a new exchange on its table index) is shown only by the top-level `read_parity_error`; the first has a back-end testbench case | no streams testbench case reaches its order of events |
| The back-end testbench's check that a read request never passes released writes is not a planted fault | no operator of the mutation script's list turns a line of the output order's choice into a read-first order |
| `scripts/mutate.py` counts any failing exit of a row's check as caught, a build error included | it prints each caught row's first FAIL line, which shows the cause, but does not stop on a build error |
| The context cache keeps no SEC-DED on chip | the read response and the victim write-back would each need a decode, a cycle on every read hit by our count; not attempted |
| The context cache model leaves out the context unit's request registers and the spare list-write register | the model keeps queues one deep to stay under five minutes |
| `make test-tb-loopback`, the testbench against its own models, fails (`loopback_good` times out at 400 us) | not in CI and not diagnosed |
| The grade-7 image misses the core clock: 87.27 and 81.39 MHz against 90 in an exploratory run on the fifth run's netlist (`runs/2026-12-21-grade7-explore`); not run on the release netlist | the grade-8 image has about 5 to 13 % in hand on the core, less than grade 7 takes away; its worst paths need another register stage |
