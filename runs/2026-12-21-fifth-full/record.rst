Run record: fifth-full
======================

We ran ``adapter_top`` through synthesis and place and route on 2026-12-21, as a release-flow run. The tree was at commit ``255509c77513`` with no local changes. The synthesized sources have the content digest ``7430d6291990b8ef``.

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

Achieved frequency per clock domain against the target. nextpnr times each clock alone, so the crossings, the I/O timing and hold are not covered here.

====== ========== =========== ====== ====== ====== ======
Domain Target MHz nextpnr MHz Seed 1 Seed 2 Seed 3 Seed 4
====== ========== =========== ====== ====== ====== ======
core   90         90.00       98.63  95.88  94.89  100.12
rx_a   125        125.00      146.09 154.37 147.43 153.52
rx_b   125        125.00      157.80 148.99 149.16 153.19
tx_a   125        125.00      159.85 175.10 184.37 172.41
tx_b   125        125.00      173.64 185.87 181.79 184.37
sram   125        125.00      195.20 187.41 191.68 174.34
beo    133.33     133.33      161.13 173.01 185.60 167.06
bei    133        133.35      167.90 161.66 145.99 154.44
====== ========== =========== ====== ====== ====== ======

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

Every clock met its target on every seed listed. Hold, crossings and I/O timing were not checked by this run.

The committed seed is 1, which meets every check. Of the other seeds, 2, 3, 4 meet every check.

This is the fifth full-size run, made with the release flow on commit ``255509c``, the commit that closes the line-rate and function work. Against the fourth run it adds the read scheduler's descriptor prefetch, the two read-path fixes of ``429639a`` and the back-end read slots' registered reservation choice, which took the fourth run's worst core path (from the read slots' port reset through the event decode and the per-entry flags into the clear of ``reserve_data``) out of the list. The image is 80,000 logic cells (95.7 %) and 186 block RAMs.

Every seed meets every clock, and every bitstream packs. The core reaches 98.63, 95.88, 94.89 and 100.12 MHz on seeds 1 to 4 against 90, 5 to 11 % in hand, where the fourth run had only seed 1 above 90 MHz. The receive clocks reach 146.1 to 157.8 MHz against 125, and every clock is at least 9 % above its target (the input bus clock at 146.0 MHz on seed 3 is the closest).

With the back-end path gone, the core's worst paths on seeds 1 and 2 end at port B's ``link_active`` crossing register, from a walker line register on seed 1 and from the register unit's port enable on seed 2, about 2.2 to 2.5 ns of logic and 7.9 ns of routing across the two regions. They are the next candidates for a register stage.

Placement
---------

.. image:: placement.png

Seed 1. Each tile is 4 by 4 pixels, one pixel per LUT or flip-flop, colored by the top-level instance that owns the cell. The legend counts cells.
