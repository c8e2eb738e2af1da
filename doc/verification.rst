Verification
============

We check the adapter at its pins against a reference model written from the interface specification alone. A scenario is a script for four actors: the two front-end chips, the cache chip and a supervisor that owns the reset pin and the reference clock. The generator runs the reference model on the same events in the order the adapter will process them, and writes the script together with the expected results. The testbench runs the script against ``adapter_top`` in Verilator and records what it sees at the pins. A comparator then judges the run.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Program
     - Output
   * - generate
     - ``tests/top/generate.py`` (scenarios in ``tests/top/scenarios.py``)
     - ``NAME.script``, ``NAME.expected.json``
   * - simulate
     - ``build/top/dut/Vdut`` (Verilator 5, ``tb/*.cpp``)
     - ``NAME.observed``
   * - compare
     - ``tests/top/compare.py``
     - PASS or FAIL with the differences

Every scenario is built from a seed (``TOP_SEED``, default 1), so a run can be repeated exactly. The comparison is exact where the interface fixes the order and free where it does not:

- Read data: for each exchange the frames must arrive in offset order, at most 1,024 bytes each, with the generated trailers and the last flag on the final frame only. Frame boundaries are free.
- Responses: matched per tag in order of use. Status, failing command, residual and the sequence-valid bit are compared, and a read's response must name the bulk sequence number of its last data frame, also when the read failed or was aborted after sending data. A read's residual must be its byte count less the bytes of the data frames it sent in order. A read that the model ends by the read timeout is accepted with any failing status here, and the read timeout check below requires ``GAP``. A response that may still have been queued at a port reset, where the front end withholds priority ACKs, can be marked as possibly lost, and is then not required.
- Writes: compared per 4-byte word and port, in the model's verdict order. Writes of a good exchange must arrive exactly once. Order across ports is free. A frame that fails its exchange with ``OVERLAP``, ``COUNT_MISMATCH`` or ``RESOURCE``, and every later frame of a failed exchange, must write nothing, and the residual leaves them out.
- Read requests: each lies inside its exchange's descriptors and is at most 1,024 bytes. A completed read has requested every byte. One exchange uses one generation, and the next exchange on the context uses another.
- Status records: matched per context. A port reset must post all of its records within 100 us of the clock stopping.
- Registers: every counter is read at the end of a run and compared with the model. A reply can be checked under a mask, where only some fields are known. ``READ_TIMEOUTS`` must be 0 in every scenario that declares no timed-out read.
- Read timeout: for each read that a scenario declares timed out, the exchange's response must be ``GAP``, naming the command of the block that its first request covers, and must reach the front end between 45.5 us and 61.2 us (the timeout's 57.2 us plus the 4 us status path) after the exchange's first read request reached the cache. ``READ_TIMEOUTS`` must equal the number of read requests of those exchanges, or, where the read timer is probed, the number of requests the timer cancelled.
- Read timer: where a scenario probes it, every request cancelled by the read timer must have been placed in the output order 45.5 to 57.2 us of unstopped output bus before its cancel completed. The shortest and longest are printed as ``FIGURE`` lines.
- Reads orphaned by a port reset: a scenario can name reads whose headers are still queued at the reset. Their requests are matched by address instead of time, and their data must never appear. Any read request that falls in no read exchange of its context fails the run.
- Responses timed from a mark, and the longest commit hold of a write stream, each printed as a ``FIGURE`` line.
- Status latency: a response that a scenario times is measured from its start point (specification, Targets). A write, and an exchange failed by a frame, are timed from the last byte of their last frame in before the response. A read ending good is timed from its last data frame out, also when the response overtook that frame and was held for it. A tag timed more than once is timed against each of its responses in turn, and the worst response of each port is printed.
- Counter clear: a counter read just before ``CTRL[3]`` and at the end of the run must add up to the events of the run, less the few that can fall between the read and the clear.
- Failure count: where a scenario names a port whose every failing exchange posts a status record (``STATUS_ALL`` clear, no counter clear, at most 16 failures), ``EXCH_FAILED`` must equal the number of its records with a status other than ``GOOD``, and the error log popped at the end must hold an entry for each. The status of a record that a port reset posts can be left free, because whether a response had entered the queue is a matter of timing.
- Reads behind a stop: the requests of a read that a scenario holds behind ``beo_stop`` must spread over at least 57.2 us, or the run did not test the timer.
- Release bound: after a port reset, ``POOL_FREE`` is polled with the port's ``PORT_STATE``. The time from the last poll that saw the port in reset to the first poll at which ``POOL_FREE`` is back at its value from before the opens is printed as a ``FIGURE`` line and must not pass 1 ms.
- Figures: rates and loads from the traffic counts logged at marks, and the time from every exchange's last byte to its response, each against its target (see Rate runs).

A run fails on any difference, on a timeout of any actor, on a protocol error seen by a model or a reset check (see Resets), on an unparsed result line, and when the simulation ends without its end line.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Contents
     - Time
   * - ``make -f mk/top.mk test-model``
     - unit tests of the reference model and of the comparator
     - seconds
   * - ``make -f mk/top.mk test-tb-loopback``
     - the testbench against its own models, without the adapter
     - under a minute
   * - ``make -f mk/top.mk test-top-smoke``
     - ``smoke_mixed`` against the adapter (CI)
     - 2 minutes with the build, 5 s of simulation
   * - ``make -f mk/top.mk test-top``
     - the full list below
     - 23 minutes for 107 scenarios with three jobs beside the release run's other jobs (release 1.5)
   * - ``make -f mk/top.mk test-top-long``
     - the rate runs, outside CI, with every figure collected in ``build/top/dut/figures.txt``
     - 6.7 minutes for seventeen runs with ``TOP_JOBS=5``
   * - ``make -f mk/top.mk test-top-seeds SCENARIOS="..." SEEDS="1 2 3 4 5 6" JOBS=3``
     - the named scenarios over several seeds from one build, with each figure's least and greatest value (see Figures over seeds)
     - about 2 minutes for four one-block runs over six seeds with ``JOBS=3``
   * - ``make -f mk/top.mk test-top-seeds-table SCENARIOS="..." SEEDS="..."``
     - the comparison and the table again on the runs of ``test-top-seeds`` in place
     - seconds
   * - ``make -f mk/top.mk test-profile-states``
     - the handshake profile's state lists against the RTL enumerations, and two planted lists that must fail (CI)
     - a second
   * - ``make -f mk/top.mk test-top-plant``
     - each reset check run on a planted fault, which it must catch
     - under a minute
   * - ``make -f mk/top.mk test-top-coverage``
     - smoke and full list on a build with line coverage, reported per unit and per module
     - 5 minutes for the build, 4 minutes of runs with ``TOP_JOBS=3``
   * - ``make -f mk/top.mk test-top-xcheck``
     - four-state reset check in Icarus
     - seconds
   * - ``make -f mk/top.mk test-top-xcheck-plant``
     - the same harness on a stand-in with an unreset flop, which must fail
     - seconds
   * - ``make test-netlist-smoke``
     - ``smoke_mixed`` on the synthesized netlist, after a copy with one LUT inverted has failed it (release run, see Netlist smoke test)
     - 35 minutes after synthesis

One scenario can be run by hand:

.. code-block:: sh

   python3 tests/top/generate.py --out build/top/dut/cases r5_trailer
   build/top/dut/Vdut --scenario build/top/dut/cases/r5_trailer.script --out build/top/dut/cases/r5_trailer.observed
   python3 tests/top/compare.py build/top/dut/cases/r5_trailer

The top-level targets fail when ``rtl/top/adapter_top.sv`` is missing.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Scenario
     - Covers
     - Review finding
   * - ``smoke_mixed``
     - both ports, writes out of order, a bad block CRC, a bad frame CRC, reads, short frames, random back-end stalls, a read aborted with its request outstanding, a write to a read-only register, an undecoded read, ports at +100 and -100 ppm with a slow wander
     -
   * - ``short_frames``
     - data frames of 4 to 36 bytes, reads of 64-byte blocks
     -
   * - ``out_of_order_window``
     - 16 exchanges per port, frames of 128 to 2,048 bytes shuffled within each window of 16
     -
   * - ``interleave_64``
     - 64 interleaved write exchanges per port, then 64 reads
     -
   * - ``backend_stalls``
     - flow-control stalls on the output bus, read responses delayed up to 3 us and out of order
     -
   * - ``frame_crc_replay``
     - bad frame CRCs, a bad header check, a dropped word, a rejected outbound frame
     -
   * - ``block_crc``
     - bad trailers in several positions, trailer before its data
     -
   * - ``gap_frames``
     - dropped mid-exchange frame with other exchanges interleaved, gap by the 16-frame rule
     - R8
   * - ``gap_idle_port``
     - dropped frame and nothing after it, gap by the exchange timeout
     - R8
   * - ``gap_last_frame_never``
     - last frame never sent while the port stays busy
     -
   * - ``overlap``
     - a repeated frame and a partly overlapping frame
     -
   * - ``count_mismatch``
     - wrong command and exchange byte counts, frame beyond the count, early last flag, data on a read exchange, format errors, a block for an open tag
     -
   * - ``reset_global``
     - reset pin in mid-traffic, register accesses and link traffic in the first cycle allowed after it
     - R7
   * - ``reset_port_disable``
     - port B reset by its enable in mid-traffic while port A runs, a command block as soon as it relinks
     - R7
   * - ``clock_drift``
     - ports at +100 and -100 ppm with a 50 ppm wander, reference and back-end clocks offset
     -
   * - ``r2_credits_withheld``
     - port B's peer withholds credits while port A reads 128 KB, which must keep 90 % of the payload rate
     - R2
   * - ``r2_abort_reuse``
     - abort with reads outstanding, stale responses held back until after the tag is reopened
     - R2
   * - ``r3_latency_read_frame``
     - 2,048-byte last frame while 1,024-byte read frames go out, latency under 4 us
     - R3
   * - ``r3_latency_replay``
     - the same with a bulk replay toward the front end in progress
     - R3
   * - ``r4_lanes_oldest_last``
     - 130 open exchanges of 64 commands (8,320 descriptors on one port), the oldest one's data last
     - R4
   * - ``sram_single_bit_errors``
     - 400 single-bit errors on SRAM reads while chunks are loaded back into the lanes: all corrected, counted in ``ECC_COUNT``, every exchange good
     - R4
   * - ``r4_max_block``
     - a 64-command block of 128 descriptors, written and read back
     - R4
   * - ``r4_pool_exhaustion``
     - port A fills all 27,648 chunks, the next block fails with ``RESOURCE``, a small one fits the remainder, port B continues
     - R4
   * - ``r5_trailer``
     - trailer before data, a block's last byte and its trailer in different frames, a reversed window, a bad block with its trailer first
     - R5
   * - ``r7_clock_stop_mid_frame``
     - port A's clock stopped in mid-frame, the cut frame's writes dropped, relock and a new exchange, port B running
     - R7
   * - ``r11_clock_loss_2048``
     - clock loss with 2,048 open exchanges while port B writes 640 KB at full rate, every record within 100 us, and ``POOL_FREE`` polled every 10 us until the background release has freed every chunk, within 1 ms of the port's release
     - R11
   * - ``clock_loss_backend_stalled``
     - clock loss while the output bus is held off, released writes still reach the cache
     -
   * - ``reads_out_of_order_4k``
     - four 1 KB responses of one 4 KB block returned in reverse order
     -
   * - ``read_last_frame_corrupted``
     - a read's only data frame rejected, so its response can overtake the replay and is held
     -
   * - ``clock_loss_response_unacked``
     - responses queued but not acknowledged at a clock loss, reported with their status and bit 38 clear
     -
   * - ``reset_port_b_clock``
     - port B's clock stopped in mid-frame with a read outstanding, port A running, a command block as soon as B relinks
     - R7
   * - ``reset_port_a_disable``
     - port A reset by its enable in mid-traffic, port B running
     - R7
   * - ``reset_pll_left``
     - PLL L out of lock for 2 us: port A's tx domain, widened to a port reset
     - R7
   * - ``reset_pll_core``, ``reset_pll_right``, ``reset_pll_bottom``
     - PLL C, R or B out of lock for 2 us in mid-traffic: an adapter reset, then register and link accesses in the first cycle allowed
     - R7
   * - ``reset_bei_clock``
     - the cache chip's forwarded clock stopped for 5 us in mid-traffic: both links and the output bus run on, then ``BEI_CLOCK_LOSSES`` and ``CLOCK_STATE[0]`` are read and each port writes and reads
     - R7
   * - ``registers_map``
     - every register read three times during traffic, ``CTRL`` and ``EXCH_TIMEOUT`` written and read back, every read-only register written and counted in ``BAD_ACCESS``, counters cleared by ``CTRL[3]``
     -
   * - ``error_log_overflow``
     - 20 failures in a 16-entry log: ``LOG_STATUS`` with the overflow bit, the bit cleared by the read, the 16 newest entries popped in order
     -
   * - ``supervisor_states``, ``supervisor_states_b``
     - each port's ``PORT_STATE`` in active, disabled, training with the peer silent, clock lost, and active again
     -
   * - ``read_response_lost``
     - on each port, the responses of one read never return and those of a second are held until its exchange has closed: both end with ``GAP`` inside the timeout window, ``READ_TIMEOUTS`` counts their 8 requests, the 4 late responses count in ``STALE_READS``, and 8 further reads use the remaining entries
     - S8
   * - ``read_tag_parity``
     - the same with a parity error in the tag bytes of the first read's responses, also counted in ``BAD_ACCESS``
     - S8
   * - ``s7_reads_behind_stop``
     - the cache holds ``beo_stop`` for 60 us from the first request of a 4 KB read, so requests already placed wait behind it longer than the timeout; the read completes good with ``READ_TIMEOUTS`` 0, on each port in turn
     - S7
   * - ``read_parity_error``
     - a data parity error in one read response: ``BLOCK_CRC`` naming the block's command, ``BAD_ACCESS`` counted, and the response names the last data frame sent
     -
   * - ``read_abort_names_frame``
     - a read aborted after its first data frame: its response names the last data frame sent
     -
   * - ``context_covered_count``
     - context item 1 read at the SRAM after eviction: the bytes covered in order with a frame missing, and zero after the tag is reopened
     -
   * - ``r1_rate_64``, ``r1_rate_128`` (long)
     - all four streams at once with 64-byte and 128-byte blocks at scattered addresses, six reads offered to five writes (fewer carried, see Rate runs), the cache answering in 2 us
     - R1
   * - ``r1_rate_64_fast_cache``, ``r1_rate_128_fast_cache`` (long)
     - the same with the cache answering in 100 to 300 ns
     - R1
   * - ``rate_4k_contiguous`` (long)
     - the same as ``r1_rate_64`` with 4 KB contiguous blocks and one read to each write
     - R1
   * - ``r6_short_reversed`` (long)
     - 160-byte frames reversed in each window of 16 on both ports, 90 % of the link's rate for that frame size; the front ends must never wait for credit in the measuring window
     - R6
   * - ``read_scattered_64`` (long)
     - scattered 64-byte reads on both ports with a cache latency of 2 us
     -
   * - ``small_io_rate``, ``small_io_writes`` (long)
     - one-block exchanges offered at 2 % above one per 23.4 core cycles per port, writes and reads in turn or writes alone, every response timed
     - R3
   * - ``small_io_rate_2_8``, ``small_io_writes_2_8`` (long)
     - the same offered at 2.8 M exchanges/s per port
     - R3
   * - ``sram_corner`` (long)
     - 3,840 parked write exchanges and 256 reads of 16 64-byte blocks, data for every 20th parked exchange in halves while reads run
     - S6
   * - ``s14_reset_stale_read``
     - port A's read headers queued behind a held ``beo_stop`` across a clock loss; the tag reopened seven times as one-block writes and then as a read with the same generation and entries; the new read must get only its own data, and any response to the old requests counts as stale
     - S14
   * - ``s15_timeout_late``
     - 24 reads of eight held scattered blocks placed at eight points of a timer tick in each of three rounds, so that cancels queue behind the sweep; every timed-out request is probed from placement to cancel against 45.5 to 57.2 us
     - S15
   * - ``s15_timeout_early``
     - twelve one-block held reads, each acknowledged while ``beo_stop`` is held and the other port fills the output order with 20 write runs, so that the header waits about 2 us for room after the stop; probed as above
     - S15
   * - ``bei_stop_read_waiting``
     - port A's peer withholds credit while a 32 KB read fills the link and the slots; ``bei_clk`` stops for 150 us and credit returns, so the read's next request waits for the input side; the read must end with ``GAP`` 45.5 to 110 us after the credit returns, before the clock does
     -
   * - ``fragment_search_worst``
     - frames 1 to 15 of one exchange in order and frame 0 last, the fragment search's worst order; the longest commit hold is probed and the response must leave within 4 us of the last byte
     - R3
   * - ``tracker_abort_reopen``
     - on each port, 16 aborts taken 0 to 1.2 us after a 2,040-byte frame of 30 blocks, half of them with a bad last block, and four aborts during the fragment search of a bad frame that closes a hole behind 15 fragments; each abort is followed by the tag reopened at once as a new write, which must end good. A probe counts the tracker's events for the context after its abort, and its failure events after the reopen
     -
   * - ``credit_withheld_seen``
     - the output bus held for 40 us while port A writes, so that credit runs out; the credit figure of ``r6_short_reversed`` must read at least 20 % here
     -
   * - ``contention_same_address``
     - a write and a later read of one address across ports, two exchanges of one port writing one address, both ports reading one address at once
     -
   * - ``contention_register_writes``
     - ``STATUS_ALL`` set between two groups of good writes, so that only the later group posts status records; then ``CTRL[3]`` written while port B's 24 frames arrive, where a read of ``FRAMES_GOOD_B`` and ``EXCH_OPENED_B`` just before the clear and the read at the end must add up to every event, less at most one between the two register messages
     -
   * - ``contention_bus_share``
     - both ports write 2,048-byte frames while the cache stops the output bus at random about 40 % of the time; each port must get at least 45 % of the write beats
     -
   * - ``read_abort_walker_maps``
     - a read of four 4 KB blocks aborted 1 us after its command block's link ACK, with the cache answering in 2 us; a write on the port 50 us later must end good within 4 us of its last byte
     -
   * - ``read_write_abort_pairs``
     - a read and a half-sent write aborted together, four times on each port; then a write failed by a bad block must post its record, and each aborted write's tag must open again and end good
     -
   * - ``mixed_write_latency``
     - seven rounds of eight mixed exchanges on both ports (40 % reads, 1 to 6 commands of one or two blocks of 64 bytes to 4 KB, write frames of 4 to 2,048 bytes in windows of 16); every write's response within 4 us of its last byte
     - R3
   * - ``open_burst_rounds``
     - five rounds a port of 64 writes opened together (one to three commands of one block of 64 to 400 bytes, frames of 160 to 256 bytes interleaved over all 64 in windows of 16), each round's blocks right behind the last frames of the one before; every response within 4 us of the last byte of its exchange's last frame to arrive
     - R3
   * - ``bei_stop_whole_response``
     - ``bei_clk`` stopped for 4 us 0 and 1 cycles after the last beat of a one-request read's response, then a register read: the read ends good; the same with nothing sent after the stop, then reads on both ports
     -
   * - ``bei_stop_cut_response``
     - a read response cut by a 4 us stop after its header and one data beat, and after its header alone: the register read's header after the stop ends it with ``BLOCK_CRC``
     -
   * - ``bei_stop_cut_silent``
     - a one-request read's response cut after its header and four data beats, nothing sent afterwards: ``GAP`` at the read timeout, then reads on both ports end good
     -
   * - ``read_tag_parity_all_entries``
     - 32 one-request reads on port B whose responses carry a tag parity error, each ending ``GAP`` at its read timeout; a read of two blocks after them must be answered
     - S8
   * - ``rx_word_slip_retrain``
     - a stray byte in port A's lane stream on a quiet link and again in mid-traffic: the adapter must retrain with ``NOLOCK`` and the writes must end good
     -
   * - ``rx_byte_slip_long_writes``
     - port A idle, one stray byte in its lane stream, then eight writes of four 2,048-byte blocks in 2,048-byte data frames back to back. Seen a byte late, words 300 and 301 of each write's first frame pass as a legal bulk header of 500 words, so every resend of that frame brings the same false unit. The adapter must take the word boundary as lost under this load, retrain, and end every write good within the run of 600 us, as in ``rx_word_slip_retrain``. Fails on release 1.4 (see Link outages)
     -
   * - ``port_disable_link_lost_count``
     - port A's peer withholds priority ACKs until the response queue is full, three writes are held open, then port A is disabled for 30 us; every ``LINK_LOST`` record must be counted in ``EXCH_FAILED`` and logged
     -
   * - ``write_overlap_no_rewrite``
     - a 512-byte block as [0,256), [128,256) again and [256,516) last, then a frame reaching into a held fragment: ``OVERLAP``, and neither the failing frame nor the one after it is written
     -
   * - ``write_early_last_residual``
     - a 68-byte block as 0+56 with the last flag, then 56+16: ``COUNT_MISMATCH`` with residual 72, nothing written
     -
   * - ``write_resource_residual``
     - nine 4 KB writes on tags 0, 65, ... 520, whose block 0 falls in one set of the tracker's open-block records, half of each sent in turn: the ninth ends ``RESOURCE`` with residual 4,100 and none of its bytes written, the other eight complete
     -
   * - ``write_frames_after_failure``
     - a write of 772 and 512-byte blocks in ten frames out of order among other writes and reads of port A, the sixth repeating bytes of the fifth and four more right behind it: nothing from the repeat on is written
     -
   * - ``write_timeout_frames_late``
     - the output bus held for 150 us while a frame stalls behind the full staging ring and the last frames of four one-chunk exchanges are classified and mapped behind it; all five exchanges end ``GAP`` by the 16 us timeout and close, none of those frames is written afterwards, no SRAM index or pool word is read unwritten, and every tag then writes its own block
     -
   * - ``write_late_repeat_reuse``
     - a 4-byte frame repeating bytes of a completed three-block write 0 to 3 us (in steps of 0.25 us) and 4 us after its last byte, then the tag reused for a 68-byte block 20 us later: the repeat is dropped and counted, the new block lands at its own address
     -
   * - ``count_mismatch_command``
     - a frame past the byte count in command 2 of three, a last flag in command 1, and a data frame at offset 300 of a read: each ``COUNT_MISMATCH`` names the command holding the frame's first byte, and the failing frame is not written
     -
   * - ``read_abort_residual``
     - reads of eight 1,020-byte blocks with a cache answering in 1 us, aborted 4, 8 and 12 us after the command block, or failed by a data frame after their first data frame: each residual is 8,192 less the bytes sent in order
     -
   * - ``write_fail_status_held``
     - a write of 88 and 84-byte blocks whose last frame 104+80 runs 4 bytes past the count, sent among the 4 and 8-byte frames of a 272-byte write at three positions: ``COUNT_MISMATCH`` naming command 0 with residual 76, nothing of the failing frame written, the other write good
     -
   * - ``write_fail_status_held_early``
     - the same with a last frame 104+72, which ends 4 bytes short of the count
     -
   * - ``write_fail_status_after_stop``
     - six rounds of mixed traffic on both ports, each behind a 40 us ``beo_stop``, with port A's 1,324-byte writes ending in a frame 1276+96 past the count or 1276+44 short of it, each just ahead of a 4-byte frame: ``COUNT_MISMATCH`` naming command 1 with residual 48
     -
   * - ``exchange_timer_tag_reuse_read``
     - ``EXCH_TIMEOUT`` at 40 us, a one-frame write on tag 1171 acknowledged, then 2 us later a read of sixteen 4 KB blocks on the same tag, with the cache answering in 2 us: good, with all 65,600 bytes
     -
   * - ``exchange_timer_tag_reuse_mixed``
     - ``EXCH_TIMEOUT`` at 120 us, on both ports two groups of eight tags that write and then at once read 0.5 to 36 KB, in two rounds, so that tags pass from write to read and from read to write: every exchange good
     -
   * - ``header_error_hunt``
     - one 40-word data frame on port B with a length bit of H0 flipped while writes and reads run: the adapter hunts and asks for both replays (the front end must see both NAK bits) without training, neither end leaves ``ACTIVE``, and every response leaves within 4 us of its last frame, also for the write whose last frame arrived just before the error
     -
   * - ``header_error_false_header``
     - as ``header_error_hunt``, with a data frame of 514 payload words whose words 300 and 301 pass the header check as a legal bulk header of 500 words, sent first with a bad header check (H0 bit 12 flipped). The adapter's hunt finds the false header, and its length runs over the header of the front end's resend. The adapter must take the resend without training, neither end leaves ``ACTIVE``, every write ends good, and every response leaves within 4 us of the last copy of its last frame. Fails on release 1.4 (see Link outages)
     -
   * - ``peer_retrain_cut_frame``
     - port B's front end cuts a 2,048-byte frame to retrain, once losing its word boundary and once dropping out for 500 ns and coming back on its old boundary: for each retrain the adapter trains at most once, never sends ``NOLOCK``, and the link is back within the bound of Link outages
     -
   * - ``write_training_words``
     - each port writes one 256-byte block in one frame whose data begins with ``EYE``, ``MARK`` and ``NOLOCK`` (0x00FF00FF, 0x000000FF, 0x00FF00FF), between two short writes and two 512-byte reads: the adapter never trains, neither end leaves ``ACTIVE``, and every response leaves within 4 us of its exchange's last byte, timed from the first copy and from the last
     - S31
   * - ``write_training_words_repeat``
     - port A opens four writes of four 2,048-byte blocks whose data repeats the three words, and four reads of the same size, then sends the writes in 2,048-byte frames: the same checks
     - S31
   * - ``latency_block_burst``
     - both ports open 64 writes at once with their command blocks back to back, each of one to three commands of one or two blocks of 64 to 400 bytes, then send frames of 160 to 256 bytes interleaved over all 64 in windows of 16, the cache answering in 2 us; every response within 4 us of its last byte
     -
   * - ``latency_start_burst``
     - 40 exchanges a port opened together at the start of traffic, with the same shapes on both ports: 40 % reads, one to six commands of one or two blocks of 64 bytes to 20 KB, write frames of 4 to 2,048 bytes, and every fifth exchange a one-frame write of one block of up to 252 bytes; every response within 4 us of its start point
     -
   * - ``latency_start_burst_relock``
     - the same burst, then port B's clock stopped for 15 us with nothing open, and every exchange of both ports sent again under its tag once B is active
     -
   * - ``read_data_frame_fails``
     - reads of four 4 KB blocks with the output bus running, each failed by a data frame: right behind its command block, 1 us after the block's link ACK, after its first data frame out, about 14 us before its last, and behind a burst of 64 write command blocks about 14 and 10 us before its last; each ``COUNT_MISMATCH`` names the command holding the frame's first byte and leaves within 4 us of the frame
     -
   * - ``count_mismatch_read_command``
     - reads of three commands of one 256-byte block, the cache answering in 8 us, each sent a 64-byte data frame 1 us after the command block's link ACK, at offsets 300, 780, 1,024 and 100: ``COUNT_MISMATCH`` naming commands 1, 2, 2 and 0 within 4 us of the frame
     -
   * - ``one_block_writes_cold``
     - ``one_block_writes_opened_ahead`` with 513 writes opened a port, the fewest that leave the first frames' contexts outside the cache: every response within 4 us of its write's last byte
     -
   * - ``latency_start_interleaved``
     - port B starts 32 exchanges together (40 % reads, one to six commands of one or two blocks of 64 bytes to 20 KB, write frames of 4 to 2,048 bytes). Its second script sends each command block as the exchange is issued, ahead of the data frames, which follow in shuffled windows of 16. The 72-byte frame of a write whose block was checked early follows right behind the first frame of the last write issued, whose block still waits. Port A runs the same shapes with its frames in issue order. Every response within 4 us of its start point
     -
   * - ``latency_open_burst_64``
     - 64 writes a port opened together, each of one to three commands of one block of 64 to 400 bytes, with frames of 160 to 256 bytes interleaved over all 64 in windows of 16. The exchanges are taken for data at random on port A and newest first on port B. Every response within 4 us of its last byte
     -
   * - ``latency_outbound_errors``
     - port B reads while its front end rejects one of the adapter's bulk frames and the next two copies of it, so the bulk channel waits twice for the front end's NAK repeat (about 66 us). A one-frame write checked during the wait, and a write opened behind three more reads whose frame arrives first, must each be answered within 4 us of its last byte, because responses use the priority channel. Four rounds, each starting the rejects at another frame
     -
   * - ``read_data_frame_mixed``
     - a 124-byte read on port A, whose cache responses are held, is sent a 64-byte data frame right behind the first frame of the last of 40 write blocks, with traffic on both ports. The cache releases the read 10 us and, in a second round, 6 us after the frame is queued, so the read cannot end before the failure is due. It must end ``COUNT_MISMATCH`` on command 0 within 4 us of the frame
     -
   * - ``gap_window_parked_frame``
     - write tag 1's missing frame is the 16th data frame after its last one on the link, and a one-block write's frame, whose block waits behind three others, arrives ahead of that last frame: tag 1 must end ``GOOD`` (design review, row S37)
     -
   * - ``gap_window_parked_16th``
     - as ``gap_window_parked_frame`` with two frames parked behind their own blocks ahead of tag 1's last frame, and tag 1's missing frame exactly the 16th data frame after the last on the link: tag 1 must end ``GOOD``
     - S37
   * - ``gap_window_parked_three_16th``
     - the same with three frames parked
     - S37
   * - ``gap_window_parked_17th``
     - the same with tag 1 of five frames, so that its frame 4 is the 16th data frame after the last and its missing frame 3 follows as the 17th: tag 1 must end ``GAP``, timed from the 16th frame's last byte. The front end pauses 20 us before each of the two frames, so a ``GAP`` declared early misses its start point
     - S37
   * - ``gap_window_parked_bad_copy``
     - ``gap_window_parked_16th`` with one of the 15 frames between tag 1's last frame and its missing frame sent first with a bad frame CRC and then again. The bad copy is not a good data frame, so tag 1 must end ``GOOD``
     - S37
   * - ``gap_window_bad_copy_16th``
     - the same with no frame parked, so that only the bad copy could move the window
     - 
   * - ``gap_window_stale_park``
     - 60 rounds on port A, each on fresh tags: 16 one-block write blocks (17 in the last 30 rounds), the block of a write of one 256-byte block and that write's second piece, eight more one-block write blocks, the block of a last one-block write and its 4-byte first piece, which is parked behind its block, then the 256-byte write's 4-byte first piece and the first pieces of the 16 or 17 writes. The second piece is 4 bytes long in the first round of each half and 4 bytes longer in each round after, up to 120, so the first piece reaches the adapter a link word later against the check of its block. The first piece is the second good data frame after the held second piece, so every write must end ``GOOD``
     - S39
   * - ``peer_retrain_cut_responses``
     - port B's front end loses its word boundary 40 words into a 2,048-byte frame and cuts it with training and ``NOLOCK`` while the responses of six short writes and a read are due. Each must leave within 4 us plus the 8.4 us retrain bound of the link outages below, because the interface gives status no allowance of its own for a retrain
     - S38
   * - ``latency_open_burst_64_small``
     - both ports open 64 writes together, each of one command of one to three 64-byte blocks, and send their frames of 64 to 128 bytes interleaved over all 64 in windows of 16, port A taking the exchanges at random and port B newest first: every response within 4 us of its last byte
     - 
   * - ``latency_open_burst_32_small``
     - the same with 32 writes a port
     - 
   * - ``one_block_writes_cold_one_port``
     - ``one_block_writes_cold`` on port A alone, 1,026 writes opened so that every frame meets a cold context and walker line, port B enabled and idle
     - 
   * - ``one_block_writes_cold_32``
     - ``one_block_writes_cold`` with the data of 32 exchanges a port sent back to back instead of 64
     - 
   * - ``latency_interleaved_mixed_12``
     - forty rounds of twelve exchanges started together on both ports, each round on fresh tags once the round before is answered: 40 % reads, one to eight commands of one or two blocks of 64 to 1,024 bytes, write frames of 4 to 2,048 bytes, and every third exchange a write of one block of 64 to 252 bytes in one frame. Each command block is sent as its exchange is issued, and the front ends take the exchanges for data newest first, with the frames shuffled in windows of 16. The cache answers within 2 us. Every response within 4 us of its start point. Fails on this design, because a small write's frame parked behind its block enters the write stream only after a long frame of another tag that started into it while the block waited for its check (see Parked frames behind long frames)
     - 
   * - ``one_block_writes_opened_ahead_lists`` (long)
     - each port opens 560 one-block writes (blocks of 64 to 128 bytes) and six writes of 64 commands of four 64-byte blocks with their data held, so that contexts and lists go to the SRAM. Then four batches a port, ports A and B in turn, each once the one before is answered, send the data of the next 64 exchanges opened, one frame each, shuffled in windows of 16 and back to back. Every response within 4 us of its last byte. Fails on this design, as ``one_block_writes_opened_ahead`` does, because a port's write stream sends a frame's context read only after the previous frame's map, so the frames of a batch wait for their context fills one at a time (see Parked frames behind long frames)
     - 

Results of the full list
------------------------

At release 1.5 (commit 98fe5be), with ``TOP_SEED=1``, 102 of the 107 full scenarios pass, and ``one_block_writes_cold``, ``one_block_writes_cold_one_port``, ``one_block_writes_cold_32``, ``latency_open_burst_64`` and ``latency_open_burst_64_small`` miss the 4 us response bound with the figures of release 1.4 (known issues in the README); ``latency_interleaved_mixed_12``, added after that commit, misses it as well. At release 1.4 (commit 32c8fbb), with ``TOP_SEED=1``, 99 of the 104 full scenarios and ``smoke_mixed`` pass, and ``one_block_writes_cold``, ``one_block_writes_cold_one_port``, ``one_block_writes_cold_32``, ``latency_open_burst_64`` and ``latency_open_burst_64_small`` miss the 4 us response bound (known issues in the README). At release 1.3 (commit aa8614b) 88 of the 91 full scenarios of its list passed. At commit 2499d23, which adds ``gap_window_stale_park``, with ``TOP_SEED=1``, 99 of the 105 full scenarios pass. ``gap_window_stale_park`` fails in rounds 16 and 52 (review row S39), and ``one_block_writes_cold`` (9.93 and 10.27 us), ``one_block_writes_cold_one_port`` (9.23 us), ``one_block_writes_cold_32`` (5.60 and 6.19 us), ``latency_open_burst_64`` (4.82 us on port B) and ``latency_open_burst_64_small`` (5.67 and 6.92 us) miss the 4 us response bound, as the known issues in the README say. With the gap rule counted in link positions, 92 of the 94 full scenarios of the list at that time pass with ``TOP_SEED=1``, and ``latency_open_burst_64`` (7.51 and 8.44 us) and ``one_block_writes_cold`` (22.00 and 22.20 us) fail. At commit 255509c, with ``TOP_SEED=1``, all 47 smoke and full scenarios passed, ``READ_TIMEOUTS`` read as 0 in every scenario that does not time a read out. At 81d8716 42 of 47 passed, at f4cafca 41 of 46 and at cf41f65 38. The scenarios that passed since 81d8716 are these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Scenarios
     - What made them pass
   * - ``read_response_lost``, ``read_tag_parity``
     - the read timeout with its quarantine: both reads of each port end with ``GAP`` naming command 0 between 45.5 and 61.2 us after their first request reached the cache, ``READ_TIMEOUTS`` counts every timed-out request, and the held read's late responses count as stale
   * - ``s7_reads_behind_stop``
     - the 20-bit read tag; the read timers count only while ``beo_stop`` is low, so a 4 KB read whose requests spread over more than 57.2 us behind a 60 us stop completes good
   * - ``read_abort_names_frame``, ``read_parity_error``
     - the read stream answers every stop and reports every failure with the number of the exchange's last bulk frame. ``read_parity_error`` also found two bugs of the read path at f06d0e1, fixed in 429639a: a dropped cancel overwrote a reservation waiting for the receiver, so port A's read headers went out one acknowledgement late, and a dead read slot came back to life when a new exchange took its table index. With them the run hung on seeds 1 and 3
   * - ``r11_clock_loss_2048``
     - passes at every commit since the scenario polls ``POOL_FREE`` against the specification's 1 ms bound. At 255509c ``POOL_FREE`` is back 207.9 us after the last poll that saw port A in reset (697.9 us at 81d8716), because a close of an uncached context no longer waits for a fill (context cache note, Close)
   * - ``tracker_abort_reopen``
     - passes: an abort turns every commit of the exchange that the stream has not yet taken into a dropped one (port streams note, Verdict path), and the close waits until the stream has taken the commit of every frame of its tag (port streams note, Close fence). It failed at the release commit

The front-end model drops duplicate frames of a replay without a NAK, as the interface specification says. The full list gave the same results with either behaviour at 81d8716; only the NAK counts changed.

Review rows S14 and S15, and where requests meet
-------------------------------------------------

These scenarios were added for the open review rows S14 and S15, the stopped cache clock, the fragment search, the tracker's late event and the interface's table of meetings. They run against the RTL without the fixes for those rows, so several are listed misses. Results with ``TOP_SEED=1``, on the RTL of commit 4dc3e68 with the testbench of this note:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Scenario
     - Result
     - Figures, and the cause of a miss
   * - ``s14_reset_stale_read``
     - fails
     - the new read's data differs from offset 0. The four old headers (context 5, generation 1, entries 0 to 3) leave when the stop ends, after the reopen, and their responses fill the new read's entries (row S14)
   * - ``s15_timeout_late``
     - fails
     - 120 timer cancels probed, from 45.67 to 57.42 us after placement; five are past 57.2 us, all entries the sweep reaches late in a tick where eight or more expire together (row S15). ``STALE_READS`` reads 120 against 192: the late responses of the requests that the read stream cancelled, not the timer, are not counted as stale
   * - ``s15_timeout_early``
     - fails
     - twelve cancels from 44.10 to 54.50 us after placement; two are below 45.5 us. Each header waited about 2.0 us for room after the stop, and was stamped at its acknowledgement before that (row S15)
   * - ``bei_stop_read_waiting``
     - fails
     - the read ends ``GOOD`` 183.7 us after credit returned, once the clock is back, instead of ``GAP`` within 110 us; the missing status record then holds the run to its time limit
   * - ``fragment_search_worst``
     - fails
     - the longest commit hold is 364 core cycles (4.04 us, the note's estimate is about 370), and the response leaves 5.36 us after the last byte, against 4 us
   * - ``tracker_abort_reopen``
     - fails
     - after the aborts during a tracker commit, seven failure events arrive 0.11 to 0.37 us after the abort and before the reopen, and those reopened exchanges end good. After the aborts during the fragment search, the old frame's commit fires 0.8 to 3.7 us after the abort, when the tag has opened again, and all eight reopened exchanges end ``BLOCK_CRC`` (command 0, residual 788) with their writes dropped
   * - ``credit_withheld_seen``
     - passes
     - credit withheld 57.2 % of the 40 us stop
   * - ``contention_same_address``
     - passes
     -
   * - ``contention_register_writes``
     - passes
     - ``FRAMES_GOOD_B`` 3 before the clear and 21 after, of 24; ``EXCH_OPENED_B`` 1 and 7, of 8
   * - ``contention_bus_share``
     - passes
     - write beats 50.0 % for each port, output bus 58.3 % loaded
   * - ``r6_short_reversed`` (long)
     - fails on data, as before
     - 383.7 MB/s of data per port against 391.3. With the scenario's command blocks and tail frames, 2,720 of every 3,536 link bytes are data, so a full link carries 384.6 MB/s of data. Credit withheld 0.0 % of the window on both ports, so the walker lanes keep up with reversed short frames at link rate

The probes show why pin timing was not enough for S15: from the cache's side every read of ``s15_timeout_late`` ended between 47.8 and 58.3 us after its first request arrived, inside the 45.5 to 61.2 us that the pin check allows, while the interface's own figure, from placement, was missed at both ends.

The comparator changes made with these scenarios were run on the whole full list, where all earlier scenarios still pass. A read request that falls in no read exchange of its context now fails a run, except within 1 us after a read's response: ``read_parity_error`` shows the read stream placing one more request of a read that has just failed, 0.34 us after its response reached the front end. The generation check between two reads of one context now applies only when no other exchange opened the context between them, because eight opens bring the same generation back.

Frames after a failure
----------------------

These scenarios hold the write path to the failure rules: a frame that fails its exchange, and every later frame of that exchange, releases no write and changes no count, and nothing of an exchange is written after it has ended. They also check the failing command of a count mismatch on a data frame and the residual of a read stopped after sending data. With ``TOP_SEED=1`` on the RTL of commit 86e8b2f, every one of them fails:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Scenario
     - What the comparator reports
   * - ``write_overlap_no_rewrite``
     - the repeated frame and the last frame behind it written (offsets 128 to 511 of tag 1), the frame reaching into the held fragment written (offsets 192 to 319 of tag 2), ``DROPPED_A`` 0 against 1
   * - ``write_early_last_residual``
     - residual 0 against 72, both frames written
   * - ``write_resource_residual``
     - residual 2,052 against 4,100, the 2,048 bytes of the failing frame written
   * - ``write_frames_after_failure``
     - the repeat and three of the four frames behind it written (offsets 0 to 391, 512 to 539 and 1,048 to 1,095)
   * - ``write_timeout_frames_late``
     - every exchange ends ``GAP`` with the right residual, but the 2,044 bytes of the stalled frame are written 124 us after its exchange's response, ``DROPPED_A`` 4 against 5. The frames mapped behind it are not written, and no SRAM word is read unwritten
   * - ``write_late_repeat_reuse``
     - the repeats sent 0, 0.25 and 0.5 us after the last byte, before the response, are written a second time, ``DROPPED_A`` 11 against 14. The reused tags write their own blocks
   * - ``count_mismatch_command``
     - failing command 0 against 2 and against 1 for the frame past the count and the data frame on the read, residual 380 against 520 and the frame written for the early last flag
   * - ``read_abort_residual``
     - residual 8,192 on all four reads, against 7,168, 5,120, 2,048 and 5,120 for the bytes they sent

The same model and comparator rules turn five earlier scenarios from pass to fail on that RTL, each on the same causes: ``overlap`` (the overlapping frame of tag 2 written and counted, residual 0 against 516), ``count_mismatch`` (the early last frame of tag 4 written, residual 260 against 520), and ``read_parity_error``, ``read_abort_names_frame`` and ``bei_stop_read_waiting``, whose failed reads report their whole byte count as the residual. ``smoke_mixed`` and every other scenario keep their verdicts.

With the tracker's decision and the close fence, at commit 8d2538d with ``TOP_SEED=1``, ``write_overlap_no_rewrite``, ``write_early_last_residual``, ``write_resource_residual``, ``write_frames_after_failure``, ``write_timeout_frames_late``, ``write_late_repeat_reuse`` pass, as do ``tracker_abort_reopen``, ``overlap``, ``count_mismatch``, ``gap_frames``, ``reset_port_disable``, ``r11_clock_loss_2048`` and ``smoke_mixed``, with the same verdicts at dfb0d03 (16 fence slots) and 45d3ccf (8). At 8d2538d ``read_abort_residual`` also passes, and ``count_mismatch_command`` fails on its data frame on a read exchange, which names command 0 against 1. ``r7_clock_stop_mid_frame`` fails at all three commits and at 841a399, which has no fence: the 2,048-byte first frame of port A's tag 4, sent before the clock stops, never reaches the cache.

``tracker_abort_reopen``, ``write_frames_after_failure``, ``write_timeout_frames_late`` and ``write_late_repeat_reuse`` also pass on seeds 2 to 6 at dfb0d03, and on seeds 1 to 6 at 841a399, which has no fence. No top-level scenario therefore fails without the fence, and the close fence is held by the command unit's testbench case and its guards and by the streams testbench's ``fence_busy`` check.

A failed frame among close verdicts, and reused tags
----------------------------------------------------

These scenarios hold two rules of the interface specification at the pins. A frame that runs past the exchange byte count, or whose last flag does not end at it, fails its exchange with ``COUNT_MISMATCH`` even when the verdicts of other frames follow its own within a few cycles (Transport response). The exchange timeout does not run for a read, including a read on a tag whose previous exchange was a write (Exchange life cycle).

At commit 8e93245 (``make test-top``, ``TOP_SEED=1``) all five pass. Each of the four that show a fault failed on the RTL before the mends (run record ``runs/2026-12-23-release-1-2``). The two early last-flag cases do not show a fault there: an early last flag was answered correctly on that RTL in every placement we ran (last frames of 4 to 72 bytes from offset 104 at five positions among the short frames, the first frame with the last flag, an early last frame followed by the missing bytes, and the six early last flags of ``write_fail_status_after_stop``), so they guard the rule without having caught a fault.

Link outages
------------

A header error or a retrain started by the front end must cost the link no more than the hunt or the training itself. The adapter's word aligner goes back to its scan of 3,200 cycles (25.6 us) only when the word boundary is lost, as after the one-byte slip of ``rx_word_slip_retrain``. The scenarios of this section check that at the pins.

The front end watches the adapter's transmitter on the word boundary of the adapter's last ``MARK``, so the watch goes on reading while the front end's own receiver is out of alignment. It logs the start of every training period (its first ``EYE``), every change of the status word and the first word after training. The comparator's link watch takes these lines and the front end's own link state between two marks, or from a mark to the end of the run, and fails the run on any of these:

- the adapter sends ``NOLOCK``;
- the adapter trains more often than the scenario allows;
- the front end leaves ``ACTIVE`` a different number of times than the scenario causes;
- the link is out of ``ACTIVE`` at either end for longer than the scenario's bound, or at the end of the window;
- the watch saw no training before the first mark, so it could not have seen one later.

A header error allows no training at all, so its bound is zero. A retrain that needs no scan is bounded by the sum of the following, at 8 ns a word:

- the rest of the cut frame, which the adapter's receiver can take for its body: at most the largest bulk frame, 646 words;
- one training sequence up to the next status word: 16 words;
- the unit that the adapter is sending when it sees ``NOLOCK``, which it finishes: at most a 1,024-byte data frame, 262 words;
- eight training sequences: three for the front end's receiver to take the boundary, one to finish the sequence in progress and two with ``LOCKED`` from each end, 128 words.

That gives 1,052 words, so the link may be out of ``ACTIVE`` for at most 8.4 us after each retrain.

Responses are timed from the specification's start points. A write is timed from the last copy of its last frame that was sent before the response, so a frame replayed after the error is timed from its replay. A read is timed from its last data frame accepted by the front end.

``header_error_hunt`` reads the interface's rule of 32 words that are neither fill words nor part of a valid unit as not covering the words of a unit discarded while hunting, because hunting ends at the next header (interface specification, Units). The interface's table of link states does not say so in as many words.

In ``peer_retrain_cut_frame`` the front end's receiver first loses the word boundary 200 words into a frame. It can find the boundary again only on the adapter's ``MARK``, so the adapter must train once, with ``LOCKED``. In the second round the receiver drops out for 500 ns 40 words into a frame and comes back on its old boundary. The front end is then ``ACTIVE`` again, and sends the cut frame again, while the adapter's receiver still expects the rest of the first copy. The adapter may train once or not at all in this round.

At commit e9b7bd9 both pass. In ``header_error_hunt`` neither end trains or leaves ``ACTIVE`` after the error, and the worst response is 2.33 us from the last copy of its last frame. In ``peer_retrain_cut_frame`` the adapter trains once with ``LOCKED`` in each round (0.77 and 0.26 us) and the link is out of ``ACTIVE`` for 5.42 and 0.89 us against the bound of 8.4 us. Most of the first figure is the rest of the cut frame, which the adapter's receiver takes for the body before it retrains at the frame's failed verdict. ``frame_crc_replay`` has no link watch. ``rx_word_slip_retrain`` passes, with the adapter retraining after each slip.

``write_training_words`` and ``write_training_words_repeat`` put the three words of a ``NOLOCK`` training sequence's end into write data. They are not a training sequence, so the watch allows no training. At 245645a both fail. In ``write_training_words`` the adapter trains once on each port (0.64 us out of ``ACTIVE``), and every response is still within 4 us (2.88 / 1.88 us from the first copy, 2.19 / 1.19 us from the last). In ``write_training_words_repeat`` it trains 43 times, the link is out of ``ACTIVE`` for 169.2 us, and the front end replays 16 times, so the four writes are answered up to 141.04 us after the first copy of their last frame and 4.38 us after the last copy. The last of the eight responses leaves about 500 us after the first command block. With the training watch in a scratch copy of ``link_rx`` asking for four ``EYE`` in a row before ``MARK``, both pass (worst responses 1.17 / 1.21 us and 2.81 us, no training).

``peer_retrain_cut_frame`` sets its mark at port A's ``ACTIVE``, and the adapter may still be finishing its last training sequence then. In the scratch copy above it finished 7 ns after the mark, and port A failed its bound of zero.

``header_error_false_header`` and ``rx_byte_slip_long_writes`` fail at commit de66a8c, on seeds 1 to 3 (``make test-top-seeds``), because a unit found by a hunt that fails its frame CRC asks for both replays again. Each NAK brings another copy of the same words, whose hunt meets the same false header, and its length covers the next copy's first header:

- In ``header_error_false_header`` port B's front end resends the 514-word frame 263 to 265 times and receives 265 to 267 bulk NAKs. Five of the seven exchanges on port B are answered, and the run stops at its limit of 1.2 ms with the front end still waiting for the others. Port A is undisturbed.
- In ``rx_byte_slip_long_writes`` port A's front end replays from the first write's command block every 4.27 us, 123 replays on 122 bulk NAKs received, each carrying the first write's first data frame again. The adapter never retrains, answers no write, and the run stops at its limit of 600 us.

With the header watch in hunted units and the hunt counted to a good frame CRC (link layer note, Receiver) both pass on seeds 1 to 3: in ``header_error_false_header`` the resend is taken and port B's worst response leaves 2.69 to 2.80 us after the last copy of its frame, with neither port out of ``ACTIVE``, and in ``rx_byte_slip_long_writes`` the adapter retrains and every write ends good.

Each scenario takes about 2 s of simulation. The link watch and the latency from the last copy are also held by unit tests of the comparator (``LinkWatchTest`` in ``tests/top/test_compare.py``), which give each check an input that must fail.

Priority refusals
-----------------

The interface specification gives every receiver room for the 32 priority frames of a sender's window, so the adapter must never NAK a priority frame that reached it intact and in sequence (Priority channel). The front-end model keeps at most 8 priority frames unacknowledged, so every frame it sends is within its window. It marks the first fault on its transmit path toward the adapter with a ``note`` line, and any priority NAK it receives before that mark fails the run as a protocol error. The error names the frame at the NAK's priority ACK + 1, when it was first sent and how many frames were then unacknowledged. These are faults:

- a frame CRC error, header error, header bit flip or dropped word, once it is applied to a frame;
- a stray byte, and a pair skew set after the link has left ``DOWN``;
- a cut for a retrain, and every return of the front end from ``ACTIVE`` to ``TRAIN``, whichever end started it;
- a stop of the forwarded clock, and a link reset of an end that was not ``DOWN``.

A NAK after the mark is allowed, whichever frame it names, because a later frame may have been cut, dropped or sent into the adapter's training. The check is therefore exact up to a scenario's first fault and checks nothing after it. A clock offset or wander is not a fault.

With the ``link_rx`` part of 7abaa9e reverted in a scratch copy, ``one_block_writes_cold_one_port`` fails on 10 priority NAKs of port A (``make test-top-seeds``, seed 1), each naming a frame sent with 8 of 32 unacknowledged, ``r4_pool_exhaustion`` on 34 and ``context_covered_count`` on 16 and 19 (ports A and B). None of the three has a fault before its NAKs. With the held ACK none of them draws a priority NAK, on seed 1 and in ``make test-top``.

In ``make test-top`` at 5b91ffd, 99 of the 104 full scenarios pass and no scenario fails this check. The five that fail miss response latency only, with no priority NAK (``one_block_writes_cold``, ``one_block_writes_cold_one_port``, ``one_block_writes_cold_32``, ``latency_open_burst_64`` and ``latency_open_burst_64_small``). Seven scenarios draw priority NAKs, each after its first fault: ``frame_crc_replay`` (6), ``rx_word_slip_retrain`` (4), ``peer_retrain_cut_frame`` (2), ``gap_window_bad_copy_16th``, ``gap_window_parked_bad_copy``, ``header_error_hunt`` and ``peer_retrain_cut_responses`` (1 each).

The link testbench's ``priority_window`` case holds the same rule at the unit (link layer note, Verification).

Command-block bursts and data frames on a read
----------------------------------------------

These scenarios time every response against its start point while a port's command blocks arrive in a burst, and fail reads by data frames at several points of their transfer.

At commit 8e93245 all six pass. The worst responses, port A / port B: ``latency_block_burst`` 1.21 / 1.26 us, ``latency_start_burst`` 2.90 / 2.93 us, ``latency_start_burst_relock`` 2.96 / 2.93 us, ``read_data_frame_fails`` 2.87 / 3.00 us, ``count_mismatch_read_command`` 0.94 / 0.97 us, and ``open_burst_rounds`` 1.24 / 1.29 us. Every failing frame on a read names the command of its first byte.

The read of ``read_data_frame_fails`` whose frame arrives behind the second burst has its response at the front end about 5.3 us after the failing frame. A read's end is taken when its last data frame is given to the link (interface specification, Where requests meet), so that read fails because its frame is classified within about 1 us of arriving. An adapter that gave the read's last frame to the link a little earlier would end it ``GOOD``, which the interface allows, and fail the scenario.

The comparator's latency check was extended for these scenarios to time reads from their last data frame out and to time a reused tag against each response. ``r3_latency_read_frame``, ``r3_latency_replay``, ``fragment_search_worst``, ``read_abort_walker_maps`` and ``mixed_write_latency`` pass at 37e7c97 with the old and with the extended check, with the same worst figures. Its unit tests include a late read, a response that overtook its last frame, a failing frame on a read and a late second response of a reused tag.

Parked frame leaving as the next frame of its tag arrives
---------------------------------------------------------

``gap_window_stale_park`` holds the gap rule where a data frame arrives just as the parked frame of its own tag leaves the block queue (design review, row S39). Each of its 60 rounds runs on fresh tags on port A. The 16 one-block blocks ahead of the 256-byte write (17 in the second half) keep the command unit behind, so that the write's block is checked at about the time its first piece arrives. The eight blocks behind it hold the last write's parked piece while the first pieces of the writes ahead pass. The second piece grows by 4 bytes a round, which moves the first piece one link word (8 ns, about 0.7 core cycles) later against that check, so that some round can land in the window of one core cycle whatever phases the seed gives the clocks. The extra block of the second half moves that round by about 26 bytes of second piece, which gives each seed a second chance. On every seed we ran, a round of each half landed in the window.

On the dispatch of release 1.4 we ran it with ``make test-top-seeds`` on seeds 1 to 4, with the same command line by hand (``--phases``) on seeds 5 and 6, and in ``make test-top``, which runs seed 1 without ``--phases``. The scratch copies below were built for these runs and are not in the repository: one takes the chained floor from intake minus 16 whenever the park cycle's compare shows the predecessor gone (the fix that row S39 proposes), and one adds ``reset_seen`` to the context pipeline's fill check so that seed 2 runs (row S43). This design takes the floor from the intake number of the predecessor itself (port streams note, Parked frames), and was run with ``make test-top-seeds`` on seeds 1 to 6.

.. list-table::
   :header-rows: 1

   * - RTL
     - Seeds
     - Rounds that end ``GAP``
     - Result
   * - release 1.4
     - 1, 3
     - 15, 16 and 53
     - fails
   * - release 1.4
     - 4, 5
     - 16, 17, 52 and 53
     - fails
   * - release 1.4
     - 6
     - 15, 16, 52 and 53
     - fails
   * - release 1.4
     - 1 without ``--phases`` (``make test-top``)
     - 16 and 52
     - fails
   * - release 1.4
     - 2
     - none reached, the fill check stops the run at 1.64 us
     - broken
   * - release 1.4, fill check guarded
     - 2
     - 15, 16 and 53
     - fails
   * - floor from intake minus 16
     - 1 to 6 (2 with the fill check guarded), and 1 without ``--phases``
     - none
     - passes, worst response 2.10 to 2.12 us
   * - this design
     - 1 to 6
     - none
     - passes, worst response 1.27 to 1.28 us

The second piece is 60, 64 and 68 bytes long in rounds 15 to 17 and 88 and 92 bytes in rounds 52 and 53. Each failing round ends its 256-byte write ``GAP`` with the whole byte count (260) as residual, and none of its writes reaches the cache. The worst response on the dispatch of release 1.4 is 1.27 or 1.28 us. With a probe in a scratch copy of the dispatch, seed 1 parked the first piece as a chained frame in 39 rounds and seed 4 in 40, and in exactly the rounds that fail (3 and 4) the predecessor had already left and the floor was taken from the last write's parked piece, about 3.6 us before each ``GAP``. With the floor from intake minus 16, ``smoke_mixed`` and the six other ``gap_window_*`` scenarios pass on seed 1, and every frame behind the first piece waits until it leaves the queue. A second scratch copy with that change gave 2.10 to 2.11 us on seeds 1 to 6 (``make test-top-seeds``), worst in the rounds that park on the stale look-up. With the floor of this design the frames up to 15 intake numbers after the second piece still pass, and the worst response stays that of release 1.4. In the same ``make test-top-seeds`` run on seeds 1 to 6, ``smoke_mixed``, the six other ``gap_window_*`` scenarios, ``latency_start_interleaved``, ``latency_open_burst_64``, ``one_block_writes_3_92`` and ``one_block_writes_3_92_ahead`` gave outputs identical to those of the dispatch of release 1.4, and so did the 19 rate runs of the long list, run on seed 1 with ``--phases`` as ``make test-top-seeds`` runs them. A run takes about 12 s.

Parked frames behind long frames, and lists opened ahead
--------------------------------------------------------

``latency_interleaved_mixed_12`` and ``one_block_writes_opened_ahead_lists`` show two status misses of the design, and neither is mended here. We ran both with ``make test-top-seeds`` on seeds 1 to 3 at commit 98fe5be's RTL, and ``latency_interleaved_mixed_12`` also by hand with the same command line on seeds 4 to 6 and as ``make test-top`` runs it (seed 1 without ``--phases``, 5.74 and 2.95 us).

.. list-table:: Worst response after its start point, port A / port B (limit 4 us)
   :header-rows: 1

   * - Scenario
     - Seed 1
     - Seed 2
     - Seed 3
     - Seeds 4 to 6
   * - ``latency_interleaved_mixed_12``
     - 5.73 / 2.96 us
     - 3.99 / 5.91 us
     - 5.60 / 5.68 us
     - 2.92 / 6.30, 4.15 / 6.72, 2.87 / 5.18 us
   * - ``one_block_writes_opened_ahead_lists``
     - 20.35 / 20.00 us
     - 20.76 / 19.80 us
     - 20.87 / 20.71 us
     - not run

In ``latency_interleaved_mixed_12`` one to six responses miss on each seed. We traced every miss of seeds 1 to 6 with a probe in a scratch copy of the dispatch, not kept, that logs each block's verdict and each frame's entry into the write stream. Every miss is a one-frame write whose frame arrived right behind the round's last blocks and was parked. The frame could leave the block queue once its block had been checked and the blocks queued ahead of it had gone to the command unit, 0.18 to 0.58 us after its last byte. Shortly before that, or in one case a cycle after it, a frame of 968 to 1,944 bytes of another tag had started into the write stream. The write stream's header and data entries change hands only at a frame's end, and a frame from the link enters them as it arrives, so the parked frame entered only when that frame had arrived. For example, on seed 2 the 164-byte frame of port B's tag 991 had its last byte in at 1,026.87 us, its block was checked at 1,027.20 us, tag 148's 1,824-byte frame entered at 1,027.07 us, and tag 991's frame entered at 1,030.72 us. The response left at 1,032.78 us, 5.91 us after the last byte. With every fourth exchange a one-frame write instead of every third, four of six seeds missed.

In ``one_block_writes_opened_ahead_lists`` 213 to 226 of the 256 responses of each port miss. The front end sends each batch at link rate (0.25 us a frame), and the responses of a batch leave 0.47 to 0.55 us apart, so the last frames of a batch wait about 20 us. That is more than the 36.6 core cycles a frame (0.41 us) that the context cache note gives for ``one_block_writes_opened_ahead`` (Two fills in flight and overlapped chunk reads), where a port's write stream sends a frame's context read only after the previous frame's map, so each port has one context read outstanding. We did not profile this run, and where the rest of the time goes was not traced. Scratch edits of the scenario on seed 1, not kept, gave 19.95 / 20.77 us without the six long lists, 19.97 / 20.17 us with them opened first, 20.78 / 22.20 us with them spread among the others, and 19.72 / 18.30 us and 17.92 / 19.60 us with each batch taken at random or newest opened first. The six lists therefore move the worst response by at most about 1.5 us in our runs.

Rate runs
---------

Each rate run measures over a window in which both ports are busy: each port marks the eighth of its work at which it is loaded, and the eighth before its end, and the window runs from the later of the first pair of marks to the later of the second. The one-block runs open their window at three eighths instead (see below). At every mark the testbench logs its traffic counts: bulk payload bytes sent and received by each front end (first transmissions only, command blocks included in the bytes sent) and the data frames' share of those sent, responses, the link words in which each front end waited for credit or sent ``IDLE``, valid beats and cycles of each back-end bus, beats per message class and SRAM accesses and cycles. The comparator turns them into figures, prints each as a ``FIGURE`` line, and fails a run that misses its target. ``test-top-long`` collects the lines and fails a run that prints none.

Unless a run says otherwise, the cache answers every read in exactly 2 us, the answer the specification sizes the read staging for. The seed draws the cache's answer times from their range and the initial values of unreset flip-flops, and at a fixed 2 us the figures of seeds 1, 2 and 3 are identical. With ``--phases`` it also draws the phases of the clocks that run free of the reference clock (Figures over seeds).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Target
     - Load
   * - ``r1_rate_64``, ``r1_rate_128``
     - 450 MB/s of transport payload into and out of each port; the output bus load is reported against the specification's 99.9 % and 92.4 %
     - Both ports write and read at once, 16 commands of four blocks an exchange at scattered cache addresses. A write goes out in 2,048-byte frames with the rest in its last frame (256 bytes at 64-byte blocks, 512 at 128), and every fifth write is followed by a second read, all on one queue as fast as credit allows and each tag used once. Reads are offered faster than the design carries them, so the read exchanges open per port grow through the window (3 to 21 in ``r1_rate_128`` at 5c14b67, 8 to 54 in ``r1_rate_64`` at 37e7c97), and the window of ``r1_rate_64`` completes about 0.85 reads to a write.
   * - ``r1_rate_64_fast_cache``, ``r1_rate_128_fast_cache``
     - the same
     - the same with the cache answering in 100 to 300 ns, which takes most of the read round trip out of the outbound figure
   * - ``rate_4k_contiguous``
     - 450 MB/s into and out of each port
     - as ``r1_rate_64`` with one command of four contiguous 4 KB blocks an exchange, and one read to each write (2 to 8 reads open per port at 5c14b67)
   * - ``rate_64_both_12_reads``
     - 450 MB/s into and out of each port; the data frames' share of the inbound payload, credit withheld and the output bus load are reported
     - Both ports, four commands of 16 scattered 64-byte blocks an exchange. Writes go out in 2,048-byte frames as fast as credit allows. The port's second script keeps 12 reads open, each on the next unused tag once the oldest of the 12 has its response, and sends their command blocks ahead of the queued write frames. The window runs from the mark after 20 writes of each port to the mark after 140, and must close before the last read is opened.
   * - ``rate_64_both_12_reads_reused``
     - as ``rate_64_both_12_reads``
     - the same on 12 read tags a port in turn, each reused as soon as its response is accepted, with a 3 ms limit
   * - ``r6_short_reversed``
     - 391 MB/s of data per port (90 % of 500 MB/s x 160 / 184), 421 MB/s of inbound payload
     - frames of 160 data bytes, 172 payload bytes, writes only
   * - ``read_scattered_64``
     - 450 MB/s of read payload out of each port
     - 64 read exchanges a port of 64 scattered 64-byte blocks, no writes
   * - ``small_io_rate``
     - 3.846 M exchanges/s per port (one per 23.4 core cycles), every response within 4 us of its exchange's last byte
     - One 64-byte block an exchange, a write in one data frame, writes and reads in turn, command blocks offered at 3.923 M/s per port. Each port uses its tags 0 to 1,599 once, in order, and the window runs from its 600th exchange to its 1,400th. A write is timed from its last data byte sent, a read from its last data frame received, and the worst response is taken over the whole run.
   * - ``small_io_writes``
     - 3.712 M writes/s per port, 98 % of what the link carries at 132 bytes a write, every response within 4 us
     - as ``small_io_rate``, writes only
   * - ``small_io_rate_2_8``, ``small_io_writes_2_8``
     - 2.744 M exchanges/s per port, every response within 4 us
     - as ``small_io_rate`` and ``small_io_writes``, offered at 2.8 M/s per port
   * - ``one_block_writes_3_92``, ``one_block_mixed_3_92``
     - as ``small_io_writes`` and ``small_io_rate``; the front end's idle link words and the words in which it waited for credit are reported
     - as ``small_io_writes`` and ``small_io_rate``, with tags 0 to 1,599 of each port used once in order, measured over 800 exchanges a port after 700 a port have run. Each write's command block is followed at once by its data frame, and the figures are named ``block_then_frame``. The worst response is given over the whole run and over the responses that arrive in the window.
   * - ``one_block_writes_3_92_ahead``, ``one_block_mixed_3_92_ahead``
     - the same
     - the same exchanges at the same offer, with each command block sent as its exchange is issued, up to 64 writes ahead of their data frames, and the data frames shuffled within each group of 16. The figures are named ``ahead_64_window_16``. The window opens at the command block of exchange 700 and closes at that of exchange 1,500.
   * - ``one_block_writes_opened_ahead``
     - every response within 4 us of its write's last byte
     - Each port opens 560 one-block writes (blocks of 64 to 128 bytes) and waits 50 us after its last link ACK. The first 64 opened on each port then get their data back to back, one frame each, and their lists and contexts come back from the SRAM (port A's profile counts a context miss and a chunk read for every one of those frames). The rest are aborted after those responses.
   * - ``sram_corner``
     - 450 MB/s into and out of each port, SRAM accesses per second reported against 125 M and the specification's 96.7 %
     - 4,096 open exchanges, context cache and lanes full, three reads of 16 blocks to every five 544-byte write frames

The one-block runs open 1,600 tags a port, 3,200 in all against the 1,024 contexts the cache holds. Once the cache is full, which is at about a third of the run, every open of a new tag writes a victim back, and the rate drops. ``small_io_writes`` completes up to 3.9 M/s per port until the cache is full and about 3.15 M/s afterwards, so a window that opens at the first eighth gives 3.31 M/s, and one that opens at three eighths gives the rate that holds.

The command blocks are offered at a fixed interval. When the front end's queue is full a slot is missed, and up to eight missed slots are made up as soon as there is room, so an overloaded run offers bursts. The worst response time of an overloaded run is the time an exchange waits in the adapter's queues behind those bursts. It depends on the offer and on the window as much as on the design.

Results at commit 8e93245 (release 1.2), port A / port B, from one ``make test-top-long`` with ``TOP_SEED=1`` in the release run, follow. The figures of release 1.5 (commit 98fe5be, equal to release 1.4's in ``make test-top-long``), several of them over seeds 1 to 6 with ``make test-top-seeds``, are in the README's known issues, and most of its rates are lower than these:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Figures
     - Result
   * - ``r1_rate_64``
     - inbound 492.8 / 491.1 MB/s, outbound 385.9 / 407.7 MB/s; output bus 81.9 % (97.7 M write beats/s, 11.5 M read request beats/s), input bus 77.9 %
     - misses outbound
   * - ``r1_rate_64_fast_cache``
     - inbound 487.5 / 485.4 MB/s, outbound 429.6 / 432.8 MB/s; output bus 81.9 %, input bus 84.4 %
     - misses outbound
   * - ``r1_rate_128``
     - inbound 493.6 / 492.5 MB/s, outbound 476.4 / 477.3 MB/s; output bus 86.9 % (108.7 M write beats/s, 7.2 M read request beats/s), input bus 91.3 %
     - passes
   * - ``r1_rate_128_fast_cache``
     - inbound 490.7 / 490.7 MB/s, outbound 469.3 / 468.4 MB/s; output bus 86.4 %, input bus 89.4 %
     - passes
   * - ``rate_4k_contiguous``
     - inbound 494.5 / 494.5 MB/s, outbound 453.0 / 455.1 MB/s; output bus 97.4 % (122.6 M write beats/s), input bus 89.3 %
     - passes
   * - ``rate_64_both_12_reads``
     - inbound 482.2 / 484.1 MB/s, of which data frames 388.6 / 390.2, outbound 353.2 / 363.5 MB/s; credit withheld 2.5 / 2.0 %; output bus 84.9 % (102.7 M write beats/s, 10.4 M read request beats/s), input bus 70.1 %
     - misses outbound
   * - ``rate_64_both_12_reads_reused``
     - every read answered; inbound 478.1 / 481.3 MB/s, of which data frames 384.4 / 387.6, outbound 363.5 / 369.2 MB/s; credit withheld 3.3 / 2.7 %; output bus 84.2 %, input bus 71.6 %
     - misses outbound
   * - ``r6_short_reversed``
     - data 384 / 384 MB/s against 391.3, at the link's ceiling of 384.6 for its frames; inbound payload 466 / 466 MB/s; credit withheld 0 %
     - misses on data
   * - ``read_scattered_64``
     - outbound 433.5 / 433.5 MB/s
     - misses
   * - ``small_io_rate``
     - 2.620 / 2.633 M exchanges/s; worst response 19.64 / 20.12 us after its last byte (writes)
     - misses
   * - ``small_io_rate_2_8``
     - 2.800 / 2.797 M exchanges/s; worst response 2.57 / 2.04 us
     - passes
   * - ``small_io_writes``
     - 3.145 / 3.211 M writes/s; worst response 13.73 / 12.76 us
     - misses
   * - ``small_io_writes_2_8``
     - 2.797 / 2.800 M writes/s; worst response 3.34 / 3.93 us
     - passes
   * - ``one_block_writes_3_92``
     - 3.165 / 3.212 M writes/s; worst response 13.73 / 12.76 us over the run, 13.20 / 12.76 us in the window; front end's link idle 14.4 / 13.1 %
     - misses
   * - ``one_block_mixed_3_92``
     - 2.632 / 2.626 M exchanges/s; worst response 19.64 / 20.12 us (writes), the same in the window; link idle 48.7 / 48.9 %
     - misses
   * - ``one_block_writes_opened_ahead``
     - worst response 30.56 / 29.41 us after its last byte
     - misses
   * - ``sram_corner``
     - inbound 360.8 / 359.1 MB/s, outbound 308.1 / 306.4 MB/s; SRAM 79.2 M accesses/s, 63.4 % of its cycles
     - misses

The inbound figures of the runs with both directions loaded count the command blocks of both directions with the data frames, as the specification's transport payload does. ``rate_64_both_12_reads`` gives the data frames' share on its own. The outbound figures of those runs move by up to 30 MB/s with small changes of timing, so a change of a few percent between commits is not a cause found.

The causes, from port A's handshake profile (``make test-top-profile``, made on the RTL of release 1.1 and of commit 5c14b67, not repeated at the release) and the slot lifetimes of the port streams note (Round trip under load):

- ``r1_rate_128`` and ``rate_4k_contiguous`` outbound: the four read slots. The round trip of a slot's last request is 6.1 and 6.0 us against the 2.3 us the staging was sized for, because the request waits 2.2 and 1.9 us behind released writes in the output order and the answers of both ports queue on the input bus (85.5 and 88.2 % loaded). Each slot takes a frame every 7.80 and 7.52 us, against 7.77 and 7.51 us for 450 MB/s. With the fast cache the same slots carry 477 to 481 MB/s.
- ``r1_rate_64`` outbound: the slots as above and the read scheduler, which merges and waits for descriptors and is busy 88 % of the window at the release RTL. Even with the fast cache it carries 400 to 415 MB/s on average over seeds 1 to 3. The sender waits for trailers about a quarter of the window.
- ``read_scattered_64``: reads alone, so the round trip of a slot's last request is about 3.5 us and the slots are not the limit. The sender waits about four cycles for each block's trailer, and complete slots wait 1.3 us on average for it.
- ``r6_short_reversed``: the inbound link is full (466 MB/s of payload, no credit withheld). With the scenario's command blocks and 80-byte tail frames 2,720 of every 3,536 link bytes are data, a ceiling of 384.6 MB/s, while the target counts the data frames alone.
- ``small_io_writes`` and ``small_io_rate``: the open rate once the context cache evicts on every new tag, and for reads the four slots, each holding one block for about 2.8 us, which carry at most 1.44 M reads/s, so 2.88 M exchanges/s in turn. Offered at 2.8 M/s per port both kinds keep every response within 3.2 us.
- ``sram_corner``: inbound, every 544-byte frame meets a cold lane line and a context fill (at the release RTL the lanes were parked on maps 44.9 % of the window and the link stalled 47.9 %), and the reads are offered in step with the write frames. Outbound, the scheduler was also idle 28.2 % with every slot waiting for answers.

Port A's profiles of the runs added with their whole load stated (``make test-top-profile``, on the RTL of release 1.1) give these causes:

- ``rate_64_both_12_reads`` outbound: the read scheduler is busy 93 % of the window, 53 % of it waiting for descriptors (``MERGE_DESC`` 33.9 %, ``DESC`` 19.2 %), and makes a read request every 16.9 core cycles against one per 64-byte block every 13.6 for 450 MB/s. The walker answers 9,167 lookups for 7,348 requests, because the prefetch stream is dropped whenever a slot starts on another exchange, and the sender waits for trailers 23.7 % of the window. ``r1_rate_64`` shows the same pattern (16.6 cycles a request).
- ``one_block_writes_3_92``: a write takes 28.4 core cycles against 23.4. The write stream's context requests wait 39.7 % of the window (port B's 40.1 %), while the context unit's miss engine, which serves both ports, is busy 41 % writing back a victim and installing for every open. The header dispatch waits with them (39.6 %), and the front end waits for credit in 15 % of its link words.
- ``one_block_mixed_3_92``: an exchange takes 34.7 core cycles. The open waits in ``COMMIT`` 50.4 % of the window because the read stream takes its starts late (``read_start`` stalled 47.1 %), while the read scheduler fetches one read's descriptor at a time (``DESC`` 46.3 %, ``START_WAIT`` 16.9 %). The command block behind it waits for its verdict 66.9 % and the inbound link is stalled 69.8 %.
- ``one_block_writes_opened_ahead``: a frame takes 69.3 core cycles, while the link delivers one every 17 to 28. Each waits for its context fill (the miss engine in ``FILL_WAIT`` 50.8 %) and for its list from the SRAM (the chunk reader in ``FILL`` 41.2 % and ``ENTRY_WAIT`` 20.8 %, each walker with a parked map 41 % of the window), so the 64 frames queue and the last response leaves about 30 us after its last byte.

``one_block_writes_cold`` runs the same input in the full list with 513 writes opened a port, 1,026 contexts against the cache's 1,024 slots. The last two opens evict the first two contexts, and since the slots are replaced in turn, each fill then evicts the oldest context left, which belongs to a frame still to come. In the profile at 245645a the miss engine installs 128 contexts for the 128 frames of the two ports and port A reads 64 chunks for its 64 frames. The worst responses are 30.52 / 32.06 us, against 30.56 / 29.41 us with 560 a port. With 512 a port the contexts stay cached, only the walker lines are cold (a port's 64 lines hold the last lists opened), and the worst responses are 20.67 / 20.99 us. With 64 a port both stay warm and the worst is 0.95 us. The run takes about 6 s.

At 0c6d0d1 ``sram_corner`` also ended three good exchanges with ``DESCRIPTOR_ECC``. These errors came from the chunk reader, not from the context cache: the SRAM model sees no read of an unwritten word in that run. The chunk reader takes a new read once the walker has emptied its buffer, while descriptor reads of the previous chunk are still in flight, and its ``ENTRY_WAIT`` then takes the first of those returns as the new index entry. The walker receives the right index entry followed by the descriptors of whichever chunk that stale descriptor's low bits name, or 16 flagged items when they name no chunk. With the reader's ready held low until nothing is outstanding, in a scratch copy of the RTL, ``sram_corner`` keeps only its four rate misses (201.1 and 188.3 MB/s on port A) and every write and read lands in its list. In ``context_covered_count`` the 12 uncorrectable errors are the 12 descriptors past the end of a four-descriptor chunk, which the reader reads although nothing wrote them, The item 1 check after the tag reopened read the SRAM while context 7 was still cached, because the scenario let port B open its second 1,008 exchanges, and abort all its exchanges, without waiting for the reopen. They were all done before the first check, so nothing evicted the reopened context. Port B now waits for the reopen and port A opens 32 more, 1,040 installs against the cache's 1,024 slots, and port B's aborts wait for the second check. Item 1 then reads 0 after the eviction and the scenario passes (base 5314a27 with these changes). The interface specification moves the context's four words only on a fill or an eviction (SRAM layout), so the SRAM copy of a cached context is not expected to follow it.

``r11_clock_loss_2048`` was profiled from the clock's return to the register reads (base 5314a27). The release closes 2,048 exchanges in tag order, and the cache, which replaces its slots in turn, holds only the last 1,024 opened, so every close misses and each miss evicts the context that a later close needs. The miss engine is busy 77 % of the window, half of it in ``FILL_WAIT``:

.. list-table::
   :header-rows: 1

   * - Window
     - Closes
     - Core cycles per close
   * - port B writing at full rate
     - 917
     - 36.3
   * - port B idle
     - 936
     - 29.2

With port B idle the release alone would take about 2,048 x 29.2 cycles, 665 us. The interface specification now bounds it: every context, chunk and lane space is free within 1 ms of the port's release, with the other port at full rate. The scenario therefore polls ``POOL_FREE`` and ``PORT_STATE_A`` every 10 us from the clock loss for 1.2 ms. Port B opens its 20 exchanges of 32 KB before the baseline read and withholds its priority ACKs until the polls end, so its exchanges keep their chunks and ``POOL_FREE`` moves with port A's release alone, while its 640 KB of data (about 1.3 ms of link time) keep it at full rate through the whole window. The figure counts from the last poll that saw the port in reset, so it can overstate the release by up to one poll period. At 81d8716 it is 697.9 us.

Front-end order
~~~~~~~~~~~~~~~

The interface lets up to 64 exchanges a port have frames in flight and lets frames arrive in any order within a window of 16, so a rate that holds for one order of command blocks and data frames need not hold for another. ``ahead_order`` in ``tests/top/builder.py`` gives the order of a front end that sends each command block as soon as its exchange is issued and its data frames later:

- At most a given number of exchanges (``ahead``) have their command block sent and data frames still to send. Reads, which send no data frames, do not count.
- The data frames keep their exchanges' order, shuffled within each group of ``window`` frames.
- A frame shuffled ahead of its place takes its own exchange's block out first, even past the limit.
- With both set to 0 every block is followed at once by its own frames, which is the order of every rate run written before it.

``Builder.send_ahead`` sends a list of exchanges in that order and places marks at given command blocks. Its unit tests (``tests/top/test_order.py``) check the limit, the windows and that no frame goes out before its block.

Figures over seeds
~~~~~~~~~~~~~~~~~~

``test-top-seeds`` generates every named scenario once for each seed in ``SEEDS``, so the seed draws the written data and any shuffled order, and runs them from the one ``Vdut`` build, ``JOBS`` at a time (default 3). The testbench gets ``--phases``, with which the seed also draws the first edge of each front end's forwarded clock and of the cache's clock within one period. Without it, a run with the cache answering in a fixed 2 us gives the same figures for every seed. ``tests/top/seeds.py`` then writes ``build/top/seeds/table.txt`` (``SEEDS_BUILD`` moves the folder), with one row a figure:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``figure``, ``unit``, ``bound``
     - as in the ``FIGURE`` line
   * - ``min``, ``max``
     - least and greatest value over the seeds that can be used
   * - ``met``
     - seeds within the bound, of those used
   * - ``seed<n>``
     - each seed's value

A run can't be used, and fails the target, when the testbench exits with an error or a time-out or leaves no exit status, when the comparison is missing, has no verdict, or lists any problem other than a missed bound (an unparsed result line, a crash, a wrong response), when a ``FIGURE`` line can't be read, or when it lacks a figure that another seed has. Its figures are left out of the table and it is listed with its reasons. A missed bound also fails the target, after the table is written. The table's unit tests (``tests/top/test_seeds.py``) give each of these cases a bad input that must fail. A corrupted observed file on one seed of ``rate_64_both_12_reads`` failed the table with that seed left out (``BROKEN rate_64_both_12_reads seed 3: run: unparsed result line ...``).

Handshake profile
-----------------

For a rate run that misses, ``make test-top-profile TOP_PROFILE="name ..."`` runs the scenario with ``--profile``, which counts port A's unit boundaries on every falling edge of the core clock and takes a snapshot at every mark. Each boundary is counted as transfers (valid and ready), stalled cycles (valid without ready), starved cycles (ready without valid) and idle cycles. The dispatch's queue pushes are counted against their room signals instead. The state machines of the command unit (open, end, close, send), the write and read streams, the write tracker, both walker lanes, the context cache's miss engine and the chunk reader are counted per state. At the end the SRAM model adds the reads of words never written, per region. ``tests/top/profile.py`` turns the snapshots into a table over the window from ``begin`` to ``end`` (``--from`` and ``--to`` choose other marks), with cycles per transfer and state occupancy. The nets are made public in ``tb/dut_signals.vlt``, and a run whose nets can't all be found stops before it starts. The profile is off unless asked for.

A state is counted by its enumeration value, so a name list that no longer follows the RTL labels the counts wrongly without any error. Three lists (open engine, close engine, chunk reader) were stale in this way until 31359d0. ``test-profile-states``, a CI step of about a second, checks every list. ``tests/top/profile_states.py`` follows each list's scope from ``adapter_top`` through the instances and generate blocks of the RTL files, finds the net's declaration in that module and its enumeration (in the module or a package), and compares the member names in value order, without a prefix that all members share (``O_``, ``T_``). It fails on any difference, on a scope, net or enumeration it can't find, and on a table it can't parse. Two planted tables in ``tests/cases/top`` must fail: the three stale lists as they stood before 31359d0, and a list whose net the RTL does not have. At 81d8716 all 15 lists match.

Resets
------

Every reset of the specification's reset table is run alone, in mid-traffic, with an access in the first cycle after it: a command block as soon as the link is active again for a port reset, and a register write and read queued at the cache chip for the first cycle ``bei_stop`` allows after an adapter reset. A port reset is caused by the port's clock stopping (``r7_clock_stop_mid_frame`` for port A, ``reset_port_b_clock``), by its enable (``reset_port_disable`` for port B, ``reset_port_a_disable``) and by PLL L losing lock (``reset_pll_left``). An adapter reset is caused by the reset pin (``reset_global``) and by PLL C, R or B losing lock. A stop of the cache chip's clock is not a reset: the interface specification raises only ``bei_stop`` and resets nothing else (Resets and clock loss), so ``reset_bei_clock`` keeps both links running through it. An earlier version reset the front ends' links at the stop, and the adapter, rightly running on, then acknowledged frames the front ends had forgotten. The supervisor takes a PLL out of lock by holding its lock output and its lock counter at zero for the given time, through nets the build makes public (``tb/dut_signals.vlt``). The PLL then relocks after its 64 reference cycles.

The cache chip learns of an adapter reset only through the shared reset pin. A reset from a PLL can cut a message on the output bus, which the cache model then accepts once as cut. The interface specification does not say how the cache chip learns of such a reset.

These checks run in every scenario, in the testbench's C++:

- While a port's tx domain is in reset, every word at its transmit pins is ``EYE`` or ``MARK``, after eight words for the serializer to drain.
- While a port's core side is in reset, its link delivers no bulk or priority word to the streams, and its streams offer no write beat and no read request to the back end.
- While the adapter is in reset, ``beo_valid`` is low, ``bei_stop`` is high and the SRAM is deselected, checked on each bus's own clock after two edges.

``test-top-plant`` feeds each of the last two groups a planted fault and checks that the run fails. The first group fails on the design as it stands: a port in reset sends all-zero words, because the transmit phy clears its word register in reset.

Coverage
--------

``test-top-coverage`` builds the adapter with ``--coverage-line``, runs the smoke and full scenarios, merges the coverage files with ``verilator_coverage`` and reports lines hit per module and per ``rtl/`` folder. It fails below 90 % and when any scenario leaves no coverage file. The uncovered lines are listed in ``build/top/cov/uncovered.txt``.

At commit 255509c the 47 smoke and full scenarios hit 7,086 of 7,382 lines, 96.0 %, and every scenario passes on the coverage build too:

.. list-table::
   :header-rows: 1

   * - Unit
     - Lines
     - Hit
   * - ``rtl/backend``
     - 766
     - 99.3 %
   * - ``rtl/cmd``
     - 1,172
     - 96.5 %
   * - ``rtl/crc``
     - 672
     - 95.1 %
   * - ``rtl/ctx``
     - 732
     - 93.9 %
   * - ``rtl/io``
     - 371
     - 97.0 %
   * - ``rtl/link``
     - 777
     - 97.0 %
   * - ``rtl/stream``
     - 1,607
     - 98.1 %
   * - ``rtl/top``
     - 50
     - 100.0 %
   * - ``rtl/walker``
     - 1,235
     - 91.3 %

With the 57 smoke and full scenarios now in the lists (RTL of 4dc3e68), 7,087 of 7,382 lines are hit, 96.0 %, with the same per-unit figures, in 9 minutes for the build and the runs with ``TOP_JOBS=2``. The six scenarios that fail on that RTL fail on the coverage build too, and still count.

The lowest file is the chunk reader (80.3 %). Its 25 lines not hit are the port-reset drain and the bad-chunk branch, which no top-level scenario reaches. The earlier measurement follows.

With the RTL at 0c6d0d1 and the 46 smoke and full scenarios of this note (4 minutes with ``TOP_JOBS=3``), 5,681 of 5,947 lines are hit, 95.5 %:

.. list-table::
   :header-rows: 1

   * - Unit
     - Lines
     - Hit
   * - ``rtl/backend``
     - 515
     - 99.6 %
   * - ``rtl/cmd``
     - 995
     - 95.9 %
   * - ``rtl/crc``
     - 545
     - 97.2 %
   * - ``rtl/ctx``
     - 563
     - 93.3 %
   * - ``rtl/io``
     - 351
     - 96.9 %
   * - ``rtl/link``
     - 737
     - 95.9 %
   * - ``rtl/stream``
     - 1,165
     - 97.5 %
   * - ``rtl/top``
     - 50
     - 100 %
   * - ``rtl/walker``
     - 1,026
     - 90.3 %

The modules below 95 % are ``chunk_reader`` (77.2 %), ``pool_allocator`` (85.1 %), ``walker_lane`` (89.4 %), ``port_rx_phy`` (93.5 %), ``link_async_fifo`` (94.3 %) and ``command_unit`` (94.9 %). The uncovered lines that matter:

- ``walker_lane``: the scrub and correction of the descriptor store's SEC-DED, which no path from the pins can reach because the store is on chip, and chunk misses in the middle of a lookup and walks past the end of a chunk, which need an exchange whose chunks were evicted from its lane while its frames still arrive out of order.
- ``chunk_reader``: a port reset during a chunk read, and an uncorrectable chunk item.
- ``pool_allocator``: the free list spilled to and fetched from the SRAM past the on-chip stack, which needs the pool drained and refilled.
- ``command_unit``: a port reset in the middle of an open or of an exchange's end, and an open whose tag is stale.
- ``port_rx_phy`` and ``link_rx``: a receiver that loses word alignment after training, a repeated NAK, and a frame cut at the end of the receive buffer.

The cheapest of these, the read failure path of the command unit and read stream, is now covered by ``read_parity_error``, which took the total from 95.2 % to 95.5 %.

Four-state run
--------------

``tb/xcheck_tb.sv`` drives the reset pin, free-running port and input bus clocks and a toggling pattern on the receive pairs, holds the SRAM data bus weakly low, and checks every 1 ns that no control output (valid, header, stop, SRAM control and byte writes, forwarded clocks, transmit pairs) is unknown from 2 us after each of two resets, and that the adapter keeps ``beo_valid`` low, ``bei_stop`` high and the SRAM deselected while the reset pin is low. ``test-top-xcheck-plant`` runs the same harness on a stand-in whose ``beo_valid`` comes from an unreset flop, and passes only if the harness fails.

Icarus 13 builds the whole design from 6df91b9 on, and the run passes: no control output is unknown after either reset, and the reset-time values hold. The constructs that Icarus rejected (named assignment patterns, a packed array parameter, a bit select of a function call, enumerations chosen by a conditional without a cast, fields of unpacked array elements, and array indexes that are loop variables in places where it needs constants) were rewritten in each unit. Two outputs needed a change of design: the SRAM select and the output bus valid start from their configuration values, and the output bus header is taken from the order queue only when the queue is picked, so an empty queue's unwritten head no longer reaches the pin. ``make test`` runs the check and its plant.

Planted faults
--------------

CI plants faults in copies of the tree and fails unless the check named for
each one fails (``make test-mutations``, which runs ``scripts/mutate.py run``).
The faults are the rows of ``tests/mutations.tsv``. ``scripts/mutate.py draw``
adds rows: from a seed it picks a line of each named file that one of a
group's operators can change, and the operator for that line. Rows are never
written by hand, and a row whose line has moved is found again by its text.

=========== ============== ==========================================================================================
Operator    Drawn with     Change to the line
=========== ============== ==========================================================================================
eq_swap     ``--rtl``      the first ``==`` becomes ``!=``
ne_swap     ``--rtl``      the first ``!=`` becomes ``==``
and_or      ``--rtl``      the first ``&&`` becomes ``||``
cond_invert ``--rtl``      the condition of an ``if`` is negated
const_inc   ``--rtl``      the first sized constant is raised by one, wrapping at its width
xor_to_or   ``--rtl``      the first ``^`` becomes ``|``
lpf_site    ``--lpf``      a pin is moved to the next ball of its row
lpf_iotype  ``--lpf``      an I/O standard is changed
flow_speed  ``--flow``     the speed grade becomes 6
sync_bypass ``--crossing`` a synchronizer instance on one line, with ports ``d`` and ``q``, becomes ``assign q = d;``
=========== ============== ==========================================================================================

``sync_bypass`` removes a synchronizer and leaves its input read directly in
the capturing domain. The RTL operators change expressions only, so it has its
own group, drawn for the crossing check. The check, ``check-crossings``,
synthesizes the whole mutant, which takes about ten minutes.

Row 8 was drawn with ``--seed 20261223 --crossing
rtl/io/clock_reset.sv:check-crossings``. It replaces ``lock_left_sync``, the
two-flop synchronizer of PLL L's lock into port A's sequencer (line 213), with
``assign tx_lock_core[0] = lock_left;``.

With the tree at commit ddfa15a and the changes of this note, ``make
test-mutations`` caught all six rows that it runs (rows 1 and 3 are listed as
equivalent) in 944 s on the shared machine. Row 8 alone, run from a copy of the
table that holds only that row (``scripts/mutate.py run --table``), took 613 s
and failed as intended, with the lock read straight into port A's reset
logic:

.. code-block:: text

   fault 8: rtl/io/clock_reset.sv:213 sync_bypass -> check-crossings: caught
   fault 8: crossings: FAIL: no row for pll_lock -> core: clocks.pll_left.LOCK -> clocks.ports[0].rx_reset_sync.async_reset_LUT4_Z_D_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI.CE

Netlist smoke test
------------------

``make test-netlist-smoke`` runs ``smoke_mixed`` on the synthesized netlist with the same generator, testbench and comparator as the RTL run. It first brings ``make synth`` up to date, so the netlist it reads (``build/flow/adapter.json``, from ``synth_ecp5 -nowidelut``) always follows the RTL. ``flow/netlist.tcl`` writes the netlist as Verilog, and Verilator builds it with the testbench's C++ compiled with ``TB_NETLIST``. The run is zero-delay, so it checks what synthesis made of the RTL and says nothing about timing.

The cells are simulated with these models:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cells
     - Count at 4dc3e68
     - Model
   * - ``LUT4``, ``CCU2C``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``
     - 55,276, 6,196, 43,043, 1,325
     - Yosys's own, ``common_sim.vh`` and ``ccu2c_sim.vh`` read from ``yosys-config --datdir``/ecp5
   * - ``DP16KD``
     - 186
     - ``sim/netlist/DP16KD.sv``
   * - ``EHXPLLL``, ``CLKDIVF``, ``ECLKSYNCB``, ``IDDRX2F``, ``ODDRX2F``, ``ODDRX1F``, ``DELAYF``, ``DELAYG``
     - 4, 4, 4, 16, 18, 2, 16, 2
     - ``sim/primitives``, as in the RTL run
   * - ``TRELLIS_IO`` (SRAM data pins)
     - 36
     - ``sim/primitives/BB.sv``

Three of these needed care:

- ``cells_sim.v`` declares ``DP16KD`` only as a black box, so the build reads the two files of models that it includes and not ``cells_sim.v`` itself. ``NO_INCLUDES`` is defined to leave out the Diamond wrappers, because their ``BB`` would clash with the project's model.
- ``sim/netlist/DP16KD.sv`` models the configurations that synthesis writes: true dual port at 4, 9 and 18 bits (also 9 against 18) and the 36-bit pseudo dual port, in each write mode and reset mode, without output registers. It stops at time zero on any other width or on output registers. Its contents follow the ``INITVAL`` layout of Yosys's block RAM mapping (``lattice/brams_map_16kd.v``), in which a 36-bit word takes two 18-bit rows. The write trackers' CRC advance tables are the only initialized block RAMs, and ``smoke_mixed``'s block CRCs depend on them.
- Every ``TRELLIS_IO`` is a bidirectional SRAM data pin that synthesis mapped from ``BB``, with the same ports. Verilator rejects the tristate test in Yosys's ``TRELLIS_IO`` model at a top-level pin, so ``flow/netlist.tcl`` turns them back into ``BB``. The script stops if a ``TRELLIS_IO`` of another direction appears.

Note that every flop starts at its set or reset value and every RAM at its ``INITVAL``, as after configuration, while the RTL run starts unreset flops at random values.

The testbench reads a few nets inside the adapter. Synthesis keeps some of them under their names and merges others away, so the netlist run keeps these checks and leaves out the rest:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Check
     - Netlist run
     - Reason
   * - comparison with the reference model, and the protocol checks of the front-end, cache and SRAM models
     - kept
     - pins only
   * - the transmit pins of a port whose tx domain is in reset send only ``EYE`` and ``MARK``
     - kept
     - ``rst_tx_a`` and ``rst_tx_b`` keep their names
   * - ``beo_valid`` low, ``bei_stop`` high and the SRAM deselected in an adapter reset
     - kept
     - ``rst_beo``, ``rst_bei`` and ``rst_sram`` keep their names
   * - no link word and no write beat or read request at a port's core side while it is in reset
     - left out
     - ``rx_bulk_valid``, ``rx_prio_valid``, ``bw_valid`` and ``rd_req_valid`` are merged into the logic around them, and the netlist has no net of those names
   * - PLL loss of lock
     - left out
     - the supervisor forces the lock through the RTL's names. The netlist keeps ``clocks.lock_*`` and the PLL models, but the testbench does not reach them, so a ``pll`` step fails the run. ``smoke_mixed`` has none
   * - handshake profile
     - left out
     - its valid, ready and state nets are mostly gone, so ``--profile`` stops the run

The check must fail on a bad netlist. ``scripts/netlist_plant.py`` inverts the ``INIT`` of the ``LUT4`` that drives bit 6 of ``backend.order_in_data``, the input of the back-end's output order queue, which carries every write run's end and every read request header. ``flow/netlist.tcl`` writes that copy as well, and ``test-netlist-plant`` runs ``smoke_mixed`` on it and passes only if the run completes and the comparison fails. ``test-netlist-smoke`` runs the plant first. The script fails if the net is gone or is not driven by exactly one ``LUT4``, so a later synthesis that renames it stops the target instead of passing it.

At 4dc3e68 that LUT is ``backend.order_queue.in_data_LUT4_Z``, whose ``INIT`` of 0xfc30 becomes 0x03cf, and the two Verilog netlists differ in that line only. The planted run goes on to the scenario's 800 us limit and fails with 42 problems, among them:

.. code-block:: text

   FAIL smoke_mixed (42 problems)
     run: ended with timeout at 800.000 us
     responses: port B tag 30: 1 responses expected, 0 seen (none)
     read data: port B tag 20: data differs at offset 0
     read requests: context 2068: request 0x140500+128 outside its descriptors
     protocol: cache at 78.616 us: data beat outside a message

We also ran the netlist with the ``bei_stop`` reset check planted (``--plant bei_stop``), and it failed as the RTL does, so the kept reset nets are read. The other planted reset checks were not run on the netlist, because ``smoke_mixed`` does not reach them on the RTL either.

Results and times
~~~~~~~~~~~~~~~~~

The netlist is the one that ``make synth`` wrote at 4dc3e68. The times are from one run of ``make test-netlist-smoke`` from an empty ``build/netsim`` on the shared machine, with ``NETSIM_JOBS=3``:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Step
     - Time
     - Result
   * - planted copy of the JSON
     - 13 s
     -
   * - Verilog netlist from the JSON, each copy
     - 10 s
     -
   * - Verilator, each copy (27 s elaboration, 7 minutes conversion, 4.6 to 4.9 minutes C++ at ``-O0``)
     - 12.5 to 13 minutes
     - 273 MB of C++, 4.8 GB of memory
   * - ``smoke_mixed`` on the planted copy
     - 7.5 minutes
     - fails, as it must
   * - ``smoke_mixed`` on the netlist
     - 1 minute
     - passes, at 95.3 us after 429,185 evaluations like the RTL run
   * - whole target, synthesis already up to date
     - 35 minutes
     -

The C++ is compiled at ``-O0`` because gcc needed about 13 minutes for it at ``-O1`` and had not finished one of its four units after 13 minutes at ``-O2``. At ``-O1`` the netlist run takes 16 s instead of 52 s.

The target takes far longer than the 5 minutes that a CI step may add after synthesis, so it is one of the release runs and not part of ``make test``.

Models
------

The models are C++ classes driven by one event scheduler in picoseconds. Clocks accumulate their half periods in femtoseconds, so an offset of a few ppm and a sinusoidal wander are kept exactly. When the adapter's own clock models need time slots, the scheduler steps to them as well.

- Front-end chip (``tb/link_end.cpp``, ``tb/front_end.cpp``): a full link end. It trains, aligns words on ``MARK``, checks headers and frame CRCs, hunts after a bad header, runs go-back-N on both channels with the credit rule, drops duplicates from a replay without a NAK (2,048 numbers behind on the bulk channel, 128 on the priority channel), repeats NAKs and replays on the timers. A priority NAK that reaches it before any fault on its transmit path fails the run (see Priority refusals). Words discarded while it hunts don't count towards its retrain after 32 invalid words, and in ``ACTIVE`` it ignores the peer's ``LOCKED`` sequences however many there are. Errors can be injected: a bad frame CRC, a bad header check, one chosen bit of H0 or H1 flipped in a chosen frame, a dropped word, credits or priority ACKs withheld, an outbound frame discarded as bad, a stray byte in the lane stream (every later word arrives rotated by a byte), a loss of receive alignment in mid-frame that cuts the frame and retrains (see Link outages), and the forwarded clock stopped (also in mid-frame) and restarted. It holds a read's response until it has accepted the named bulk frame, and logs the adapter's training periods and its own link state. A front end can run a second script (actors ``a`` and ``b``) on the same link and tags. Up to eight of its bulk frames wait ahead of those the first script has queued, so a scenario can keep a number of reads open while the first script feeds writes as fast as credit allows.
- Cache chip (``tb/cache_model.cpp``): checks parity and message framing on the output bus, asserts ``beo_stop`` by script or at random and checks that no more than 16 beats follow it, answers reads from a sparse memory after a delay drawn from a range that each scenario sets (``read_delay``, in reverse order, held back, or never on request), corrupts data or tag parity on request, stops its forwarded clock on request (also a chosen number of cycles after the last beat of a read response, or after a chosen number of its beats, the rest being dropped), and runs the register script. After its clock returns it sends nothing until it has seen ``bei_stop`` again.
- SRAM (``tb/sram_model.h``): 1Mx36 pipelined no-turnaround part. Address, control and byte writes are registered on a rising edge, and write data is taken two edges later. The model sees sram_clk 3.536 ns after the adapter's pin, drives read data 3.5 ns after the next edge and holds it 1.5 ns after the one after, with the inverted word in between. The adapter sees each change 1.52 ns later. These are the late figures of the SRAM budget in the I/O timing note, so a capture half a cycle early fails. It checks for bus contention and undriven write bytes. Linear bursts of four are supported. A supervisor step (``sram_watch`` with the regions ``context``, ``index`` or ``pool``) makes any read of a word of those regions that was never written since power-up fail the run.

  Contention is also checked at the SRAM's pins. The adapter's DQ enable reaches them 3.961 ns after its change at the adapter's I/O cell (0.150 ns clock insertion, 1.018 ns output register, 0.100 ns wire, 2.193 ns LVCMOS33 output buffer, and a 0.5 ns trace, assumed), and the SRAM leaves high-Z 1.0 ns after its edge (tCLZ, assumed; such parts give 1.0 to 1.5 ns). Any time that both drive is reported with its length. The context unit's SRAM model (``tests/ctx/zbt_sram_model.sv``) makes the same check with the same figures as parameters.
- Stand-in (``tb/stand_in.cpp``, ``tb/loopback_top.sv``): a behavioural adapter for good traffic, used only to test the testbench without the design.

The reference model (``model/zhpf``) is transaction-level Python. It takes command blocks, data frames with their verdicts, aborts, acknowledgements, register writes, read completions, parity errors and clock losses. It gives the responses, read streams, cache writes, read ranges, status records and counters.

What the models leave out:

- Pair skew is modelled in whole UIs only, and the eye and sub-UI delays are not modelled.
- Single-bit errors are injected on SRAM reads (``sram_single_bit_errors``), and each must be corrected and counted. Double-bit errors are not injected, because which exchange fails would depend on timing, so ``DESCRIPTOR_ECC`` is checked only where it must not appear.
- The error log's second word (time since reset) is read but not checked. The tracker's open-block limit is not modelled, so a scenario that fills a set of records names the frame that must fail with ``RESOURCE``.
- The list limit of 256 descriptors cannot be exceeded through the command-block format (its count field has 8 bits), so a list fails with ``RESOURCE`` only on pool exhaustion.
- The reset pin, a port's clock loss and its disable are the resets reachable from the pins. PLL loss of lock is forced inside the design's PLL models, and a stop of the cache chip's clock is driven by the cache model. The sram, beo and bei domains have no reset of their own that the testbench can reach alone: each comes from a PLL or the input bus clock, and the specification widens all of them to an adapter reset.
- The read timeout runs from a request's placement in the output order, which the pins don't show, so the comparator times it from the request's arrival at the cache. In the timeout scenarios the output bus is otherwise idle, so the two differ by well under a microsecond, less than the status path that the low end leaves out. The reference model ends a timed-out read with any failing status, and the comparator's read timeout check requires ``GAP``. ``s15_timeout_late`` and ``s15_timeout_early`` measure the interface's own figure instead, through the probes below.
- The probes (``Probes`` in ``tb/profile.cpp``) are the only checks that look inside the design. A scenario turns one on with a supervisor step, and a net that can't be found fails the run. ``read_timer`` takes each read request's placement from the back-end unit's ``request_valid`` and ``request_take`` and its timer cancel from ``rd_done_timeout``, and counts the time between them with ``beo_stop`` low at the pin. ``commit_hold`` takes the longest run of cycles with a write stream's ``held_valid`` high. Both depend on the back-end unit's and the write stream's internal names, so a change there must be followed in ``tb/dut_signals.vlt`` and the probe.
- The front end counts the link words in which it had a bulk frame ready but no credit for it (``credit_wait`` in the traffic counts), and the words in which it sent ``IDLE`` while active (``link_idle``). ``credit_withheld_seen`` shows the first count rising when the adapter's buffers fill.
- ``bei_stop`` during a stop of the cache chip's clock is checked only in the back-end testbench. The top level sees the stop through ``BEI_CLOCK_LOSSES`` and ``CLOCK_STATE[0]``.
- The exchange timeout is predicted from the link time that the generator estimates. The timeout scenarios keep a margin of at least two against it.

Readings of the interface specification
----------------------------------------

The model and comparator were written while the interface specification was still settling. These readings are now the specification's own rules:

- The gap rule counts good data frames on the port, and the 16th data frame after the last frame may still complete the exchange.
- A status record is posted when the exchange closes at its acknowledgement, with bit 38 set; bit 38 is clear only in a port reset. ``STATUS_ALL`` is taken at the close.
- A command block that fails a check still opens its exchange, so it counts in ``EXCH_OPENED`` and ``EXCH_FAILED``, holds its tag until acknowledged and gets a status record.
- A data frame for an open read exchange fails it with ``COUNT_MISMATCH``.
- An abort for an exchange whose response is queued but not acknowledged is ignored and counted in ``DROPPED``.
- ``CTRL`` resets to 0x3; the scenarios still write it before the links train.
- A front end may reuse a tag as soon as it has accepted the response; the adapter holds a command block for a tag whose response is queued until the acknowledgement closes it.
- Link training leaves ``TRAIN`` only after two ``LOCKED`` sequences have been sent and the peer's ``LOCKED``, an ``IDLE`` or a good unit has been received; in ``ACTIVE`` only ``NOLOCK`` retrains.

These remain readings of the comparator, where the interface leaves the outcome free:

- The failing command is not checked for ``ABORTED`` and ``LINK_LOST``.
- A frame that completes a bad block may still reach the cache, and the ``BLOCK_CRC`` residual may count it or not. Writes of earlier good frames must reach the cache.
- ``FRAMES_GOOD`` counts frames accepted in sequence. ``FRAMES_BAD`` and ``REPLAYS`` are checked as lower bounds, because a dropped word can make further frames fail.
