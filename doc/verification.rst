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
- Responses: matched per tag in order of use. Status, failing command, residual and the sequence-valid bit are compared, and a read's response must name the bulk sequence number of its last data frame.
- Writes: compared per 4-byte word and port, in the model's verdict order. Writes of a good exchange must arrive exactly once. Order across ports is free.
- Read requests: each lies inside its exchange's descriptors and is at most 1,024 bytes. A completed read has requested every byte. One exchange uses one generation, and the next exchange on the context uses another.
- Status records: matched per context. A port reset must post all of its records within 100 us of the clock stopping.
- Registers: every counter is read at the end of a run and compared with the model.

A run fails on any difference, on a timeout of any actor, on a protocol error seen by a model, on an unparsed result line, and when the simulation ends without its end line.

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
     - aimed at 5 minutes
   * - ``make -f mk/top.mk test-top``
     - the full list below
     - not yet measured
   * - ``make -f mk/top.mk test-top-long``
     - the rate runs, outside CI
     - not yet measured
   * - ``make -f mk/top.mk test-top-xcheck``
     - four-state reset check in Icarus
     - seconds

One scenario can be run by hand:

.. code-block:: sh

   python3 tests/top/generate.py --out build/top/dut/cases r5_trailer
   build/top/dut/Vdut --scenario build/top/dut/cases/r5_trailer.script --out build/top/dut/cases/r5_trailer.observed
   python3 tests/top/compare.py build/top/dut/cases/r5_trailer

The top-level targets fail when ``rtl/top/adapter_top.sv`` is missing. They have not yet been run against the adapter. So far only the model tests, the comparator tests and the loopback runs have been run, and they pass.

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
     - clock loss with 2,048 open exchanges while port B writes at full rate, every record within 100 us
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
   * - ``r1_rate_64``, ``r1_rate_128`` (long)
     - all four streams at once with 64-byte and 128-byte blocks, 450 MB/s per stream
     - R1
   * - ``r6_short_reversed`` (long)
     - 160-byte frames reversed in each window of 16 on both ports, 90 % of the link's rate for that frame size
     - R6

Models
------

The models are C++ classes driven by one event scheduler in picoseconds. Clocks accumulate their half periods in femtoseconds, so an offset of a few ppm and a sinusoidal wander are kept exactly. When the adapter's own clock models need time slots, the scheduler steps to them as well.

- Front-end chip (``tb/link_end.cpp``, ``tb/front_end.cpp``): a full link end. It trains, aligns words on ``MARK``, checks headers and frame CRCs, hunts after a bad header, runs go-back-N on both channels with the credit rule, repeats NAKs and replays on the timers. Errors can be injected: a bad frame CRC, a bad header check, a dropped word, credits or priority ACKs withheld, an outbound frame discarded as bad, and the forwarded clock stopped (also in mid-frame) and restarted. It holds a read's response until it has accepted the named bulk frame.
- Cache chip (``tb/cache_model.cpp``): checks parity and message framing on the output bus, asserts ``beo_stop`` by script or at random and checks that no more than 16 beats follow it, answers reads from a sparse memory after a random delay (in reverse order or held back on request), corrupts parity on request, and runs the register script.
- SRAM (``tb/sram_model.h``): 1Mx36 pipelined no-turnaround part. Address, control and byte writes are registered on a rising edge, and write data is taken two edges later. Read data is driven 3 ns after the next edge, so it is sampled two edges after its address. It checks for bus contention and undriven write bytes. Linear bursts of four are supported.
- Stand-in (``tb/stand_in.cpp``, ``tb/loopback_top.sv``): a behavioural adapter for good traffic, used only to test the testbench without the design.

The reference model (``model/zhpf``) is transaction-level Python. It takes command blocks, data frames with their verdicts, aborts, acknowledgements, register writes, read completions, parity errors and clock losses. It gives the responses, read streams, cache writes, read ranges, status records and counters.

What the models leave out:

- Pair skew is modelled in whole UIs only, and the eye and sub-UI delays are not modelled.
- Descriptor ECC errors are not injected, so ``DESCRIPTOR_ECC`` and ``ECC_COUNT`` are not checked beyond zero.
- The error log is not read, and the tracker's open-block limit is not modelled.
- The list limit of 256 descriptors cannot be exceeded through the command-block format (its count field has 8 bits), so only pool exhaustion produces ``RESOURCE``.
- The reset pin, a clock loss and a port disable are the only resets reachable from the pins. The other domains' resets are widened to all of them by the specification and are left to unit tests.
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
- A failed write's residual may count the failing frame's bytes or not. Writes of the failing frame may reach the cache, writes of earlier good frames must reach it, and later frames are dropped.
- ``FRAMES_GOOD`` counts frames accepted in sequence. ``FRAMES_BAD`` and ``REPLAYS`` are checked as lower bounds, because a dropped word can make further frames fail.
