Run record: release-1-2
=======================

We ran ``adapter_top`` through synthesis and place and route on 2026-12-23, as a release-flow run. The tree was at commit ``8e93245ba996`` with no local changes. The synthesized sources have the content digest ``2e40ce9f3318f693``.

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

Packed and placed, seed 1. Synthesis gave 57506 LUT4 and 6444 carry cells, 44098 flip-flops and 196 block RAMs.

============================== ===== ========= =======
Resource                       Used  Available Share
============================== ===== ========= =======
LUT4 (TRELLIS_COMB)            83072 83640     99.3 %
flip-flops (TRELLIS_FF)        43813 83640     52.4 %
EBR (DP16KD)                   196   208       94.2 %
I/O (TRELLIS_IO)               256   365       70.1 %
PLL (EHXPLLL)                  4     4         100.0 %
DSP (MULT18X18D)               0     156       0.0 %
distributed RAM (TRELLIS_RAMW) 1342  10455     12.8 %
global buffers (DCCA)          10    56        17.9 %
edge clock dividers (CLKDIVF)  4     4         100.0 %
============================== ===== ========= =======

Timing
------

Achieved frequency per clock domain against the target, and the worst hold slack that OpenSTA finds with the seed's routed delays (``make signoff``). nextpnr times each clock alone, so the crossings and the I/O timing are not covered here.

====== ========== =========== ====== ======= ====== ======= ========== ======= ====== =======
Domain Target MHz nextpnr MHz Seed 1 hold ns Seed 2 hold ns Seed 3     hold ns Seed 4 hold ns
====== ========== =========== ====== ======= ====== ======= ========== ======= ====== =======
core   90         90.00       97.80  0.263   101.33 0.359   84.27 FAIL 0.359   93.98  0.359
rx_a   125        125.00      148.99 0.359   148.06 0.359   152.86     0.359   159.31 0.359
rx_b   125        125.00      158.93 0.359   164.39 0.359   133.30     0.359   148.32 0.359
tx_a   125        125.00      177.30 0.359   180.25 0.361   164.10     0.359   176.71 0.359
tx_b   125        125.00      181.65 0.359   159.72 0.359   172.21     0.359   160.64 0.359
sram   125        125.00      161.79 0.359   157.16 0.359   164.18     0.359   162.21 0.359
beo    133.33     133.33      161.13 0.359   180.08 0.359   155.06     0.359   163.88 0.359
bei    133        133.35      156.74 0.359   161.06 0.359   160.18     0.263   166.69 0.359
====== ========== =========== ====== ======= ====== ======= ========== ======= ====== =======

Setup with routed delays
------------------------

Worst setup slack in ns per clock domain from OpenSTA, as a cross-check of nextpnr's figures. The paths between clocks are in each seed's ``signoff/crossings.tsv``.

====== ====== ====== ====== ======
Domain Seed 1 Seed 2 Seed 3 Seed 4
====== ====== ====== ====== ======
core   0.886  1.242  -0.755 0.471
rx_a   1.288  1.246  1.458  1.723
rx_b   1.708  1.917  0.498  1.258
tx_a   2.360  2.452  1.906  2.341
tx_b   2.495  1.739  2.193  1.775
sram   1.819  1.637  1.909  1.835
beo    1.294  1.947  1.051  1.398
bei    1.120  1.291  1.257  1.501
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

================= ================================= ================================ ================================ ================================
Kind              Seed 1                            Seed 2                           Seed 3                           Seed 4
================= ================================= ================================ ================================ ================================
fifo_data         6.49 (request_fifo_data)          6.26 (request_fifo_data)         6.30 (request_fifo_data)         6.25 (request_fifo_data)
gray_pointer      6.94 (status_queue_write_pointer) 6.99 (order_queue_write_pointer) 7.06 (order_queue_write_pointer) 7.02 (reply_queue_write_pointer)
handshake_control 6.96 (a_status_request)           6.98 (a_status_request)          6.97 (b_status_request)          6.99 (a_status_request)
handshake_data    14.80 (a_status_data)             14.77 (a_status_data)            14.56 (b_status_data)            14.72 (a_status_data)
reset_sync        6.29 (a_rx_reset)                 5.93 (b_tx_reset)                5.98 (b_tx_reset)                6.03 (bei_bus_reset)
sequenced         7.45 (a_tx_edge_clock)            7.88 (a_rx_edge_clock)           7.67 (a_tx_edge_clock)           7.75 (a_rx_edge_clock)
two_flop          7.18 (b_link_active_rx)           7.18 (a_link_active_rx)          7.16 (a_link_active_rx)          7.19 (b_link_active_rx)
================= ================================= ================================ ================================ ================================

Worst paths
-----------

Seed 1, the worst path of each clock.

