Run record: first-full
======================

We ran ``adapter_top`` through synthesis and place and route on 2026-12-21, as an exploratory run, with timing allowed to fail. The tree was at commit ``b470d483cc71``, with local changes in the files below. The synthesized sources have the content digest ``716c72505eb126ec``.

::

   M flow/clocks.tsv

Settings
--------

====================== ========================================================================================================
Setting                Value
====================== ========================================================================================================
nextpnr                "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
device and constraints ``--85k --package CABGA756 --speed 8 --lpf constraints/adapter.lpf --placer static --timing-allow-fail``
seeds                  1 2 3
====================== ========================================================================================================

Utilization
-----------

Packed and placed, seed 1. Synthesis gave 56845 LUT4 and 5832 carry cells, 39157 flip-flops and 136 block RAMs.

============================== ===== ========= =======
Resource                       Used  Available Share
============================== ===== ========= =======
LUT4 (TRELLIS_COMB)            83265 83640     99.6 %
flip-flops (TRELLIS_FF)        38872 83640     46.5 %
EBR (DP16KD)                   136   208       65.4 %
I/O (TRELLIS_IO)               256   365       70.1 %
PLL (EHXPLLL)                  4     4         100.0 %
DSP (MULT18X18D)               0     156       0.0 %
distributed RAM (TRELLIS_RAMW) 1783  10455     17.1 %
global buffers (DCCA)          10    56        17.9 %
edge clock dividers (CLKDIVF)  4     4         100.0 %
============================== ===== ========= =======

Timing
------

Achieved frequency per clock domain against the target. nextpnr times each clock alone, so the crossings, the I/O timing and hold are not covered here.

====== ========== =========== =========== =========== ===========
Domain Target MHz nextpnr MHz Seed 1      Seed 2      Seed 3
====== ========== =========== =========== =========== ===========
core   90         90.00       66.34 FAIL  60.69 FAIL  61.89 FAIL
rx_a   125        125.00      102.06 FAIL 112.75 FAIL 115.62 FAIL
rx_b   125        125.00      125.41      119.19 FAIL 113.74 FAIL
tx_a   125        125.00      122.06 FAIL 133.44      120.63 FAIL
tx_b   125        125.00      149.10      149.37      130.80
sram   125        125.00      109.42 FAIL 109.45 FAIL 122.88 FAIL
beo    133.33     133.33      160.13      163.88      161.13
bei    133        133.35      139.74      139.26      152.32
====== ========== =========== =========== =========== ===========

Worst paths
-----------

Seed 1, the worst path of each clock.

========= ===== ====== ================================================ ================================================
Clock     ns    Levels From                                             To
========= ===== ====== ================================================ ================================================
clk_sram  9.14  20     ``contexts.controller.syndrome_valid_TRELLIS_F`` ``contexts.controller.syndrome_valid_TRELLIS_F``
clk_tx[1] 6.71  13     ``ports[1].link.bulk_transmit.read_data_TRELLI`` ``ports[1].link.transmitter.load_start_LUT4_Z_``
clk_rx[1] 7.97  10     ``phys[1].rx.pairs[2].best_length_TRELLIS_FF_Q`` ``phys[1].rx.count_TRELLIS_FF_Q_6``
clk_tx[0] 8.19  13     ``ports[0].link.bulk_transmit.read_data_TRELLI`` ``ports[0].link.transmitter.load_start_LUT4_Z_``
clk_rx[0] 9.80  12     ``phys[0].rx.mark_arrival[0]_TRELLIS_FF_Q``      ``phys[0].rx.pair_select[1]_TRELLIS_FF_Q_16``
clk_beo   6.25  7      ``backend.status_queue.load_LUT4_Z_A_LUT4_Z_C_`` ``backend.sender.queue_pop_LUT4_D_Z_LUT4_D_Z_T``
bei_clk   7.16  10     ``backend_pins.bei_data_TRELLIS_FF_Q_38``        ``backend.receiver.beat_match_TRELLIS_FF_Q``
clk_core  15.07 13     ``ports[1].link.receive_buffer.memory.0.1``      ``ports[1].link.receive_buffer.fetch_LUT4_Z_B_``
========= ===== ====== ================================================ ================================================

The longest routed path of each pair of clocks is a first bound for the crossings. nextpnr does not time these paths against any requirement.

