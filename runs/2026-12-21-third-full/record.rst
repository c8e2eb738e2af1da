Run record: third-full
======================

We ran ``adapter_top`` through synthesis and place and route on 2026-12-21, as a release-flow run. The tree was at commit ``72a5d9772e1a`` with no local changes. The synthesized sources have the content digest ``43d7fe10901837c2``.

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

Packed and placed, seed 1. Synthesis gave 54931 LUT4 and 6020 carry cells, 42840 flip-flops and 176 block RAMs.

============================== ===== ========= =======
Resource                       Used  Available Share
============================== ===== ========= =======
LUT4 (TRELLIS_COMB)            79355 83640     94.9 %
flip-flops (TRELLIS_FF)        42555 83640     50.9 %
EBR (DP16KD)                   176   208       84.6 %
I/O (TRELLIS_IO)               256   365       70.1 %
PLL (EHXPLLL)                  4     4         100.0 %
DSP (MULT18X18D)               0     156       0.0 %
distributed RAM (TRELLIS_RAMW) 1355  10455     13.0 %
global buffers (DCCA)          10    56        17.9 %
edge clock dividers (CLKDIVF)  4     4         100.0 %
============================== ===== ========= =======

Timing
------

Achieved frequency per clock domain against the target. nextpnr times each clock alone, so the crossings, the I/O timing and hold are not covered here.

====== ========== =========== ====== ========== ====== ==========
Domain Target MHz nextpnr MHz Seed 1 Seed 2     Seed 3 Seed 4
====== ========== =========== ====== ========== ====== ==========
core   90         90.00       90.93  85.36 FAIL 91.34  89.62 FAIL
rx_a   125        125.00      154.66 152.56     171.20 149.81
rx_b   125        125.00      162.81 158.50     155.13 147.25
tx_a   125        125.00      169.58 173.40     155.59 180.96
tx_b   125        125.00      178.19 163.11     180.70 179.31
sram   125        125.00      190.37 191.02     203.62 198.10
beo    133.33     133.33      177.87 183.82     168.66 174.13
bei    133        133.35      174.16 174.16     189.43 191.17
====== ========== =========== ====== ========== ====== ==========

Worst paths
-----------

Seed 1, the worst path of each clock.

========= ===== ====== ================================================ ================================================
Clock     ns    Levels From                                             To
========= ===== ====== ================================================ ================================================
clk_sram  5.25  3      ``sram.read_data_TRELLIS_FF_Q_31``               ``contexts.controller.syndrome_TRELLIS_FF_Q``
clk_tx[1] 5.61  11     ``ports[1].link.transmitter.prio_length.0.1_DO`` ``ports[1].link.link_active_LUT4_A_D_LUT4_C_Z_``
clk_rx[1] 6.14  7      ``phys[1].rx.align.pairs[1].odd_count_TRELLIS_`` ``phys[1].rx.align.pairs[1].best_length_TRELLI``
clk_tx[0] 5.90  12     ``ports[0].link.transmitter.prio_length.0.1_DO`` ``ports[0].link.transmitter.emit_state_TRELLIS``
clk_rx[0] 6.47  7      ``ports[0].link.receiver.last_payload_LUT4_Z_D`` ``ports[0].link.receiver.record_data_LUT4_Z_8_``
clk_beo   5.62  0      ``backend.rst_beo_TRELLIS_FF_Q``                 ``beo_valid$tr_io$IOL``
bei_clk   5.74  7      ``backend_pins.bei_data_TRELLIS_FF_Q_37``        ``backend.receiver.beat_match_TRELLIS_FF_Q``
clk_core  11.00 10     ``ports[1].streams.reader.start_error_LUT4_B_Z`` ``ports[1].link.tx_bulk_eof_LUT4_A_Z_LUT4_C_D_``
========= ===== ====== ================================================ ================================================

The longest routed path of each pair of clocks is a first bound for the crossings. nextpnr does not time these paths against any requirement.