========= ===== ====== ================================================ ================================================
Clock     ns    Levels From                                             To
========= ===== ====== ================================================ ================================================
clk_sram  6.18  5      ``sram.dq[24].buffer$IOL``                       ``contexts.controller.syndrome_TRELLIS_FF_Q_5``
clk_tx[1] 5.51  1      ``ports[1].link.transmitter.start_memory.0.0``   ``ports[1].link.bulk_transmit.fetch_LUT4_Z_C_T``
clk_rx[1] 6.29  8      ``phys[1].rx.align.pairs[5].mark_match_TRELLIS`` ``phys[1].rx.align.state_TRELLIS_FF_Q_12``
clk_tx[0] 5.64  6      ``ports[0].link.link_active_LUT4_A_C_LUT4_D_Z_`` ``ports[0].link.transmitter.prio_next_TRELLIS_``
clk_rx[0] 6.71  8      ``phys[0].rx.align.pairs[1].odd_count_TRELLIS_`` ``phys[0].rx.align.pairs[1].best_length_TRELLI``
clk_beo   6.21  0      ``backend.rst_beo_TRELLIS_FF_Q``                 ``beo_valid$tr_io$IOL``
bei_clk   6.38  8      ``backend_pins.bei_data_TRELLIS_FF_Q_35``        ``backend.receiver.beat_match_TRELLIS_FF_Q``
clk_core  10.23 9      ``ports[0].command.record_pop_LUT4_D_1_Z_LUT4_`` ``ports[0].command.queue_write_TRELLIS_FF_Q``
========= ===== ====== ================================================ ================================================

The longest routed path of each pair of clocks is a first bound for the crossings. nextpnr does not time these paths against any requirement.

========== ========= ==== ================================================
From clock To clock  ns   Endpoint
========== ========= ==== ================================================
<async>    bei_clk   7.78 ``clocks.bei_bus_reset_sync.stages_TRELLIS_FF_``
<async>    clk_beo   7.89 ``clocks.beo_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_core  9.28 ``clocks.pin_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_rx[0] 5.94 ``clocks.ports[0].rx_reset_sync.rst_TRELLIS_FF``
<async>    clk_rx[1] 8.26 ``clocks.ports[1].rx_reset_sync.stages_TRELLIS``
<async>    clk_sram  8.61 ``clocks.sram_reset_sync.stages_TRELLIS_FF_Q``
<async>    clk_tx[0] 5.75 ``clocks.ports[0].tx_reset_sync.rst_TRELLIS_FF``
<async>    clk_tx[1] 8.18 ``clocks.ports[1].tx_reset_sync.stages_TRELLIS``
bei_clk    clk_core  1.12 ``backend.counter_sync.meta_sync_TRELLIS_FF_Q_``
clk_beo    clk_core  1.80 ``backend.stop_sync.meta_sync_TRELLIS_FF_Q``
clk_core   <async>   3.66 ``phys[0].tx.eclk_sync``
clk_core   bei_clk   1.33 ``backend.event_queue.read_pointer.meta_sync_T``
clk_core   clk_beo   1.20 ``backend.status_queue.write_pointer.meta_sync``
clk_core   clk_rx[0] 2.35 ``clocks.ports[0].rx_reset_sync.rst_TRELLIS_FF``
clk_core   clk_rx[1] 2.33 ``port_b_rx_data[7]$tr_io$IOL``
clk_core   clk_sram  0.99 ``contexts.return_fifo.read_gray_sync_TRELLIS_``
clk_core   clk_tx[0] 2.21 ``port_a_tx_data[7]$tr_io$IOL``
clk_core   clk_tx[1] 2.54 ``port_b_tx_data[7]$tr_io$IOL``
clk_rx[0]  clk_core  1.48 ``clocks.ports[0].rx_released_sync.stages_TREL``
clk_rx[0]  clk_tx[0] 1.10 ``ports[0].link.status_crossing.target_data_TR``
clk_rx[1]  clk_core  1.25 ``clocks.ports[1].rx_released_sync.stages_TREL``
clk_rx[1]  clk_tx[1] 1.02 ``ports[1].link.status_crossing.target_data_TR``
clk_sram   clk_core  0.94 ``contexts.return_fifo.write_gray_sync_TRELLIS``
clk_tx[0]  clk_core  1.21 ``ports[0].link.priority_transmit.read_pointer``
clk_tx[0]  clk_rx[0] 0.92 ``ports[0].link.status_crossing.acknowledge_sy``
clk_tx[1]  clk_core  1.27 ``clocks.ports[1].tx_released_sync.stages_TREL``
clk_tx[1]  clk_rx[1] 0.92 ``ports[1].link.link_active_crossing.level_syn``
========== ========= ==== ================================================

Result
------

These checks failed:

* seed 3: clock core: FAIL, 84.27 MHz against 90 MHz
* seed 3: sign-off: clock core: setup violated, worst -0.755 ns

The committed seed and at least one of the three others meet every check, with all four seeds reported, so this run meets the release criterion for the full-size runs.

The committed seed is 1, which meets every check. Of the other seeds, 2, 4 meet every check.

This run is release 1.2. It lays out anew the mends made after release 1.1: the write tracker keeps a forced failure's status and command with the failure and the write stream's tracker verdict holds until it is taken, every open writes its tag's exchange timer entry, the link receiver hunts after a header error and takes a unit cut by the peer's training without a rescan, command blocks wait with their verdicts in a queue of their own with a same-tag hold for data frames, the write stream names the command of a frame failed at classification with a one-word probe map, and a block for a tag being closed is held until its verdict and 96 cycles after the last acknowledgement. No ECO was made, so no ECO script is kept.

