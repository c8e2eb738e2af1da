Run record: release-1-1
=======================

We ran ``adapter_top`` through synthesis and place and route on 2026-12-23, as a release-flow run. The tree was at commit ``961cc42d80df`` with no local changes. The synthesized sources have the content digest ``2459eddbb02f1750``.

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

Packed and placed, seed 1. Synthesis gave 57023 LUT4 and 6327 carry cells, 43772 flip-flops and 190 block RAMs.

============================== ===== ========= =======
Resource                       Used  Available Share
============================== ===== ========= =======
LUT4 (TRELLIS_COMB)            82215 83640     98.3 %
flip-flops (TRELLIS_FF)        43487 83640     52.0 %
EBR (DP16KD)                   190   208       91.3 %
I/O (TRELLIS_IO)               256   365       70.1 %
PLL (EHXPLLL)                  4     4         100.0 %
DSP (MULT18X18D)               0     156       0.0 %
distributed RAM (TRELLIS_RAMW) 1336  10455     12.8 %
global buffers (DCCA)          10    56        17.9 %
edge clock dividers (CLKDIVF)  4     4         100.0 %
============================== ===== ========= =======

Timing
------

Achieved frequency per clock domain against the target, and the worst hold slack that OpenSTA finds with the seed's routed delays (``make signoff``). nextpnr times each clock alone, so the crossings and the I/O timing are not covered here.

====== ========== =========== ====== ======= ====== ======= ====== ======= ====== =======
Domain Target MHz nextpnr MHz Seed 1 hold ns Seed 2 hold ns Seed 3 hold ns Seed 4 hold ns
====== ========== =========== ====== ======= ====== ======= ====== ======= ====== =======
core   90         90.00       97.98  0.317   96.72  0.359   100.46 0.359   106.16 0.317
rx_a   125        125.00      157.38 0.359   141.24 0.359   154.11 0.359   144.72 0.359
rx_b   125        125.00      150.63 0.359   152.11 0.359   152.56 0.359   148.52 0.359
tx_a   125        125.00      181.79 0.359   181.46 0.361   183.72 0.359   179.37 0.361
tx_b   125        125.00      179.53 0.359   185.84 0.359   185.80 0.359   184.16 0.359
sram   125        125.00      177.46 0.359   180.25 0.359   170.04 0.359   167.56 0.359
beo    133.33     133.33      182.15 0.359   177.65 0.359   145.79 0.359   168.89 0.359
bei    133        133.35      158.55 0.359   161.97 0.359   176.90 0.359   155.74 0.359
====== ========== =========== ====== ======= ====== ======= ====== ======= ====== =======

Setup with routed delays
------------------------

Worst setup slack in ns per clock domain from OpenSTA, as a cross-check of nextpnr's figures. The paths between clocks are in each seed's ``signoff/crossings.tsv``.

====== ====== ====== ====== ======
Domain Seed 1 Seed 2 Seed 3 Seed 4
====== ====== ====== ====== ======
core   0.905  0.772  1.157  1.691
rx_a   1.646  0.920  1.511  1.090
rx_b   1.361  1.426  1.445  1.267
tx_a   2.499  2.489  2.557  2.425
tx_b   2.430  2.619  2.618  2.570
sram   2.365  2.452  2.119  2.032
beo    2.010  1.871  0.641  1.579
bei    1.193  1.326  1.847  1.079
====== ====== ====== ====== ======

seed 1: 1174 crossing paths, seed 2: 1174 crossing paths, seed 3: 1174 crossing paths, seed 4: 1174 crossing paths.

Crossings
---------

Every path between two clocks is matched to a row of ``flow/crossings.tsv``, on the synthesized netlist before placement (``make check-crossings``) and on each seed's routed netlist, where each row is also held to its bound with the sign-off's routed delays (``make check-crossings-routed``).

============== ===== ============ ========
Netlist        Paths Rows matched Failures
============== ===== ============ ========
synthesized    1,375 116 of 116   0
seed 1, routed 1,381 116 of 116   0
seed 2, routed 1,381 116 of 116   0
seed 3, routed 1,381 116 of 116   0
seed 4, routed 1,381 116 of 116   0
============== ===== ============ ========

