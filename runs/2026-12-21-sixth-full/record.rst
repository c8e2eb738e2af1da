Run record: sixth-full
======================

We ran ``adapter_top`` through synthesis and place and route on 2026-12-21, as a release-flow run. The tree was at commit ``4dc3e689e0ff`` with no local changes. The synthesized sources have the content digest ``7430d6291990b8ef``.

Settings
--------

====================== ==================================================================================================================
Setting                Value
====================== ==================================================================================================================
nextpnr                "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
device and constraints ``--85k --package CABGA756 --speed 8 --lpf constraints/adapter.lpf --placer static --pre-place flow/floorplan.py``
seeds                  1 2
====================== ==================================================================================================================

Utilization
-----------

Packed and placed, seed 1. Synthesis gave 55276 LUT4 and 6196 carry cells, 43043 flip-flops and 186 block RAMs.

============================== ===== ========= =======
Resource                       Used  Available Share
============================== ===== ========= =======
LUT4 (TRELLIS_COMB)            80000 83640     95.6 %
flip-flops (TRELLIS_FF)        42758 83640     51.1 %
EBR (DP16KD)                   186   208       89.4 %
I/O (TRELLIS_IO)               256   365       70.1 %
PLL (EHXPLLL)                  4     4         100.0 %
DSP (MULT18X18D)               0     156       0.0 %
distributed RAM (TRELLIS_RAMW) 1325  10455     12.7 %
global buffers (DCCA)          10    56        17.9 %
edge clock dividers (CLKDIVF)  4     4         100.0 %
============================== ===== ========= =======

Timing
------

Achieved frequency per clock domain against the target, and the worst hold slack that OpenSTA finds with the seed's routed delays (``make signoff``). nextpnr times each clock alone, so the crossings and the I/O timing are not covered here.

====== ========== =========== ====== ======= ====== =======
Domain Target MHz nextpnr MHz Seed 1 hold ns Seed 2 hold ns
====== ========== =========== ====== ======= ====== =======
core   90         90.00       98.63  0.359   95.88  0.359
rx_a   125        125.00      146.09 0.359   154.37 0.359
rx_b   125        125.00      157.80 0.359   148.99 0.359
tx_a   125        125.00      159.85 0.359   175.10 0.317
tx_b   125        125.00      173.64 0.317   185.87 0.317
sram   125        125.00      195.20 0.359   187.41 0.359
beo    133.33     133.33      161.13 0.359   173.01 0.359
bei    133        133.35      167.90 0.359   161.66 0.359
====== ========== =========== ====== ======= ====== =======

Setup with routed delays
------------------------

Worst setup slack in ns per clock domain from OpenSTA, as a cross-check of nextpnr's figures. The paths between clocks are in each seed's ``signoff/crossings.tsv``.

====== ====== ======
Domain Seed 1 Seed 2
====== ====== ======
core   0.972  0.681
rx_a   1.155  1.522
rx_b   1.663  1.288
tx_a   1.744  2.289
tx_b   2.241  2.620
sram   0.656  0.428
beo    1.294  1.720
bei    1.544  1.314
====== ====== ======

seed 1: 1238 crossing paths, seed 2: 1238 crossing paths.

Worst paths
-----------

Seed 1, the worst path of each clock.

========= ===== ====== ================================================ ================================================
Clock     ns    Levels From                                             To
========= ===== ====== ================================================ ================================================
clk_sram  5.12  5      ``contexts.controller.hold_data_TRELLIS_FF_Q_3`` ``contexts.controller.data_delay_TRELLIS_FF_Q_``
clk_tx[1] 5.76  6      ``ports[1].link.transmitter.emit_state_TRELLIS`` ``ports[1].link.transmitter.load_start_LUT4_Z_``
clk_rx[1] 6.34  8      ``phys[1].rx.align.pairs[7].odd_count_TRELLIS_`` ``phys[1].rx.align.pairs[7].best_start_TRELLIS``
clk_tx[0] 6.26  8      ``ports[0].link.transmitter.ack_check_LUT4_Z_D`` ``ports[0].link.transmitter.prio_queued_TRELLI``
clk_rx[0] 6.85  8      ``phys[0].rx.align.pairs[4].odd_count_TRELLIS_`` ``phys[0].rx.align.pairs[4].best_start_TRELLIS``
clk_beo   6.21  0      ``backend.rst_beo_TRELLIS_FF_Q``                 ``beo_header$tr_io$IOL``
bei_clk   5.96  8      ``backend_pins.bei_data_TRELLIS_FF_Q_19``        ``backend.receiver.beat_match_TRELLIS_FF_Q``
clk_core  10.14 10     ``ports[1].walker.walker[0].u_lane.line_ctx.0.`` ``ports[1].walker.walker[0].u_lane.response_pu``
========= ===== ====== ================================================ ================================================