The image packs to 83,072 logic cells (99.3 %, against 82,215 at release 1.1) and 196 EBR (190). The block queue with its table of each tag's newest block takes about 320 logic cells and three EBR a port. All four seeds were placed and routed side by side with the settings above.

Seeds 1, 2 and 4 meet every clock, the core at 97.80, 101.33 and 93.98 MHz against 90 (97.98, 96.72 and 106.16 at release 1.1). Seed 3 misses the core at 84.27 MHz. Its worst path runs in port B's walker lane 0 from the set manager through a line record's read into that record's write enable, 11.87 ns with 9.77 ns of routing, in logic this release did not change. The committed seed is 1, so the release criterion for the full-size runs (the committed seed and at least one of three others) is met with three of four. The least margin of any other clock on a meeting seed is rx_a on seed 2 at 148.06 MHz against 125; on seed 3 rx_b reaches 133.30 MHz.

The sign-off finds hold met on every clock of every seed at 0.263 ns or more, and setup in agreement with nextpnr, with seed 3's core at -0.755 ns. Every path between clocks of the synthesized netlist (1,375) and of each routed netlist (1,381) matches one of the 116 rows of the crossing table, and every row keeps its bound on every seed. The I/O budgets give the same margins as release 1.1, because every bus bit is in an I/O cell register.

The other release checks ran from clean checkouts of the same commit beside this run: ``make test-top`` passed all 85 full scenarios and ``smoke_mixed`` (564 s), ``make test-top-long`` gave the rate figures of the README (400 s), ``make test-top-coverage`` 96.2 % (451 s), ``make test-top-xcheck`` and ``make model`` passed, ``make test-netlist-smoke`` passed (1,726 s with synthesis), and ``.ci/run`` with an empty HOME passed in 591 s.

Tests that failed before the mends and pass at this commit (``TOP_SEED=1``, the RTL of release 1.1 with the testbench of these tests):

================================= ==========================================================================================
Test                              On the RTL before the mend
================================= ==========================================================================================
``write_fail_status_held``        all three 180-byte writes end ``GOOD`` with residual 0 against ``COUNT_MISMATCH``
``write_fail_status_after_stop``  7 of the 12 writes that run past their count end ``GOOD``
``exchange_timer_tag_reuse_read`` the read ends ``GAP`` 53.7 us after the write's last frame, 27,672 of 65,600 bytes sent
``exchange_timer_tag_reuse_mixed`` 22 of the 64 reads end ``GAP``
``header_error_hunt``             the adapter trains with ``NOLOCK``, out of ``ACTIVE`` for 27.01 us, tag 1 answered 29.11 us late
``peer_retrain_cut_frame``        second round: the adapter sends ``NOLOCK``, out of ``ACTIVE`` for 27.77 us
``latency_block_burst``           worst responses 6.07 and 6.97 us after the last byte
``latency_start_burst``           worst 4.72 and 5.05 us
``latency_start_burst_relock``    worst 5.06 and 6.06 us
``open_burst_rounds``             worst 6.38 and 6.77 us
``read_data_frame_fails``         frames in commands 1 to 3 name command 0; behind the second burst the read ends ``GOOD``
``count_mismatch_read_command``   the frame at offset 300 names command 0 against 1
``count_mismatch_command``        its data frame on a read names command 0 against 1
``rate_64_both_12_reads_reused``  3 and 1 reads never answered, their reusing blocks dropped
================================= ==========================================================================================

At this commit the same scenarios give worst responses of 1.21 and 1.26 us (``latency_block_burst``), 2.90 and 2.93 us (``latency_start_burst``), 1.24 and 1.29 us (``open_burst_rounds``) and 3.00 us (``read_data_frame_fails``), and the link stays ``ACTIVE`` through the header error. ``write_fail_status_held_early`` passes on both RTLs. The unit cases ``forced_next`` (tracker), ``test_timer_reuse`` and ``test_reuse_own_frame`` (command unit), ``header_hunt`` and ``peer_retrain_cut`` (link) and the streams runs ``+tracker_flow=20`` and ``+queue_test`` each failed on the unit of release 1.1.

Out of context at this commit: port streams 116.4 and 116.5 MHz (seeds 1 and 2, against 120), the command unit 123.8 and 113.3 MHz, the link 187.7/200.9 (rx), 177.3/186.4 (tx) and 183.0/180.9 MHz (core side), the write tracker 131.7 and 128.1 MHz.

Not in this release: holding a read's end until its last data frame has left the pins (about 690 logic cells; an exploratory full-size run of it missed the core at 83.33 MHz on seed 1) and the lane fill queue of the command unit (about 240 cells a port, 4 % off ``r1_rate_64``'s outbound rate). Not checked here: hold outside nextpnr's timing model, and grade 7.

Placement
---------

.. image:: placement.png

Seed 1. Each tile is 4 by 4 pixels, one pixel per LUT or flip-flop, colored by the top-level instance that owns the cell. The legend counts cells.
