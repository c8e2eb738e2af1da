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

## Release 1.5

Release 1.5 is commit `98fe5be` on grade 8. It mends the two defects below, each shown by tests that fail on release 1.4 and pass now. Three reported status and rate misses are not mended in this release, and each is in the known issues with the cause found: a small write frame parked behind its block that waits for long frames of other tags entering the write stream (`latency_interleaved_mixed_12`, `latency_open_burst_64`, `latency_open_burst_64_small`), one-block writes to contexts opened ahead (`one_block_writes_opened_ahead`, `one_block_writes_opened_ahead_lists`), and the one-block load offered at 3.92 M/s a port. Every check below was run from clean checkouts of that commit (run record `runs/2026-12-26-release-1-5`), except the two scenarios named as added after it, which ran at `f1e3c26` with the release's RTL. The new layout is a full-size run of its own, not an ECO of release 1.4, so no ECO script or patch is kept. Later commits change documents, run records and tests only. Release 1.4 was commit `32c8fbb` (`runs/2026-12-24-release-1-4`), release 1.3 commit `aa8614b`, release 1.2 commit `8e93245`, release 1.1 commit `961cc42` and release 1.0 commit `414e1dc`. Grade 7 is the next step and is not part of this release.

| Defect | Change | Test |
|---|---|---|
| One header error, or one stray byte, stopped a port's inbound traffic for good. A unit found by a hunt that failed its frame CRC asked for both replays again, so every resend of a frame holding a false header met the same false header, whose length covered the next resend's header; and the hunted-word count restarted at every header that passed its check, false ones too, so a lost boundary was not found while resends kept the link busy | mended: inside a unit found by a hunt that the receiver does not take in, a header that passes its check with a legal length and its channel's expected number ends that unit and is taken, so a false length cannot cover the replay's first frame; the second NAK is gone; a hunt lasts until a unit with a good frame CRC, the receiver keeps hunting after a hunted unit that fails, and the hunt's words are counted throughout, up to a limit of 3,072 words derived from the longest replay round trip (interface, Units and Bulk channel; link layer note, Receiver and Word boundary). `FRAMES_BAD` counts a hunt once | link cases `hunt_false_length` (frame 147 arrives from its first resend, 8.49 to 8.51 us after its first send against 11.3 us; on release 1.4 it never arrives on seeds 1, 3 and 5, after 1,172 to 1,181 copies, and arrives 526 to 735 us after its first send on the others) and `realign_under_load` (realign 31.8 to 35.1 us after the stray byte against 42.5 us; none on release 1.4), seeds 1 to 6; scenarios `header_error_false_header` and `rx_byte_slip_long_writes` (both stop at their time limit on release 1.4); the link model with a false unit that every resend can bring again, and a replay bound that the model with release 1.4's rule breaks (`make model`) |
| A good write ended `GAP` when its first piece was parked as a chained frame on the dispatch's look-up of the cycle before, just after its predecessor had left the block queue: its passing limit counted from a newer parked frame (review row S39) | mended: the dispatch keeps the intake number of the parked frame that entered the write stream last, and a chained frame parked after its predecessor has left takes its floor from it (port streams note, Parked frames, which lists the other decisions taken on a look-up one cycle old and why each is safe) | `gap_window_stale_park` (fails on release 1.4 on seeds 1 to 6); streams case `+queue_test=4` over cycle offsets -3 to +6 on seeds 1 to 8, with a planted copy of the old floor |