The longest routed path of each pair of clocks is a first bound for the crossings. nextpnr does not time these paths against any requirement.

========== ========= ===== ================================================
From clock To clock  ns    Endpoint
========== ========= ===== ================================================
<async>    bei_clk   9.34  ``clocks.bei_bus_reset_sync.stages_TRELLIS_FF_``
<async>    clk_beo   7.94  ``clocks.beo_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_core  11.57 ``clocks.pin_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_rx[0] 5.13  ``clocks.ports[0].rx_reset_sync.rst_TRELLIS_FF``
<async>    clk_rx[1] 9.57  ``clocks.ports[1].rx_reset_sync.rst_TRELLIS_FF``
<async>    clk_sram  10.48 ``clocks.sram_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_tx[0] 4.92  ``clocks.ports[0].tx_reset_sync.stages_TRELLIS``
<async>    clk_tx[1] 9.55  ``clocks.ports[1].tx_reset_sync.rst_TRELLIS_FF``
bei_clk    clk_core  1.25  ``backend.counter_sync.meta_sync_TRELLIS_FF_Q_``
clk_beo    clk_core  1.38  ``backend.stop_sync.meta_sync_TRELLIS_FF_Q``
clk_core   <async>   2.64  ``phys[0].rx.eclk_sync``
clk_core   bei_clk   1.41  ``backend.register_queue.read_pointer.meta_syn``
clk_core   clk_beo   1.13  ``backend.reply_queue.write_pointer.meta_sync_``
clk_core   clk_rx[0] 1.98  ``clocks.ports[0].rx_reset_sync.rst_TRELLIS_FF``
clk_core   clk_rx[1] 2.31  ``clocks.ports[1].rx_reset_sync.rst_TRELLIS_FF``
clk_core   clk_sram  0.96  ``contexts.request_fifo.write_gray_sync_TRELLI``
clk_core   clk_tx[0] 1.78  ``clocks.ports[0].tx_reset_sync.stages_TRELLIS``
clk_core   clk_tx[1] 2.29  ``clocks.ports[1].tx_reset_sync.rst_TRELLIS_FF``
clk_rx[0]  clk_core  7.62  ``registers.reply_data_TRELLIS_FF_Q_39``
clk_rx[0]  clk_tx[0] 1.12  ``ports[0].link.status_crossing.target_data_TR``
clk_rx[1]  clk_core  7.01  ``registers.reply_data_TRELLIS_FF_Q_39``
clk_rx[1]  clk_tx[1] 1.16  ``ports[1].link.status_crossing.target_data_TR``
clk_sram   clk_core  1.45  ``contexts.request_fifo.read_gray_sync_TRELLIS``
clk_tx[0]  clk_core  1.69  ``ports[0].link.link_up_crossing.level_sync_TR``
clk_tx[0]  clk_rx[0] 0.94  ``ports[0].link.status_crossing.acknowledge_sy``
clk_tx[1]  clk_core  1.67  ``clocks.ports[1].tx_released_sync.stages_TREL``
clk_tx[1]  clk_rx[1] 0.94  ``ports[1].link.link_active_crossing.level_syn``
========== ========= ===== ================================================

Result
------

These checks failed:

* seed 1: I/O budget, SRAM: read_setup -0.873 ns
* seed 2: I/O budget, SRAM: read_setup -0.873 ns

So this run does not meet the release criteria.

The committed seed is 1, which does not meet every check. No other seed meets every check.

This run repeats the fifth run's netlist (the RTL is unchanged since ``255509c``) with the flow that now writes each seed's routed delays as SDF, on seeds 1 and 2 only. nextpnr gave exactly the fifth run's frequencies on both seeds, so the place and route is reproducible from the committed files.

The routed-delay sign-off (``make signoff``, OpenSTA with the routed SDF) was added after the run and run on its outputs with the scripts of commit ``584ba7b``. Hold is met on every clock of both seeds, at 0.317 ns or more, within nextpnr's timing model, which gives the global clock network zero delay and skew. Setup agrees with nextpnr to the picosecond on every clock but the SRAM's, whose worst path is the half-cycle step from the falling-edge read capture to the rising-edge flop (0.656 and 0.428 ns of slack). The sign-off found 1,238 crossing paths between 18 pairs of clocks on each seed.

The sign-off fails on both seeds, on the SRAM read budget: with the Trellis database's pad figures and the marked board assumptions, read data is valid at the capture flops from 20.7 to 26.3 ns after the address leaves, so the falling-edge capture at 20.0 ns misses setup by 0.873 ns. The fix is to capture on the rising edge at 24.0 ns, which keeps the controller's read cycle. Crossings were not yet matched to the crossing table in this run.

Placement
---------

.. image:: placement.png

Seed 1. Each tile is 4 by 4 pixels, one pixel per LUT or flip-flop, colored by the top-level instance that owns the cell. The legend counts cells.