Worst margin per kind in ns (bound less skew or delay), with its row:

================= =============================== ================================== ================================== =================================
Kind              Seed 1                          Seed 2                             Seed 3                             Seed 4
================= =============================== ================================== ================================== =================================
fifo_data         6.12 (order_queue_data)         6.53 (order_queue_data)            6.36 (order_queue_data)            6.26 (order_queue_data)
gray_pointer      7.01 (event_queue_read_pointer) 6.96 (register_queue_read_pointer) 6.98 (register_queue_read_pointer) 6.93 (status_queue_write_pointer)
handshake_control 6.99 (a_status_request)         6.99 (b_status_request)            6.95 (b_status_request)            6.97 (a_status_request)
handshake_data    14.73 (b_status_data)           14.75 (b_status_data)              14.77 (a_status_data)              14.71 (a_status_data)
reset_sync        5.96 (bei_bus_reset)            6.22 (bei_bus_reset)               6.26 (bei_bus_reset)               6.24 (bei_bus_reset)
sequenced         7.23 (a_tx_edge_clock)          7.70 (b_tx_edge_clock)             7.84 (b_rx_edge_clock)             8.50 (b_tx_edge_clock)
two_flop          7.19 (a_link_active_rx)         7.32 (b_link_active_rx)            7.19 (b_link_active_rx)            7.19 (b_link_active_rx)
================= =============================== ================================== ================================== =================================

Worst paths
-----------

Seed 1, the worst path of each clock.

========= ===== ====== ================================================ ================================================
Clock     ns    Levels From                                             To
========= ===== ====== ================================================ ================================================
clk_sram  5.64  5      ``contexts.controller.syndrome_TRELLIS_FF_Q_2``  ``contexts.controller.flip_groups_TRELLIS_FF_Q``
clk_tx[1] 5.57  7      ``ports[1].link.transmitter.prio_length.0.0_DO`` ``ports[1].link.transmitter.emit_state_TRELLIS``
clk_rx[1] 6.64  11     ``phys[1].rx.align.tap_TRELLIS_FF_Q_3``          ``phys[1].rx.align.pairs[2].best_length_TRELLI``
clk_tx[0] 5.50  1      ``ports[0].link.transmitter.start_memory.0.0``   ``ports[0].link.bulk_transmit.fetch_LUT4_Z_C_T``
clk_rx[0] 6.35  12     ``phys[0].rx.align.tap_TRELLIS_FF_Q_1``          ``phys[0].rx.align.pairs[6].best_start_TRELLIS``
clk_beo   5.49  0      ``backend.write_ports[0].staging.memory.0.1``    ``backend.write_ports[0].staging.read_data_TRE``
bei_clk   6.31  8      ``backend_pins.bei_data_TRELLIS_FF_Q_16``        ``backend.receiver.beat_match_TRELLIS_FF_Q``
clk_core  10.21 11     ``ports[1].walker.walker[0].u_lane.line_ctx.0.`` ``ports[1].walker.walker[0].u_lane.resume_n_LU``
========= ===== ====== ================================================ ================================================

The longest routed path of each pair of clocks is a first bound for the crossings. nextpnr does not time these paths against any requirement.

