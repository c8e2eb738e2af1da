Run record: fourth-full
=======================

We ran ``adapter_top`` through synthesis and place and route on 2026-12-21, as a release-flow run. The tree was at commit ``f06d0e1105d1`` with no local changes. The synthesized sources have the content digest ``f37d87d41b196800``.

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

Packed and placed, seed 1. Synthesis gave 55166 LUT4 and 6180 carry cells, 42907 flip-flops and 186 block RAMs.

============================== ===== ========= =======
Resource                       Used  Available Share
============================== ===== ========= =======
LUT4 (TRELLIS_COMB)            79794 83640     95.4 %
flip-flops (TRELLIS_FF)        42622 83640     51.0 %
EBR (DP16KD)                   186   208       89.4 %
I/O (TRELLIS_IO)               256   365       70.1 %
PLL (EHXPLLL)                  4     4         100.0 %
DSP (MULT18X18D)               0     156       0.0 %
distributed RAM (TRELLIS_RAMW) 1317  10455     12.6 %
global buffers (DCCA)          10    56        17.9 %
edge clock dividers (CLKDIVF)  4     4         100.0 %
============================== ===== ========= =======

Timing
------

Achieved frequency per clock domain against the target. nextpnr times each clock alone, so the crossings, the I/O timing and hold are not covered here.

====== ========== =========== ====== ========== ========== ==========
Domain Target MHz nextpnr MHz Seed 1 Seed 2     Seed 3     Seed 4
====== ========== =========== ====== ========== ========== ==========
core   90         90.00       92.06  89.90 FAIL 89.37 FAIL 81.52 FAIL
rx_a   125        125.00      157.85 145.12     150.56     156.84
rx_b   125        125.00      145.14 142.45     149.23     143.31
tx_a   125        125.00      181.46 170.50     179.73     175.53
tx_b   125        125.00      181.79 175.75     181.23     174.19
sram   125        125.00      181.92 167.00     159.80     182.02
beo    133.33     133.33      153.63 170.82     169.55     167.50
bei    133        133.35      166.14 171.47     155.21     158.00
====== ========== =========== ====== ========== ========== ==========

Worst paths
-----------

Seed 1, the worst path of each clock.

========= ===== ====== ================================================ ================================================
Clock     ns    Levels From                                             To
========= ===== ====== ================================================ ================================================
clk_sram  5.50  6      ``contexts.controller.syndrome_TRELLIS_FF_Q_4``  ``contexts.controller.flip_groups_TRELLIS_FF_Q``
clk_tx[1] 5.50  1      ``ports[1].link.transmitter.start_memory.0.0``   ``ports[1].link.bulk_transmit.fetch_LUT4_Z_C_T``
clk_rx[1] 6.89  12     ``phys[1].rx.align.tap_TRELLIS_FF_Q_2``          ``phys[1].rx.align.pairs[6].best_start_TRELLIS``
clk_tx[0] 5.51  1      ``ports[0].link.transmitter.start_memory.0.0``   ``ports[0].link.bulk_transmit.fetch_LUT4_Z_C_T``
clk_rx[0] 6.34  7      ``phys[0].rx.align.pairs[2].odd_count_TRELLIS_`` ``phys[0].rx.align.pairs[2].best_start_TRELLIS``
clk_beo   6.51  0      ``backend.write_ports[0].staging.memory.0.0``    ``backend.write_ports[0].staging.read_data_TRE``
bei_clk   6.02  7      ``backend_pins.bei_data_TRELLIS_FF_Q_63``        ``backend.receiver.beat_match_TRELLIS_FF_Q``
clk_core  10.86 10     ``backend.read_ports[1].slots.port_reset_TRELL`` ``backend.read_ports[1].slots.reserve_data_TRE``
========= ===== ====== ================================================ ================================================

The longest routed path of each pair of clocks is a first bound for the crossings. nextpnr does not time these paths against any requirement.

