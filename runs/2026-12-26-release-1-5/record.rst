Run record: release-1-5
=======================

We ran ``adapter_top`` through synthesis and place and route on 2026-12-26, as a release-flow run. The tree was at commit ``98fe5bee15e7`` with no local changes. The synthesized sources have the content digest ``6667bb85a0cae4d4``.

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

Packed and placed, seed 1. Synthesis gave 55961 LUT4 and 6620 carry cells, 43976 flip-flops and 202 block RAMs.

============================== ===== ========= =======
Resource                       Used  Available Share
============================== ===== ========= =======
LUT4 (TRELLIS_COMB)            82327 83640     98.4 %
flip-flops (TRELLIS_FF)        43691 83640     52.2 %
EBR (DP16KD)                   202   208       97.1 %
I/O (TRELLIS_IO)               256   365       70.1 %
PLL (EHXPLLL)                  4     4         100.0 %
DSP (MULT18X18D)               0     156       0.0 %
distributed RAM (TRELLIS_RAMW) 1384  10455     13.2 %
global buffers (DCCA)          10    56        17.9 %
edge clock dividers (CLKDIVF)  4     4         100.0 %
============================== ===== ========= =======

Timing
------

Achieved frequency per clock domain against the target, and the worst hold slack that OpenSTA finds with the seed's routed delays (``make signoff``). nextpnr times each clock alone, so the crossings and the I/O timing are not covered here.

====== ========== =========== ====== ======= ====== ======= ====== ======= ====== =======
Domain Target MHz nextpnr MHz Seed 1 hold ns Seed 2 hold ns Seed 3 hold ns Seed 4 hold ns
====== ========== =========== ====== ======= ====== ======= ====== ======= ====== =======
core   90         90.00       95.02  0.317   100.80 0.359   98.53  0.263   101.65 0.317
rx_a   125        125.00      149.10 0.359   161.60 0.359   155.57 0.359   150.92 0.359
rx_b   125        125.00      143.43 0.359   153.92 0.359   144.68 0.359   145.41 0.359
tx_a   125        125.00      180.64 0.359   183.42 0.359   185.53 0.359   185.84 0.359
tx_b   125        125.00      180.80 0.359   173.13 0.317   180.08 0.359   174.31 0.359
sram   125        125.00      176.99 0.359   169.58 0.359   175.47 0.359   158.98 0.359
beo    133.33     133.33      180.38 0.359   170.47 0.359   161.11 0.359   171.61 0.359
bei    133        133.35      159.01 0.359   166.33 0.359   167.59 0.263   166.67 0.359
====== ========== =========== ====== ======= ====== ======= ====== ======= ====== =======

Setup with routed delays
------------------------

Worst setup slack in ns per clock domain from OpenSTA, as a cross-check of nextpnr's figures. The paths between clocks are in each seed's ``signoff/crossings.tsv``.

====== ====== ====== ====== ======
Domain Seed 1 Seed 2 Seed 3 Seed 4
====== ====== ====== ====== ======
core   0.587  1.190  0.962  1.273
rx_a   1.293  1.812  1.572  1.374
rx_b   1.028  1.503  1.088  1.123
tx_a   2.464  2.548  2.610  2.619
tx_b   2.469  2.224  2.447  2.263
sram   2.350  2.103  2.301  1.710
beo    1.956  1.634  1.293  1.673
bei    1.211  1.488  1.533  1.500
====== ====== ====== ====== ======

seed 1: 1176 crossing paths, seed 2: 1176 crossing paths, seed 3: 1176 crossing paths, seed 4: 1176 crossing paths.

Crossings
---------

Every path between two clocks is matched to a row of ``flow/crossings.tsv``, on the synthesized netlist before placement (``make check-crossings``) and on each seed's routed netlist, where each row is also held to its bound with the sign-off's routed delays (``make check-crossings-routed``).

============== ===== ============ ========
Netlist        Paths Rows matched Failures
============== ===== ============ ========
synthesized    1,377 116 of 116   0
seed 1, routed 1,383 116 of 116   0
seed 2, routed 1,383 116 of 116   0
seed 3, routed 1,383 116 of 116   0
seed 4, routed 1,383 116 of 116   0
============== ===== ============ ========

Worst margin per kind in ns (bound less skew or delay), with its row:

================= ================================== ================================== ================================ ================================
Kind              Seed 1                             Seed 2                             Seed 3                           Seed 4
================= ================================== ================================== ================================ ================================
fifo_data         6.17 (order_queue_data)            6.51 (order_queue_data)            6.41 (order_queue_data)          6.15 (order_queue_data)
gray_pointer      7.04 (register_queue_read_pointer) 6.98 (register_queue_read_pointer) 6.92 (reply_queue_write_pointer) 7.03 (reply_queue_write_pointer)
handshake_control 6.97 (b_status_request)            6.96 (b_status_request)            6.93 (a_status_request)          6.96 (b_status_request)
handshake_data    14.73 (b_status_data)              14.70 (a_status_data)              14.58 (a_status_data)            14.70 (a_status_data)
reset_sync        6.15 (bei_bus_reset)               5.86 (b_tx_reset)                  6.40 (a_tx_reset)                6.02 (a_tx_reset)
sequenced         8.03 (a_rx_edge_clock)             7.25 (b_rx_edge_clock)             8.85 (b_tx_edge_clock)           7.88 (b_rx_edge_clock)
two_flop          7.16 (b_link_active_rx)            7.17 (a_link_active_rx)            7.16 (a_link_active_rx)          6.99 (a_link_active_rx)
================= ================================== ================================== ================================ ================================

Worst paths
-----------

Seed 1, the worst path of each clock.

========= ===== ====== ================================================ ================================================
Clock     ns    Levels From                                             To
========= ===== ====== ================================================ ================================================
clk_sram  5.65  5      ``sram.dq[18].buffer$IOL``                       ``contexts.controller.syndrome_TRELLIS_FF_Q_7``
clk_tx[1] 5.53  6      ``ports[1].link.transmitter.ack_check_LUT4_Z_D`` ``ports[1].link.transmitter.prio_next_TRELLIS_``
clk_rx[1] 6.97  8      ``phys[1].rx.align.pairs[1].odd_count_TRELLIS_`` ``phys[1].rx.align.pairs[1].run_length_TRELLIS``
clk_tx[0] 5.54  1      ``ports[0].link.transmitter.start_memory.0.0``   ``ports[0].link.bulk_transmit.fetch_LUT4_Z_C_T``
clk_rx[0] 6.71  8      ``phys[0].rx.align.pairs[4].odd_count_TRELLIS_`` ``phys[0].rx.align.pairs[4].best_length_TRELLI``
clk_beo   5.54  4      ``backend.order_queue.fetch_LUT4_Z_D_LUT4_Z_D_`` ``backend.order_queue.out_data_TRELLIS_FF_Q_29``
bei_clk   6.29  7      ``backend_pins.bei_data_TRELLIS_FF_Q_21``        ``backend.receiver.beat_match_TRELLIS_FF_Q``
clk_core  10.52 8      ``ports[1].command.scan_table_read_LUT4_A_Z_LU`` ``ports[1].command.response_queue.memory.0.0``
========= ===== ====== ================================================ ================================================

The longest routed path of each pair of clocks is a first bound for the crossings. nextpnr does not time these paths against any requirement.

