Run record: release-1-3
=======================

We ran ``adapter_top`` through synthesis and place and route on 2026-12-23, as a release-flow run. The tree was at commit ``aa8614b0d8e3`` with no local changes. The synthesized sources have the content digest ``b8d8c8062e7d418e``.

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

Packed and placed, seed 1. Synthesis gave 56959 LUT4 and 6530 carry cells, 44070 flip-flops and 202 block RAMs.

============================== ===== ========= =======
Resource                       Used  Available Share
============================== ===== ========= =======
LUT4 (TRELLIS_COMB)            82437 83640     98.6 %
flip-flops (TRELLIS_FF)        43785 83640     52.3 %
EBR (DP16KD)                   202   208       97.1 %
I/O (TRELLIS_IO)               256   365       70.1 %
PLL (EHXPLLL)                  4     4         100.0 %
DSP (MULT18X18D)               0     156       0.0 %
distributed RAM (TRELLIS_RAMW) 1282  10455     12.3 %
global buffers (DCCA)          10    56        17.9 %
edge clock dividers (CLKDIVF)  4     4         100.0 %
============================== ===== ========= =======

Timing
------

Achieved frequency per clock domain against the target, and the worst hold slack that OpenSTA finds with the seed's routed delays (``make signoff``). nextpnr times each clock alone, so the crossings and the I/O timing are not covered here.

====== ========== =========== ====== ======= ====== ======= ========== ======= ========== =======
Domain Target MHz nextpnr MHz Seed 1 hold ns Seed 2 hold ns Seed 3     hold ns Seed 4     hold ns
====== ========== =========== ====== ======= ====== ======= ========== ======= ========== =======
core   90         90.00       93.19  0.358   100.16 0.263   77.34 FAIL 0.317   87.97 FAIL 0.359
rx_a   125        125.00      153.07 0.359   150.78 0.359   149.50     0.359   155.21     0.359
rx_b   125        125.00      144.13 0.359   145.14 0.359   147.78     0.359   144.15     0.359
tx_a   125        125.00      166.11 0.317   185.19 0.359   171.70     0.359   178.38     0.359
tx_b   125        125.00      177.87 0.359   180.05 0.359   185.87     0.359   185.80     0.361
sram   125        125.00      194.48 0.359   172.47 0.359   188.15     0.359   186.57     0.359
beo    133.33     133.33      166.83 0.359   169.26 0.359   172.41     0.359   170.15     0.359
bei    133        133.35      156.37 0.358   177.37 0.359   176.27     0.359   164.88     0.359
====== ========== =========== ====== ======= ====== ======= ========== ======= ========== =======

Setup with routed delays
------------------------

Worst setup slack in ns per clock domain from OpenSTA, as a cross-check of nextpnr's figures. The paths between clocks are in each seed's ``signoff/crossings.tsv``.

====== ====== ====== ====== ======
Domain Seed 1 Seed 2 Seed 3 Seed 4
====== ====== ====== ====== ======
core   0.380  1.127  -1.819 -0.256
rx_a   1.467  1.368  1.311  1.557
rx_b   1.062  1.110  1.233  1.063
tx_a   1.980  2.600  2.176  2.394
tx_b   2.378  2.446  2.620  2.618
sram   2.858  2.202  2.685  2.640
beo    1.506  1.592  1.700  1.623
bei    1.105  1.862  1.827  1.435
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

================= ================================ ================================ =============================== =================================
Kind              Seed 1                           Seed 2                           Seed 3                          Seed 4
================= ================================ ================================ =============================== =================================
fifo_data         5.96 (order_queue_data)          6.35 (order_queue_data)          6.42 (order_queue_data)         6.16 (request_fifo_data)
gray_pointer      7.13 (reply_queue_write_pointer) 7.05 (order_queue_write_pointer) 7.01 (event_queue_read_pointer) 6.77 (status_queue_write_pointer)
handshake_control 6.97 (b_status_request)          6.96 (b_status_request)          6.93 (b_status_request)         6.99 (a_status_request)
handshake_data    14.58 (a_status_data)            14.74 (b_status_data)            14.74 (a_status_data)           14.74 (a_status_data)
reset_sync        6.31 (b_tx_reset)                6.24 (a_tx_reset)                6.28 (bei_bus_reset)            6.02 (bei_bus_reset)
sequenced         7.95 (b_rx_edge_clock)           8.47 (b_rx_edge_clock)           8.57 (b_tx_edge_clock)          8.60 (b_rx_edge_clock)
two_flop          7.19 (a_link_active_rx)          7.19 (a_link_active_rx)          7.19 (a_link_active_rx)         6.69 (a_link_active_rx)
================= ================================ ================================ =============================== =================================