========== ========= ==== ================================================
From clock To clock  ns   Endpoint
========== ========= ==== ================================================
<async>    bei_clk   8.48 ``clocks.bei_bus_reset_sync.stages_TRELLIS_FF_``
<async>    clk_beo   8.01 ``clocks.beo_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_core  8.21 ``clocks.pin_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_rx[0] 5.38 ``clocks.ports[0].rx_reset_sync.stages_TRELLIS``
<async>    clk_rx[1] 8.31 ``clocks.ports[1].rx_reset_sync.rst_TRELLIS_FF``
<async>    clk_sram  8.71 ``clocks.sram_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_tx[0] 5.36 ``clocks.ports[0].tx_reset_sync.stages_TRELLIS``
<async>    clk_tx[1] 8.24 ``clocks.ports[1].tx_reset_sync.stages_TRELLIS``
bei_clk    clk_core  1.14 ``backend.event_queue.write_pointer.meta_sync_``
clk_beo    clk_core  1.43 ``backend.stop_sync.meta_sync_TRELLIS_FF_Q``
clk_core   <async>   2.91 ``phys[1].rx.eclk_sync``
clk_core   bei_clk   2.07 ``clocks.bei_bus_reset_sync.stages_TRELLIS_FF_``
clk_core   clk_beo   1.02 ``backend.status_queue.write_pointer.meta_sync``
clk_core   clk_rx[0] 2.18 ``port_a_rx_data[7]$tr_io$IOL``
clk_core   clk_rx[1] 1.95 ``clocks.ports[1].rx_reset_sync.rst_TRELLIS_FF``
clk_core   clk_sram  1.19 ``contexts.return_fifo.read_gray_sync_TRELLIS_``
clk_core   clk_tx[0] 2.16 ``port_a_tx_data[6]$tr_io$IOL``
clk_core   clk_tx[1] 1.87 ``clocks.ports[1].tx_reset_sync.stages_TRELLIS``
clk_rx[0]  clk_core  7.08 ``registers.reply_data_TRELLIS_FF_Q_36``
clk_rx[0]  clk_tx[0] 1.02 ``ports[0].link.transmitter.peer_bulk_next_TRE``
clk_rx[1]  clk_core  7.45 ``registers.reply_data_TRELLIS_FF_Q_35``
clk_rx[1]  clk_tx[1] 1.17 ``ports[1].link.status_crossing.target_data_TR``
clk_sram   clk_core  0.93 ``contexts.return_fifo.write_gray_sync_TRELLIS``
clk_tx[0]  clk_core  1.33 ``clocks.ports[0].tx_released_sync.stages_TREL``
clk_tx[0]  clk_rx[0] 0.92 ``ports[0].link.status_crossing.acknowledge_sy``
clk_tx[1]  clk_core  1.22 ``clocks.ports[1].tx_released_sync.stages_TREL``
clk_tx[1]  clk_rx[1] 0.94 ``ports[1].link.status_crossing.acknowledge_sy``
========== ========= ==== ================================================

Result
------

These checks failed:

* seed 2: clock core: FAIL, 89.90 MHz against 90 MHz
* seed 3: clock core: FAIL, 89.37 MHz against 90 MHz
* seed 4: clock core: FAIL, 81.52 MHz against 90 MHz

So this run does not meet the release criteria.

The committed seed is 1, which meets every check. No other seed meets every check.

This is the fourth full-size run, made with the release flow on commit ``f06d0e1`` while the closing changes were still being merged. Against the third run it adds the read side with 32 read entries, the read timeout and the stop answer, the write stream's earlier maps, the context unit's close without a fill, the walker's parked misses and line hand, and the write tracker's early control acceptance. The image grew from 79,355 to 79,794 logic cells (95.4 %) and from 176 to 186 block RAMs.

Seed 1 meets every clock, with the core at 92.06 MHz. Seeds 2 and 3 miss only the core, at 89.90 and 89.37 MHz, and seed 4 at 81.52 MHz. The read stream's start, the worst path of the third run, is gone from the list. On seeds 1, 2 and 4 the core's worst path now runs in port B's back-end read slots, from the registered port reset through the event decode, the per-entry flags in distributed RAM and the reservation register's next-state choice into the clear of ``reserve_data``: nine levels with 8 to 10 ns of routing, because the back-end sits between the two port regions. On seed 3 it is a walker manager path of port B. The read slots' decision is registered for the next run.

Two bugs of the read path were found on this commit after the run by a top-level scenario (``read_parity_error``) and fixed in ``429639a``: a dropped cancel overwrote a reservation waiting for the receiver, and a dead read slot came back to life when a new exchange took its table index. Neither changes the size of the design much.

Placement
---------

.. image:: placement.png

Seed 1. Each tile is 4 by 4 pixels, one pixel per LUT or flip-flop, colored by the top-level instance that owns the cell. The legend counts cells.
