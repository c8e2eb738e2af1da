Run record: second-full
=======================

We ran ``adapter_top`` through synthesis and place and route on 2026-12-21, as an exploratory run, with timing allowed to fail. The tree was at commit ``c816bb1773c2`` with no local changes. The synthesized sources have the content digest ``75dd399993f3df74``.

Settings
--------

====================== ==============================================================================================================================================================
Setting                Value
====================== ==============================================================================================================================================================
nextpnr                "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
device and constraints ``--85k --package CABGA756 --speed 8 --lpf constraints/adapter.lpf --placer static --timing-allow-fail (seed 1-floorplan adds --pre-place flow/floorplan.py)``
seeds                  1-floorplan 1 2
====================== ==============================================================================================================================================================

Utilization
-----------

Packed and placed, seed 1-floorplan. Synthesis gave 56547 LUT4 and 5933 carry cells, 43984 flip-flops and 156 block RAMs.

============================== ===== ========= =======
Resource                       Used  Available Share
============================== ===== ========= =======
LUT4 (TRELLIS_COMB)            80245 83640     95.9 %
flip-flops (TRELLIS_FF)        43699 83640     52.2 %
EBR (DP16KD)                   156   208       75.0 %
I/O (TRELLIS_IO)               256   365       70.1 %
PLL (EHXPLLL)                  4     4         100.0 %
DSP (MULT18X18D)               0     156       0.0 %
distributed RAM (TRELLIS_RAMW) 1275  10455     12.2 %
global buffers (DCCA)          10    56        17.9 %
edge clock dividers (CLKDIVF)  4     4         100.0 %
============================== ===== ========= =======

Timing
------

Achieved frequency per clock domain against the target. nextpnr times each clock alone, so the crossings, the I/O timing and hold are not covered here.

====== ========== =========== ================ ========= =========
Domain Target MHz nextpnr MHz Seed 1-floorplan Seed 1    Seed 2
====== ========== =========== ================ ========= =========
core   90         90.00       87.36 FAIL       no report no report
rx_a   125        125.00      117.38 FAIL      no report no report
rx_b   125        125.00      121.11 FAIL      no report no report
tx_a   125        125.00      183.45           no report no report
tx_b   125        125.00      185.63           no report no report
sram   125        125.00      198.97           no report no report
beo    133.33     133.33      177.65           no report no report
bei    133        133.35      153.54           no report no report
====== ========== =========== ================ ========= =========

Worst paths
-----------

Seed 1-floorplan, the worst path of each clock.

========= ===== ====== ================================================ ================================================
Clock     ns    Levels From                                             To
========= ===== ====== ================================================ ================================================
clk_sram  5.03  6      ``contexts.return_fifo.write_pointer_TRELLIS_F`` ``contexts.controller.return_valid_LUT4_D_C_TR``
clk_tx[1] 5.39  7      ``ports[1].link.transmitter.prio_length.0.1_DO`` ``ports[1].link.link_active_LUT4_A_1_C_LUT4_C_``
clk_rx[1] 8.26  10     ``phys[1].rx.align.pairs[4].run_length_TRELLIS`` ``phys[1].rx.align.pairs[4].best_start_TRELLIS``
clk_tx[0] 5.45  1      ``ports[0].link.transmitter.start_memory.0.0``   ``ports[0].link.bulk_transmit.fetch_LUT4_Z_C_T``
clk_rx[0] 8.52  10     ``phys[0].rx.align.pairs[0].run_length_TRELLIS`` ``phys[0].rx.align.pairs[0].best_length_TRELLI``
clk_beo   5.63  7      ``backend.status_queue.fetch_LUT4_Z_A_TRELLIS_`` ``backend.sender.queue_pop_LUT4_D_Z_LUT4_D_Z_T``
bei_clk   6.51  9      ``backend_pins.bei_data_TRELLIS_FF_Q_45``        ``backend.receiver.beat_match_TRELLIS_FF_Q``
clk_core  11.45 11     ``ports[1].streams.writer.segment_queue.read_p`` ``ports[1].streams.dispatch.data_beat_LUT4_D_2``
========= ===== ====== ================================================ ================================================

The longest routed path of each pair of clocks is a first bound for the crossings. nextpnr does not time these paths against any requirement.