========== ========= ===== ================================================
From clock To clock  ns    Endpoint
========== ========= ===== ================================================
<async>    bei_clk   11.76 ``backend.event_queue.in_rst_TRELLIS_FF_Q``
<async>    clk_beo   9.95  ``clocks.beo_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_core  8.68  ``clocks.core_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_rx[0] 4.39  ``clocks.ports[0].rx_reset_sync.stages_TRELLIS``
<async>    clk_rx[1] 9.30  ``clocks.ports[1].rx_reset_sync.rst_TRELLIS_FF``
<async>    clk_sram  6.96  ``clocks.sram_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_tx[0] 4.55  ``clocks.ports[0].tx_reset_sync.stages_TRELLIS``
<async>    clk_tx[1] 10.06 ``clocks.ports[1].tx_reset_sync.rst_TRELLIS_FF``
bei_clk    clk_core  1.13  ``backend.reserve_queue.read_pointer.meta_sync``
clk_beo    clk_core  1.06  ``backend.status_queue.read_pointer.meta_sync_``
clk_core   <async>   2.26  ``phys[0].rx.eclk_sync``
clk_core   bei_clk   1.27  ``backend.register_queue.read_pointer.meta_syn``
clk_core   clk_beo   1.20  ``backend.status_queue.write_pointer.meta_sync``
clk_core   clk_rx[0] 1.49  ``clocks.ports[0].rx_reset_sync.stages_TRELLIS``
clk_core   clk_rx[1] 2.35  ``clocks.ports[1].rx_reset_sync.rst_TRELLIS_FF``
clk_core   clk_sram  1.06  ``contexts.return_fifo.read_gray_sync_TRELLIS_``
clk_core   clk_tx[0] 1.65  ``clocks.ports[0].tx_reset_sync.stages_TRELLIS``
clk_core   clk_tx[1] 3.11  ``clocks.ports[1].tx_reset_sync.rst_TRELLIS_FF``
clk_rx[0]  clk_core  6.65  ``registers.reply_data_TRELLIS_FF_Q_32``
clk_rx[0]  clk_tx[0] 1.23  ``ports[0].link.status_crossing.target_data_TR``
clk_rx[1]  clk_core  7.37  ``registers.reply_data_TRELLIS_FF_Q_35``
clk_rx[1]  clk_tx[1] 0.97  ``ports[1].link.transmitter.peer_bulk_next_TRE``
clk_sram   clk_core  1.19  ``contexts.request_fifo.read_gray_sync_TRELLIS``
clk_tx[0]  clk_core  1.24  ``clocks.ports[0].tx_released_sync.stages_TREL``
clk_tx[0]  clk_rx[0] 0.97  ``ports[0].link.link_active_crossing.level_syn``
clk_tx[1]  clk_core  2.44  ``clocks.ports[1].tx_released_sync.stages_TREL``
clk_tx[1]  clk_rx[1] 0.91  ``ports[1].link.status_crossing.acknowledge_sy``
========== ========= ===== ================================================

Result
------

These checks failed:

* seed 1: clock core: FAIL, 66.34 MHz against 90 MHz
* seed 1: clock rx_a: FAIL, 102.06 MHz against 125 MHz
* seed 1: clock tx_a: FAIL, 122.06 MHz against 125 MHz
* seed 1: clock sram: FAIL, 109.42 MHz against 125 MHz
* seed 2: clock core: FAIL, 60.69 MHz against 90 MHz
* seed 2: clock rx_a: FAIL, 112.75 MHz against 125 MHz
* seed 2: clock rx_b: FAIL, 119.19 MHz against 125 MHz
* seed 2: clock sram: FAIL, 109.45 MHz against 125 MHz
* seed 3: clock core: FAIL, 61.89 MHz against 90 MHz
* seed 3: clock rx_a: FAIL, 115.62 MHz against 125 MHz
* seed 3: clock rx_b: FAIL, 113.74 MHz against 125 MHz
* seed 3: clock tx_a: FAIL, 120.63 MHz against 125 MHz
* seed 3: clock sram: FAIL, 122.88 MHz against 125 MHz

So this run does not meet the release criteria. It was exploratory, so its figures only guide the next step.

The committed seed is 1, which does not meet every check. No other seed meets every check.

This first full-size run, of the netlist before the large distributed RAMs moved to block RAM, was exploratory (--timing-allow-fail), to show that the whole design places and routes on the LFE5U-85F at grade 8 with the committed pin plan. It does, but the device is nearly full (about 97 % of the logic cells) and routing took about an hour per seed before it converged.

The core clock misses 90 MHz by a wide margin (61 to 66 MHz). On seed 2 its worst path starts at the port reset from the reset sequencer, runs through the link's combined core reset into the walker's ready logic and from there, through handshake logic that synthesis flattened across the walker, the context unit and the write stream, to a synchronous reset input of a write-stream register; 14 of its 16.5 ns are routing. On seed 1 it runs from the link's receive buffer RAM output into the buffer's fetch logic, again mostly routing. The SRAM clock and the two receive clocks miss too, by smaller margins, on paths that met out of context.

What follows: register the port reset once inside each unit instead of using the sequencer's output combinationally; put a registered skid stage on each handshake between units (walker to write stream, context unit to its clients), so that no ready path crosses a unit boundary; and bring the logic down, above all in the port streams and the walker, so that the router has room. The SRAM and receive-clock paths are to be read again after that, because congestion lengthened every route.

Seeds 1, 2 and 3 finished routing after about 80 to 90 minutes each. Seed 4 was stopped after 89 minutes with 11,514 routing resources still overused, and has no result in this record.

Placement
---------

.. image:: placement.png

Seed 1. Each tile is 4 by 4 pixels, one pixel per LUT or flip-flop, colored by the top-level instance that owns the cell. The legend counts cells.
