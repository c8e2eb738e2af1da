Synthesis and place-and-route flow
==================================

The flow takes every SystemVerilog file under ``rtl/`` to a bitstream for the
LFE5U-85F in CABGA756 at speed grade 8. Packages go first (``rtl/pkg`` and then
any other ``*_pkg.sv``), and the top module is ``adapter_top``. The simulation
models under ``sim/`` are never synthesized. yosys elaborates the design with
``read_slang`` and maps it with ``synth_ecp5``, and nextpnr packs, places and
routes it. Every build product goes to ``build/flow/``.

Targets
-------

============================== ============================================================
Target                         What it does
============================== ============================================================
``make lint``                  Verilator ``--lint-only -Wall`` on the whole RTL
``make synth``                 yosys, then the utilization summary
``make synth-pack``            synthesis, then nextpnr ``--pack-only`` (run in CI)
``make pnr SEED=n``            place and route with one seed, then ``ecppack``
``make pnr-seeds SEEDS="..."`` several seeds in parallel, ``FLOW_JOBS`` at a time
``make record RUN_NAME=x``     run record of the seeds in ``SEEDS`` under ``runs/``
``make check-flow``            the flow settings against the plan
``make signoff-seed-n``        hold, setup, crossings and I/O figures of seed n, routed delays
``make signoff SEEDS="..."``   the same for several seeds
``make test-signoff``          the sign-off checks on a small design and on planted faults
``make io-timing-doc SEED=n``  the generated tables of the I/O timing note, from seed n
``make flow-full``             check-flow, synth-pack, the crossing check, every seed, its sign-off
                               and routed crossing check, and the record
============================== ============================================================

Each seed has its own folder, ``build/flow/seed<n>/``, with the nextpnr log,
``report.json``, the routed design and its delays (``routed.json``,
``routed.sdf``), the text configuration, the bitstream and the sign-off results
in ``signoff/``.
nextpnr is single-threaded, so ``pnr-seeds`` runs ``FLOW_JOBS`` seeds side by
side (one per seed unless set).

Settings
--------

The settings are fixed by the plan, set once in ``mk/flow.mk`` and in
``flow/synth.tcl``, and arranged by stage.

=============== ==================================================
Stage           Setting
=============== ==================================================
synthesis       ``synth_ecp5 -nowidelut -top adapter_top``
device          ``--85k --package CABGA756 --speed 8``
constraints     ``--lpf constraints/adapter.lpf``, nothing else
placement       ``--placer static``, seed from ``SEED``
floorplan       ``--pre-place flow/floorplan.py``
=============== ==================================================

``-nowidelut`` keeps every LUT a LUT4, so the LUT counts compare directly with
the budget. The release flow never adds ``--timing-allow-fail``,
``--lpf-allow-unconstrained``, ``--freq``, ``--out-of-context`` or
``--force``.

``make check-flow`` reads the commands that make would run (``make -n``) and
the synthesis script, and fails if any of these differs from the plan. It then
checks itself on a copy of the flow with speed grade 6, which must be
rejected. The grade-7 release will change the speed grade here and in the
check together.

Stages by content
-----------------

Synthesis, packing, each seed's place and route and ``ecppack`` run through
``scripts/staged.py``. A stage is redone only when the content of its inputs
or its command has changed. The yosys and nextpnr versions are written to
files among the inputs, so a tool update redoes the stages as well. A stage
that fails leaves no stamp and is run again next time.

Lint
----

Lint reads the vendor primitives from the black-box declarations that come
with yosys rather than from the simulation models, because those match what
synthesis maps. Each unit keeps its own waivers in ``.vlt`` files in its folder,
and the flow adds only ``flow/lint.vlt``, which silences the vendor
declarations. Any warning that is not waived fails the target.

Until ``rtl/top/adapter_top.sv`` exists, lint checks each unit's top module
alone, taking the modules from the units table of the microarchitecture note,
and lists the units that have no module yet. Once the file exists, lint runs
on ``adapter_top`` alone and fails if the file does not declare it. Before
every run, ``lint-plant`` checks that a scratch unit with a width mismatch
(``tests/cases/flow/lint_width.sv``) is rejected with a ``WIDTH`` warning.