| Release criterion | Result at `98fe5be` |
|---|---|
| Full-length Verilator runs show the stated rates | missed: with the cache answering in the specification's 2 us, `rate_4k_contiguous` (494.9/494.9 in, 451.3/450.3 out) meets 450 MB/s on every stream in the release run (its spread over seeds, from release 1.4's logic, is in the known issues), and the other rate runs miss outbound or in exchanges a second (known issues, each with its figure, its whole load and, where several seeds were run, the spread). Every figure of `make test-top-long` at this commit equals release 1.4's. Inbound meets in every run but `sram_corner`. With a 100 to 300 ns cache `r1_rate_128_fast_cache` meets (468.1/465.8 out). The release goes on with these stated as not met |
| Status within 4 us of an exchange's last byte | missed in `latency_open_burst_64` (port B 4.82 us; 4.57 to 4.95 us on seeds 1 to 3, both ports meet on seeds 4 to 6), `latency_open_burst_64_small` (5.67 and 6.92 us), `one_block_writes_cold` (9.92 and 10.27 us), `one_block_writes_cold_one_port` (9.23 us), `one_block_writes_cold_32` (5.60 and 6.19 us), `one_block_writes_opened_ahead` (9.87 and 9.76 us) and under one-block load offered at 3.92 M/s a port (responses up to 26.2 us in `small_io_rate`, 15.72 us in `small_io_writes`), and in the two scenarios added after the release commit for reported misses, `latency_interleaved_mixed_12` (5.73 and 2.96 us on seed 1, up to 6.72 us over seeds 1 to 6) and `one_block_writes_opened_ahead_lists` (19.80 to 20.87 us over seeds 1 to 3); `peer_retrain_cut_responses` passes only with the 8.4 us retrain allowance (9.65 us). Met in every other scenario of the full list that checks it, among them `header_error_false_header` (2.69 to 2.80 us from the last copy over seeds 1 to 6), `header_error_hunt` (2.80 us), `latency_open_burst_32_small` (3.13 us), `latency_start_interleaved` (3.14 us), `latency_start_burst` (3.02 us), `read_data_frame_fails` (2.94 us), `read_data_frame_mixed` (2.81 us), `write_training_words_repeat` (2.59 us), `latency_outbound_errors` (1.81 us), `open_burst_rounds` (1.38 us), `latency_block_burst` (1.26 us) and the `gap_window_*` scenarios (at most 1.28 us) |
| A port's exchanges aborted with status within 100 us of its clock stopping, the other port undisturbed | met (`r7_clock_stop_mid_frame`, `r11_clock_loss_2048`) |
| nextpnr meets every clock on the committed seed and at least one of three others, all four reported, no allow-fail or allow-unconstrained option | met: all four seeds meet every clock, the core at 95.02, 100.80, 98.53 and 101.65 MHz against 90; the least margin of another clock is seed 1's rx_b at 143.43 MHz against 125; committed seed 1; no allow-fail or allow-unconstrained option |
| Hold met | met within nextpnr's timing model: OpenSTA with each seed's routed SDF finds hold slack of 0.263 ns or more on every clock of every seed; the model gives the global clock network no delay or skew (known issues) |
| Every port has its pin and I/O standard | met (`make check-pins`, 292 pins) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met: all 1,377 paths between clocks of the synthesized netlist and 1,383 of each routed netlist match one of the 116 rows of the crossing table in the clock and reset plan, with their synchronizers, and every row keeps its bound on every seed |
| Each external interface has a timing budget with its assumed figures marked | met: the I/O timing note gives each interface the release run's routed figures beside the database figures and the marked assumed figures, every margin positive and unchanged from release 1.4 (port receive eye 1.256 ns, back-end input bus 2.884/2.543 ns setup/hold, output bus 1.897/2.951, SRAM address 1.647/3.201, SRAM read 3.127/1.871, and the SRAM turnaround write to read 4.103, release against write hold 3.190 and read to write 0.190, the last resting on an assumed turn-off time, known issues) |
| The testbench covers 90 % of the RTL's lines | met, 96.3 % |
| The smoke test passes on the synthesized netlist | met: `smoke_mixed` passes on the synthesized netlist with Yosys's cell models, and the copy with one LUT inverted fails it (`make test-netlist-smoke`, 56 minutes with synthesis beside the release run) |
| A short four-state run (Icarus) shows no unknown control output after reset | met (`make test-top-xcheck`) |
| The bitstream packs | met for all four seeds |
| CI lints, runs the top-level testbench against the reference model, synthesizes and packs, and catches at least three planted faults, one in constraints or flow settings | met: `.ci/run` passed in 1,545 s with an empty HOME on a clean checkout of the release commit beside the release run; eight planted faults, two of them in the LPF and the flow settings |
| Hand-off: pin and bank plan, clock and reset plan, floorplan | met: `doc/pins.rst`, `doc/clocks.rst`, `doc/floorplan.rst` |
| What is seen at the ports and registers is specified wherever requests meet | met: interface specification, Where requests meet, each row with its scenario or reason; the held priority acknowledgement is not yet in the interface (review row S42, known issues) |

## Status

Figures name the commit or run that made them. Release 1.5 is commit `98fe5be`; later commits change documents, run records and tests only. The unit notes, `doc/verification.rst` and `runs/` have the detail.

Met:

- Interface specification, specification with derived budgets, and the review table: findings R1 to R11, cases S1 to S43 and the open engine's rows O1 to O9, each with its fix or the reason for none, and its test. S24 to S28, S29 to S36, S37 to S38 and S39 to S43 are reviews of the changes of releases 1.1, 1.2, 1.3 and 1.4, made from the documents and RTL after the RTL had landed; S24, S25, S31, S32, S37, S38, S39 and S43 are fixed (S38's hunted-unit rule replaced in release 1.5), S29 in part, and the others are open (known issues).
- The interface specification says, wherever two requests can meet on one address or resource, what is seen at the ports and registers or that the order is free: the same tag reused, one cache address from two exchanges or two ports, register writes in traffic, a port reset across a queued message, both ports on the SRAM and the output bus, and read completions (section Where requests meet). Each row names its scenario or the reason for none. It also gives the open of an exchange as a front end sees it, the hold of a block for a reused tag, the command named by every status, the start point of the status latency for every way an exchange ends, and what `BAD_ACCESS`, `FRAMES_BAD` and `ECC_COUNT` count.
- Pin plan of 292 pins on CABGA756 sites, every port with its site and I/O standard, checked against the Trellis database by `make check-pins`, which rejects four bad LPFs.
- Every path between two clocks of the synthesized netlist matches one of the rows of `flow/crossings.tsv`, with its synchronizer's structure (`make check-crossings`, in CI). The check rejects ten bad cases of its own, and a synchronizer removed by the mutation script is caught.
- Both protocol models run clean at the release commit (`make model`): link replay and credits, with a retrain that replays both channels, a hunt whose false unit every resend of the same frame can bring again and that ends at its channel's expected number, and a bound on replays without progress, and the context cache pipeline with the two-entry fill table, cut down to 3 contexts and 2 slots. `make model` also builds the link model with release 1.4's hunt rule, which must break the replay bound. Their counterexamples are directed tests. The link model's retrain and hunt rules were added after the RTL that they describe.
- Every unit is written at full width and size and passes its own testbench, each seen to fail on its planted faults.
- The top-level testbench passes 102 of the 107 full scenarios against the reference model at the release commit (`make test-top`, seed 1), and `smoke_mixed` in CI; `one_block_writes_cold`, `one_block_writes_cold_one_port`, `one_block_writes_cold_32`, `latency_open_burst_64` and `latency_open_burst_64_small` miss the 4 us bound (known issues). `latency_interleaved_mixed_12`, a full scenario added after the release commit, misses it too. `gap_window_stale_park`, `header_error_false_header` and `rx_byte_slip_long_writes` pass on seeds 1 to 6 (`make test-top-seeds`). The front-end model fails a run on any priority NAK before the first fault on its port.
- Rate runs at the release commit with the cache answering in 2 us (`make test-top-long`, seed 1): `rate_4k_contiguous` carries 494.9 MB/s into and 451.3 and 450.3 MB/s out of the ports; inbound meets in every rate run but `sram_corner`, counting command blocks with data frames; `r1_rate_128_fast_cache` meets (468.1 and 465.8 MB/s out). Each miss is in the known issues.
- Line coverage of the RTL by the smoke and full scenarios is 96.3 % at the release commit (`make test-top-coverage`), against 90 %; every folder of `rtl/` is above 90 % (the walker lowest, at 91.3 %).
- The four-state run of the whole design in Icarus (`make test-top-xcheck`) shows no unknown control output after either of two resets at the release commit; CI runs it with its planted unknown.
- `smoke_mixed` passes on the synthesized netlist of the release commit with Yosys's models of the ECP5 cells, and a copy with one LUT inverted fails it (`make test-netlist-smoke`, 56 minutes with synthesis beside the release run, not in CI).
- The whole design places and routes on the LFE5U-85F grade 8 at 98.4 % of its logic cells (82,327 after placement, 202 EBR) with the committed pin plan and floorplan and the release flow: in the release run (`runs/2026-12-26-release-1-5`) all four seeds meet every clock, the core at 95.02, 100.80, 98.53 and 101.65 MHz against 90.
- The routed-delay sign-off (`make signoff`, OpenSTA over each seed's routed SDF) finds hold met on every clock of every seed, at 0.263 ns or more, and setup met with the routed delays (the least, seed 1's core, 0.587 ns); every external interface's budget keeps a positive margin (I/O timing note).
- Whole-design synthesis and packing complete in CI. `.ci/run` on a clean checkout of the release commit with an empty HOME passed in 1,545 s, beside the release run's other jobs.
- All eight planted faults of `tests/mutations.tsv` are caught (two are listed as equivalent, with the reason), one in the constraints, one in the flow settings and one a synchronizer removed by the `sync_bypass` operator and caught by the crossing check.
- Hand-off documents: the pin and bank plan (`doc/pins.rst`), the clock and reset plan with the full crossing list and its bounds (`doc/clocks.rst`), and the floorplan with its picture (`doc/floorplan.rst`).

Open: everything in the known-issues list below.

## Known issues

