Run record: release-1-4
=======================

We ran ``adapter_top`` through synthesis and place and route on 2026-12-24, as a release-flow run. The tree was at commit ``32c8fbbf76b4`` with no local changes. The synthesized sources have the content digest ``3fbb230f1f162a6d``.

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

Packed and placed, seed 1. Synthesis gave 55985 LUT4 and 6600 carry cells, 43956 flip-flops and 202 block RAMs.

============================== ===== ========= =======
Resource                       Used  Available Share
============================== ===== ========= =======
LUT4 (TRELLIS_COMB)            82303 83640     98.4 %
flip-flops (TRELLIS_FF)        43671 83640     52.2 %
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
core   90         90.00       96.39  0.317   96.38  0.317   101.27 0.317   91.54  0.317
rx_a   125        125.00      154.25 0.359   146.89 0.359   147.69 0.359   138.56 0.359
rx_b   125        125.00      133.94 0.359   162.42 0.359   128.16 0.359   150.01 0.359
tx_a   125        125.00      183.45 0.359   181.79 0.359   184.20 0.359   178.86 0.361
tx_b   125        125.00      161.68 0.359   183.42 0.359   185.43 0.359   182.95 0.359
sram   125        125.00      160.46 0.359   163.61 0.359   169.95 0.359   161.92 0.359
beo    133.33     133.33      178.57 0.359   163.37 0.359   148.48 0.359   153.12 0.359
bei    133        133.35      150.60 0.359   169.78 0.359   168.61 0.359   167.31 0.359
====== ========== =========== ====== ======= ====== ======= ====== ======= ====== =======

Setup with routed delays
------------------------

Worst setup slack in ns per clock domain from OpenSTA, as a cross-check of nextpnr's figures. The paths between clocks are in each seed's ``signoff/crossings.tsv``.

====== ====== ====== ====== ======
Domain Seed 1 Seed 2 Seed 3 Seed 4
====== ====== ====== ====== ======
core   0.736  0.735  1.236  0.187
rx_a   1.517  1.192  1.229  0.783
rx_b   0.534  1.843  0.197  1.334
tx_a   2.549  2.499  2.571  2.409
tx_b   1.815  2.548  2.607  2.534
sram   1.768  1.888  2.116  1.824
beo    1.900  1.379  0.765  0.969
bei    0.860  1.610  1.569  1.523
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

================= ================================ ================================= =============================== ==================================
Kind              Seed 1                           Seed 2                            Seed 3                          Seed 4
================= ================================ ================================= =============================== ==================================
fifo_data         6.35 (order_queue_data)          6.38 (order_queue_data)           6.11 (order_queue_data)         6.54 (order_queue_data)
gray_pointer      7.00 (order_queue_write_pointer) 7.13 (status_queue_write_pointer) 7.03 (event_queue_read_pointer) 7.01 (register_queue_read_pointer)
handshake_control 6.78 (a_status_request)          6.94 (b_status_request)           6.94 (a_status_request)         6.77 (b_alignment_acknowledge)
handshake_data    14.58 (a_status_data)            14.70 (a_status_data)             14.76 (a_status_data)           14.77 (a_status_data)
reset_sync        6.22 (bei_bus_reset)             6.26 (bei_bus_reset)              6.25 (bei_bus_reset)            6.17 (bei_bus_reset)
sequenced         8.02 (b_rx_edge_clock)           8.25 (b_tx_edge_clock)            8.25 (b_tx_edge_clock)          7.73 (b_tx_edge_clock)
two_flop          7.16 (a_link_active_rx)          7.17 (a_link_active_rx)           7.16 (a_link_active_rx)         7.15 (b_link_active_rx)
================= ================================ ================================= =============================== ==================================

Worst paths
-----------

Seed 1, the worst path of each clock.

========= ===== ====== ================================================ ================================================
Clock     ns    Levels From                                             To
========= ===== ====== ================================================ ================================================
clk_sram  6.23  5      ``sram.dq[31].buffer$IOL``                       ``contexts.controller.syndrome_TRELLIS_FF_Q_3``
clk_tx[1] 6.19  7      ``ports[1].link.transmitter.out_body_TRELLIS_F`` ``ports[1].link.transmitter.out_word_TRELLIS_F``
clk_rx[1] 7.47  6      ``ports[1].link.status_crossing.source_data_LU`` ``ports[1].link.receiver.record_memory.0.0``
clk_tx[0] 5.45  1      ``ports[0].link.transmitter.start_memory.0.0``   ``ports[0].link.bulk_transmit.fetch_LUT4_Z_C_T``
clk_rx[0] 6.48  6      ``phys[0].rx.align.pairs[6].odd_count_TRELLIS_`` ``phys[0].rx.align.pairs[6].best_length_TRELLI``
clk_beo   5.60  7      ``backend.order_queue.fetch_LUT4_Z_D_LUT4_Z_D_`` ``backend.sender.room_LUT4_C_Z_TRELLIS_FF_CE``
bei_clk   6.64  7      ``backend_pins.bei_data_TRELLIS_FF_Q_26``        ``backend.receiver.beat_match_TRELLIS_FF_Q``
clk_core  10.38 9      ``ports[1].command.scan_table_read_TRELLIS_FF_`` ``ports[1].command.record_table.memory.0.0``
========= ===== ====== ================================================ ================================================

The longest routed path of each pair of clocks is a first bound for the crossings. nextpnr does not time these paths against any requirement.