========== ========= ==== ================================================
From clock To clock  ns   Endpoint
========== ========= ==== ================================================
<async>    bei_clk   8.80 ``clocks.bei_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_beo   8.27 ``backend.rst_beo_TRELLIS_FF_Q``
<async>    clk_core  9.47 ``clocks.pin_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_rx[0] 4.90 ``clocks.ports[0].rx_reset_sync.rst_TRELLIS_FF``
<async>    clk_rx[1] 8.35 ``clocks.ports[1].rx_reset_sync.stages_TRELLIS``
<async>    clk_sram  8.18 ``clocks.sram_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_tx[0] 4.71 ``clocks.ports[0].tx_reset_sync.rst_TRELLIS_FF``
<async>    clk_tx[1] 8.57 ``clocks.ports[1].tx_reset_sync.stages_TRELLIS``
bei_clk    clk_core  1.11 ``backend.reserve_queue.read_pointer.meta_sync``
clk_beo    clk_core  1.16 ``backend.reply_queue.read_pointer.meta_sync_T``
clk_core   <async>   3.18 ``phys[0].rx.eclk_sync``
clk_core   bei_clk   1.75 ``clocks.bei_bus_reset_sync.stages_TRELLIS_FF_``
clk_core   clk_beo   0.97 ``backend.reply_queue.write_pointer.meta_sync_``
clk_core   clk_rx[0] 1.77 ``port_a_rx_data[7]$tr_io$IOL``
clk_core   clk_rx[1] 1.74 ``port_b_rx_data[0]$tr_io$IOL``
clk_core   clk_sram  1.13 ``contexts.return_fifo.read_gray_sync_TRELLIS_``
clk_core   clk_tx[0] 1.96 ``port_a_tx_data[0]$tr_io$IOL``
clk_core   clk_tx[1] 1.90 ``clocks.ports[1].tx_reset_sync.stages_TRELLIS``
clk_rx[0]  clk_core  1.17 ``clocks.ports[0].rx_released_sync.stages_TREL``
clk_rx[0]  clk_tx[0] 1.12 ``ports[0].link.transmitter.ack_check_LUT4_D_Z``
clk_rx[1]  clk_core  1.04 ``clocks.ports[1].rx_released_sync.stages_TREL``
clk_rx[1]  clk_tx[1] 1.17 ``ports[1].link.status_crossing.target_data_TR``
clk_sram   clk_core  1.16 ``contexts.request_fifo.read_gray_sync_TRELLIS``
clk_tx[0]  clk_core  1.27 ``clocks.ports[0].tx_released_sync.stages_TREL``
clk_tx[0]  clk_rx[0] 0.91 ``ports[0].link.status_crossing.acknowledge_sy``
clk_tx[1]  clk_core  1.07 ``clocks.ports[1].tx_released_sync.stages_TREL``
clk_tx[1]  clk_rx[1] 0.94 ``ports[1].link.link_active_crossing.level_syn``
========== ========= ==== ================================================

Result
------

Every clock met its target on every seed listed, hold and setup were met with the routed delays, and every crossing matched its row and kept its bound.

The committed seed and at least one of the three others meet every check, with all four seeds reported, so this run meets the release criterion for the full-size runs.

The committed seed is 1, which meets every check. Of the other seeds, 2, 3, 4 meet every check.

Cause and fix
-------------

This layout carries the mends of release 1.5, in one new full-size run with the release flow and floorplan unchanged. The link receiver watches for a header with its channel's expected number inside a unit found by a hunt and takes it there, no longer asks for both replays again at such a unit's failed frame CRC, goes on hunting after it, and counts a hunt's words up to a unit with a good frame CRC against a limit of 3,072 words (about 23 logic cells a port out of context). The dispatch keeps the intake number of the parked frame that entered the write stream last and takes a chained frame's passing floor from it when the frame was parked just after its predecessor left (8 flip-flops and about 5 logic cells a port).

======================================= ====================== ======================
Figure                                  Release 1.4 (32c8fbb)  Release 1.5 (98fe5be)
======================================= ====================== ======================
logic cells after packing               82,303 (98.4 %)        82,327 (98.4 %)
EBR                                     202                    202
core MHz, seeds 1 / 2 / 3 / 4           96.39 / 96.38 /        95.02 / 100.80 /
                                        101.27 / 91.54         98.53 / 101.65
least other clock, MHz                  128.16 (rx_b, seed 3)  143.43 (rx_b, seed 1)
seeds meeting every clock               1, 2, 3, 4             1, 2, 3, 4
least sign-off setup slack, ns          0.187 (seed 4 core)    0.587 (seed 1 core)
least sign-off hold slack, ns           0.317                  0.263 (seed 3)
crossing paths, synthesized / routed    1,377 / 1,383          1,377 / 1,383
router time per seed, s                 1,324 to 2,273         2,362 to 3,052
======================================= ====================== ======================

Every seed meets every clock with more in hand than release 1.4 on the core's least seed and on rx_b, although the design grew by only 24 cells. The change of margins is placement variation, not a restaged path. Routing took longer, 39 to 51 minutes a seed (the whole flow 6,614 s beside the release's other jobs). The I/O margins of seed 1 are unchanged from release 1.4, because every bus bit is in an I/O register. The sign-off's least hold slack, 0.263 ns on seed 3's core and bei clocks, is the same figure as release 1.3's.

Not checked in this run: the grade-7 part, and hold outside nextpnr's timing model (the README's known issues).

Placement
---------

.. image:: placement.png

Seed 1. Each tile is 4 by 4 pixels, one pixel per LUT or flip-flop, colored by the top-level instance that owns the cell. The legend counts cells.
