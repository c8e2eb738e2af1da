Run record: release-1-0
=======================

We ran ``adapter_top`` through synthesis and place and route on 2026-12-22, as a release-flow run. The tree was at commit ``414e1dcac2d1`` with no local changes. The synthesized sources have the content digest ``fe3b533b3d096ce2``.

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

Packed and placed, seed 1. Synthesis gave 57325 LUT4 and 6224 carry cells, 44024 flip-flops and 186 block RAMs.

============================== ===== ========= =======
Resource                       Used  Available Share
============================== ===== ========= =======
LUT4 (TRELLIS_COMB)            82375 83640     98.5 %
flip-flops (TRELLIS_FF)        43739 83640     52.3 %
EBR (DP16KD)                   186   208       89.4 %
I/O (TRELLIS_IO)               256   365       70.1 %
PLL (EHXPLLL)                  4     4         100.0 %
DSP (MULT18X18D)               0     156       0.0 %
distributed RAM (TRELLIS_RAMW) 1366  10455     13.1 %
global buffers (DCCA)          10    56        17.9 %
edge clock dividers (CLKDIVF)  4     4         100.0 %
============================== ===== ========= =======

Timing
------

Achieved frequency per clock domain against the target, and the worst hold slack that OpenSTA finds with the seed's routed delays (``make signoff``). nextpnr times each clock alone, so the crossings and the I/O timing are not covered here.

====== ========== =========== ====== ======= ========== ======= ====== ======= ====== =======
Domain Target MHz nextpnr MHz Seed 1 hold ns Seed 2     hold ns Seed 3 hold ns Seed 4 hold ns
====== ========== =========== ====== ======= ========== ======= ====== ======= ====== =======
core   90         90.00       98.65  0.359   86.21 FAIL 0.263   92.43  0.359   93.84  0.317
rx_a   125        125.00      125.66 0.359   149.30     0.359   136.41 0.359   146.05 0.359
rx_b   125        125.00      158.55 0.359   129.45     0.359   147.95 0.359   155.18 0.359
tx_a   125        125.00      178.89 0.359   182.05     0.359   187.93 0.359   175.53 0.359
tx_b   125        125.00      174.34 0.359   183.45     0.359   178.22 0.359   179.89 0.359
sram   125        125.00      178.32 0.359   190.80     0.359   181.42 0.359   180.28 0.359
beo    133.33     133.33      158.25 0.359   173.91     0.359   180.47 0.359   170.71 0.359
bei    133        133.35      161.97 0.361   163.29     0.359   160.69 0.359   161.76 0.359
====== ========== =========== ====== ======= ========== ======= ====== ======= ====== =======

Setup with routed delays
------------------------

Worst setup slack in ns per clock domain from OpenSTA, as a cross-check of nextpnr's figures. The paths between clocks are in each seed's ``signoff/crossings.tsv``.

====== ====== ====== ====== ======
Domain Seed 1 Seed 2 Seed 3 Seed 4
====== ====== ====== ====== ======
core   0.974  -0.489 0.292  0.454
rx_a   0.042  1.302  0.669  1.153
rx_b   1.693  0.275  1.241  1.556
tx_a   2.410  2.507  2.679  2.303
tx_b   2.264  2.549  2.389  2.441
sram   2.392  2.759  2.488  2.453
beo    1.181  1.750  1.959  1.642
bei    1.326  1.376  1.277  1.318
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

