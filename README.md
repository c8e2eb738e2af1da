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

It runs, in order and failing on any step that fails or can't run: the tool check, lint of the whole RTL, the pin check against the Trellis database and its bad-input cases, the reference model's tests, every unit's testbench, the I/O ring tests, the top-level smoke scenario against the reference model, synthesis and packing of the whole design for the device, and the planted-fault check (`scripts/run_tests.sh` lists the steps).

Outside CI:

| Command | What it does |
|---|---|
| `make model` | both Murphi models (link replay and credits; context cache pipeline) |
| `make test-top` | every top-level scenario |
| `make test-top-long` | the rate runs |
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
- The top-level testbench passes `smoke_mixed` (CI) against the reference model, at the pins, with both ports, drifting clocks, stalls, replays and errors, and 27 of the 28 scenarios of `make test-top` (commit 5515fde, with the R11 scenario as amended in 4ada747), among them the review findings R2, R3 (latency under 4 us), R4, R5, R7, R8 (idle port) and R11 (2,048 status records out 54.3 us after the clock stops, against 100 us).
- Whole-design synthesis and packing for the device complete; `make test` runs them in CI (a dry run of `.ci/run` on a clean clone with an empty HOME took 13.4 minutes, commit 4ada747).
- The whole design places and routes on the LFE5U-85F grade 8 with the committed pin plan, and its bitstream packs (`runs/2026-12-21-first-full`, seeds 1 to 3); timing is not closed.
- All seven planted faults of `tests/mutations.tsv` are caught (two are listed as equivalent, with the reason).
- Out of context on grade 8, at a third above their clocks: link rx 181.9, tx 184.2 and core side 178.3 MHz (167/167/120 wanted), context unit 125.4 MHz and SRAM controller 182.6 MHz, write tracker 129.8 MHz, read CRC 134.4 MHz, command unit 125.7 and 121.9 MHz (seeds 1 and 2, with the pipelined open engine), back-end 143.1/183.5/197.8 MHz (core/beo/bei), register unit 151.5 MHz.

Open: everything in the known-issues list below.

## Known issues

| Issue | Reason |
|---|---|
| The design fills about 97 % of the device's logic cells (about 80,800 of 83,640 after synthesis, against the requirements' estimate of 48,000 LUTs), so the full-size run is congested and timing far from closed | every unit came out larger than its estimate; the walker lanes were restructured from 60,000 to about 23,000 logic cells, and large distributed RAMs moved to block RAM, but the port streams (about 15,000 cells, a unit the estimate does not list), the trackers and the walkers' small tables remain large |
| The first full-size run (`runs/2026-12-21-first-full`, exploratory, commit b470d48) places and routes with the committed pins and the bitstream packs, but at 99.6 % of the logic cells, and the core reaches 61 to 66 MHz against 90; rx_a, rx_b, tx_a and sram miss by 2 to 18 % on some seeds | congestion (most of each worst path is routing) and port-reset and handshake paths that cross units combinationally; the record lists the fixes that follow |
| Port streams time at 90.9 MHz out of context, short of the 120 MHz goal | the read stream's slot choice and the realignment buffer need further register stages |
| Walker port times at 96.3 MHz out of context, short of the 120 MHz goal, with a 10 % rate margin | the SEC-DED syndrome and error gating feed a queue enable in the walk loop; the loop is shared by two lanes |
| Top-level scenario `gap_frames` fails: a gap that starts exactly on a block boundary names the previous command | the tracker does not know command boundaries; a descriptor bit for "last block of its command" passed through the walker would settle it |
| Read rate with scattered 64-byte blocks is 2.53 Gb/s in the streams' own testbench, against 3.6 | each 1,024-byte slot holds one read request, so four slots of 64-byte reads can't cover the cache latency; more, smaller slots need a wider tag or shorter addresses |
| Back-to-back one-block exchanges on one port take about 43 core cycles each for writes and 52 for reads at the top level (`one_block_exchanges`, run by name), against 23.4 for the fastest one-block rate, and about 91 for both at commit 0c6d0d1 | the command unit takes 9 cycles from a block's first beat to its verdict in its own testbench (22 per write with the data frame's 13-cycle gap); at the top level a write also waits about 8 cycles for the tracker to take its open and 8 for the lane to take its fill, and a read about 21 for the read stream to take `read_start` |
| One-block reads and writes mixed so that both links are full need about 103 core cycles per us of 90 on a port | the port streams hold a data frame's beats until the verdict of the block ahead of it, so each write's data frame, the next block and the open run in series; letting the beats pass and holding only the frame's context read would bring the command unit to about 72 cycles per us |
| The context unit's one request per two cycles is about 97 % used by one-block reads and writes that fill both links on both ports | arithmetic only; the open already uses one request instead of two (``ctx_open`` is no longer driven by the command unit) |
| The interface specification still says a reused tag is held at most 1 us, and does not say that `RESOURCE` can be returned while the other port's block in flight holds one chunk | the command unit now holds such a block while any acknowledgement waits or is being closed (up to about 5 us for a batch of 32), and takes one chunk of a block ahead of its verdict |
| In `one_block_exchanges` the last closes finish more than 25 us after the last response (`POOL_FREE` 2 chunks short when read then), so the scenario waits 100 us before reading the registers | not found; possibly lane drops waiting behind the lanes' chunk loads |
| `one_block_exchanges` reads `ECC_COUNT` as about 3,000 uncorrectable errors | about a third of the lists find their lane busy (a drop or a chunk load) for the 15 cycles the command unit waits, go to the SRAM only, and the walker's chunk read counts the unwritten descriptor items past the chunk's count as uncorrectable |
| SRAM load at the worst corner is 122.3 M of 125 M accesses/s (97.8 %) on arithmetic | two-word descriptors and two-item contexts bring it within the SRAM, with little margin; not measured |
| Back-end output bus at 64-byte blocks on all four streams is 99.9 % loaded on arithmetic (R1) | bus and port figures are both external; the rate runs are not yet run |
| Rate runs R1 (`r1_rate_64`, `r1_rate_128`) and R6 (`r6_short_reversed`) are not run | they are long runs outside CI, not yet attempted |
| An aborted read's response does not name its last bulk frame | the read stream does not report the sequence number of the last frame sent for a stopped exchange |
| The context cache keeps no SEC-DED on chip | decoding on the response path did not fit 120 MHz; an upset in a cached item is not detected |
| A read response whose tag bytes have a parity error can't be routed and its read waits for ever | there is no read timeout |
| A stop of the cache chip's clock (bei domain) is not detected | no watchdog on the input bus clock |
| Pin timing is budgeted on paper with assumed figures; no crossing is bounded in a routed design; hold is not reported by nextpnr for ECP5 | nextpnr times each clock alone |
| Line coverage of the RTL by the testbench is not measured, and the four-state reset run in Icarus does not build | Icarus 13 rejects named struct assignment patterns used in several units |
| Only one seed was used for each unit's out-of-context timing | time |
| The grade-7 image is not started | the grade-8 image is not closed |