Timing
------

The target of each clock domain is in ``flow/clocks.tsv``, with the net that
carries it. After routing, ``scripts/flow_summary.py`` matches every domain
to the clock that nextpnr reports and fails the run if a domain has no clock,
if its achieved frequency is below the target, or if the frequency that
nextpnr derived from the PLL settings and the LPF is below the target.

nextpnr 0.11.1 finishes routing even when a clock fails. It then writes the
report, the routed design and the configuration, prints an ``ERROR`` line and
exits with status 1, so ``make pnr`` stops before ``ecppack``. ``EXPLORE=1``
adds ``--timing-allow-fail`` for a first exploratory run, which then also
packs a bitstream. Its results go to ``build/flow/seed<n>-explore/``, its
failures are printed but do not fail make, and its record says that it was
exploratory. No release result may come from such a run.

Floorplan
---------

Port A's pins are on the left edge and port B's on the right, and each port's
logic talks to the other only through the context unit, the back-end and the
registers. ``flow/floorplan.py`` therefore keeps each port's logic (its phy,
link, command unit, walker, trackers and port streams) in its own region:
columns 0 to 72 for port A and 54 to 126 for port B, full height, with an
overlap in the middle where the shared units are placed freely. nextpnr runs
it before placement (``--pre-place``), and it fails if either region matches
no cell. ``make check-flow`` fails if the option is missing.

In the second full-size run (``runs/2026-12-21-second-full``) the same
netlist and seed placed with 10 % less estimated wire with the regions than
without, and only the floorplanned seed finished routing, in 43 minutes; the
seeds without regions were still far from a legal route after 52 and 60
minutes. The record's picture shows the split. In the third run
(``runs/2026-12-21-third-full``), the first of the release flow, seeds 1 and 3
met every clock with the floorplan. The fourth run (``runs/2026-12-21-fourth-full``)
put the core's worst path into the back-end's read slots, which sit between the
regions. After that path was registered, every seed of the fifth run
(``runs/2026-12-21-fifth-full``, 95.7 % of the logic cells) met every clock, the
core at 94.9 to 100.1 MHz, and each seed placed and routed in 47 to 63 minutes with four
seeds side by side.

A first grade-7 run (``runs/2026-12-21-grade7-explore``) took the fifth run's
netlist with ``--speed 7`` and ``--timing-allow-fail`` on two seeds. Only the
core missed, at 87.3 and 81.4 MHz against 90.

The walkers' block RAMs and the context unit are not placed by hand. The
device's EBR rows span its whole width, so each region holds enough of them.

Sign-off with routed delays
---------------------------

nextpnr 0.11.1 times each clock alone and has no hold analysis for ECP5. Each
seed's routing therefore writes its delays as SDF (``--sdf``), and
``make signoff-seed-n`` times the routed seed again with OpenSTA. ``flow-full``
runs it on every seed after routing, and the run record takes the worst hold
and setup slack of each clock from it. The check fails if any step fails or
cannot run.

The steps are these:

1. ``scripts/signoff/prepare.py`` reads ``routed.json`` and writes a flat
   Verilog netlist with the routed cell names, a Liberty library of the cells
   it holds, the clocks, a copy of the SDF that OpenSTA can read and the list of
   crossing paths.
2. OpenSTA reads them (``scripts/signoff/signoff.tcl``) and reports the
   annotation, the paths it cannot time, every endpoint's hold and setup slack
   and each crossing path.
3. ``scripts/signoff/report.py`` writes the tables below and fails on any gap,
   and ``scripts/signoff/io_timing.py`` writes the I/O figures.

Results go to ``build/flow/seed<n>/signoff/``, or to ``$(SIGNOFF_OUT)/seed<n>``
when that is set, for a run folder that must not be written.

======================== ================================================================
File                     Contents
======================== ================================================================
``summary.txt``          worst hold and setup slack per clock, with nextpnr's own figure
``hold.tsv``             per clock: endpoints, hold violations, worst slack and its path
``crossings.tsv``        every path between two clocks, with its routed delays
``clock_insertion.tsv``  clock insertion of each cell on a crossing
``io.rst``, ``io.json``  routed I/O figures and budgets of each external interface
``hold_worst.txt``       the worst hold path of each clock, clock paths expanded
``setup_worst.txt``      the worst setup path of each clock, clock paths expanded
======================== ================================================================