Worst paths
-----------

Seed 1, the worst path of each clock.

========= ===== ====== ================================================ ================================================
Clock     ns    Levels From                                             To
========= ===== ====== ================================================ ================================================
clk_sram  5.14  5      ``contexts.controller.syndrome_TRELLIS_FF_Q_5``  ``contexts.controller.flip_groups_TRELLIS_FF_Q``
clk_tx[1] 5.62  7      ``ports[1].link.transmitter.prio_length.0.1_DO`` ``ports[1].link.transmitter.emit_state_TRELLIS``
clk_rx[1] 6.94  8      ``phys[1].rx.align.pairs[3].odd_count_TRELLIS_`` ``phys[1].rx.align.pairs[3].best_length_TRELLI``
clk_tx[0] 6.02  6      ``ports[0].link.transmitter.unit_h1_TRELLIS_FF`` ``ports[0].link.transmitter.out_word_TRELLIS_F``
clk_rx[0] 6.53  8      ``phys[0].rx.align.pairs[3].even_count_TRELLIS`` ``phys[0].rx.align.pairs[3].best_length_TRELLI``
clk_beo   5.99  0      ``backend.write_ports[1].staging.memory.0.0``    ``backend.write_ports[1].staging.read_data_TRE``
bei_clk   6.39  7      ``backend_pins.bei_data_TRELLIS_FF_Q_17``        ``backend.receiver.beat_match_TRELLIS_FF_Q``
clk_core  10.73 7      ``ports[1].walker.u_seg_skid.skid.move_LUT4_Z_`` ``ports[1].walker.walker[1].u_lane.context_lin``
========= ===== ====== ================================================ ================================================

The longest routed path of each pair of clocks is a first bound for the crossings. nextpnr does not time these paths against any requirement.

========== ========= ==== ================================================
From clock To clock  ns   Endpoint
========== ========= ==== ================================================
<async>    bei_clk   8.72 ``clocks.bei_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_beo   7.02 ``clocks.beo_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_core  7.19 ``clocks.core_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_rx[0] 4.69 ``clocks.ports[0].rx_reset_sync.stages_TRELLIS``
<async>    clk_rx[1] 8.01 ``clocks.ports[1].rx_reset_sync.rst_TRELLIS_FF``
<async>    clk_sram  8.30 ``clocks.sram_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_tx[0] 4.48 ``clocks.ports[0].tx_reset_sync.stages_TRELLIS``
<async>    clk_tx[1] 7.99 ``clocks.ports[1].tx_reset_sync.rst_TRELLIS_FF``
bei_clk    clk_core  1.20 ``backend.counter_sync.meta_sync_TRELLIS_FF_Q_``
clk_beo    clk_core  1.16 ``backend.write_ports[0].staging.head_pointer.``
clk_core   <async>   3.26 ``phys[1].rx.eclk_sync``
clk_core   bei_clk   1.39 ``clocks.bei_bus_reset_sync.stages_TRELLIS_FF_``
clk_core   clk_beo   1.17 ``backend.status_queue.write_pointer.meta_sync``
clk_core   clk_rx[0] 2.33 ``port_a_rx_data[7]$tr_io$IOL``
clk_core   clk_rx[1] 2.25 ``clocks.ports[1].rx_reset_sync.rst_TRELLIS_FF``
clk_core   clk_sram  0.94 ``contexts.return_fifo.read_gray_sync_TRELLIS_``
clk_core   clk_tx[0] 2.21 ``port_a_tx_data[7]$tr_io$IOL``
clk_core   clk_tx[1] 2.31 ``port_b_tx_data[0]$tr_io$IOL``
clk_rx[0]  clk_core  1.53 ``clocks.ports[0].rx_released_sync.stages_TREL``
clk_rx[0]  clk_tx[0] 1.32 ``ports[0].link.status_crossing.target_data_TR``
clk_rx[1]  clk_core  1.24 ``clocks.ports[1].rx_released_sync.stages_TREL``
clk_rx[1]  clk_tx[1] 1.13 ``ports[1].link.status_crossing.target_data_TR``
clk_sram   clk_core  1.37 ``contexts.return_fifo.write_gray_sync_TRELLIS``
clk_tx[0]  clk_core  1.28 ``clocks.ports[0].tx_released_sync.stages_TREL``
clk_tx[0]  clk_rx[0] 0.91 ``ports[0].link.status_crossing.acknowledge_sy``
clk_tx[1]  clk_core  1.43 ``clocks.ports[1].tx_released_sync.stages_TREL``
clk_tx[1]  clk_rx[1] 0.91 ``ports[1].link.status_crossing.acknowledge_sy``
========== ========= ==== ================================================