========== ========= ==== ================================================
From clock To clock  ns   Endpoint
========== ========= ==== ================================================
<async>    bei_clk   8.46 ``clocks.bei_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_beo   7.78 ``clocks.beo_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_core  9.37 ``clocks.core_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_rx[0] 5.16 ``clocks.ports[0].rx_reset_sync.stages_TRELLIS``
<async>    clk_rx[1] 8.19 ``clocks.ports[1].rx_reset_sync.stages_TRELLIS``
<async>    clk_sram  8.47 ``clocks.sram_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_tx[0] 5.38 ``clocks.ports[0].tx_reset_sync.stages_TRELLIS``
<async>    clk_tx[1] 8.27 ``clocks.ports[1].tx_reset_sync.stages_TRELLIS``
bei_clk    clk_core  1.02 ``backend.counter_sync.meta_sync_TRELLIS_FF_Q_``
clk_beo    clk_core  1.17 ``backend.status_queue.read_pointer.meta_sync_``
clk_core   <async>   3.19 ``phys[1].rx.eclk_sync``
clk_core   bei_clk   1.69 ``clocks.bei_bus_reset_sync.stages_TRELLIS_FF_``
clk_core   clk_beo   1.14 ``backend.order_queue.write_pointer.meta_sync_``
clk_core   clk_rx[0] 2.21 ``port_a_rx_data[0]$tr_io$IOL``
clk_core   clk_rx[1] 2.70 ``port_b_rx_data[7]$tr_io$IOL``
clk_core   clk_sram  1.10 ``contexts.request_fifo.write_gray_sync_TRELLI``
clk_core   clk_tx[0] 2.18 ``port_a_tx_data[7]$tr_io$IOL``
clk_core   clk_tx[1] 2.43 ``port_b_tx_data[7]$tr_io$IOL``
clk_rx[0]  clk_core  1.40 ``clocks.ports[0].rx_released_sync.stages_TREL``
clk_rx[0]  clk_tx[0] 1.32 ``ports[0].link.transmitter.peer_prio_next_TRE``
clk_rx[1]  clk_core  1.34 ``clocks.ports[1].rx_released_sync.stages_TREL``
clk_rx[1]  clk_tx[1] 1.13 ``ports[1].link.status_crossing.target_data_TR``
clk_sram   clk_core  1.13 ``contexts.return_fifo.write_gray_sync_TRELLIS``
clk_tx[0]  clk_core  1.48 ``clocks.ports[0].tx_released_sync.stages_TREL``
clk_tx[0]  clk_rx[0] 0.94 ``ports[0].link.link_active_crossing.level_syn``
clk_tx[1]  clk_core  1.40 ``ports[1].replay_sync.gray_meta_sync_TRELLIS_``
clk_tx[1]  clk_rx[1] 0.91 ``ports[1].link.link_active_crossing.level_syn``
========== ========= ==== ================================================

Result
------

Every clock met its target on every seed listed, hold and setup were met with the routed delays, and every crossing matched its row and kept its bound.

The committed seed and at least one of the three others meet every check, with all four seeds reported, so this run meets the release criterion for the full-size runs.

The committed seed is 1, which meets every check. Of the other seeds, 2, 3, 4 meet every check.

Cause and fix
-------------

This layout carries the mends and changes of release 1.4, all in one new full-size run with the release flow and floorplan unchanged. The dispatch numbers every good data frame in link order and the tracker takes fragment slots by that number, so the gap rule's window is counted in link order (port streams and CRC units, about 170 cells a port). The link transmitter replays both channels after a retrain once the peer takes units again, and waits with an acknowledgement check while a replay starts, and the receiver holds its priority acknowledgement while the priority store lacks room for a window (about 34 and a few cells a port). The command unit queues four lane fill beats (about 170 cells a port), the context unit parks a miss in a two-entry fill table and the chunk reader overlaps its reads (about 400 cells), and the read stream hands a start to its head register when the queue is empty (about 80 cells a port). The walker lane's worst paths were restaged with the walker testbench's output unchanged (about 35 cells a port).

These additions took the synthesized design above the device's 83,640 logic cells (83,962 after packing at ``8f9e02a``). Three savings with no change at the pins brought it back: the read stream's slot records and the cancel sweep's slot copy in distributed RAM (about 290 cells a port), the tracker's fragment stop and context copies in distributed RAM (about 410 cells a tracker), and one 64-bit data step in the read CRC generator (about 250 cells a generator).

======================================= ====================== ======================
Figure                                  Release 1.3 (aa8614b)  Release 1.4 (32c8fbb)
======================================= ====================== ======================
logic cells after packing               82,437 (98.6 %)        82,303 (98.4 %)
EBR                                     202                    202
core MHz, seeds 1 / 2 / 3 / 4           93.19 / 100.16 /       96.39 / 96.38 /
                                        77.34 / 87.97          101.27 / 91.54
seeds meeting every clock               1, 2                   1, 2, 3, 4
least sign-off hold slack, ns           0.263                  0.317
crossing paths, synthesized / routed    1,375 / 1,381          1,377 / 1,383
======================================= ====================== ======================

Every seed meets every clock, and the path that failed release 1.3's seeds 3 and 4 (port B's walker lane 0 from the set manager into a line record's write enable) is not among the worst. The margins are small in places: seed 4's core at 91.54 MHz (0.187 ns of setup slack in the sign-off) and seed 3's rx_b at 128.16 MHz against 125. Routing took 22 to 38 minutes a seed (router time 1,324 to 2,273 s), seed 3 the longest.

Not checked in this run: the grade-7 part, and hold outside nextpnr's timing model (the README's known issues).

Placement
---------

.. image:: placement.png

Seed 1. Each tile is 4 by 4 pixels, one pixel per LUT or flip-flop, colored by the top-level instance that owns the cell. The legend counts cells.
