Run record: seventh-full
========================

We ran ``adapter_top`` through synthesis and place and route on 2026-12-22, as a release-flow run. The tree was at commit ``f5fcb5bff344`` with no local changes. The synthesized sources have the content digest ``b58156ebb5d3079f``.

Settings
--------

====================== ==================================================================================================================
Setting                Value
====================== ==================================================================================================================
nextpnr                "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
device and constraints ``--85k --package CABGA756 --speed 8 --lpf constraints/adapter.lpf --placer static --pre-place flow/floorplan.py``
seeds                  1 2 3 4
====================== ==================================================================================================================

Utilization
-----------

Packed and placed, seed 1. Synthesis gave 56257 LUT4 and 6200 carry cells, 43368 flip-flops and 186 block RAMs.

============================== ===== ========= =======
Resource                       Used  Available Share
============================== ===== ========= =======
LUT4 (TRELLIS_COMB)            81147 83640     97.0 %
flip-flops (TRELLIS_FF)        43083 83640     51.5 %
EBR (DP16KD)                   186   208       89.4 %
I/O (TRELLIS_IO)               256   365       70.1 %
PLL (EHXPLLL)                  4     4         100.0 %
DSP (MULT18X18D)               0     156       0.0 %
distributed RAM (TRELLIS_RAMW) 1350  10455     12.9 %
global buffers (DCCA)          10    56        17.9 %
edge clock dividers (CLKDIVF)  4     4         100.0 %
============================== ===== ========= =======

Timing
------

Achieved frequency per clock domain against the target, and the worst hold slack that OpenSTA finds with the seed's routed delays (``make signoff``). nextpnr times each clock alone, so the crossings and the I/O timing are not covered here.

====== ========== =========== ====== ======= ====== ======= ====== ======= =========== =======
Domain Target MHz nextpnr MHz Seed 1 hold ns Seed 2 hold ns Seed 3 hold ns Seed 4      hold ns
====== ========== =========== ====== ======= ====== ======= ====== ======= =========== =======
core   90         90.00       101.76 0.359   99.66  0.263   96.57  0.358   101.57      0.263
rx_a   125        125.00      149.48 0.359   164.45 0.359   155.88 0.359   123.32 FAIL 0.359
rx_b   125        125.00      146.67 0.359   148.30 0.359   148.28 0.359   149.10      0.359
tx_a   125        125.00      184.77 0.359   183.42 0.359   185.56 0.359   182.28      0.359
tx_b   125        125.00      165.21 0.359   171.59 0.359   168.04 0.359   184.81      0.359
sram   125        125.00      182.22 0.359   191.35 0.359   191.39 0.359   183.18      0.359
beo    133.33     133.33      165.13 0.359   165.76 0.359   151.40 0.359   181.13      0.359
bei    133        133.35      164.42 0.359   163.72 0.359   168.49 0.359   154.30      0.359
====== ========== =========== ====== ======= ====== ======= ====== ======= =========== =======

Setup with routed delays
------------------------

Worst setup slack in ns per clock domain from OpenSTA, as a cross-check of nextpnr's figures. The paths between clocks are in each seed's ``signoff/crossings.tsv``.

====== ====== ====== ====== ======
Domain Seed 1 Seed 2 Seed 3 Seed 4
====== ====== ====== ====== ======
core   1.284  1.077  0.756  1.266
rx_a   1.310  1.919  1.585  -0.109
rx_b   1.182  1.257  1.256  1.293
tx_a   2.588  2.548  2.611  2.514
tx_b   1.947  2.172  2.049  2.589
sram   2.512  2.774  2.775  2.541
beo    1.444  1.467  0.895  1.979
bei    1.418  1.392  1.565  1.019
====== ====== ====== ====== ======

seed 1: 1166 crossing paths, seed 2: 1166 crossing paths, seed 3: 1166 crossing paths, seed 4: 1166 crossing paths.

Crossings
---------

Every path between two clocks is matched to a row of ``flow/crossings.tsv``, on the synthesized netlist before placement (``make check-crossings``) and on each seed's routed netlist, where each row is also held to its bound with the sign-off's routed delays (``make check-crossings-routed``).

============== ===== ============ ========
Netlist        Paths Rows matched Failures
============== ===== ============ ========
synthesized    -     -            1
seed 1, routed -     -            1
seed 2, routed -     -            1
seed 3, routed -     -            1
seed 4, routed -     -            1
============== ===== ============ ========

Worst paths
-----------

Seed 1, the worst path of each clock.

========= ==== ====== ================================================ ================================================
Clock     ns   Levels From                                             To
========= ==== ====== ================================================ ================================================
clk_sram  5.49 4      ``sram.dq[26].buffer$IOL``                       ``contexts.controller.syndrome_TRELLIS_FF_Q_6``
clk_tx[1] 6.05 11     ``ports[1].link.transmitter.prio_length.0.1_DO`` ``ports[1].link.transmitter.emit_state_TRELLIS``
clk_rx[1] 6.82 8      ``phys[1].rx.align.pairs[2].odd_count_TRELLIS_`` ``phys[1].rx.align.pairs[2].best_start_TRELLIS``
clk_tx[0] 5.41 1      ``ports[0].link.transmitter.start_memory.0.0``   ``ports[0].link.bulk_transmit.fetch_LUT4_Z_C_T``
clk_rx[0] 6.69 8      ``phys[0].rx.align.pairs[2].even_count_TRELLIS`` ``phys[0].rx.align.pairs[2].best_start_TRELLIS``
clk_beo   6.06 6      ``backend.order_queue.out_data_TRELLIS_FF_Q_51`` ``backend.sender.order_is_read_LUT4_A_1_Z_TREL``
bei_clk   6.08 8      ``backend_pins.bei_data_TRELLIS_FF_Q_37``        ``backend.receiver.beat_match_TRELLIS_FF_Q``
clk_core  9.83 10     ``ports[1].walker.walker[0].u_lane.m_set_TRELL`` ``ports[1].walker.walker[0].u_lane.way[0].reco``
========= ==== ====== ================================================ ================================================