========== ========= ==== ================================================
From clock To clock  ns   Endpoint
========== ========= ==== ================================================
<async>    bei_clk   9.81 ``clocks.bei_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_beo   8.03 ``backend.order_queue.out_rst_TRELLIS_FF_Q``
<async>    clk_core  6.13 ``clocks.core_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_rx[0] 5.79 ``clocks.ports[0].rx_reset_sync.stages_TRELLIS``
<async>    clk_rx[1] 8.52 ``clocks.ports[1].rx_reset_sync.stages_TRELLIS``
<async>    clk_sram  5.54 ``clocks.sram_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_tx[0] 5.98 ``clocks.ports[0].tx_reset_sync.rst_TRELLIS_FF``
<async>    clk_tx[1] 8.60 ``clocks.ports[1].tx_reset_sync.stages_TRELLIS``
bei_clk    clk_core  1.17 ``backend.register_queue.write_pointer.meta_sy``
clk_beo    clk_core  1.14 ``backend.reply_queue.read_pointer.meta_sync_T``
clk_core   <async>   2.98 ``phys[0].rx.eclk_sync``
clk_core   bei_clk   1.02 ``backend.register_queue.read_pointer.meta_syn``
clk_core   clk_beo   0.97 ``backend.reply_queue.write_pointer.meta_sync_``
clk_core   clk_rx[0] 1.81 ``port_a_rx_data[0]$tr_io$IOL``
clk_core   clk_rx[1] 2.35 ``port_b_rx_data[0]$tr_io$IOL``
clk_core   clk_sram  1.38 ``contexts.request_fifo.write_gray_sync_TRELLI``
clk_core   clk_tx[0] 2.05 ``port_a_tx_data[0]$tr_io$IOL``
clk_core   clk_tx[1] 2.55 ``port_b_tx_data[0]$tr_io$IOL``
clk_rx[0]  clk_core  6.91 ``registers.reply_data_TRELLIS_FF_Q``
clk_rx[0]  clk_tx[0] 1.20 ``ports[0].link.status_crossing.target_data_TR``
clk_rx[1]  clk_core  6.25 ``registers.reply_data_TRELLIS_FF_Q_11``
clk_rx[1]  clk_tx[1] 1.13 ``ports[1].link.transmitter.peer_prio_next_TRE``
clk_sram   clk_core  1.40 ``contexts.request_fifo.read_gray_sync_TRELLIS``
clk_tx[0]  clk_core  1.25 ``clocks.ports[0].tx_released_sync.stages_TREL``
clk_tx[0]  clk_rx[0] 0.91 ``ports[0].link.status_crossing.acknowledge_sy``
clk_tx[1]  clk_core  1.11 ``ports[1].link.bulk_transmit.read_pointer_syn``
clk_tx[1]  clk_rx[1] 0.94 ``ports[1].link.link_active_crossing.level_syn``
========== ========= ==== ================================================

Result
------

These checks failed:

* seed 1-floorplan: clock core: FAIL, 87.36 MHz against 90 MHz
* seed 1-floorplan: clock rx_a: FAIL, 117.38 MHz against 125 MHz
* seed 1-floorplan: clock rx_b: FAIL, 121.11 MHz against 125 MHz
* seed 1: nextpnr did not finish
* seed 1: no report from this run
* seed 2: nextpnr did not finish
* seed 2: no report from this run

So this run does not meet the release criteria. It was exploratory, so its figures only guide the next step.

The committed seed is 1-floorplan, which does not meet every check. No other seed meets every check.

This run routed a snapshot of the unit work in progress (commit ``c816bb1``, kept in the history by a merge): the link, receive alignment and context unit with their register stages, the walker, the trackers, the write side of the port streams and the command unit as they stood at about 13:15, with the read side and the back-end as at ``f080baa``. It was exploratory. Seeds 1 and 2 ran without region constraints, and seed 1 ran a third time with the two-region floorplan (``flow/floorplan.py``: port A's logic on columns 0 to 72, port B's on 54 to 126) added through ``--pre-place``.

Only the floorplanned seed finished. Its placement ended with 473,298 units of estimated wire against 527,316 and 513,000 for seeds 1 and 2 without regions, and it routed in 43 minutes. Seed 2 was stopped after about 60 minutes of routing with 278,000 wires still overused and hardly moving, and seed 1 after 52 minutes with 18,810, so neither has a report. The floorplan is therefore part of the release flow from here on.

On the floorplanned seed every clock but three meets: the core reaches 87.4 MHz against 90 (the first run gave 61 to 66), and the receive clocks 117.4 and 121.1 MHz against 125. The core's worst path runs inside port B's write stream, from the segment queue's read pointer through the marker and buffer logic and the job queue into the dispatch's data-beat enable, 11 levels with 9.1 of 11.5 ns in routing. The receive clocks' worst path is the eye search of the receive alignment, from ``run_length`` through the increment and the compare with ``best_length``, 10 levels with 6.3 of 8.5 ns in routing.

What followed: the compare of the eye search comes from a register (a move never follows another move), the write stream as merged has a distributed-RAM segment queue in place of the snapshot's buffer, and the next run takes the whole merged design with the floorplan. The merged design came out at 86,799 logic cells, above the device's 83,640, because the new read staging grew the read stream and the back-end; it is reduced before that run. No hold, crossing or I/O timing is covered by this run.

Placement
---------

.. image:: placement.png

Seed 1-floorplan. Each tile is 4 by 4 pixels, one pixel per LUT or flip-flop, colored by the top-level instance that owns the cell. The legend counts cells.