================= ================================== =============================== ================================== ================================
Kind              Seed 1                             Seed 2                          Seed 3                             Seed 4
================= ================================== =============================== ================================== ================================
fifo_data         6.31 (order_queue_data)            6.40 (order_queue_data)         5.98 (order_queue_data)            6.44 (request_fifo_data)
gray_pointer      6.98 (register_queue_read_pointer) 7.02 (event_queue_read_pointer) 6.96 (register_queue_read_pointer) 7.01 (reply_queue_write_pointer)
handshake_control 6.96 (b_status_request)            6.97 (b_status_request)         6.78 (b_status_request)            6.78 (b_status_request)
handshake_data    14.77 (a_status_data)              14.72 (b_status_data)           14.73 (a_status_data)              14.57 (b_status_data)
reset_sync        6.35 (a_tx_reset)                  5.44 (b_tx_reset)               6.22 (bei_bus_reset)               6.02 (a_rx_reset)
sequenced         9.19 (a_rx_edge_clock)             9.19 (b_tx_edge_clock)          8.80 (a_rx_edge_clock)             9.23 (b_tx_edge_clock)
two_flop          7.16 (b_link_active_rx)            7.16 (b_link_active_rx)         7.15 (b_link_active_rx)            7.16 (b_link_active_rx)
================= ================================== =============================== ================================== ================================

Worst paths
-----------

Seed 1, the worst path of each clock.

========= ===== ====== ================================================ ================================================
Clock     ns    Levels From                                             To
========= ===== ====== ================================================ ================================================
clk_sram  5.61  4      ``sram.dq[16].buffer$IOL``                       ``contexts.controller.syndrome_TRELLIS_FF_Q_7``
clk_tx[1] 5.74  7      ``ports[1].link.transmitter.emit_state_TRELLIS`` ``ports[1].link.transmitter.prio_queued_TRELLI``
clk_rx[1] 6.31  7      ``ports[1].link.receiver.bulk_write_data_TRELL`` ``ports[1].link.receiver.record_data_LUT4_Z_4_``
clk_tx[0] 5.59  1      ``ports[0].link.transmitter.start_memory.0.0``   ``ports[0].link.bulk_transmit.fetch_LUT4_Z_C_T``
clk_rx[0] 7.96  7      ``ports[0].link.receiver.last_payload_LUT4_Z_D`` ``ports[0].link.receiver.record_data_LUT4_Z_3_``
clk_beo   6.32  7      ``backend.sender.order_is_read_LUT4_A_Z_LUT4_Z`` ``backend.sender.room_TRELLIS_FF_CE``
bei_clk   6.17  7      ``backend_pins.bei_data_TRELLIS_FF_Q_10``        ``backend.receiver.beat_match_TRELLIS_FF_Q``
clk_core  10.14 11     ``ports[0].streams.writer.commit_queue.read_po`` ``ports[0].streams.writer.ahead_LUT4_B_Z_LUT4_``
========= ===== ====== ================================================ ================================================

The longest routed path of each pair of clocks is a first bound for the crossings. nextpnr does not time these paths against any requirement.

========== ========= ===== ================================================
From clock To clock  ns    Endpoint
========== ========= ===== ================================================
<async>    bei_clk   9.09  ``clocks.bei_bus_reset_sync.stages_TRELLIS_FF_``
<async>    clk_beo   7.72  ``clocks.beo_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_core  10.12 ``clocks.pin_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_rx[0] 4.05  ``clocks.ports[0].rx_reset_sync.stages_TRELLIS``
<async>    clk_rx[1] 8.77  ``clocks.ports[1].rx_reset_sync.stages_TRELLIS``
<async>    clk_sram  9.87  ``clocks.rst_sram_TRELLIS_FF_Q``
<async>    clk_tx[0] 4.04  ``clocks.ports[0].tx_reset_sync.stages_TRELLIS``
<async>    clk_tx[1] 9.39  ``clocks.ports[1].tx_reset_sync.rst_TRELLIS_FF``
bei_clk    clk_core  1.10  ``backend.counter_sync.meta_sync_TRELLIS_FF_Q_``
clk_beo    clk_core  1.67  ``backend.stop_sync.meta_sync_TRELLIS_FF_Q``
clk_core   <async>   2.02  ``phys[0].rx.eclk_sync``
clk_core   bei_clk   1.49  ``clocks.bei_bus_reset_sync.stages_TRELLIS_FF_``
clk_core   clk_beo   1.06  ``backend.status_queue.write_pointer.meta_sync``
clk_core   clk_rx[0] 2.19  ``clocks.ports[0].rx_reset_sync.stages_TRELLIS``
clk_core   clk_rx[1] 1.65  ``port_b_rx_data[0]$tr_io$IOL``
clk_core   clk_sram  1.00  ``contexts.request_fifo.write_gray_sync_TRELLI``
clk_core   clk_tx[0] 2.18  ``clocks.ports[0].tx_reset_sync.stages_TRELLIS``
clk_core   clk_tx[1] 2.10  ``clocks.ports[1].tx_reset_sync.rst_TRELLIS_FF``
clk_rx[0]  clk_core  1.51  ``clocks.ports[0].rx_released_sync.stages_TREL``
clk_rx[0]  clk_tx[0] 1.13  ``ports[0].link.status_crossing.target_data_TR``
clk_rx[1]  clk_core  1.38  ``clocks.ports[1].rx_monitor.level_sync.stages``
clk_rx[1]  clk_tx[1] 1.12  ``ports[1].link.status_crossing.target_data_TR``
clk_sram   clk_core  1.00  ``contexts.return_fifo.write_gray_sync_TRELLIS``
clk_tx[0]  clk_core  1.72  ``clocks.ports[0].tx_released_sync.stages_TREL``
clk_tx[0]  clk_rx[0] 0.92  ``ports[0].link.link_active_crossing.level_syn``
clk_tx[1]  clk_core  1.40  ``clocks.ports[1].tx_released_sync.stages_TREL``
clk_tx[1]  clk_rx[1] 0.94  ``ports[1].link.status_crossing.acknowledge_sy``
========== ========= ===== ================================================