The longest routed path of each pair of clocks is a first bound for the crossings. nextpnr does not time these paths against any requirement.

========== ========= ===== ================================================
From clock To clock  ns    Endpoint
========== ========= ===== ================================================
<async>    bei_clk   8.63  ``clocks.bei_bus_reset_sync.stages_TRELLIS_FF_``
<async>    clk_beo   7.87  ``clocks.beo_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_core  10.94 ``clocks.pin_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_rx[0] 5.13  ``clocks.ports[0].rx_reset_sync.stages_TRELLIS``
<async>    clk_rx[1] 8.73  ``clocks.ports[1].rx_reset_sync.stages_TRELLIS``
<async>    clk_sram  8.76  ``clocks.sram_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_tx[0] 5.05  ``clocks.ports[0].tx_reset_sync.stages_TRELLIS``
<async>    clk_tx[1] 8.71  ``clocks.ports[1].tx_reset_sync.rst_TRELLIS_FF``
bei_clk    clk_core  1.13  ``backend.register_queue.write_pointer.meta_sy``
clk_beo    clk_core  1.43  ``backend.stop_sync.meta_sync_TRELLIS_FF_Q``
clk_core   <async>   2.66  ``phys[0].tx.divider``
clk_core   bei_clk   1.74  ``clocks.bei_bus_reset_sync.stages_TRELLIS_FF_``
clk_core   clk_beo   1.16  ``backend.status_queue.write_pointer.meta_sync``
clk_core   clk_rx[0] 2.58  ``port_a_rx_data[7]$tr_io$IOL``
clk_core   clk_rx[1] 2.01  ``port_b_rx_data[0]$tr_io$IOL``
clk_core   clk_sram  1.02  ``contexts.request_fifo.write_gray_sync_TRELLI``
clk_core   clk_tx[0] 2.70  ``port_a_tx_data[7]$tr_io$IOL``
clk_core   clk_tx[1] 1.89  ``clocks.ports[1].tx_reset_sync.rst_TRELLIS_FF``
clk_rx[0]  clk_core  1.24  ``clocks.ports[0].rx_released_sync.stages_TREL``
clk_rx[0]  clk_tx[0] 1.12  ``ports[0].link.status_crossing.target_data_TR``
clk_rx[1]  clk_core  1.27  ``clocks.ports[1].rx_released_sync.stages_TREL``
clk_rx[1]  clk_tx[1] 1.13  ``ports[1].link.transmitter.peer_bulk_next_TRE``
clk_sram   clk_core  1.22  ``contexts.return_fifo.write_gray_sync_TRELLIS``
clk_tx[0]  clk_core  1.15  ``ports[0].link.bulk_transmit.read_pointer_syn``
clk_tx[0]  clk_rx[0] 1.15  ``ports[0].link.link_active_crossing.level_syn``
clk_tx[1]  clk_core  1.33  ``clocks.ports[1].tx_released_sync.stages_TREL``
clk_tx[1]  clk_rx[1] 0.94  ``ports[1].link.link_active_crossing.level_syn``
========== ========= ===== ================================================

Result
------

These checks failed:

* synthesized netlist: crossings not checked before placement
* seed 1: crossings not checked
* seed 2: crossings not checked
* seed 3: crossings not checked
* seed 4: clock rx_a: FAIL, 123.32 MHz against 125 MHz
* seed 4: sign-off: clock rx_a: setup violated, worst -0.109 ns
* seed 4: crossings not checked

So this run does not meet the release criteria.

The committed seed is 1, which does not meet every check. No other seed meets every check.

This run took the design at commit ``f5fcb5b``, with the back end's read-path fixes, the rising-edge SRAM capture, the crossing fix for the receive aligners' flags and the walker's lane changes, to see whether it still routes and meets its clocks at 97.0 % of the logic cells (81,147 after packing, against 80,000 in the fifth run). It ran beside the rest of the work and was not a release candidate.

Seeds 1, 2 and 3 meet every clock, the core at 101.76, 99.66 and 96.57 MHz, higher than in the fifth run at 95.7 %. Seed 4 misses rx_a at 123.32 MHz against 125 by 0.109 ns, which the sign-off confirms; its core meets. The sign-off of this commit's scripts checked hold on every seed. The crossing check on the routed seeds came into the flow after this commit and was not run on this run.

The result was taken as the go-ahead to route the release netlist, about 1,200 cells fuller, with the same floorplan.

Placement
---------

.. image:: placement.png

Seed 1. Each tile is 4 by 4 pixels, one pixel per LUT or flip-flop, colored by the top-level instance that owns the cell. The legend counts cells.