Result
------

These checks failed:

* seed 3: clock core: FAIL, 77.34 MHz against 90 MHz
* seed 3: sign-off: clock core: setup violated, worst -1.819 ns
* seed 4: clock core: FAIL, 87.97 MHz against 90 MHz
* seed 4: sign-off: clock core: setup violated, worst -0.256 ns

The committed seed and at least one of the three others meet every check, with all four seeds reported, so this run meets the release criterion for the full-size runs.

The committed seed is 1, which meets every check. Of the other seeds, 2 meets every check.

Cause and fix
-------------

This layout carries the mends of release 1.3, all in one new full-size run with the release flow and floorplan unchanged. A data frame whose own block still waits is parked in the dispatch's block queue behind that block, so frames of other tags pass it (port streams, about 206 cells a port). The read stream queues a start for every tag of the port in block RAM, so the open of a read never waits for a read slot (about 114 cells and two EBR a port). The link receiver acts on a status word inside a unit body only when that unit fails its frame CRC (about 13 cells a port). The context cache's miss engine sends the fill before the victim's write-back (17 cells). The command parser's byte-count table moved into block RAM and the write tracker's three fragment compares became one, which gave back about 1,270 cells, so the image went from 99.3 % to 98.6 % of the logic cells.

A first start of this run, at ``55f388e``, also held a replay of every unacknowledged frame at the link transmitter's return to ``ACTIVE``. It was stopped during placement when the link case ``peer_retrain_cut`` showed one end retraining in a loop on seed 6 with that replay, and the run was started again from ``aa8614b`` without it. An earlier start at ``01be82c`` was stopped after a few minutes of synthesis because the four-state run in Icarus could not elaborate the new parser compare and the dispatch's class choices, which ``55f388e`` rewrites with the same logic.

======================================= ====================== ======================
Figure                                  Release 1.2 (8e93245)  Release 1.3 (aa8614b)
======================================= ====================== ======================
logic cells after packing               83,072 (99.3 %)        82,437 (98.6 %)
EBR                                     196                    202
core MHz, seeds 1 / 2 / 3 / 4           97.80 / 101.33 /       93.19 / 100.16 /
                                        84.27 / 93.98          77.34 / 87.97
seeds meeting every clock               1, 2, 4                1, 2
least sign-off hold slack, ns           0.263                  0.263
crossing paths, synthesized / routed    1,375 / 1,381          1,375 / 1,381
======================================= ====================== ======================

Seeds 3 and 4 miss the core on the same path as release 1.2's seed 3, from port B's walker lane 0 set manager through a line record's read into its write enable, 85 % and 82 % routing. The committed seed 1 and seed 2 meet every clock, so the full-size criterion is met, with less margin on the core than release 1.2 had.

Not checked in this run: the grade-7 part, and hold outside nextpnr's timing model (the README's known issues).

Placement
---------

.. image:: placement.png

Seed 1. Each tile is 4 by 4 pixels, one pixel per LUT or flip-flop, colored by the top-level instance that owns the cell. The legend counts cells.
