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

The tools are those of this machine: Yosys with `read_slang`, nextpnr-ecp5 and ecppack with the Trellis database, OpenSTA (`sta`), Verilator 5, Icarus Verilog, Python 3, and rumur for the protocol models. `.ci/run` installs any of those that CI uses and that are missing, from Debian's packages (OpenSTA as `opensta`); rumur is used only by `make model` (Debian package `rumur`).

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
| `make test-top-seeds SCENARIOS="..." SEEDS="1 2 3 4 5 6"` | the named scenarios over several seeds in parallel, with each figure's least and greatest value in `build/top/seeds/table.txt` |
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

## Release 1.2

Release 1.2 is commit `8e93245` on grade 8. It mends the defects below, each shown by a top-level scenario or unit case that fails on release 1.1 and passes now. Every check below was run from clean checkouts of that commit (run record `runs/2026-12-23-release-1-2`). The new layout is a full-size run of its own, not an ECO of release 1.1, so no ECO script or patch is kept. Later commits change documents and run records only. Release 1.1 was commit `961cc42` (`runs/2026-12-23-release-1-1`) and release 1.0 commit `414e1dc`. Grade 7 is the next step and is not part of this release.

| Defect mended | Test |
|---|---|
| A frame that the write stream failed (`COUNT_MISMATCH`) was answered `GOOD` when another frame's verdict reached the tracker before it reported the failure, and its bytes were never written. The tracker now keeps a forced failure's status and command with the failure, and the write stream's tracker verdict holds still until it is taken | `write_fail_status_held`, `write_fail_status_after_stop` (and `write_fail_status_held_early`, which passes on both); tracker case `forced_next`; streams runs with `+tracker_flow=20` |
| A write's armed timer entry outlived its exchange and ended a later read on the same tag with `GAP`; a held expiry or abort of the old exchange could end the reopened one. Every open now writes its tag's timer entry, armed for a write and disarmed for a read, after any held expiry or abort of the tag has been taken | `exchange_timer_tag_reuse_read`, `exchange_timer_tag_reuse_mixed`; command-unit case `test_timer_reuse`; guards H13a, H13b |
| A header error, or a unit cut by the peer's training, sent the receiver back to its 25.6 us word scan and `NOLOCK`. The receiver now hunts for the next header and takes the peer's training as the end of the cut unit, and rescans only when a hunt outlasts the longest legal unit (768 words) or eight units fail to start after fill words | `header_error_hunt`, `peer_retrain_cut_frame`; link cases `header_hunt`, `peer_retrain_cut`; `rx_word_slip_retrain` and link case `realign` still realign |
| Behind a burst of command blocks every data frame waited for the blocks ahead of it, so responses left up to 7.1 us after their exchange's last byte. Command blocks now wait with their verdicts in a queue of their own (512 beats, 32 blocks), and a data frame waits only while a block of its own tag is still queued or opening | `latency_block_burst`, `latency_start_burst`, `latency_start_burst_relock`, `open_burst_rounds`; streams case `+queue_test` with a planted copy without the same-tag hold |
| A data frame on a read exchange, or a frame of a write with a bad byte count, named command 0 in its `COUNT_MISMATCH`; a data frame on a read behind a burst of blocks lost to the read's end. The write stream now looks the frame's first byte up with a one-word probe map through the walker, and the block queue lets the frame be classified within about 1 us | `count_mismatch_read_command`, `count_mismatch_command` (its read case), `read_data_frame_fails`; streams command check |
| A command block reusing a tag whose acknowledgement travelled in the block's own frame was dropped, because the 90-cycle hold for the close began at the block's first beat. The hold now lasts until the block's verdict and 96 cycles after the last acknowledgement | `rate_64_both_12_reads_reused` (every read answered, 3 and 1 lost before); command-unit case `test_reuse_own_frame`; guard H9b |

