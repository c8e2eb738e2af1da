Run record: io-ring-stand-in
============================

We ran ``io_ring_top`` (a stand-in for ``adapter_top``) through synthesis and place and route on 2026-12-21, as a release-flow run. The tree was at commit ``0b189257a932``, with local changes in the files below. The synthesized sources have the content digest ``6d71d7074de97979``.

::

   ?? flow/
   ?? rtl/backend/
   ?? rtl/cmd/
   ?? rtl/ctx/
   ?? rtl/stream/
   ?? rtl/walker/

Settings
--------

====================== ====================================================================================
Setting                Value
====================== ====================================================================================
nextpnr                "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
device and constraints ``--85k --package CABGA756 --speed 8 --lpf constraints/adapter.lpf --placer static``
seeds                  1 2 3 4
====================== ====================================================================================

Utilization
-----------

Packed and placed, seed 1. Synthesis gave 2274 LUT4 and 468 carry cells, 2223 flip-flops and 0 block RAMs.

============================== ==== ========= =======
Resource                       Used Available Share
============================== ==== ========= =======
LUT4 (TRELLIS_COMB)            3724 83640     4.5 %
flip-flops (TRELLIS_FF)        1938 83640     2.3 %
EBR (DP16KD)                   0    208       0.0 %
I/O (TRELLIS_IO)               256  365       70.1 %
PLL (EHXPLLL)                  4    4         100.0 %
DSP (MULT18X18D)               0    156       0.0 %
distributed RAM (TRELLIS_RAMW) 0    10455     0.0 %
global buffers (DCCA)          10   56        17.9 %
edge clock dividers (CLKDIVF)  4    4         100.0 %
============================== ==== ========= =======

Timing
------

Achieved frequency per clock domain against the target. nextpnr times each clock alone, so the crossings, the I/O timing and hold are not covered here.

====== ========== =========== =========== =========== ====== ===========
Domain Target MHz nextpnr MHz Seed 1      Seed 2      Seed 3 Seed 4
====== ========== =========== =========== =========== ====== ===========
core   90         90.00       261.78      215.75      246.79 209.38
rx_a   125        125.00      122.19 FAIL 122.13 FAIL 128.17 128.47
rx_b   125        125.00      126.18      130.29      127.13 123.84 FAIL
tx_a   125        125.00      355.49      351.99      340.14 345.54
tx_b   125        125.00      325.95      293.26      317.46 293.94
sram   125        125.00      359.20      359.20      359.20 307.69
beo    133.33     133.33      197.71      180.83      199.32 207.17
bei    133        133.35      215.66      225.43      238.61 242.31
====== ========== =========== =========== =========== ====== ===========

Worst paths
-----------

Seed 1, the worst path of each clock.

======== ==== ====== ================================================ ================================================
Clock    ns   Levels From                                             To
======== ==== ====== ================================================ ================================================
clk_sram 2.78 19     ``sram_address_TRELLIS_FF_Q_8``                  ``sram_address_TRELLIS_FF_Q_12``
clk_tx_b 3.07 32     ``tx_word_b_TRELLIS_FF_Q``                       ``tx_word_b_TRELLIS_FF_Q_31``
clk_rx_b 7.93 11     ``rx_b.mark_arrival[0]_TRELLIS_FF_Q_7``          ``rx_b.pair_select[0]_TRELLIS_FF_Q_8``
clk_tx_a 2.81 32     ``tx_word_a_TRELLIS_FF_Q``                       ``tx_word_a_TRELLIS_FF_Q_31``
clk_rx_a 8.18 10     ``rx_a.mark_arrival[0]_TRELLIS_FF_Q``            ``rx_a.pair_select[0]_TRELLIS_FF_Q_16``
clk_core 3.82 5      ``clocks.lock_right_sync.stages_TRELLIS_FF_DI_`` ``clocks.ports[1].rx_released_sync.stages_TREL``
clk_beo  5.06 0      ``backend.rst_beo_TRELLIS_FF_Q``                 ``beo_data_d_TRELLIS_FF_Q_21``
bei_clk  4.64 4      ``backend.bei_data_TRELLIS_FF_Q_8``              ``bei_fold_TRELLIS_FF_Q``
======== ==== ====== ================================================ ================================================