Missed targets, failing tests, parts not built and weaknesses found, each with its reason. Figures are from the release run at commit `98fe5be` (`make test-top-long`, seed 1, the cache answering in 2 us; every figure of that run equals release 1.4's at `32c8fbb`) unless another commit, run or seed list is named. Figures over seeds come from `make test-top-seeds`, which also draws the phases of the front-end and cache clocks from the seed.

| Issue | Reason |
|---|---|
| `ABORTED` responses to a burst of aborts leave up to 106 us after the abort request reaches the receiver (`one_block_writes_cold_one_port`, seed 1, measured with a temporary probe; 206 us before the priority acknowledgement was held), against the specification's 4 us. No scenario times aborts | the end engine takes one abort at a time, about 36 core cycles each when the context is read from the SRAM, so an abort behind more than about ten others misses the status target |
| `r1_rate_64` misses outbound: 381.5 and 401.5 MB/s per port against 450 (421.6 and 425.5 with the 100 to 300 ns cache of `r1_rate_64_fast_cache`, 443.2 and 444.3 at release 1.3), output bus 81.5 % against the specification's 99.9 %. Load: both ports writing and reading at once, exchanges of 16 commands of four scattered 64-byte blocks, writes in 2,048-byte frames, six reads offered to five writes on one queue as fast as credit allows, each tag used once, the cache answering in 2 us, measured from the eighth to the seventh eighth of each port's writes. Reads are offered faster than they are carried, so the reads open per port grow through the window. Inbound 489.8 and 488.7 MB/s counts the command blocks of both directions with the data frames | the four read slots against a round trip of 4.7 to 6.2 us under load, and the read scheduler, busy about 90 % of the window merging and fetching descriptors (port streams note, Round trip under load; profiles at release 1.1) |
| `rate_64_both_12_reads` misses outbound: 362.5 and 353.2 MB/s against 450 in the release run, 331.9 to 367.1 MB/s (port A) and 332.7 to 356.2 MB/s (port B) over seeds 1 to 6 at `35f4d00`, whose logic is the release's (309.5 to 353.7 and 312.7 to 343.8 over seeds 1 to 7 at release 1.3, 349.4 to 375.2 and 352.5 to 366.6 at release 1.2). Inbound 493.7 to 494.9 MB/s, of which data frames 398 MB/s in the release run; credit withheld at most 0.16 % of the window; output bus 86.9 %. Load: both ports, exchanges of four commands of 16 scattered 64-byte blocks, writes in 2,048-byte frames as fast as credit allows and in order, each port keeping 12 reads open, each on the next unused tag once the oldest has its response, their command blocks sent ahead of queued write frames, 2 us answer, window from the 20th to the 140th write (about 1.4 ms). With the 12 read tags reused as soon as each response is accepted (`rate_64_both_12_reads_reused`, seed 1 only) every read is answered and port A gives 338.6 MB/s out | the read scheduler: busy 93 % of the window at release 1.1, half of it waiting for descriptors, one request every 16.9 core cycles against 13.6 needed; the prefetch is dropped whenever a slot starts another exchange, and the sender waits for trailers about a quarter of the window. Release 1.3's parked frames and start queue lowered it; with the start bypass and the lane fill queue of this release it is back near release 1.2 on some seeds, not traced further |
| `r1_rate_128` misses outbound: 414.9 and 415.7 MB/s per port against 450 in the release run, 412.5 to 434.4 (port A) and 413.3 to 433.0 (port B) over seeds 1 to 6 at `35f4d00` (423.7 and 426.0 at release 1.3, 476.4 and 477.3 at release 1.2), inbound 495.3 MB/s; with the 100 to 300 ns cache of `r1_rate_128_fast_cache` it meets (468.1 and 465.8). Load: as `r1_rate_64` with 128-byte blocks | at release 1.3 the parked frames alone gave 431.2 and 433.5 MB/s and the start queue alone 430.3 and 429.6 (seed 1); the start bypass removed the start queue's share on seeds 1 and 2 in `make test-top-seeds`. The parked frames' share, and whether the passing limit or the fill table moved it in this release, were not traced |
| `rate_4k_contiguous` meets 450 MB/s out in the release run (451.3 and 450.3 MB/s) but on only one of six seeds at `35f4d00` (426.7 to 452.5 and 428.8 to 451.5 MB/s over seeds 1 to 6; five of six seeds met at release 1.3, 451.6 to 469.2); inbound 494.0 to 495.2 on every seed. Load: as `r1_rate_64` with 4 KB contiguous blocks and one read to a write, the cache answering in 2 us | the command unit's lane fill queue lowers it: the merge before it (`08affaa`) gives 432.8 to 467.1 MB/s over seeds 1 to 6, five of them meeting, and the merge of the queue (`e9a3c40`) gives on seeds 1 and 3 to 6 exactly the figures of the release. How the queue slows the read side of this load was not traced |
| One-block writes to contexts not on chip miss 4 us: with 560 one-block writes (64 to 128 bytes) opened a port, then data for the first 64 of each port sent back to back, one frame each, so that their contexts and lists come back from the SRAM, responses leave up to 9.87 and 9.76 us after the last byte (`one_block_writes_opened_ahead`; 9.50 to 10.30 and 9.67 to 10.22 us over seeds 1 to 6 at `35f4d00`; 23.32 and 22.45 us at release 1.3). `one_block_writes_cold`, with 513 opened a port, gives 9.92 and 10.27 us in `make test-top` (9.67 to 10.37 and 9.34 to 10.12 over seeds 1 to 6), `one_block_writes_cold_one_port` 9.23 us on port A alone (8.94 to 9.69), and `one_block_writes_cold_32`, with 32 frames a batch, 5.60 and 6.19 us (5.29 to 5.79 and 5.48 to 6.00) | a miss parks in a fill table of two entries, so both ports' fills are in flight while hits go on, and the chunk reader takes the next read while the last chunk waits (context cache note). A port's frame takes about 36.6 core cycles against 22.3 of link time on average, and the frames of a batch queue. Meeting the bound needs a frame to cost at most about 25.6 cycles. Each of a port's two walkers has a map parked for its chunk read about 79 % of the window and takes no other map meanwhile, and this paces the frames. A write stream that reads the next frame's context ahead was built and left the interval at 36.3 cycles (port streams note, One-block writes). A shorter chunk read or a second parked map per walker is needed, and neither is built. The SRAM carries 54 % of its item rate in this run. The scenario does not check at the pins that each frame misses, and 513 opens leave a margin of two contexts |
| One-block writes to contexts opened ahead beside long lists miss 4 us by far: in `one_block_writes_opened_ahead_lists` (on each port 560 one-block writes of 64 to 128 bytes and six writes of 64 commands of four 64-byte blocks opened with their data held, then four batches a port of 64 of them, one frame each, shuffled in windows of 16 and sent back to back, each batch once the one before is answered) responses leave up to 19.80 to 20.87 us after the last byte over seeds 1 to 3, and 213 to 226 of each port's 256 responses are late. Responses of 26.3 to 29.4 us have been reported for this load from runs that are not in the repository; the scenario does not reach them, and which part of that input makes the difference was not found | as for `one_block_writes_opened_ahead` above: the walkers' chunk reads pace these frames, about 0.5 us a frame against 0.25 us of link time; not built |
| `read_scattered_64` reaches 434.9 MB/s per port against 450 (64 read exchanges a port of 64 scattered 64-byte blocks, no writes, 2 us answer); the streams testbench's late-trailer run gives 5.03 bytes a cycle against 6.0 (listed miss) | the read sender waits about four cycles for each block's trailer and is idle for want of a complete slot; an 8-beat send queue (`03239b1`) reached 449.2 MB/s at release 1.0's RTL but cut `r1_rate_128` and was taken out |
| One-block exchanges miss line rate and the status bound when offered at 3.92 M/s a port, in either order of command blocks and data frames. Load: both ports, one 64-byte block an exchange, a write in one data frame, the cache answering in 2 us, each port's tags 0 to 1,599 used once in order, measured over exchanges 700 to 1,500 of each port (release run, seed 1). With each write's command block followed at once by its data frame: writes alone (`one_block_writes_3_92`) complete at 3.170 and 3.194 M/s a port against 3.712, with responses up to 15.67 and 15.72 us after the last byte; writes and reads in turn (`one_block_mixed_3_92`) at 2.475 and 2.436 M/s against 3.846, with responses up to 26.2 and 22.4 us. With each command block sent as its exchange is issued, up to 64 writes ahead of their data frames, and the frames shuffled in windows of 16: writes alone (`one_block_writes_3_92_ahead`) at 2.961 and 2.899 M/s, responses up to 14.8 and 15.4 us, credit withheld 21.3 and 22.7 % of the front end's link words; writes and reads in turn (`one_block_mixed_3_92_ahead`) at 1.869 and 1.875 M/s, responses up to 32.8 and 35.4 us, credit withheld 53.9 and 53.8 %. That run has about 64 writes waiting for data and the reads issued among them, about 128 exchanges open a port, which is harsher than 64 exchanges a port in all. `small_io_writes` and `small_io_rate` give 3.173/3.181 and 2.485/2.505 M/s, responses up to 15.72 and 26.2 us. Offered at 2.8 M/s a port both complete at that rate within 4 us (`small_io_writes_2_8` worst 3.86 and 2.14 us, `small_io_rate_2_8` 2.82 and 2.04 us). At release 1.3 the block-then-frame runs gave 3.113 to 3.217 M/s within 16.51 us and 2.275 to 2.401 M/s within 31.98 us over seeds 1 to 6. Over seeds 1 to 6 at `98fe5be`: writes 3.136 to 3.196 M/s within 16.56 us, mixed 2.393 to 2.538 M/s within 24.79 us, writes ahead 2.849 to 2.964 M/s within 15.60 (port A) and 16.45 us (port B), mixed ahead 1.792 to 1.878 M/s within 42.75 us; the release run's 14.8 and 15.4 us for writes ahead hold on seed 1 only, so 16.45 us is the figure of this miss | writes: a write takes about 28 core cycles against 23.4, because every open of a new tag writes a victim back and installs a context in the context unit, shared by both ports; reads: the read scheduler fetches one read's descriptor at a time, and the four slots carry at most 1.44 M one-block reads/s (review row S12). Profiles at release 1.1. Reads offered faster than carried pile up in the start queue, a start waits about 14,600 core cycles there, and by then its context and descriptor chunk have left the caches, so its context read takes about 25 cycles against 10 and its first descriptor 77 against 33 (port streams note, Start path). Traced over seeds 1 to 4 by running each commit's RTL under the testbench of `eee0a3d`: release 1.2 gives 3.160 to 3.229 M/s within 12.51 to 13.64 us for writes and 2.603 to 2.666 M/s within 19.29 to 20.27 us mixed. The parked frames (`08d55c2`) raised the writes' worst response to 15.42 to 16.18 us at an unchanged rate, because a frame of a pending tag that the front end once kept unsent now waits inside the adapter, where its wait counts (port streams note, Parked frames). The start queue (`278be85`) lowered the mixed rate to 2.231 to 2.349 M/s, and the fill table (`631a064`) won part of it back. The passing limit and the chained floor change none of these figures. Parking one frame at a time gave 12.88 to 14.00 us but lowered other figures, and is not built. With the command blocks sent ahead, the worst response over seeds 1 to 4 is 16.45 us (15.11 to 15.92 at release 1.2) |
| `sram_corner` misses 450 MB/s: 361.8 and 360.1 MB/s in and 309.9 and 303.9 MB/s out per port, at 80.0 M SRAM accesses/s (64.0 % of 125 M), so the specification's 125 M bound is not measured at the corner's full rate. Load: 4,096 open exchanges, context cache and lanes full, three reads of 16 blocks to every five 544-byte write frames, 2 us answer | the write stream takes a frame's header only after the previous frame's data has left its buffer, so no map exists to fetch a chunk for while a miss is served, and every 544-byte frame waits a context fill and a whole chunk miss; the reads follow the write rate and the slots wait for answers |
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
| 64 writes a port opened together, each of one to three commands with blocks of 64 to 400 bytes, their frames of 160 to 256 bytes interleaved over all 64 in windows of 16, give responses up to 1.35 us on port A (data taken at random) and 4.82 us on port B (newest first) after the last byte in `make test-top` (`latency_open_burst_64`; 7.51 and 8.72 us at release 1.3). Over seeds 1 to 6 at `35f4d00` port B misses on seeds 1 to 3 (4.82, 4.95 and 4.57 us) and both ports meet on seeds 4 to 6. With 64-byte blocks only, one command of one to three blocks and frames of 64 to 128 bytes (`latency_open_burst_64_small`, a scenario of this release) responses leave up to 5.67 and 6.92 us, and every seed of 1 to 6 misses; with 32 writes a port (`latency_open_burst_32_small`) every seed meets (2.30 and 3.13 us on seed 1). Bursts of more than 32 command blocks, or of blocks filling the 512-beat queue, hold the frames behind them in the same way | the command unit checks a small block in about 14 core cycles while the link can deliver one every 10 in a burst, so the last blocks of a burst are checked about 3 us after they arrive, and a parked frame also waits for every block and parked frame queued between its own block and itself. The lane fill queue (command unit note, Lane fill queue) took the check from about 19 cycles a block. Letting the parser take the next block while the current one commits, and releasing a parked frame as soon as its own block is checked, were not built |
| A small write frame parked behind its block waits for long frames of other tags that entered the write stream before its block was checked: in `latency_interleaved_mixed_12` (rounds of twelve exchanges started together on both ports, reads and writes of one to eight commands, blocks of 64 to 1,024 bytes, write frames of 4 to 2,048 bytes, every third exchange a one-frame write, data frames shuffled in windows of 16, the cache answering in 0.2 to 2 us) responses leave up to 5.73 and 2.96 us after the last byte on seed 1, and one to six a seed miss 4 us on every seed of 1 to 6 (worst 6.72 us, seed 5 port B). For example on seed 2 port B a 164-byte frame's last byte reaches the pins at 1,026.87 us, a 1,824-byte frame of another tag enters the write stream at 1,027.07 us, the small frame's block is checked at 1,027.20 us, and the small frame enters at 1,030.72 us | the write stream's header and data entries take one frame at a time and change hands only at a frame's end, and a frame from the link holds them while it arrives cut-through at link rate, so a parked frame whose block has been checked waits up to a 2,048-byte frame's link time for each frame that started ahead of it (port streams note, Parked frames). Letting a checked parked frame in between, or starting a long frame only once enough of it has arrived to run at core speed, was not built |
| The dispatch's table of each tag's newest block or parked frame counts in 7-bit block numbers, so a data frame can be parked for an unrelated block that took a number 128 or more blocks after its own tag's last entry | the wait is bounded by that block's open, or by a stalled queue's stall; no scenario reaches it |
| A block that reuses a tag waits in the command unit until the tag's close is done, about 5 us after 32 responses acknowledged in one H1; its own data frame is parked and other exchanges' frames pass it, but the blocks queued behind the held block, and frames parked behind those blocks, wait as long (review row S29, partly fixed) | the command unit checks one block at a time |
| A data frame that would pass a parked frame by 16 or more frames waits in the dispatch's front register, and the link's frames behind it wait with it, until the parked frame enters the write stream. While a parked frame that follows a parked frame of its tag waits, the count starts from an older frame, so the wait can be longer. How often this happens in the top-level scenarios was not measured; with the passing limit alone, before the lane fill queue, `latency_open_burst_64` gave 7.51 and 8.44 us against 7.51 and 8.72 us at release 1.3. Intake numbers are kept modulo 256, so chained frames waiting without a break while more than 240 data frames are parked and leave would let a frame pass unchecked; no scenario comes near that | the tracker has one fragment slot per link position of the gap rule's window, and a frame 16 positions ahead of one it has not seen would find its slot held by a newer fragment (port streams note, Parked frames) |
| A `GAP` proved at a link position whose frame never reaches the tracker (dropped or failed by the write stream's context stage) is reported at the next frame that takes the same slot, up to 16 positions later, or at a late frame of its own exchange, not at the proving frame. A fragment whose slot no tracker frame takes for 128 positions can be taken as in time by a late frame of its exchange, because the tracker keeps positions modulo 256 | frames dropped before the tracker pass it no verdict; the outcome is otherwise exact (block CRC units note, Exchange table, fragments and the gap rule) |
| A retrain of the adapter while the front end stays `ACTIVE` discards the front end's units received in `TRAIN` without a NAK (review row S40, found by reading; a scratch link case did not show a frame waiting for the replay timer) | the adapter trains with `LOCKED` while its receiver is aligned, so the front end does not retrain and has no replay of its own; asking for both replays in the first unit after every return to `ACTIVE` was not built |
| A priority NAK asked for at a header error is repeated every 32.8 us until an abort arrives, 10 priority NAKs in 300 us of quiet link after one header error in a scratch scenario (review row S41) | a repeat that finds nothing to replay is allowed by the interface; letting it lapse was not built |
| The interface does not yet say that the adapter holds the priority acknowledgement while its priority store holds more than 253 words, about 12.8 us for a full window of aborts of cold contexts by our reading (review row S42) | the held acknowledgement came with this release's mend of the priority NAKs; the interface text and the longest hold were not written |
| In `peer_retrain_cut_responses` the responses due while the front end retrains after cutting a frame leave up to 9.65 us after their last byte (port B out of `ACTIVE` 4.68 to 4.88 us over seeds 1 to 6). The scenario allows the 4 us plus the 8.4 us retrain bound of the verification note's link outages, because the interface gives status no allowance for a retrain, so against 4 us alone it misses | a response waits for the retrain and the replay; whether the specification's 4 us should hold across a front end's retrain is not stated |
| `make test-top-seeds` tables a run as broken when its comparison lists fewer problems than it counts, as `latency_open_burst_64_small` does on seeds 4 and 6 with more than 20 late responses | the comparison prints at most 20 problems, and the table takes an unlisted problem as one that may not be a target miss |
| A late abort of a tag's previous exchange, for example one replayed after a priority NAK behind the block that reuses the tag, can end the new exchange `ABORTED`; the open waits only for the abort held in the abort register (review row S30, serious) | the interface does not forbid a reuse while an abort is unacknowledged; neither that rule nor taking acknowledged aborts before a later open was built |
| Review rows S33 to S36 (minor, open): every frame failed at classification is probed and the probes stall classification, about 3.3 us for repeated failures of one exchange by reading; a `write_fail` from classification can overtake an earlier frame's failure still in the tracker, so the exchange ends `COUNT_MISMATCH` instead of, say, `OVERLAP`; an abort for a tag whose block waits in the queue (up to about 12 us) is dropped with up to three of its 4 us resends; a bad block that reuses a tag still waits out the 96-cycle hold | found by reading after the RTL landed (design review, rows S29 to S36); no test reaches them |
| After a front end cuts a frame by retraining, the link case `peer_retrain_cut` meets its retrain limits on seeds 1 to 12 (review row S38, fixed in release 1.4 by a replay of both channels once the peer is seen `ACTIVE`), but with 0.69 us in hand on the priority limit of 13.7 us on seed 10 (the same figures with the receiver of `98fe5be`). There the adapter's receiver took a false header of 825 words from the cut frame's tail, outside a hunt, saw the peer's `LOCKED` only inside that body, and returned to `ACTIVE` 4.1 us after the peer. Only seeds 1 to 12 were run | outside a hunt the receiver takes any length that passes the header check; checking the length and number there as while hunting was not tried |
| The receiver finds a lost word boundary 4.4 to 32.6 us after a slip in the link case `realign` (4.4 to 12.3 us at release 1.4), and 31.8 to 35.1 us after it under back-to-back long frames (`realign_under_load`, seeds 1 to 6), because a hunt may now run for 3,072 words (24.6 us at full load) before the boundary is taken as lost. A second error within one hunt, such as a damaged first frame of the replay, can pass that limit and cost a scan. A hunted unit that the receiver writes or takes in (its false number the expected one by chance, about one in 4,096) is not watched for the replay's header, and neither is the hunted unit's CRC word, so a replay whose first header falls there waits for the 32.8 us NAK repeat. A payload hunted through after a header error still retrains the transmitter once if it holds a whole 64-byte training sequence, and eight `IDLE`-valued payload words each followed by another word still cost a 25.6 us scan; while hunting, a peer that sends only `IDLE` is taken as ready only at its next unit. Only one-byte slips are simulated | the limit covers the longest hunt that an intact boundary can give before the replay's first frame passes its frame CRC, two units of each side and both pipelines (link layer note, Word boundary), so detection is slower than with the old count, which restarted at false headers and never ended under resends; inside a hunt the receiver cannot tell payload from fill or training words, and these are the limits of the rules it uses there. Two- and three-byte slips were checked by reading only |
| The early last-flag cases of `write_fail_status_held_early` and `write_fail_status_after_stop` pass on release 1.1 too, so they guard the rule without having caught a fault | no input we tried made an early last flag meet the held status on that RTL |
| A frame that ends at the exchange byte count without the last flag is answered `COUNT_MISMATCH` by the adapter and `GOOD` by the reference model | the interface does not say which is right; no committed scenario sends such a frame |
| The reference model starts the gap rule's 16 frames at an exchange's frame with the last flag, and the adapter at every frame it holds beyond the covered count, as the interface specification states (Data frame). They can disagree on orders in which a frame is held for more than 16 frames, which the interface's window of 16 does not allow. Both count every good data frame of the port, in link order | the model was not changed, and no scratch runs near the boundary were made after the change to link positions; the committed scenarios keep away from the boundary |
| A command block is held for a reused tag until its verdict and 96 core cycles after the last acknowledgement; the 6 cycles above 1 us rest on a lag of 1 to 4 cycles seen in one run, and no scenario sends an acknowledgement exactly 1 us after the block | the H1 carrying an acknowledgement is trusted only once its unit has checked, so an acknowledgement in the block's own frame reaches the command unit just after the block's verdict |
| An open now waits while an abort or expiry of its own tag is held for the end engine, with no bound of its own; an abort that arrives in the cycle or two between an open's timer write and its record is dropped as before the open; a held `read_done` or `read_fail` of a tag's old read could in principle reach the reopened tag if the end engine were stalled longer than a response, its acknowledgement and the reopen take | judged rare or bounded by reading; not tested |
| The command-unit testbench's check that a timeout falls within 16 to 50 us is tighter than the note's expiry window for acts that wait a sweep lap; `test_timeout` was widened by one lap for each blocked check, and the two newest cases run last so that their phase does not move it | the bound depends on the activity pattern; a tighter derivation was not made |
| The streams check that a tracker verdict holds still until it is taken was seen to fail once on release 1.1's write stream, and has no permanent planted copy | the other stream checks showed no harm from the overwritten verdict beyond the check itself |
| After failing a read, the adapter can send three or four more of its data frames, which the comparator accepts | the interface names "a frame that was already moving"; whether several frames are that was not followed through |
| The design takes 82,327 logic cells of 83,640 (98.4 %) and 202 of 208 EBR after placement at the release; the requirements estimate 48,000 LUTs and 146 EBR | every unit but the context unit is above its estimate (table in the microarchitecture note). Release 1.4's mends took the synthesized design above the device (83,962 cells at `8f9e02a`) until savings in the read stream, the tracker and the read CRC generator brought it back, so a mend that needs more than a few hundred cells must first find them; the routing took 39 to 51 minutes a seed in this release's run |
| The core has little in hand: the committed seed 1 reaches 95.02 MHz (6 % above 90, 0.587 ns of setup slack in the sign-off), and release 1.4's run gave 91.54 MHz on seed 4 | the core's worst path on seed 1 runs from port B's command unit scan table read into its response queue's block RAM (10.52 ns, 8 levels); the walker path that failed release 1.3's seeds 3 and 4 was restaged and is not among the worst. rx_b, at 128.16 MHz on seed 3 of release 1.4, reaches 143.43 MHz or more in this run without a change to its paths in the receive aligner's pair history and length compare |
| Out of context, units short of a third above their clock (120 MHz for the core units, 167 for the link clocks), seeds 1/2, at release 1.4 except where named: port streams 118.0/117.0 MHz at `9b8adbe`, command unit 120.79/118.99, walker port 114.71/112.32, context unit core clock 133.35/130.94 (met), link rx 192.3/187.5, tx 185.2/186.9 and core side 181.6/180.8 at `46ebbc0` (met), tracker 126.0/136.8 and read CRC 133.6/130.7 (met) | the port streams' worst paths run through the write stream's staging, count queue and walker queue; the command unit's seed-2 path runs from the parser's `tag` into the first-chunk table's write enable; the walker's from its late check through the loop's decisions into a loop register, about 77 % routing |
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