========== ========= ==== ================================================
From clock To clock  ns   Endpoint
========== ========= ==== ================================================
<async>    bei_clk   8.35 ``backend.rst_bei_TRELLIS_FF_Q``
<async>    clk_beo   8.72 ``clocks.beo_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_core  8.59 ``clocks.core_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_rx[0] 5.37 ``clocks.ports[0].rx_reset_sync.stages_TRELLIS``
<async>    clk_rx[1] 7.67 ``clocks.ports[1].rx_reset_sync.stages_TRELLIS``
<async>    clk_sram  9.01 ``clocks.sram_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_tx[0] 5.17 ``clocks.ports[0].tx_reset_sync.stages_TRELLIS``
<async>    clk_tx[1] 7.69 ``clocks.ports[1].tx_reset_sync.stages_TRELLIS``
bei_clk    clk_core  1.13 ``backend.counter_sync.meta_sync_TRELLIS_FF_Q_``
clk_beo    clk_core  1.67 ``backend.stop_sync.meta_sync_TRELLIS_FF_Q``
clk_core   <async>   3.88 ``phys[0].tx.eclk_sync``
clk_core   bei_clk   1.95 ``backend_pins.rst_bei_bus_TRELLIS_FF_Q``
clk_core   clk_beo   0.97 ``backend.status_queue.write_pointer.meta_sync``
clk_core   clk_rx[0] 3.21 ``port_a_rx_data[7]$tr_io$IOL``
clk_core   clk_rx[1] 2.44 ``port_b_rx_data[1]$tr_io$IOL``
clk_core   clk_sram  1.07 ``contexts.return_fifo.read_gray_sync_TRELLIS_``
clk_core   clk_tx[0] 2.43 ``port_a_tx_data[7]$tr_io$IOL``
clk_core   clk_tx[1] 2.51 ``port_b_tx_data[0]$tr_io$IOL``
clk_rx[0]  clk_core  1.49 ``ports[0].good_sync.gray_meta_sync_TRELLIS_FF``
clk_rx[0]  clk_tx[0] 1.01 ``ports[0].link.status_crossing.target_data_TR``
clk_rx[1]  clk_core  1.45 ``ports[1].good_sync.gray_meta_sync_TRELLIS_FF``
clk_rx[1]  clk_tx[1] 1.17 ``ports[1].link.status_crossing.target_data_TR``
clk_sram   clk_core  1.17 ``contexts.return_fifo.write_gray_sync_TRELLIS``
clk_tx[0]  clk_core  1.63 ``ports[0].replay_sync.gray_meta_sync_TRELLIS_``
clk_tx[0]  clk_rx[0] 0.91 ``ports[0].link.link_active_crossing.level_syn``
clk_tx[1]  clk_core  1.27 ``clocks.ports[1].tx_released_sync.stages_TREL``
clk_tx[1]  clk_rx[1] 0.92 ``ports[1].link.status_crossing.acknowledge_sy``
========== ========= ==== ================================================

Result
------

Every clock met its target on every seed listed, hold and setup were met with the routed delays, and every crossing matched its row and kept its bound.

The committed seed and at least one of the three others meet every check, with all four seeds reported, so this run meets the release criterion for the full-size runs.

The committed seed is 1, which meets every check. Of the other seeds, 2, 3, 4 meet every check.

This run is release 1.1. It lays out anew the mends made after release 1.0: the write tracker decides every frame before its writes are released, the close fence, the read stream's look-up handling and slot reuse, the back end's kept input beats and timed quarantine end, the receiver's realignment, the SRAM turnaround idle cycle and the command unit's failure counting. No ECO of release 1.0 was made.

The image packs to 82,215 logic cells (98.3 %, against 82,375 at release 1.0) and 190 EBR (186), because the write stream's own coverage phases and fragment table went into the tracker's decision (port streams about 1,700 cells fewer, trackers about 500 more, two EBR a port for the staging hold). Release 1.0's worst core path, the write stream's commit queue pointer into its ``ahead`` register, is gone with them.

All four seeds meet every clock, the core at 97.98, 96.72, 100.46 and 106.16 MHz against 90, against 98.65, 86.21, 92.43 and 93.84 at release 1.0, where seed 2 missed. The least margin of any other clock is beo on seed 3 at 145.79 MHz against 133.33. The sign-off finds hold met on every clock of every seed at 0.317 ns or more, setup in agreement with nextpnr, every crossing row within its bound (least margin 5.96 ns) and the I/O budgets unchanged except for the new SRAM turnaround lines (write to read 4.103 ns, release against write hold 3.190 ns, read to write 0.190 ns on an assumed turn-off time). Every seed's bitstream packs.

Not checked here: hold outside nextpnr's timing model (global clock network without delay or skew), and grade 7.

Placement
---------

.. image:: placement.png

Seed 1. Each tile is 4 by 4 pixels, one pixel per LUT or flip-flop, colored by the top-level instance that owns the cell. The legend counts cells.