========== ========= ==== ================================================
From clock To clock  ns   Endpoint
========== ========= ==== ================================================
<async>    bei_clk   7.39 ``clocks.bei_bus_reset_sync.stages_TRELLIS_FF_``
<async>    clk_beo   7.18 ``clocks.beo_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_core  7.36 ``clocks.core_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_rx[0] 5.56 ``clocks.ports[0].rx_reset_sync.rst_TRELLIS_FF``
<async>    clk_rx[1] 8.52 ``clocks.ports[1].rx_reset_sync.rst_TRELLIS_FF``
<async>    clk_sram  8.55 ``clocks.sram_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_tx[0] 5.17 ``clocks.ports[0].tx_reset_sync.rst_TRELLIS_FF``
<async>    clk_tx[1] 7.92 ``clocks.ports[1].tx_reset_sync.stages_TRELLIS``
bei_clk    clk_core  1.11 ``backend.register_queue.write_pointer.meta_sy``
clk_beo    clk_core  1.16 ``backend.write_ports[1].staging.head_pointer.``
clk_core   <async>   3.18 ``phys[1].rx.eclk_sync``
clk_core   bei_clk   1.45 ``clocks.bei_bus_reset_sync.stages_TRELLIS_FF_``
clk_core   clk_beo   0.97 ``backend.order_queue.write_pointer.meta_sync_``
clk_core   clk_rx[0] 2.32 ``clocks.ports[0].rx_reset_sync.rst_TRELLIS_FF``
clk_core   clk_rx[1] 2.59 ``clocks.ports[1].rx_reset_sync.rst_TRELLIS_FF``
clk_core   clk_sram  0.97 ``contexts.return_fifo.read_gray_sync_TRELLIS_``
clk_core   clk_tx[0] 2.15 ``port_a_tx_data[7]$tr_io$IOL``
clk_core   clk_tx[1] 2.63 ``port_b_tx_data[7]$tr_io$IOL``
clk_rx[0]  clk_core  6.50 ``registers.reply_data_TRELLIS_FF_Q_16``
clk_rx[0]  clk_tx[0] 1.19 ``ports[0].link.status_crossing.target_data_TR``
clk_rx[1]  clk_core  7.10 ``registers.reply_data_TRELLIS_FF_Q_18``
clk_rx[1]  clk_tx[1] 1.23 ``ports[1].link.status_crossing.target_data_TR``
clk_sram   clk_core  1.18 ``contexts.return_fifo.write_gray_sync_TRELLIS``
clk_tx[0]  clk_core  1.64 ``ports[0].link.link_up_crossing.level_sync_TR``
clk_tx[0]  clk_rx[0] 0.94 ``ports[0].link.link_active_crossing.level_syn``
clk_tx[1]  clk_core  1.24 ``clocks.ports[1].tx_released_sync.stages_TREL``
clk_tx[1]  clk_rx[1] 0.91 ``ports[1].link.link_active_crossing.level_syn``
========== ========= ==== ================================================

Result
------

These checks failed:

* seed 2: clock core: FAIL, 85.36 MHz against 90 MHz
* seed 4: clock core: FAIL, 89.62 MHz against 90 MHz

So this run does not meet the release criteria.

The committed seed is 1, which meets every check. Of the other seeds, 3 meets every check.

This is the third full-size run, and the first of the release flow: no ``--timing-allow-fail``, with the two-region floorplan of ``flow/floorplan.py``, on commit ``72a5d97``. Against the second run it adds the merged unit work (registered port resets and boundary stages in every unit, the open engine beside the parse, the walker's set tracking and context table in block RAM, the tracker's parallel record compare), the registered eye-search compare of the receive alignment, and the fixed chunk reader. The read staging with 32 read entries was taken out before the run because the image no longer fit the device; the read side is the four-slot one.

Seeds 1 and 3 meet every clock: the core reaches 90.93 and 91.34 MHz against 90, and every other clock has 23 % or more in hand (the receive clocks 154.7 to 171.2 MHz against 125). Seeds 2 and 4 miss only the core, at 85.36 and 89.62 MHz. On every seed the core's worst path starts in a port's read stream, at the registered read start (``start_ctx``, ``start_error``), and runs through the slot and sender logic, about ten levels with 8.8 of 11 ns in routing; the read stream is the unit that misses its own 120 MHz goal out of context by the widest margin. The receive clocks' path of the second run, the eye search's compare, is gone from the top of the list.

What was not checked here: nextpnr reports no hold analysis for ECP5, the crossings are bounded only by the longest routed path of each pair of clocks, which nothing compares with a requirement, and the I/O timing is budgeted on paper. The committed seed is 1.

Placement
---------

.. image:: placement.png

Seed 1. Each tile is 4 by 4 pixels, one pixel per LUT or flip-flop, colored by the top-level instance that owns the cell. The legend counts cells.