Clocks
~~~~~~

Every clock is defined at its real source, found by tracing the clock net of
each domain in ``flow/clocks.tsv`` back through the global buffer:

- a PLL output, with the frequency and phase that its parameters give from the
  reference frequency in the LPF;
- a clock pin, with its LPF frequency (the forwarded receive clocks and
  bei_clk);
- a CLKDIVF output, as a clock generated from its edge clock and divided by its
  ``DIV``.

A clock that is not a domain of the table is named after its source pin. These
are the forwarded SRAM and back-end clocks, which clock only their ODDRX1F
cells, and the edge clocks, which are the masters of the dividers. Every clock
is propagated, so each register sees the routed delay of its own clock path. Outputs of one PLL keep their phase
relation and are timed together. Every other pair of clocks is asynchronous for
the hold and setup check. A divider starts in any phase of its edge clock, so
its output is asynchronous to the other outputs of the same PLL.

Library
~~~~~~~

The library is written for each design from ``scripts/signoff/fabric.py``. It
holds the arcs and checks that nextpnr writes for each cell type, and each cell
of the netlist takes a variant with the arcs of its connected pins alone, so
that an arc to an open pin is never counted as missing. A variant also carries
the clock edge of each clock pin that the cell inverts (``CLKMUX``,
``CLKIMUX``, ``WCKMUX``, ``CLKAMUX`` and the like). Every delay and check in the
library is 500 ns, so an arc that the SDF does not annotate stands out in any
path through it, and the annotation report counts it.

========================================== ==============================================
Cell type                                  Arcs and checks
========================================== ==============================================
TRELLIS_COMB                               LUT inputs to F and OFX, carry to FCO and F
TRELLIS_COMB in DPRAM mode                 read address to F, write port checks to WCK,
                                           WCK to F
TRELLIS_FF                                 CLK to Q, DI, M, CE and LSR checks
TRELLIS_RAMW                               write address and data through to the RAM
                                           cells
DP16KD                                     each port's clock to its outputs, and its
                                           inputs checked against that clock. At 36
                                           bits the write port also takes DIB and the
                                           read port also drives DOA
IOLOGIC, SIOLOGIC                          CLK to INFF, INDD and RXDATA, and the TXDATA,
                                           TSDATA, LSR, CE, DI and delay-control checks
DCCA, TRELLIS_ECLKBUF                      clock input to clock output
ECLKSYNCB                                  ECLKI to ECLKO, and STOP checked against ECLKI
CLKDIVF                                    CLKI to CDIVX, and RST and ALIGNWD checked
                                           against CLKI
TRELLIS_IO                                 pad to O, for the clock pins
EHXPLLL                                    none, its outputs are clock sources
========================================== ==============================================

A cell type that is not in this table fails the check. These arcs and checks have
no delay in nextpnr's SDF, and the check adds them in a second SDF
(``supplement.sdf``):

- The LUT RAM read from the write clock (WCK to F) takes the figure of the
  Trellis speed-8 timing database (``SDPRAME``), because it is a real path into
  the read side of every LUT RAM FIFO.
- ECLKSYNCB, TRELLIS_ECLKBUF, CLKDIVF and the pad input buffer are taken as
  zero. They sit on clock paths only, and every register of the clock shares
  them, so they cancel in every path of one clock. The clock insertion
  therefore leaves them out, and the I/O figures take the pad buffer's
  database figure instead.
- The setup and hold of ECLKSYNCB STOP and of CLKDIVF RST and ALIGNWD are
  zero. Neither nextpnr nor the Trellis database has a figure for them. The
  checks are there so that OpenSTA times the paths from the port reset
  sequencer into these pins, and the crossing check bounds them (see the
  clock and reset plan, kinds and bounds).