Result
------

These checks failed:

* seed 2: clock core: FAIL, 86.21 MHz against 90 MHz
* seed 2: sign-off: clock core: setup violated, worst -0.489 ns

The committed seed and at least one of the three others meet every check, with all four seeds reported, so this run meets the release criterion for the full-size runs.

The committed seed is 1, which meets every check. Of the other seeds, 3, 4 meet every check.

This is the release run of release 1.0. The flow ran from a clean checkout of commit ``414e1dc`` with ``make flow-full SEEDS="1 2 3 4" FLOW_JOBS=4``: the crossing check on the synthesized netlist, place and route of four seeds side by side with the release flow (no ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``), the routed-delay sign-off of every seed and the crossing check of every routed netlist with its bounds. The record was written afterwards by ``scripts/flow_record.py`` of a later commit, which differs from the release commit's only in the sentence that judges the release criterion.

The design fills 98.5 % of the logic cells, 1.5 points more than the seventh run. Seeds 1, 3 and 4 meet every clock, hold and setup with the routed delays, the I/O budgets and every crossing bound. Seed 1, the committed seed, has the least margin on rx_a (125.66 MHz, 0.042 ns of setup slack, in the receiver's record write path), and its core runs at 98.65 MHz. Seed 2 misses the core at 86.21 MHz (-0.489 ns); its worst path runs through the write stream's commit queue, as the committed seed's does at 10.14 ns. Hold is met on every clock of every seed at 0.263 ns or more, within nextpnr's timing model, which gives the global clock network no delay or skew.

All 1,375 paths between clocks of the synthesized netlist and 1,381 of each routed netlist match one of the 116 rows of the crossing table, and every row keeps its bound on every seed (the least margin is 5.44 ns, a reset synchronizer's release on seed 2). The SRAM read now captures on the rising edge three cycles after the address, with 3.13 ns of setup and 1.87 ns of hold in its budget.

Beside the flow, clean checkouts of the same commit ran ``.ci/run`` with an empty HOME (passed, 1,181 s), ``make test-top`` (55 of 56 full scenarios pass; ``tracker_abort_reopen`` fails, listed), ``make test-top-long`` (figures in the README), ``make test-top-coverage`` (96.0 %), ``make test-top-xcheck`` (passed), ``make model`` (both models clean) and ``make test-netlist-smoke`` (``smoke_mixed`` passes on the synthesized netlist, and the copy with one LUT inverted fails).

Placement
---------

.. image:: placement.png

Seed 1. Each tile is 4 by 4 pixels, one pixel per LUT or flip-flop, colored by the top-level instance that owns the cell. The legend counts cells.