| Release criterion | Result at `8e93245` |
|---|---|
| Full-length Verilator runs show the stated rates | missed: with the cache answering in the specification's 2 us, `rate_4k_contiguous` (494.5/494.5 in, 453.0/455.1 out) and `r1_rate_128` (493.6/492.5 in, 476.4/477.3 out) meet 450 MB/s on every stream, and the other rate runs miss outbound or in exchanges a second (known issues, each with its figure, its whole load and its cause); inbound meets in every run but `sram_corner`. With a 100 to 300 ns cache `r1_rate_128_fast_cache` meets (469.3/468.4 out). The release goes on with these stated as not met |
| Status within 4 us of an exchange's last byte | missed under one-block load offered at 3.92 M/s a port (responses up to 20.12 us in `small_io_rate`, 13.73 us in `small_io_writes`) and for one-block writes to contexts opened ahead (30.56 us in `one_block_writes_opened_ahead`, 32.06 us in the full list's `one_block_writes_cold`); met at 2.8 M/s a port (worst 2.57 and 3.93 us) and in every other scenario of the full list that checks it except `write_training_words_repeat`, among them the bursts of command blocks (`latency_block_burst` 1.26 us, `latency_start_burst` 2.93 us, `open_burst_rounds` 1.29 us), `read_data_frame_fails` (3.00 us), `r3_latency_read_frame`, `mixed_write_latency` and `fragment_search_worst` |
| A port's exchanges aborted with status within 100 us of its clock stopping, the other port undisturbed | met (`r7_clock_stop_mid_frame`, `r11_clock_loss_2048`) |
| nextpnr meets every clock on the committed seed and at least one of three others, all four reported, no allow-fail or allow-unconstrained option | met: seeds 1, 2 and 4 meet every clock, the core at 97.80, 101.33 and 93.98 MHz against 90, every other clock of those seeds at least 17 % above its target (least bei at 156.74 MHz against 133.35 on seed 1); seed 3 misses the core at 84.27 MHz; committed seed 1; no allow-fail or allow-unconstrained option |
| Hold met | met within nextpnr's timing model: OpenSTA with each seed's routed SDF finds hold slack of 0.263 ns or more on every clock of every seed; the model gives the global clock network no delay or skew (known issues) |
| Every port has its pin and I/O standard | met (`make check-pins`, 292 pins) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met: all 1,375 paths between clocks of the synthesized netlist and 1,381 of each routed netlist match one of the 116 rows of the crossing table in the clock and reset plan, with their synchronizers, and every row keeps its bound on every seed |
| Each external interface has a timing budget with its assumed figures marked | met: the I/O timing note gives each interface the release run's routed figures beside the database figures and the marked assumed figures, every margin positive (port receive eye 1.256 ns, back-end input bus 2.884/2.543 ns setup/hold, output bus 1.897/2.951, SRAM address 1.647/3.201, SRAM read 3.127/1.871, and the SRAM turnaround write to read 4.103, release against write hold 3.190 and read to write 0.190, the last resting on an assumed turn-off time, known issues) |
| The testbench covers 90 % of the RTL's lines | met, 96.2 % |
| The smoke test passes on the synthesized netlist | met: `smoke_mixed` passes on the synthesized netlist with Yosys's cell models, and the copy with one LUT inverted fails it (`make test-netlist-smoke`, 29 minutes with synthesis) |
| A short four-state run shows no unknown control output after reset | met (`make test-top-xcheck`) |
| The bitstream packs | met for all four seeds |
| CI lints, runs the top-level testbench against the reference model, synthesizes and packs, and catches at least three planted faults, one in constraints or flow settings | met: `.ci/run` passed in 9.9 minutes with an empty HOME; eight planted faults, two of them in the LPF and the flow settings |
| Hand-off: pin and bank plan, clock and reset plan, floorplan | met: `doc/pins.rst`, `doc/clocks.rst`, `doc/floorplan.rst` |
| What is seen at the ports and registers is specified wherever requests meet | met: interface specification, Where requests meet, each row with its scenario or reason |

## Status

Figures name the commit or run that made them. Release 1.2 is commit `8e93245`; later commits change documents and run records only. The unit notes, `doc/verification.rst` and `runs/` have the detail.

Met:

- Interface specification, specification with derived budgets, and the review table: findings R1 to R11, cases S1 to S36 and the open engine's rows O1 to O9, each with its fix or the reason for none, and its test. S24 to S28 and S29 to S36 are reviews of the changes of releases 1.1 and 1.2, made from the documents and RTL after the RTL had landed; S24 and S25 are fixed, S26 to S36 are open (known issues).
- The interface specification says, wherever two requests can meet on one address or resource, what is seen at the ports and registers or that the order is free: the same tag reused, one cache address from two exchanges or two ports, register writes in traffic, a port reset across a queued message, both ports on the SRAM and the output bus, and read completions (section Where requests meet). Each row names its scenario or the reason for none. It also gives the open of an exchange as a front end sees it, the hold of a block for a reused tag, the command named by every status, the start point of the status latency for every way an exchange ends, and what `BAD_ACCESS`, `FRAMES_BAD` and `ECC_COUNT` count.
- Pin plan of 292 pins on CABGA756 sites, every port with its site and I/O standard, checked against the Trellis database by `make check-pins`, which rejects four bad LPFs.
- Every path between two clocks of the synthesized netlist matches one of the rows of `flow/crossings.tsv`, with its synchronizer's structure (`make check-crossings`, in CI). The check rejects ten bad cases of its own, and a synchronizer removed by the mutation script is caught.
- Both protocol models run clean at the release commit (`make model`): link replay and credits, and the context cache pipeline cut down to 3 contexts and 2 slots. Their counterexamples are directed tests.
- Every unit is written at full width and size and passes its own testbench, each seen to fail on its planted faults.
- The top-level testbench passes all 85 full scenarios and `smoke_mixed` against the reference model at the release commit (`make test-top`, seed 1). Among those that pass are every reset alone in mid-traffic, the review cases S1 to S5, S7, S8, S10, S14 and S15, the contention scenarios, a port's clock stopping in mid-frame and with 2,048 exchanges open (`r7_clock_stop_mid_frame`, `r11_clock_loss_2048`), `tracker_abort_reopen`, and the scenarios of every defect mended in this release (table above). The testbench checks at the pins that no port accepts a transfer while the logic behind it is in reset, and both SRAM models check DQ contention at the SRAM's pins with the adapter's output delay.
- Rate runs at the release commit with the cache answering in 2 us (`make test-top-long`, seed 1): `rate_4k_contiguous` carries 494.5 MB/s into and 453.0 and 455.1 MB/s out of the ports with the output bus at 97.4 %, and `r1_rate_128` 493.6/492.5 in and 476.4/477.3 out with the output bus at 86.9 %; inbound meets in every rate run but `sram_corner`, counting command blocks with data frames as the specification's transport payload does. One-block exchanges offered at 2.8 M/s a port complete at that rate within the status bound (`small_io_writes_2_8` 2.797/2.800 M/s, worst 3.93 us; `small_io_rate_2_8` 2.800/2.797 M/s, worst 2.57 us). The other rate runs miss (known issues, each with its whole load).
- Line coverage of the RTL by the smoke and full scenarios is 96.2 % at the release commit (`make test-top-coverage`), against 90 %; every folder of `rtl/` is above 90 % (the walker lowest, at 90.9 %).
- The four-state run of the whole design in Icarus (`make test-top-xcheck`) shows no unknown control output after either of two resets at the release commit; CI runs it with its planted unknown.
- `smoke_mixed` passes on the synthesized netlist of the release commit with Yosys's models of the ECP5 cells, and a copy with one LUT inverted fails it (`make test-netlist-smoke`, about 35 minutes, run with the release and not in CI). The netlist run leaves out the testbench's checks at each port's core side during a port reset, whose nets synthesis merges away.
- The whole design places and routes on the LFE5U-85F grade 8 at 99.3 % of its logic cells (83,072 after packing, 196 EBR) with the committed pin plan and floorplan and the release flow: in the release run (`runs/2026-12-23-release-1-2`) seeds 1, 2 and 4 meet every clock, the core at 97.80, 101.33 and 93.98 MHz against 90, seed 3 misses the core at 84.27 MHz, and all four bitstreams pack. The committed seed is 1.
- The routed-delay sign-off (`make signoff`, OpenSTA over each seed's routed SDF) finds hold met on every clock of every seed, at 0.263 ns or more, and setup in agreement with nextpnr (seed 3's core at -0.755 ns); every external interface's budget has positive margins, and every crossing keeps its bound on every seed.
- Whole-design synthesis and packing complete in CI. A dry run of `.ci/run` on a clean checkout of the release commit with an empty HOME passed in 591 s (9.9 minutes), beside the release run's other jobs.
- All eight planted faults of `tests/mutations.tsv` are caught (two are listed as equivalent, with the reason), one in the constraints, one in the flow settings and one a synchronizer removed by the `sync_bypass` operator and caught by the crossing check.
- Hand-off documents: the pin and bank plan (`doc/pins.rst`), the clock and reset plan with the full crossing list and its bounds (`doc/clocks.rst`), and the floorplan with its picture (`doc/floorplan.rst`).