OpenSTA's SDF reader takes a ".0" inside a name for a number, and nextpnr names
block RAM cells ``name.0.0``, so the copy of the SDF escapes every dot of a
name. It also gives each cell its variant's name. nextpnr writes arcs from the
open clock pin of an unused RAM port as well, and these carry no signal, so the
copy drops every arc and check that names an open pin and counts them. The
delays are copied unchanged, and an instance of the SDF that is not in the
netlist, or has another type there, fails the check.

What fails the check
~~~~~~~~~~~~~~~~~~~~

- an unknown cell type, a clock net with no source that the check knows, or a
  clock pin whose frequency the LPF does not give;
- any cell arc, net arc or check that the SDF leaves unannotated;
- any warning or error from OpenSTA, which includes an SDF statement that
  matches no arc;
- any register clock pin without a clock, a combinational loop or a generated
  clock without its master (``check_setup``);
- a negative hold or setup slack on any clock;
- a crossing pair for which OpenSTA finds no path, or a crossing endpoint of
  OpenSTA's that the list of pairs misses;
- a negative margin in the I/O budgets.

Paths that start at a constant, at a clock pin of the device or at a PLL's lock
output have no launching clock and are not timed. The asynchronous assertion
of a reset (LSR) is not timed either, and its release is timed as the LSR
setup and hold that nextpnr writes.

Crossing paths
~~~~~~~~~~~~~~

``prepare.py`` follows the launching clocks through the netlist and lists
every pair of a start cell and an end cell whose launch and capture clocks
differ. For each pair, OpenSTA times the longest and the shortest path with a
path delay constraint in place of the clock relation, because the clocks are
asynchronous and some have no common period. A path through a block RAM ends at
its write port, because no arc crosses from the write clock to the read side.
OpenSTA then lists the endpoints of every pair of clocks by itself, and the
check fails on any endpoint that the list of pairs misses.

``crossings.tsv`` has a header and one line per start and end cell, with these
tab-separated columns:

================= ==================================================================
Column            Contents
================= ==================================================================
launch_clock      clock of the start cell
capture_clock     clock of the end cell
startpoint        start cell, named as in ``routed.json``
endpoint          end cell, named as in ``routed.json``
max_ns            longest data path from the start cell's clock pin to a data pin
                  of the end cell, in ns, clock insertion excluded
min_ns            shortest such path, in ns
================= ==================================================================

A bus whose end cell has several start cells has a line for each.
``clock_insertion.tsv`` has the columns ``cell clock insertion_ns``. It gives
each cell of a crossing the routed delay from its clock's source (the PLL
output or the clock pin's buffer) to its clock pin, the larger of the SDF's
two figures. The clock nets of nextpnr's model have equal minimum and maximum
delays.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

These figures are nextpnr's timing model, and what it leaves out the check
cannot see either:

- The global network has zero delay from each DCCA to every load, so the skew
  within a global clock is zero, and the insertion covers only the path into
  the DCCA.
- An input flop of an I/O cell has no setup or hold against its pad, and an
  output flop no delay to its pad. The I/O timing note budgets these paths
  with the database figures.
- nextpnr checks the data input of an IDDRX2F against the slow clock (CLK)
  rather than the edge clock, and gives it a 0.5 ns path from CLK through INDD.
  The check keeps these arcs as nextpnr writes them.
- The STOP input of ECLKSYNCB and the reset of CLKDIVF have zero setup and
  hold, so their figures are the routed data paths alone.

First run
~~~~~~~~~

We ran ``make signoff-seed-1`` and ``signoff-seed-2`` on the two seeds of the
sixth full-size run (commit 4dc3e68), reading its folders and writing the
results elsewhere with ``SIGNOFF_OUT``. Each took about three minutes. Every
arc and check of both seeds was annotated, 144 arcs of open RAM clock pins
were dropped from the copy of each SDF, and OpenSTA found no path it could not
time. Hold and setup are met on every clock:

======= ========= ============ ============ ============= =============
Clock   Endpoints Seed 1 hold  Seed 2 hold  Seed 1 setup  Seed 2 setup
======= ========= ============ ============ ============= =============
core    105,878   0.359        0.359        0.972         0.681
rx_a    4,294     0.359        0.359        1.155         1.522
rx_b    4,294     0.359        0.359        1.663         1.288
tx_a    2,687     0.359        0.317        1.744         2.289
tx_b    2,687     0.317        0.317        2.241         2.620
sram    1,463     0.359        0.359        0.656         0.428
beo     1,788     0.359        0.359        1.294         1.720
bei     2,029     0.359        0.359        1.544         1.314
======= ========= ============ ============ ============= =============

