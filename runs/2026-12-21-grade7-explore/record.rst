Run record: grade7-explore
==========================

We ran ``adapter_top`` through synthesis and place and route on 2026-12-21, as an exploratory run, with timing allowed to fail. The tree was at commit ``255509c77513`` with no local changes. The synthesized sources have the content digest ``7430d6291990b8ef``.

Settings
--------

====================== ======================================================================================================================================
Setting                Value
====================== ======================================================================================================================================
nextpnr                "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
device and constraints ``--85k --package CABGA756 --speed 7 --lpf constraints/adapter.lpf --placer static --pre-place flow/floorplan.py --timing-allow-fail``
seeds                  1 2
====================== ======================================================================================================================================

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

====== ========== =========== ========== ==========
Domain Target MHz nextpnr MHz Seed 1     Seed 2
====== ========== =========== ========== ==========
core   90         90.00       87.27 FAIL 81.39 FAIL
rx_a   125        125.00      131.32     131.04
rx_b   125        125.00      130.50     135.78
tx_a   125        125.00      143.06     153.63
tx_b   125        125.00      158.33     157.78
sram   125        125.00      162.02     152.00
beo    133.33     133.33      157.90     141.56
bei    133        133.35      143.82     142.33
====== ========== =========== ========== ==========

Worst paths
-----------

Seed 1, the worst path of each clock.

========= ===== ====== ================================================ ================================================
Clock     ns    Levels From                                             To
========= ===== ====== ================================================ ================================================
clk_sram  6.17  5      ``sram.read_data_TRELLIS_FF_Q_24``               ``contexts.controller.syndrome_TRELLIS_FF_Q_4``
clk_tx[1] 6.32  1      ``ports[1].link.transmitter.start_memory.0.0``   ``ports[1].link.transmitter.load_start_LUT4_Z_``
clk_rx[1] 7.66  8      ``phys[1].rx.align.pairs[7].odd_count_TRELLIS_`` ``phys[1].rx.align.pairs[7].best_start_TRELLIS``
clk_tx[0] 6.99  8      ``ports[0].link.transmitter.ack_check_LUT4_Z_D`` ``ports[0].link.transmitter.prio_next_TRELLIS_``
clk_rx[0] 7.61  8      ``phys[0].rx.align.pairs[3].odd_count_TRELLIS_`` ``phys[0].rx.align.pairs[3].best_length_TRELLI``
clk_beo   6.33  0      ``backend.write_ports[1].staging.memory.0.0``    ``backend.write_ports[1].staging.read_data_TRE``
bei_clk   6.95  7      ``backend_pins.bei_data_TRELLIS_FF_Q_19``        ``backend.receiver.beat_match_TRELLIS_FF_Q``
clk_core  11.46 24     ``ports[1].streams.reader.d_block_words_TRELLI`` ``ports[1].streams.reader.read_fail_status_TRE``
========= ===== ====== ================================================ ================================================

The longest routed path of each pair of clocks is a first bound for the crossings. nextpnr does not time these paths against any requirement.

========== ========= ===== ================================================
From clock To clock  ns    Endpoint
========== ========= ===== ================================================
<async>    bei_clk   8.86  ``clocks.bei_bus_reset_sync.stages_TRELLIS_FF_``
<async>    clk_beo   10.56 ``clocks.beo_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_core  12.51 ``clocks.pin_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_rx[0] 5.95  ``clocks.ports[0].rx_reset_sync.stages_TRELLIS``
<async>    clk_rx[1] 10.38 ``clocks.ports[1].rx_reset_sync.stages_TRELLIS``
<async>    clk_sram  11.06 ``clocks.sram_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_tx[0] 5.89  ``clocks.ports[0].tx_reset_sync.rst_TRELLIS_FF``
<async>    clk_tx[1] 9.88  ``clocks.ports[1].tx_reset_sync.stages_TRELLIS``
bei_clk    clk_core  1.11  ``backend.counter_sync.meta_sync_TRELLIS_FF_Q_``
clk_beo    clk_core  1.38  ``backend.write_ports[1].staging.head_pointer.``
clk_core   <async>   2.89  ``phys[0].tx.eclk_sync``
clk_core   bei_clk   2.03  ``clocks.bei_bus_reset_sync.stages_TRELLIS_FF_``
clk_core   clk_beo   1.13  ``backend.status_queue.write_pointer.meta_sync``
clk_core   clk_rx[0] 2.27  ``clocks.ports[0].rx_reset_sync.stages_TRELLIS``
clk_core   clk_rx[1] 3.05  ``clocks.ports[1].rx_reset_sync.stages_TRELLIS``
clk_core   clk_sram  1.55  ``contexts.request_fifo.write_gray_sync_TRELLI``
clk_core   clk_tx[0] 2.38  ``port_a_tx_data[0]$tr_io$IOL``
clk_core   clk_tx[1] 2.56  ``clocks.ports[1].tx_reset_sync.stages_TRELLIS``
clk_rx[0]  clk_core  7.87  ``registers.reply_data_TRELLIS_FF_Q_41``
clk_rx[0]  clk_tx[0] 1.35  ``ports[0].link.status_crossing.target_data_TR``
clk_rx[1]  clk_core  8.77  ``registers.reply_data_TRELLIS_FF_Q_40``
clk_rx[1]  clk_tx[1] 1.51  ``ports[1].link.transmitter.ack_check_LUT4_D_Z``
clk_sram   clk_core  1.43  ``contexts.return_fifo.write_gray_sync_TRELLIS``
clk_tx[0]  clk_core  1.49  ``clocks.ports[0].tx_released_sync.stages_TREL``
clk_tx[0]  clk_rx[0] 1.06  ``ports[0].link.link_active_crossing.level_syn``
clk_tx[1]  clk_core  2.04  ``clocks.ports[1].tx_released_sync.stages_TREL``
clk_tx[1]  clk_rx[1] 1.10  ``ports[1].link.link_active_crossing.level_syn``
========== ========= ===== ================================================

Result
------

These checks failed:

* seed 1: clock core: FAIL, 87.27 MHz against 90 MHz
* seed 2: clock core: FAIL, 81.39 MHz against 90 MHz

So this run does not meet the release criteria. It was exploratory, so its figures only guide the next step.

The committed seed is 1, which does not meet every check. No other seed meets every check.

This is a first exploratory run of the grade-7 part (``--speed 7``, ``--timing-allow-fail``), on the netlist of the fifth run (commit ``255509c``), the same pins and the same floorplan, with two seeds. It was made to see how far the grade-8 design is from the grade-7 target, not as a release run.

Every clock but the core meets its target on both seeds: the receive clocks reach 130.5 to 135.8 MHz against 125, the input bus clock 142.3 and 143.8 against 133.35. The core reaches 87.27 and 81.39 MHz against 90, 3 to 10 % short. On grade 8 the same netlist reached 94.89 to 100.12 MHz, so the grade-7 core needs about another 10 % of speed. On seed 1 the worst core path is port B's read stream, from the held descriptor's length through the adders of the count checks into ``read_fail_status`` (24 levels counting the carry cells), the path that also leads that unit's own out-of-context runs. No further grade-7 work was done.

Placement
---------

.. image:: placement.png

Seed 1. Each tile is 4 by 4 pixels, one pixel per LUT or flip-flop, colored by the top-level instance that owns the cell. The legend counts cells.
