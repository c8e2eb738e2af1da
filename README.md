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

Figures below come from commit `see the run records and unit notes` as named in each note.

Met:

- Interface, specification and review table; pin plan of 292 pins checked against the Trellis database.
- Both protocol models run clean (link: 1.85 M states in 74 s; context pipeline, cut down: 0.95 M states in about 2 minutes).
- Every unit is written at full width and size and passes its own testbench.
- Out of context on grade 8, at a third above their clocks: link rx 174 and tx 176 MHz (167 wanted), context unit 127.3 MHz and SRAM controller 182.6 MHz, write tracker 128.9 MHz, read CRC 134.4 MHz, command unit 121.4 MHz, back-end 144.8/179.9/190.6 MHz (core/beo/bei).

Open: see the known issues below.

## Known issues

| Issue | Reason |
|---|---|
| Top-level testbench does not yet pass `smoke_mixed`, and the full scenario list has not been run on the design | integration of the units is in progress |
| Port streams time at 103.9 MHz out of context, short of the 120 MHz goal (the 90 MHz clock is met) | paths from the link's verdict and ready into the stream and the realignment buffer need another register stage |
| Read rate with scattered 64-byte blocks is 2.53 Gb/s in the streams' own testbench, against 3.6 | each 1,024-byte slot holds one read request, so four slots of 64-byte reads can't cover the cache latency; more, smaller slots need a wider tag or shorter addresses |
| SRAM load at the worst corner is 122.3 M of 125 M accesses/s (97.8 %) on arithmetic | two-word descriptors and two-item contexts bring it within the SRAM but with little margin; not yet measured |
| Back-end output bus at 64-byte blocks on all four streams is 99.9 % loaded on arithmetic (R1) | bus and port figures are both external; rate run not yet built |
| Rate runs (R1, R6) and the abort run (R11) at the top level not yet run | top-level testbench not yet passing |
| An aborted read's response does not name its last bulk frame | the read stream does not report the sequence number of the last frame it sent for a stopped exchange |
| The context cache holds no SEC-DED on chip | decoding on the response path did not fit 120 MHz; an upset in a cached item is not detected |
| A reset of the bei domain alone (cache chip clock stopping) is not detected | no watchdog on the input bus clock |
| Pin timing is budgeted on paper with assumed figures, and no crossing is yet bounded in a routed design | nextpnr times each clock alone |
| The grade-7 image is not started | the grade-8 image is not closed yet |