Slacks are in ns. The setup slack equals nextpnr's own figure (the period less
one over its frequency) to the picosecond on every clock but sram, where the
worst path is the half-cycle path of the SRAM read capture that nextpnr does
not time as such (see the I/O timing note). The worst hold paths run directly
from one flop to another, or from a flop to a block RAM address, with no clock
skew in the model. Each seed had 1,238 crossing pairs in 18 pairs of clocks.

We ran the sign-off of both seeds again once ECLKSYNCB STOP and CLKDIVF RST
had their checks. Hold and setup are unchanged, and each seed now has 1,246
crossing pairs in 22 pairs of clocks. The eight new pairs run from the two
sequencers into the four edge clocks, and their routed delays are in the clock
and reset plan.

Both seeds fail the sign-off on the I/O budgets alone: the SRAM read setup
margin at the falling edge is negative, as the I/O timing note explains. The
capture has since moved to the rising edge three cycles after the address,
which removes the half-cycle path and its report.

The release run (``runs/2026-12-22-release-1-0``, commit ``414e1dc``) is the
first with the whole sign-off in the flow. Seeds 1, 3 and 4 pass it: hold at
0.263 ns or more on every clock, setup in agreement with nextpnr, every I/O
budget positive (the SRAM read at 3.127 ns of setup and 1.871 ns of hold) and
every crossing within its bound. Seed 2 fails on the core's setup (-0.489 ns),
as nextpnr reports. Each seed has 1,174 timed crossing pairs.

Self-test
~~~~~~~~~

``make test-signoff`` synthesizes, places and routes
``tests/cases/signoff/signoff_case.sv``, a design with one PLL, both kinds of
edge-clock divider, a forwarded receive clock, a clock pin on the primary
network, I/O cell registers, a block RAM, a LUT RAM across
two clocks and three synchronized crossings. Flops of the sram clock stop its
receive edge clock and reset the divider behind it, as the port reset
sequencer does from the core clock. The design must pass, both of those paths
must be in its ``crossings.tsv`` against the receive clock pin, and the check
must then fail on each planted fault of
``tests/cases/signoff/plants.tsv`` with the message listed there:

================== ======================================================================
Plant              Fault
================== ======================================================================
hold_violation     the clock net delay to one capture flop raised by 4 ns in the SDF
missing_delay      one net's delay deleted from the SDF
unknown_cell       one cell of the routed netlist given a type outside the library
no_frequency       the frequency of a clock pin deleted from the LPF
foreign_instance   one cell of the SDF renamed to a cell that the netlist does not hold
falling_capture    the SRAM read capture moved to the falling edge in the design's source
no_turnaround      the SRAM controller's idle cycle between a write and a read set to 0
================== ======================================================================

The small design captures SRAM read data on the rising edge as the adapter
does, and its I/O budgets must pass (read setup 3.127 ns, hold 1.871 ns).
``falling_capture`` is planted in the source, so that design is placed and
routed again. It must pass the timing checks and fail the SRAM read setup
margin of its I/O budget (-0.873 ns). ``no_turnaround`` is planted in a copy
of ``rtl/ctx/sram_controller.sv``, from which the I/O budget reads the idle
cycle, and must fail the SRAM write to read margin (-3.897 ns). The whole
test takes about 25 s.

Run records
-----------

``make record`` writes ``runs/<date>-<name>/`` from the reports of the seeds
in ``SEEDS``. ``runs/README.rst`` describes what a record holds.

The record also takes the crossing checks from their logs: the check of the
synthesized netlist (``build/crossings/check.log``) and the routed check of
each seed (``build/crossings/seed<n>/check.log``). For each it gives the
paths, the rows matched and the number of failures, and for each seed the
worst margin of every kind of row. A failing check, a log that is missing or
older than its netlist, or a check that did not finish puts the run among
those that do not meet the release criteria, as a sign-off failure does.