Open: everything in the known-issues list below.

## Known issues

Missed targets, failing tests, parts not built and weaknesses found, each with its reason. Figures are from the release run at commit `8e93245` (`make test-top-long`, seed 1, the cache answering in 2 us) unless another commit or run is named.

| Issue | Reason |
|---|---|
| `r1_rate_64` misses outbound: 385.9 and 407.7 MB/s per port against 450 (429.6 and 432.8 with the 100 to 300 ns cache of `r1_rate_64_fast_cache`), output bus 81.9 % against the specification's 99.9 %. Load: both ports writing and reading at once, exchanges of 16 commands of four scattered 64-byte blocks, writes in 2,048-byte frames, six reads offered to five writes on one queue as fast as credit allows, each tag used once, the cache answering in 2 us, measured from the eighth to the seventh eighth of each port's writes. Reads are offered faster than they are carried, so the reads open per port grow from 8 to 54 through the window and about 0.85 reads complete to a write. Inbound 492.8 and 491.1 MB/s counts the command blocks of both directions with the data frames | the four read slots against a round trip of 4.7 to 6.2 us under load, and the read scheduler, busy about 90 % of the window merging and fetching descriptors (port streams note, Round trip under load; profiles at release 1.1) |
| `rate_64_both_12_reads` misses outbound: 353.2 and 363.5 MB/s per port against 450, inbound 482.2 and 484.1 MB/s of which data frames 388.6 and 390.2, credit withheld 2.5 and 2.0 % of the window, output bus 84.9 %. Load: both ports, exchanges of four commands of 16 scattered 64-byte blocks, writes in 2,048-byte frames as fast as credit allows, each port keeping 12 reads open, each on the next unused tag once the oldest has its response, their command blocks sent ahead of queued write frames, 2 us answer, window from the 20th to the 140th write (about 1.4 ms). With the 12 read tags reused as soon as each response is accepted (`rate_64_both_12_reads_reused`) every read is answered and the figures are 363.5 and 369.2 MB/s out | the read scheduler: busy 93 % of the window at release 1.1, half of it waiting for descriptors, one request every 16.9 core cycles against 13.6 needed; the prefetch is dropped whenever a slot starts another exchange, and the sender waits for trailers about a quarter of the window |
| One-block writes to contexts opened ahead miss 4 us: with 560 one-block writes (64 to 128 bytes) opened a port, then data for the first 64 of each port sent back to back, one frame each, so that their contexts and lists come back from the SRAM, responses leave up to 23.32 and 22.45 us after the last byte (`one_block_writes_opened_ahead`); `one_block_writes_cold` of the full list, with 513 opened a port, fails the same way | every frame misses in the context cache, and the blocking miss engine serves the fills of both ports one at a time, 19 to 21 core cycles each, 11 to 14 of them the fill's SRAM round trip, with each frame's item 1 write and close waiting behind them. A port's frame therefore takes about 52 core cycles against 17 to 28 of link time, and the 64 frames queue. The chunk read of a frame already overlaps the next frame's context read, and takes about 48 cycles a frame. Meeting the bound needs two or more fills in flight and hits that pass a waiting miss, which the blocking miss engine and its model do not allow |
| `read_scattered_64` reaches 433.5 MB/s per port against 450 (64 read exchanges a port of 64 scattered 64-byte blocks, no writes, 2 us answer); the streams testbench's late-trailer run gives 5.03 bytes a cycle against 6.0 (listed miss) | the read sender waits about four cycles for each block's trailer and is idle for want of a complete slot; an 8-beat send queue (`03239b1`) reached 449.2 MB/s at release 1.0's RTL but cut `r1_rate_128` and was taken out |
| One-block exchanges miss line rate and the status bound when offered at 3.92 M/s a port. Load: both ports, one 64-byte block an exchange, a write in one data frame, the cache answering in 2 us, each port's tags 0 to 1,599 used once in order (3,200 tags against the 1,024 contexts the cache holds). Writes alone: `small_io_writes` 3.145 and 3.211 M/s against 3.712 over exchanges 600 to 1,400, `one_block_writes_3_92` 3.165 and 3.212 M/s over exchanges 700 to 1,500, responses up to 13.73 and 12.76 us after the last byte, the front end's link idle 14.4 and 13.1 %. Writes and reads in turn: `small_io_rate` 2.620 and 2.633 M/s against 3.846, `one_block_mixed_3_92` 2.632 and 2.626 M/s, responses up to 19.64 and 20.12 us, link idle 48.7 and 48.9 %. Offered at 2.8 M/s a port both complete at that rate within 4 us (`small_io_writes_2_8` worst 3.34 and 3.93 us, `small_io_rate_2_8` 2.57 and 2.04 us) | writes: a write takes about 28 core cycles against 23.4, because the context unit's miss engine, shared by both ports, writes a victim back and installs a context for every open of a new tag; reads: the open waits for the read stream's start while the read scheduler fetches one read's descriptor at a time, and the four slots carry at most 1.44 M one-block reads/s (review row S12). Profiles at release 1.1 |
| `sram_corner` misses 450 MB/s: 360.8 and 359.1 MB/s in and 308.1 and 306.4 MB/s out per port, at 79.2 M SRAM accesses/s (63.4 % of 125 M), so the specification's 125 M bound is not measured at the corner's full rate. Load: 4,096 open exchanges, context cache and lanes full, three reads of 16 blocks to every five 544-byte write frames, 2 us answer | the write stream takes a frame's header only after the previous frame's data has left its buffer, so no map exists to fetch a chunk for while a miss is served, and every 544-byte frame waits a context fill and a whole chunk miss; the reads follow the write rate and the slots wait for answers |
| The SRAM's derived worst case (specification, SRAM bandwidth and pool) needs up to 151.5 M cycles a second, 121 % of the SRAM, if every read item follows a write item at once; without idle cycles it is 120.9 M (review row S27) | a read that follows a write waits one idle cycle for the bus turnaround (I/O timing budgets, SRAM), and the SRAM arbiter takes its sources in turn without grouping reads and writes; releasing the data pins earlier would have to fall in a 0.5 ns window between the SRAM's write hold and its turn-on, narrower than the output paths' spread. `sram_corner` runs with the idle cycle at 77.5 M accesses/s |
| The SRAM's read-to-write turnaround keeps 0.19 ns (review row S28) | it rests on the assumed SRAM turn-off time (tCHZ 3.5 ns); a part that passes the read capture with a clock-to-output up to about 6.6 ns would drive against the adapter for about 0.3 ns at every read-to-write turn, so the budget needs a part limit of 3.69 ns, which no device figure confirms |
| `r6_short_reversed` writes 384.0 MB/s of data per port against the scenario's 391.3 | the inbound link is full (466 MB/s of payload, credit withheld 0 % of the window): with the scenario's command blocks and 80-byte tail frames 2,720 of every 3,536 link bytes are data, a ceiling of 384.6 MB/s, while the minimum assumes 160-byte data frames alone |
| The exchange timeout restarts at a frame's acceptance, after its writes are in the output staging, so a `beo_stop` longer than a short `EXCH_TIMEOUT` ends with `GAP` a write whose frames all arrived good (review row S26; `write_timeout_frames_late` expects it) | the timer runs while the output bus is stopped; counting only unstopped time, as the read timers do, was not built |
| No top-level scenario fails without the close fence: `tracker_abort_reopen`, `write_frames_after_failure`, `write_timeout_frames_late` and `write_late_repeat_reuse` also pass on seeds 1 to 6 with the tracker's decision alone. The fence is held by the command-unit case, its guards and the streams check; the whole-tag compare (review row S25) has no test of its own | the races the fence closes need a frame to wait between classification and decision while its exchange closes, which the scenarios do not reach |
| A close waits for an old frame of its tag, so frames of a closed tag that keep arriving back to back, or a frame stuck behind a stopped output bus, hold that close and every later close of the port; with eight fence slots a ninth undecided frame holds classification. Whether a failure report that waits for a full response queue can stop the decisions and hold the fence for good was not followed through | the close engine is serial; the slot count was chosen from the streams testbench, which never held more than seven frames undecided |
| Up to three descriptor look-ups of a stopped read already in the walker port can be answered after the close's lane drop, which could reload a chunk for a closed context | nothing makes the close wait for them; the close comes only after the response's acknowledgement, microseconds later |
| A write whose last frame closes a hole behind 15 fragments can take about 4.14 us from its last byte to its response against 4 us, by arithmetic (2,048-byte last frame: the status budget's 3.81 us and the tracker's fragment merges, two cycles each); `fragment_search_worst`, the worst arrival order of 15 fragments with a short last frame, takes 1.33 us | the specification's status budget has no line for the tracker's merges |
| The read staging is not sized by slot lifetime (review rows S12, S13): the streams testbench's one-block run gives 0.59 M reads/s against 1.92 (listed miss) | four 1,024-byte slots, each held from its first request to the end of its read-out |
| Scattered blocks of an odd word count go out one block a frame, so scattered 68-byte reads are limited to about 104 MB/s per port (review row S17, arithmetic only) | the interface keeps frames to whole words, and a block that does not continue the run starts a new frame; the streams testbench's case ctx 202 checks the behaviour, and no top-level scenario runs the pattern |
| A frame with a response error and a request that never returns fails its exchange only at that request's read timeout (review row S22) | a slot is judged only when all its requests have ended |
| The streams testbench's one-block write run 5 gives 29.3 cycles a write against 23.4 and is not part of `make test-stream` | the same causes as `small_io_writes` |
| While the cache chip's clock is stopped, a read request offered right after a timed-out one is timed out as soon as the back end's sweep finds it, without a read timeout of its own, so a read of another exchange can end `GAP` early during a long stop | the intake drops held requests in this mode so that the read stream is never blocked behind a stopped clock |
| After a port reset, the port takes no read request while a read placed before the reset is unanswered, for up to one read timeout (about 51 us) if a response is lost; a quarantined read entry returns to use about a read timeout after its quarantine began | both fences keep an old response from landing in a new read (S8, S14) and rely on the interface's 10 us cache answer: a response later than about 90 us after its placement, on an entry reused with a tag opened a multiple of eight times, would land |
| A data frame on a read exchange fails the read only if it is classified before the read's last data frame is given to the link; under outbound backlog that frame can leave the transmit pins several microseconds later, and a data frame arriving in between finds the read ended `GOOD` (interface specification, Where requests meet) | the read's end is taken at the hand-off to the link. Holding each read's end until its last frame has left the pins was built and tested (a count of bulk frames sent, carried to the core, and a queue of held ends): it took about 690 logic cells, lowered the port streams out of context by about 9 MHz, and an exploratory full-size run of it missed the core at 83.33 MHz, so it is not in this release |
| A burst of more than 32 command blocks, or of blocks filling the 512-beat queue, holds the data frames behind it in arrival order again; the command unit opens a small block in 17 to 19 core cycles while the link can deliver one every 10 in a burst | the queue absorbs the difference in the bursts of the scenarios (`open_burst_rounds`, worst 1.29 us). A 16-entry queue for the lane's list beats took the open to 13 to 14 cycles a block, but cost about 240 cells a port and 4 % of `r1_rate_64`'s outbound rate, and was not kept |
| The block queue's table of each tag's newest block counts modulo 512, so a data frame can wait for an unrelated block that took a slot 512 or more blocks after its own tag's last block | the wait is bounded by that block's open; no scenario reaches it |
| A data frame for a tag whose new block waits for the tag's close holds the dispatch's front register, and every frame behind it waits too; with 32 responses acknowledged in one H1 the closes take about 5 us, so another exchange's last frame behind it can miss 4 us, and the interface's "data frames of other tags may be taken before it" does not hold then (review row S29, serious) | the same-tag hold waits in place; a side queue for held frames was not built, and no scenario reaches the case |
| A late abort of a tag's previous exchange, for example one replayed after a priority NAK behind the block that reuses the tag, can end the new exchange `ABORTED`; the open waits only for the abort held in the abort register (review row S30, serious) | the interface does not forbid a reuse while an abort is unacknowledged; neither that rule nor taking acknowledged aborts before a later open was built |
| Review rows S33 to S36 (minor, open): every frame failed at classification is probed and the probes stall classification, about 3.3 us for repeated failures of one exchange by reading; a `write_fail` from classification can overtake an earlier frame's failure still in the tracker, so the exchange ends `COUNT_MISMATCH` instead of, say, `OVERLAP`; an abort for a tag whose block waits in the queue (up to about 12 us) is dropped with up to three of its 4 us resends; a bad block that reuses a tag still waits out the 96-cycle hold | found by reading after the RTL landed (design review, rows S29 to S36); no test reaches them |
| The link case `peer_retrain_cut` fails on seeds 1 to 6: frames arrive up to 208.0 us (bulk) and 194.0 us (priority) after their start against the retrain limits of 24.0 and 13.7 us (link layer note, Verification) | the receiver retrains its transmitter only at the cut frame's failed frame CRC, and frames sent before that reach a peer that is training, which drops them without a NAK, so they wait for the 65.5 us replay timer |
| The receiver now finds a lost word boundary after 3.7 to 12.0 us (0.3 to 2.9 us at release 1.1) in the link case `realign`; two damaged units within one hunt can pass the 768-word limit and cost a scan; fill-word values in a payload that is being hunted through count as failed starts, eight of which cost a 25.6 us scan (review row S32); write data holding the words `EYE`, `MARK` and `NOLOCK` in a row retrains the transmitter, the peer's units of that training window are replayed, and a buffer that repeats the pattern can keep the transmitter training about 4 us a frame (review row S31, serious). At `245645a` the adapter trains once a port in `write_training_words` and 43 times in `write_training_words_repeat`, whose writes are answered up to 141.04 us after the first copy of their last frame and 4.38 us after the last copy, and the link cases `payload_training_words` and `payload_training_hunt` fail. Only one-byte slips are simulated | the rescan rule trades detection time for never rescanning on a hunt that an intact boundary can explain, and the training watch runs in every parser state so that a unit cut by the peer's training ends at once (link note, Word boundary rule); acting on `NOLOCK` inside a unit only when that unit then fails its CRC, and counting failed starts only after `IDLE`, were not built. Two- and three-byte slips were checked by reading only |
| The early last-flag cases of `write_fail_status_held_early` and `write_fail_status_after_stop` pass on release 1.1 too, so they guard the rule without having caught a fault | no input we tried made an early last flag meet the held status on that RTL |
| A frame that ends at the exchange byte count without the last flag is answered `COUNT_MISMATCH` by the adapter and `GOOD` by the reference model | the interface does not say which is right; no committed scenario sends such a frame |
| Near the 16-frame gap rule's boundary the reference model and the adapter disagreed about `GAP` in both directions on a few exchanges of scratch runs | not pinned down; they may count failed or dropped data frames differently; the committed scenarios keep away from the boundary |
| A command block is held for a reused tag until its verdict and 96 core cycles after the last acknowledgement; the 6 cycles above 1 us rest on a lag of 1 to 4 cycles seen in one run, and no scenario sends an acknowledgement exactly 1 us after the block | the H1 carrying an acknowledgement is trusted only once its unit has checked, so an acknowledgement in the block's own frame reaches the command unit just after the block's verdict |
| An open now waits while an abort or expiry of its own tag is held for the end engine, with no bound of its own; an abort that arrives in the cycle or two between an open's timer write and its record is dropped as before the open; a held `read_done` or `read_fail` of a tag's old read could in principle reach the reopened tag if the end engine were stalled longer than a response, its acknowledgement and the reopen take | judged rare or bounded by reading; not tested |
| The command-unit testbench's check that a timeout falls within 16 to 50 us is tighter than the note's expiry window for acts that wait a sweep lap; `test_timeout` was widened by one lap for each blocked check, and the two newest cases run last so that their phase does not move it | the bound depends on the activity pattern; a tighter derivation was not made |
| The streams check that a tracker verdict holds still until it is taken was seen to fail once on release 1.1's write stream, and has no permanent planted copy | the other stream checks showed no harm from the overwritten verdict beyond the check itself |
| After failing a read, the adapter can send three or four more of its data frames, which the comparator accepts | the interface names "a frame that was already moving"; whether several frames are that was not followed through |
| The design takes 83,072 logic cells of 83,640 (99.3 %) and 196 of 208 EBR after packing at the release; the requirements estimate 48,000 LUTs and 146 EBR | every unit but the context unit is above its estimate (table in the microarchitecture note); the block queue of this release took about 640 cells of the 1,425 that were free |
| The release run's seed 3 misses the core at 84.27 MHz, and the meeting seeds keep modest margins (the core at 93.98 MHz on seed 4, 4.4 % above 90) | the device is 99.3 % full, and seed 3's worst path, in port B's walker lane 0 from the set manager through a line record's read into its write enable, is 82 % routing; the walker's paths were not restaged in this release |
| Out of context, units short of a third above their clock: port streams 116.4/116.5 MHz and the command unit 123.8/113.3 MHz (seeds 1/2, release commit), walker port 111.3/114.5 MHz (unchanged RTL since release 1.0), against 120 | mostly routing in paths these changes did not touch: the read stream's slot choice and block count, the walker's line record into a loop register, the command unit's table arbiter toward the read stop |
| Hold is met on every seed, but only within nextpnr's timing model | nextpnr gives the global clock network zero delay and skew, has no pad-side figures for the I/O cell flops, checks IDDRX2F data against the slow clock, and has no figures for ECLKSYNCB STOP and the CLKDIVF reset, which the sign-off checks with zero setup and hold; the sign-off adds no uncertainty for these |
| The SRAM read hold margin rests on the assumed SRAM output hold of 1.5 ns, and the simulation SRAM models use the late figures only | no device figure is confirmed; the models test setup, not the early hold corner |
| The crossing check reads structure only, and once matched paths by a net's other names: on the synthesized netlist of an intermediate commit (`841a399`) it put two data bits of port B's bulk transmit FIFO under the write pointer's row and failed; it passes at the release commit | it does not prove that a pointer is gray-coded, that held data stays still until the acknowledge returns, or the reset release order; the link and I/O testbenches and the reset scenarios cover those, and synchronizer MTBF is not computed. The intermediate failure was not diagnosed |
| An adapter reset clears the edge-clock STOP and divider reset together and asynchronously | both edge clocks are restarted in full before the link is released; not covered by the clock-reset testbench |
| The netlist smoke test leaves out the testbench's checks at each port's core side during a port reset, and takes about 35 minutes, so it runs with the release and not in CI | synthesis merges the nets those checks read; the build of the flattened netlist in Verilator takes about 13 minutes a model |
| The second read-path bug fixed in 429639a (a dead read slot revived by a new exchange on its table index) is shown only by the top-level `read_parity_error`; the first has a back-end testbench case | no streams testbench case reaches its order of events |
| The back-end testbench's check that a read request never passes released writes is not a planted fault | no operator of the mutation script's list turns a line of the output order's choice into a read-first order |
| `scripts/mutate.py` counts any failing exit of a row's check as caught, a build error included | it prints each caught row's first FAIL line, which shows the cause, but does not stop on a build error |
| The context cache keeps no SEC-DED on chip | the read response and the victim write-back would each need a decode, a cycle on every read hit by our count; not attempted |
| The context cache model leaves out the context unit's request registers and the spare list-write register | the model keeps queues one deep to stay under five minutes |
| `make test-tb-loopback`, the testbench against its own models, fails (`loopback_good` times out at 400 us) | not in CI and not diagnosed |
| The grade-7 image misses the core clock: 87.27 and 81.39 MHz against 90 in an exploratory run on the fifth run's netlist (`runs/2026-12-21-grade7-explore`); not run on this release | the grade-8 image has little in hand on the core, less than grade 7 takes away; its worst paths need another register stage |