The longest routed path of each pair of clocks is a first bound for the crossings. nextpnr does not time these paths against any requirement.

========== ======== ==== ================================================
From clock To clock ns   Endpoint
========== ======== ==== ================================================
<async>    bei_clk  9.11 ``clocks.bei_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_beo  5.79 ``clocks.beo_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_core 5.21 ``clocks.core_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_rx_a 3.92 ``clocks.ports[0].rx_reset_sync.stages_TRELLIS``
<async>    clk_rx_b 8.01 ``clocks.ports[1].rx_reset_sync.stages_TRELLIS``
<async>    clk_sram 8.41 ``clocks.sram_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_tx_a 3.91 ``clocks.ports[0].tx_reset_sync.stages_TRELLIS``
<async>    clk_tx_b 8.01 ``clocks.ports[1].tx_reset_sync.stages_TRELLIS``
bei_clk    clk_beo  0.91 ``bei_fold_sync.stages_TRELLIS_FF_Q``
clk_core   <async>  1.41 ``rx_a.eclk_sync``
clk_core   bei_clk  5.42 ``bei_stop$tr_io$IOL``
clk_core   clk_rx_a 1.82 ``port_a_rx_data[7]$tr_io$IOL``
clk_core   clk_rx_b 1.91 ``port_b_rx_data[7]$tr_io$IOL``
clk_core   clk_tx_a 2.03 ``port_a_tx_data[7]$tr_io$IOL``
clk_core   clk_tx_b 2.07 ``port_b_tx_data[7]$tr_io$IOL``
clk_rx_a   clk_core 1.26 ``clocks.ports[0].rx_released_sync.stages_TREL``
clk_rx_a   clk_tx_a 0.92 ``fold_sync_a.stages_TRELLIS_FF_Q``
clk_rx_b   clk_core 1.07 ``clocks.ports[1].rx_released_sync.stages_TREL``
clk_rx_b   clk_tx_b 0.91 ``fold_sync_b.stages_TRELLIS_FF_Q``
clk_tx_a   clk_core 1.07 ``clocks.ports[0].tx_released_sync.stages_TREL``
clk_tx_b   clk_core 1.13 ``clocks.ports[1].tx_released_sync.stages_TREL``
========== ======== ==== ================================================

Result
------

These checks failed:

* seed 1: clock rx_a: FAIL, 122.19 MHz against 125 MHz
* seed 2: clock rx_a: FAIL, 122.13 MHz against 125 MHz
* seed 4: clock rx_b: FAIL, 123.84 MHz against 125 MHz

So this run does not meet the release criteria.

The committed seed is 1, which does not meet every check. Of the other seeds, 3 meets every check.

Cause and consequence
~~~~~~~~~~~~~~~~~~~~~

This run used the I/O ring stand-in (``tests/io/io_ring_top.sv``) because
``adapter_top`` did not exist yet. It is a first run of the flow, not a result
for the adapter.

Three of the four seeds miss 125 MHz on a receive clock, by 0.9 to 2.3 %. The
failing path is the same on every seed and both ports: from ``mark_arrival``
through the maximum over the eight pairs (``latest_arrival``) and the
subtraction into ``pair_select`` in ``port_rx_phy``, ten LUT levels and 7.8 to
8.2 ns. Only seed 3 meets every clock.

The maximum is a chain of eight compares. A register after it, with one more
cycle before ``ALIGN`` so that it also sees a mark taken in the last window
cycle, would split the path. That is a change in the unit and was not made
or tried here. Until it is done, each port's receive domain has no margin
even with nothing else placed.

Placement
---------

.. image:: placement.png

Seed 1. Each tile is 4 by 4 pixels, one pixel per LUT or flip-flop, colored by the top-level instance that owns the cell. The legend counts cells.
