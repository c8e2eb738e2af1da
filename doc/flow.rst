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
``make flow-full``             check-flow, synth-pack, every seed, and the record if named
============================== ============================================================

Each seed has its own folder, ``build/flow/seed<n>/``, with the nextpnr log,
``report.json``, the routed design, the text configuration and the bitstream.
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

What the flow does not check
----------------------------

- nextpnr times each clock alone. The longest routed path between each pair of
  clocks is printed and copied into the run record as a first bound for the
  crossings, and is not compared with anything.
- nextpnr 0.11.1 reports no hold analysis for ECP5, so hold is not checked.
- I/O timing is outside the router's view and is budgeted in the I/O timing
  note.

Run records
-----------

``make record`` writes ``runs/<date>-<name>/`` from the reports of the seeds
in ``SEEDS``. ``runs/README.rst`` describes what a record holds.
