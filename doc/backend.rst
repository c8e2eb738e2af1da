Back-end unit and register unit
===============================

The back-end unit stands between the two ports' streams and the 64-bit back-end bus. It stages each port's writes until their frame's verdict, puts released writes and read requests of both ports into one output order, inserts status records and register replies into that order, and drives the output bus in the beo domain. On the input bus it routes read responses by tag straight into the read staging in the bei domain and passes register accesses to the register unit. The register unit holds the register map, the counters, the error log and the link supervisor.

Files, all in ``rtl/backend``:

- ``backend_unit.sv``: the unit, with the output order and the crossings;
- ``backend_write_staging.sv``: one port's write ring;
- ``backend_read_slots.sv``: one port's read entries, reservations, read timeout and staging memory;
- ``backend_sender.sv``: the output bus sender (beo domain);
- ``backend_receiver.sv``: the input bus receiver (bei domain);
- ``backend_fifo.sv``, ``backend_sync.sv``: gray-pointer async FIFO and two-flop synchronizer;
- ``register_unit.sv``, ``link_supervisor.sv``.

The bus I/O cells are the I/O ring's ``backend_io``. The back-end unit connects to its fabric side: it hands over ``beo_*`` from registers and takes ``beo_stop`` after the ring's I/O-cell flop and two synchronizer flops, and it takes ``bei_*`` after the ring's I/O-cell and fabric stages and returns ``bei_stop`` from a register.

Write staging
-------------

Each port has a ring of 512 beats of 66 bits (data, header flag, end flag) in two EBRs. It is written in the core domain by the write stream, one beat a cycle, and read in the beo domain by the sender. The ring has three pointers and a flag:

- ``tail``: the next beat to write;
- ``release``: the end of the writes released by good verdicts;
- ``head``: the next beat to send, kept in the beo domain;
- ``run_valid``: released writes wait to be placed in the output order.

A good verdict moves ``release`` to ``tail``. A bad verdict moves ``tail`` back to ``release``. Neither copies data, so a 2,048-byte frame of up to 320 beats is released in one cycle, which is what the 4 us status budget needs. The write stream stages a frame's writes only after the previous frame's verdict, so at most one frame in the ring is without a verdict.

While ``run_valid`` is set, the unit places a reference ``{port, release}`` in the output order and clears the flag, unless a good verdict of the same cycle released more writes. The flag is a flop set by a good verdict of a non-empty frame, so the output order's choice starts from flops (it was a compare of ``release`` with a fourth pointer, at the head of the worst core path). References are placed ahead of read requests, so a read request never passes a write released before it. If the output order is full, further verdicts of the port are still accepted, and their writes join the pending reference. The verdict is therefore never held back, and the tracker and the staging always see the same verdicts.

The ring holds 511 beats. ``bw_ready`` and ``bw_verdict_ready`` are flops. ``bw_ready`` is decided from the tail before the current cycle's write, so it is high only when both that write and the next fit. A beat taken in the cycle of a verdict belongs to the next frame. After a good verdict it follows the released ones, and after a bad verdict it is written where the dropped frame began. The write stream does not present both at once, and the staging takes them correctly if it does.

Port reset
~~~~~~~~~~

``port_rst`` is registered once in the staging, and both ready flops fall in the same edge as that register, so nothing is taken while the registered reset is high. A verdict presented in the cycle the reset arrives is still taken. The registered reset moves ``tail`` back to ``release`` and holds both readies low. It touches nothing else: ``head``, ``release``, ``run_valid``, the released beats and the output order are outside every port reset. Released writes therefore always drain to the bus, and a message half sent when the port reset comes is finished from the same ring. The beats of a frame without a verdict are dropped, as the specification requires.

Output order and sender
-----------------------

The output order is an async FIFO of 32 entries from the core to the beo domain. An entry is either a read request header (64 bits) or a write run ``{port, end}``. When both ports have a reference pending in the same cycle, or both a read request, the ports alternate. Across ports two writes may leave in either order, which the interface allows.

The depth is set by read requests waiting behind a write run. The sender takes no entry while a run is on the bus, and at 64-byte blocks each port places a read request about every 13.6 core cycles. With 16 entries, the full-size ``r1_rate_64`` run found the output order full 31 % of the time, nearly always with read headers of both ports behind a run. The header queues then filled, the read streams stalled on ``rd_req_ready``, and verdicts that arrived meanwhile joined the pending reference, which made the runs longer still (784 runs in that run). Both ports together place about 0.1 read requests per beat of a run (2 in 13.6 core cycles, a beat being 0.675 core cycles), so 16 entries hold a run of about 160 beats and 32 entries one of about 320, before the header queues of 8 take the rest. With 32 entries the same run stalls ``rd_req_ready`` 15.7 % of the time and moves 349.8 and 361.7 MB/s out per port, against 303 and 307.

The sender follows the output order one beat a cycle into an 8-entry prefetch queue, on credits so that reads in flight never overflow it. For a run it reads the port's ring from ``head`` up to the run's end, with a read latency of two cycles. Reading ahead lets the output stage see each beat's header and end flags before it decides, so status records and register replies are inserted only at message boundaries, ahead of the next message:

- a status record needs a credit. Every beat slot that carries no status record earns one, up to 16, and every status record spends one. Status records therefore take at most half of the bus over any long window, after a burst of at most 16;
- a register reply needs 15 beat slots since the last reply, so replies take at most one beat in 16;
- a beat slot is a beo cycle without ``beo_stop``.

We read the interface's "status records in at most every second beat" as this share. A strict alternation would let status records out only at message boundaries one at a time, one record per write message (10 beats at 64-byte blocks), and 2,048 records would then take 154 us against the 100 us abort budget.

Both command units feed one status queue (async FIFO, 16 entries). ``status_ready`` is a grant flop for each port, decided from the valids and the queue's free space in the cycle before. A command unit holds its record until it is taken, so a port that stays valid is granted every cycle and two valid ports alternate, one record a cycle in all. The status queue takes records during a port reset too, because the command unit posts its scan's records while its port is held in reset. The register unit's replies go through a reply queue of 16 entries. Every queue's ``in_ready`` is a flop.

Each domain reset (``rst``, ``rst_beo``, ``rst_bei``) is registered once in the unit before it fans out. The read slots still take ``rst`` and ``port_rst`` directly.

The output stage and a parity stage follow the prefetch queue, then the ring's two stages. Parity is odd per byte. The output stage chooses from flops only: the queue's non-empty flag, the status credit and the reply spacing are kept as flags beside their counters, so the queue pop starts from flops and ``beo_stop``.

Flow control on the output bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``beo_stop`` reaches the sender after three flops in ``backend_io``. The sender puts no beat into its output stage in a cycle where it sees stop, so the last valid beat leaves the pins 6 beo cycles after ``beo_stop`` rose at the pin: the three synchronizer flops, then the sender's output and parity stages and the ring's two output stages. The interface allows 8. The testbench measured at most 6 valid beats after ``beo_stop``, the last 6 cycles after it, with ``beo_stop`` toggled at random.

Read staging
------------

Each port has a staging memory of 512 beats (4 KB) in two EBRs, which the read stream uses as four slots of 128 beats. The receiver writes it in the bei domain, and the read stream reads it in the core domain with a latency of two cycles. ``slot_rd_ready`` is high except in a port reset.

Reservations
~~~~~~~~~~~~

A read request from the read stream names one of the port's 32 read entries in its tag ``{ctx, generation, entry}`` and the staging beat its response fills. The request is held in a register while its reservation ``{entry, ctx, generation, words, beat}`` goes to the receiver through the reservation queue (async FIFO, core to bei), and its header waits in a header queue of 8. The receiver writes the reservation into its table and returns an acknowledgement through the event queue (async FIFO, bei to core). Acknowledgements come in reservation order, and a header goes into the output order only after its own. The response can therefore never reach the receiver before its reservation. Reservations of several requests are in flight at once, so the round trip of about 10 core cycles is not on the read stream's path, and ``rd_req_ready`` is a register that is high whenever the holding register is free.

The core keeps the state of each entry in three places:

.. list-table::
   :header-rows: 1

   * - State
     - Kept in
     - Set
     - Cleared
   * - reserved
     - flip-flop per entry
     - request taken from the read stream
     - acknowledgement, port reset
   * - in flight
     - flip-flop per entry
     - header placed in the output order
     - response or release event, end of the fence
   * - ``{live, owed, quarantining}``
     - LUT RAM, one write a cycle
     - see below
     - response or release event, clearing after a reset

An entry is live from its acknowledgement until its response. It is owed once a cancel or the read timeout has been reported for it. Completions go to the read stream on ``rd_done``:

- a response ``{entry, error}`` of an entry that is not owed, which frees the entry;
- a cancel, with ``timeout`` set when the read timeout made it. It is reported at once from the core's own state, for a live entry and for one whose reservation is not yet acknowledged;
- a release, which frees the entry. It is sent for the late response of an owed entry, whether the receiver had quarantined the entry already (release event) or not (a response event of an owed entry, counted in ``STALE_READS`` by the core). It is also sent for an entry that was owed before its header could leave, as described below, and for a quarantine that has run its time.

An entry that is owed when its acknowledgement arrives, while no acknowledged header waits ahead of it, has its header at the head of the header queue. That header is removed unsent and the acknowledgement releases the entry, so a read cancelled or timed out before its acknowledgement never reaches the cache and leaves no stale response. If acknowledged headers wait ahead of it, the header is placed as before and its response is counted as stale.

A cancel comes from the read stream (``rd_cancel``, for the entries of an exchange that has ended) or from the read timeout. A cancel that finds the entry neither live nor reserved, or owed already, is dropped, because the response that overtook it has been reported. Reporting in the core rather than at the receiver's answer keeps cancels and timeouts going while the cache chip's clock is stopped, and it keeps a cancel of an entry whose reservation is still on its way from being lost. The receiver is told to quarantine an owed entry by a cancel on the reservation queue, sent once the entry is live and the queue is free. Its answer is not reported and leaves the flags as they are. The entry's stamp is written again when the quarantine is sent. Once the quarantine has lasted 9 ticks, counted from that stamp or from the placement if the header was placed later, a second cancel frees the entry at the receiver, which answers it with a release. A response lost to a tag parity error therefore holds its entry for 45.5 to 51.2 us of unstopped output bus after the quarantine, and a late response that comes first releases the entry as before. The sweep finds owed live entries and expired quarantines for this, and a quarantine that waits for the queue does not stop the sweep. The freed entry can be reused by a read of the same tag, generation and entry only if the tag has been opened a multiple of eight times meanwhile, and a response more than 90 us after its placement is outside the interface's 10 us.

The reservation register's next content is chosen from registers only, because the choice drives the register's enable and took the worst core path of the full-size run. We keep it short in three ways:

- An event is judged live in the cycle after it is taken from the event queue and acts in the next one. Its flag write is therefore known from a register.
- The timer report, the read stream's cancel and the quarantine each have a register that reads its entry's flags a cycle ahead. They act only when no flag write came in the cycle between, so each takes at least one more cycle.
- The register loads without a clear. A flush and a quarantine carry the held request's fields in the bits the receiver ignores for them.

The registered port reset clears valids and counters only and stays out of the reservation data.

Read timeout
~~~~~~~~~~~~

A time base counts core cycles only while ``beo_stop``, taken through a two-flop synchronizer, is low, and advances a 4-bit tick every 512 of them (5.69 us at 90 MHz). Each entry is stamped with the tick of its placement in the output order, a cycle after the placement, and the sweep judges one entry a cycle. A live entry that has been placed and whose stamp is 9 ticks old is timed out, which is 45.52 to 51.2 us of unstopped output bus after its placement. The sweep runs freely in three registered stages (reads, judgment, timer register), so an entry that expires while the timer register is busy is judged again 32 cycles later, and each report waits for a cycle without a flag write. The reports need no answer from the receiver. In the testbench, 24 reads that time out together were reported 51.4 to 52.4 us after their placement, against the interface's 57.2 us. A second stamp is written at the request's acceptance. An entry whose reservation is not acknowledged 9 ticks after its acceptance is timed out the same way, which ends the reads that wait while the cache chip's clock is stopped. Once the clock returns, its acknowledgement normally finds the header at the head and releases the entry without sending it.

While the clock is stopped, the reservation queue and its output register take five reservations of both ports, and the next request waits in the holding register. The read stream can't make the rest of its slot's requests behind it, so the slot would complete only when the clock returns. We therefore drop a held request once the timer or a cancel has reported it:

- it is never reserved, so no header and no response will follow, and its entry is released at once through the event stage, in a cycle without a receiver event;
- the requests that the read stream offers back to back after it are timed out as soon as the sweep finds them held, because they waited behind the same stop. A reservation that leaves, or a cycle in which the holding register is empty and no request is offered, ends this.

The read stream then makes its remaining requests, and the slot ends with ``GAP`` within the read timeout of the first request that could not be reserved. The timer report checks that a waiting entry still waits, so a judgment made before the drop is not reported a second time after the release.

Flush and fence after a port reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port reset clears the port's requests, headers and entry flags (the flags over 32 cycles) and sends a flush to the receiver, which quarantines every live entry of the port. A read header of the port can still wait in the output order behind a stopped bus, and its response would otherwise match a new read of the same tag, generation and entry. The port therefore takes no request while an entry placed before the reset is in flight. This fence ends when all those responses have arrived, each counted as stale, or after 9 ticks counted from the reset, whichever comes first. A clear then frees every entry of the port at the receiver, and the port takes requests again once the clear is answered. Events of the port until then belong to the old reservations and are not reported. A response completed in that time is counted as stale in the core, and a release in the receiver.

A read of the port can therefore wait up to about 51 us of unstopped output bus after a port reset, when a response from before the reset is lost. The interface's assumption that the cache answers within 10 us is what makes the timed end safe, as for the read timeout itself. At the adapter reset the clear alone is sent, before any request.

Receiver
~~~~~~~~

The receiver registers each beat, checks its parity and reads the tag's entry from its table (64 entries ``{ctx, generation, words, beat}`` and their states ``{live, quarantined}``, both in distributed RAM), then decodes it:

- a read response whose tag bytes (4 to 7) have good parity and match a live entry is written into the staging from the entry's beat on, one beat a bei cycle, for the length of the reservation. A parity error in its other header bytes or in any data beat, a length different from the reservation, or a response cut short by the next header sets the completion's error bit, which the read stream reports as ``BLOCK_CRC``;
- a read response that matches a quarantined entry releases it. It is counted in ``STALE_READS`` and its beats are discarded;
- any other read response is stale. It is counted and its beats are discarded;
- a read response with a parity error in its tag bytes is discarded and counted in ``BAD_ACCESS``, because its entry can't be known. Its read then times out;
- a register write or read with good parity goes into the register queue. One with a parity error is dropped and counted in ``BAD_ACCESS``;
- any other class on the input bus is counted in ``BAD_ACCESS`` and discarded.

The entry states take one write a cycle: a completion first, then a release, then a step of the held reservation, cancel, flush or clear. A reservation sets its entry live. A cancel quarantines a live entry, frees a quarantined one and answers that with a release, and leaves a free one as it is. A flush steps through the port's 32 entries one a cycle and does the same to each, so a response from before a port reset releases its entry and is counted as stale. A clear frees the port's entries the same way. A response of the port that is being written when its flush comes is finished normally, because the core counts it as stale. The flush and the clear step through the entry field of the held register. A reservation, cancel, flush or clear is applied only when no header is in the lookup or decode stage, so the state read at the lookup needs a bypass only for the write of that same cycle. A cancel or clear that reaches the entry whose response is being written first ends that response as cut short, with its error bit, and then finds the entry free. This ends a response cut by a stop of ``bei_clk`` that no header follows, at its read timeout or at the clear after a port reset. The compare with the response's entry is registered, so a cancel, and each step of a clear, waits a cycle after the held register changes.

Responses need no queue space, so ``bei_stop`` is raised only for register traffic and for the event queue. It is registered and asserted when the register queue (32 entries) has 20 or fewer free entries, or the event queue (16 entries) 8 or fewer. The 20 covers the interface's 16 beats and the beats in the capture pipeline. From the stop decision, the receiver's register and the I/O-cell flop take 2 cycles to the pin, the cache chip up to 8 more, and 5 beats are between the pins and the register queue, so at most 15 further beats can arrive. With register reads flooding in while replies were held back by ``beo_stop`` and the driver reacting 8 cycles late, the testbench saw at least 12 of the 32 entries free. In reset ``backend_io`` holds ``bei_stop`` high.

The core takes one event a cycle, 90 M/s. A response of at least two beats ends at most every second bei cycle (66.5 M/s), and the answers to reservations, cancels and flushes are sent only in cycles without a completion or release.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Kind
     - What crosses
   * - core
     - beo
     - async FIFO, 32 x 66, LUT RAM
     - output order: write runs and read request headers
   * - core
     - beo
     - async FIFO, 16 x 64
     - status records
   * - core
     - beo
     - async FIFO, 16 x 64
     - register replies
   * - core
     - beo
     - dual-clock EBR, 2 x 512 x 66
     - write beats; a beat is read only after the output order entry that covers it has crossed, which happens after the beat was written
   * - beo
     - core
     - gray pointer, 10 bits per port, two flops
     - staging ring head, for the ring's free space
   * - core
     - bei
     - async FIFO, 4 x 26
     - reservations
   * - bei
     - core
     - async FIFO, 16 x 5
     - acknowledgements and full events
   * - bei
     - core
     - async FIFO, 32 x 49, dual-clock EBR
     - register writes and reads
   * - bei
     - core
     - dual-clock EBR, 2 x 512 x 64
     - slot data; a slot is read only after its full event has crossed
   * - bei
     - core
     - gray counters, 4 bits each, two flops
     - stale and bad-access counts
   * - beo pin
     - beo
     - three flops in ``backend_io``
     - ``beo_stop``

Every synchronizer flop is in ``backend_sync`` with ``ASYNC_REG``. The link supervisor adds no crossing.

Back-end bus arithmetic
-----------------------

The bus moves 64 bits at 133.33 MHz, 133.3 M beats/s in each direction. Each port moves 3.6 Gb/s (450 MB/s) of payload in each direction, trailers included. A write of one block is a header and ``L / 8`` data beats. A read request is one beat per block, because at these sizes no two descriptors are assumed contiguous. A block split by the end of an inbound frame costs one more header. We take 1,024-byte frames here, one split per frame, which is the worse case for splits.

.. list-table:: Output bus load, both ports writing and reading at 450 MB/s
   :header-rows: 1

   * - Traffic
     - 64-byte blocks
     - 128-byte blocks
   * - blocks per second, per port and direction (450 MB/s over 68 or 132 bytes)
     - 6.62 M
     - 3.41 M
   * - writes, both ports (9 or 17 beats a block)
     - 119.1 M
     - 115.9 M
   * - read requests, both ports
     - 13.2 M
     - 6.8 M
   * - headers of split blocks, both ports (450 MB/s over 1,024 bytes)
     - 0.9 M
     - 0.9 M
   * - total
     - 133.2 M (99.9 %)
     - 123.6 M (92.7 %)
   * - left for status records and register replies
     - 0.1 M
     - 9.7 M

At 128-byte blocks we keep the split headers at 0.9 M, which gives 0.4 M more than the specification's 123.2 M. At 64-byte blocks with all four streams at full rate and no contiguous descriptors, nothing is left. Status records that are waiting then take their share ahead of the writes, the write streams fall behind and the receive buffers absorb the difference. Such records come only from failed exchanges, unless ``STATUS_ALL`` is set. Both bus figures and the port rate are external, so we keep them and list the shortfall.

The abort budget assumes that records can take half of the bus. With both ports writing 64-byte blocks as fast as the staging takes them (more than the line rate), 2,048 status records posted back to back reached the bus in 30.7 us, 4,096 beats at one record in two beats, and the bus was 100 % busy over that window. The specification's abort budget is 100 us.

The input bus carries read responses, a header and 8 data beats per 64-byte block unless merged, 119.1 M beats/s of 133 M (89.5 %). The receiver takes a beat every bei cycle, so it adds no limit.

Register unit
-------------

The register unit takes register accesses in arrival order into a holding register, decodes them from there and answers each read with one reply. ``access_ready`` is a flop, so an access is taken every second cycle at most, 45 M/s. That is far above the replies' share of the output bus (one beat in 16, 8.3 M/s), and faster register writes back up into the register queue and ``bei_stop``. An access waits in the holding register while a read's reply register is full.

.. list-table:: Register decisions where the interface is silent
   :header-rows: 1

   * - Case
     - Behaviour
   * - ``EXCH_TIMEOUT`` written outside 16 to 1,048,575
     - the value is clamped to the nearest limit
   * - read of an undecoded address, or one not a multiple of 4
     - reply with bit 48 set and value 0, not counted
   * - ``LOG_DATA`` read without a ``LOG_POP`` read before it
     - returns the oldest entry's second word and removes nothing
   * - the log is full when a failure arrives
     - the oldest entry is dropped and ``LOG_STATUS[8]`` is set
   * - ``LOG_POP`` or ``LOG_DATA`` with an empty log
     - read as 0
   * - a counter event in the cycle the ``CTRL[3]`` clear takes effect, one cycle after the write is decoded
     - counted after the clear

Counters are 32 bits and wrap, except the two 16-bit halves of ``ECC_COUNT``. They are fed by strobes.

.. list-table:: Counter inputs
   :header-rows: 1

   * - Input
     - Width
     - Counts into
   * - ``count_stale``
     - 3, events this cycle
     - ``STALE_READS``, from the back-end unit
   * - ``count_bad_access``
     - 3, events this cycle
     - ``BAD_ACCESS``, from the back-end unit; the unit adds its own bad writes
   * - ``ecc_corrected``, ``ecc_uncorrectable``
     - ``ECC_SOURCES`` (9) strobes each
     - ``ECC_COUNT`` [15:0] and [31:16]; one bit per walker lane and one for the context unit
   * - ``port_strobe[p][0]``
     - 1
     - ``FRAMES_GOOD``
   * - ``port_strobe[p][1]``
     - 1
     - ``FRAMES_BAD``
   * - ``port_strobe[p][2]``
     - 1
     - ``REPLAYS``
   * - ``port_strobe[p][3]``
     - 1
     - ``EXCH_OPENED``
   * - ``port_strobe[p][4]``
     - 1
     - ``EXCH_FAILED``
   * - ``port_strobe[p][7:5]``
     - 3
     - ``DROPPED``: command unit, write stream (frame for a closed exchange), unknown payload kind
   * - ``count_read_timeout[p]``
     - 1
     - ``READ_TIMEOUTS``, from the port streams; tied off at the top level until they give it
   * - link supervisor
     - 1 per port
     - ``CLOCK_LOSSES``
   * - ``bei_clock_present``
     - 1, a level
     - ``BEI_CLOCK_LOSSES`` on each fall, and ``CLOCK_STATE[0]``
   * - ``pll_lock_lost``
     - 4 strobes
     - the four fields of ``PLL_LOSSES``, reset by ``rst_pin`` only, so that they outlive the adapter reset

Error log
~~~~~~~~~

The log holds the 16 newest failures in LUT RAM. Each command unit's ``log_valid`` goes into its own holding register with the time in microseconds since reset, and one entry is written a cycle. Reading ``LOG_POP`` returns the oldest entry's first word and arms the removal. The next ``LOG_DATA`` read returns its second word and removes it. Reading ``LOG_STATUS`` clears the overflow bit.

Link supervisor
---------------

The clock watchdogs and the port reset sequencers are the I/O ring's ``clock_monitor`` and ``port_reset_sequencer``, which ``clock_reset`` already instantiates beside the port-domain reset synchronizers that the sequencer drives. The supervisor is built on ``clock_reset``'s port hooks and does not instantiate them a second time. It adds what they lack:

- the port reset request, from a flop: ``CTRL`` port enable cleared, receive clock absent, or the command unit's ``scan_busy`` high;
- the CTRL enables: a disable applies at the next frame boundary (``frame_boundary`` input) or at once if the port is already in reset, and an enable applies at once;
- ``CLOCK_LOSSES``: counted when the receive clock is lost while the port is running.

Watchdog
~~~~~~~~

``clock_monitor`` divides the port's receive clock by 8 with a free-running counter in the rx domain, samples the divided level through two flops in the core domain, and declares the clock absent after 64 core cycles (0.71 us) without a change. The divided level changes every 32 ns, so the watchdog sees a stopped clock within 0.71 us plus the synchronizer, about 0.75 us. The testbench measured 785 ns from the last receive clock edge to ``port_rst`` (base commit 0c6d0d1 with the changes described here, which register the request).

Input bus clock
~~~~~~~~~~~~~~~

The cache chip's clock has its own ``clock_monitor`` in ``clock_reset``, run from the core clock. While it reports the clock absent, ``rst_bei_bus`` holds ``bei_stop`` high at the pin. The input stages of ``backend_io`` are reset with the adapter only, so the beats they hold when the clock stops (the last beats of a whole response, or a header) reach the receiver when it returns. Beats that the cache chip sends after the return, before it sees ``bei_stop``, are taken as usual. The back-end unit is left alone: its receiver state, the reservation table and the bei side of every crossing stop with the clock and go on when it returns, so no crossing is reset on one side only. Resetting that side alone would move the write pointers of the event and register queues back to 0 while the core side holds their old values. A response cut by the stop is ended by the next header with its error bit, as for any response cut short, or by its read timeout's cancel if no header follows. Both ports and the output bus are untouched. The register unit counts each fall of ``bei_clock_present`` in ``BEI_CLOCK_LOSSES``.

Port reset sequence
~~~~~~~~~~~~~~~~~~~

The request holds ``port_reset_sequencer`` in its reset states. It asserts the port's core-side reset first, then after 8 core cycles the rx and tx domain resets. While the request stays high (clock absent, port disabled, or scan running) it holds both. The command unit raises ``scan_busy`` with the port reset and keeps it high until it has posted every status record of the port, so the port stays in reset through the scan even if the clock returns earlier. It closes the reset's exchanges in the background after that, with the port running.

When the request drops with the receive clock present and the tx PLL locked, the sequencer restarts the edge clocks from the core clock, because the port clock can't be trusted: ``ECLKSYNCB`` stopped, ``CLKDIVF`` reset, ``CLKDIVF`` released, ``ECLKSYNCB`` started, each held 8 core cycles. It then releases the rx and tx resets, waits until both are seen released in the core domain, and releases the core side last. The link then trains again and relocks from sequence 0. In the testbench the clock returned while the scan still held the port, and port A was ready again 31.5 us after its clock stopped, with the rx domain released 143 ns before the core side. Port B stayed ready throughout.

Ports
-----

.. list-table:: ``backend_unit`` (``p`` is the port index, 0 for port A)
   :header-rows: 1

   * - Group
     - Signals
     - Peer
   * - core
     - ``clk``, ``rst``, ``port_rst[1:0]``
     - clock and reset
   * - write staging
     - ``bw_valid[p]``, ``bw_ready[p]``, ``bw_data[p][63:0]``, ``bw_header[p]``, ``bw_end[p]``; ``bw_verdict_valid[p]``, ``bw_verdict_ready[p]``, ``bw_verdict_good[p]``
     - write stream
   * - read staging
     - ``rd_req_valid[p]``, ``rd_req_ready[p]``, ``rd_req_tag[p][19:0]``, ``rd_req_address[p][35:0]``, ``rd_req_words_minus_1[p][4:0]``, ``rd_req_beat[p][8:0]``; ``rd_done_valid[p]``, ``rd_done_entry[p][4:0]``, ``rd_done_error[p]``, ``rd_done_cancelled[p]``, ``rd_done_timeout[p]``, ``rd_done_release[p]``; ``rd_cancel_valid[p]``, ``rd_cancel_ready[p]``, ``rd_cancel_entry[p][4:0]``; ``slot_rd_valid[p]``, ``slot_rd_ready[p]``, ``slot_rd_slot[p][1:0]``, ``slot_rd_beat[p][6:0]``, ``slot_rd_data_valid[p]``, ``slot_rd_data[p][63:0]``
     - read stream
   * - status records
     - ``status_valid[p]``, ``status_ready[p]``, ``status_data[p][63:0]``
     - command units
   * - registers
     - ``access_valid``, ``access_ready``, ``access_write``, ``access_address[15:0]``, ``access_value[31:0]``; ``reply_valid``, ``reply_ready``, ``reply_data[63:0]``; ``count_stale[2:0]``, ``count_bad_access[2:0]``
     - register unit
   * - output bus
     - ``clk_beo``, ``rst_beo``, ``beo_stop``, ``beo_data[63:0]``, ``beo_parity[7:0]``, ``beo_valid``, ``beo_header``
     - ``backend_io``
   * - input bus
     - ``clk_bei``, ``rst_bei``, ``bei_data[63:0]``, ``bei_parity[7:0]``, ``bei_valid``, ``bei_header``, ``bei_stop``
     - ``backend_io``

.. list-table:: ``register_unit``
   :header-rows: 1

   * - Group
     - Signals
     - Peer
   * - core
     - ``clk``, ``rst``, ``rst_pin``
     - clock and resets
   * - accesses
     - ``access_*``, ``reply_*`` as above
     - back-end unit
   * - configuration
     - ``status_all``, ``exch_timeout_us[19:0]``
     - command units
   * - counters
     - ``count_stale[2:0]``, ``count_bad_access[2:0]``, ``ecc_corrected[8:0]``, ``ecc_uncorrectable[8:0]``, ``port_strobe[p][7:0]``, ``count_read_timeout[1:0]``, ``pool_free[14:0]``
     - back-end unit, walker lanes, context unit, link, command units, port streams
   * - clock state
     - ``bei_clock_present``, ``pll_locked[3:0]``, ``pll_lock_lost[3:0]`` (PLL C, L, R, B)
     - ``clock_reset``
   * - error log
     - ``log_valid[p]``, ``log_status[p][3:0]``, ``log_ctx[p][11:0]``, ``log_command[p][5:0]``
     - command units
   * - port state
     - ``link_state[p][1:0]``, ``pairs_aligned[p][7:0]``
     - link (``link_up``), and the receive phy's alignment flags through a handshake in the top level (``alignment_crossing``)
   * - supervisor
     - ``frame_boundary[1:0]``, ``scan_busy[1:0]``; ``rx_clock_present[1:0]``, ``port_core_reset[1:0]``, ``port_ready[1:0]``, ``port_reset_request[1:0]``
     - port streams, command units, ``clock_reset``

``port_rst`` of every port unit is ``clock_reset``'s ``port_core_reset``.

Resources and timing
--------------------

The run is ``make time-backend SEED=n``: yosys ``synth_ecp5 -nowidelut``, then nextpnr-ecp5 out of context on the LFE5U-85F-8BG756, static placer, with ``clk`` at 120 MHz and ``clk_beo`` and ``clk_bei`` at 178 MHz (4/3 of each clock) set by the scripts ``tests/backend/clocks_*.py``. The figures below are from base commit 0c6d0d1 and from base commit 0c6d0d1 with the changes described here, seeds 1 and 2. Cells are nextpnr's counts after packing: ``TRELLIS_COMB`` includes the LUTs of LUT RAM and carry chains, and LUT RAM is ``TRELLIS_RAMW``.

.. list-table::
   :header-rows: 1

   * - Unit, run
     - ``TRELLIS_COMB``
     - ``TRELLIS_FF``
     - ``TRELLIS_RAMW``
     - ``DP16KD``
     - ``clk`` seed 1, 2
     - ``clk_beo`` seed 1, 2
     - ``clk_bei`` seed 1, 2
   * - ``backend_unit``, 0c6d0d1
     - 2,047
     - 1,867
     - 75
     - 10
     - 143.1, 143.9 MHz
     - 183.5, 194.1 MHz
     - 197.8, 184.5 MHz
   * - ``backend_unit``, with these changes
     - 2,090
     - 1,872
     - 75
     - 10
     - 139.3, 137.5 MHz
     - 195.3, 195.3 MHz
     - 181.7, 186.0 MHz
   * - ``register_unit``, 0c6d0d1
     - 2,121
     - 785
     - 14
     - 0
     - 151.5, 162.4 MHz
     - \-
     - \-
   * - ``register_unit``, with these changes
     - 1,964
     - 971
     - 14
     - 0
     - 149.8, 163.8 MHz
     - \-
     - \-

Every clock meets its target on both seeds, the bei clock with 2 % in hand at worst. Together the two units use 4,054 LUTs against the 3,400 and 2,600 of the resource estimate, and 10 EBRs against 10.

The changes, and what they did:

- The beo path from the status queue's output through the output stage's choice to the prefetch queue pop (seven LUT levels in the first full-size run) now starts from flags kept beside the credit, spacing and fill counters, 3 LUT levels in the unit's netlist against 6 before. It is no longer the worst beo path on either seed. The worst is the staging block RAM's output into its flop, with no LUT between.
- The end of a response is found by a down counter instead of an add and compare, which took an earlier run's worst bei path. The receiver's tag lookup selects the entry with a one-hot select after comparing all eight, for the length as well as the tag. This did not cut its depth: the path from ``bei_data`` to ``beat_match`` is 8 LUT levels in the unit's netlist, against 7 at the base commit (10 in the first full-size run), and the bei margin of 2 to 4 % depends on placement. With the indexed select of the base commit and the other changes, bei missed on both seeds (171.9 and 173.7 MHz). Fewer levels need the lookup split over two stages, which the read staging change brings with its new tag table. The worst bei paths of the runs above are the register and event queues' space flags, seven LUT levels.
- The handshake outputs became flops (``bw_ready``, ``bw_verdict_ready``, ``status_ready``, the queues' ``in_ready``, and the register unit's ``access_ready``), the port reset is registered in the staging, and each domain reset once in the unit. With the other changes above, the back-end unit grew by 43 LUTs and 5 flip-flops, and its core clock fell by about 5 MHz to 137.5 MHz at worst, 14 % above target. The worst core path is the staging's release pointer through the output order's choice into its queue.
- The register unit's counters are cleared through their flip-flops' synchronous clear instead of a LUT per bit. That more than pays for the new counters (``READ_TIMEOUTS`` twice, ``BEI_CLOCK_LOSSES``, ``PLL_LOSSES``) and the input stage: 157 fewer LUTs and 186 more flip-flops than before.

Three changes were needed to reach the beo and bei targets: a flop straight after the staging block RAM output (its clock-to-out is 4.1 ns), the sender's data multiplexer chosen without ``beo_stop``, and the receiver's tag lookup moved one stage ahead of the decode.

The register access queue (32 x 49) was later moved from LUT RAM to a dual-clock block RAM to free logic cells for the full device. The block RAM output is registered once more before the queue's output, so the register unit's decode does not start at the block RAM's clock-to-out, and an access reaches the register unit one cycle later than before. Every queue of 16 entries or fewer stays in LUT RAM, and so does the output order of 32. The first run after that move missed beo (162.3 MHz) and, once the sender was fixed, bei (170.5 MHz), on paths whose logic had not changed, because the new block RAMs moved the placement. Both paths were a table select followed by an equality compare, eight LUT levels. The sender now compares both ports' staging heads before the port is chosen, and the receiver compares all eight reservation entries before the tag selects one.

.. list-table:: ``backend_unit`` before and after the queue move (seed 1)
   :header-rows: 1

   * - Run
     - LUTs (``TRELLIS_COMB``)
     - EBR
     - ``clk``
     - ``clk_beo``
     - ``clk_bei``
   * - queue in LUT RAM
     - 2,223
     - 8
     - 144.8 MHz
     - 179.9 MHz
     - 190.6 MHz
   * - queue in EBR
     - 2,015
     - 10
     - 154.9 MHz
     - 162.3 MHz (missed)
     - 191.9 MHz
   * - and the sender compare split
     - 
     - 10
     - 152.4 MHz
     - 192.6 MHz
     - 170.5 MHz (missed)
   * - and the receiver compare split
     - 2,051
     - 10
     - 147.5 MHz
     - 189.8 MHz
     - 194.7 MHz
   * - and the queue's block RAM output registered (this design)
     - 2,047
     - 10
     - 143.1 MHz
     - 183.5 MHz
     - 197.8 MHz

Read entries
~~~~~~~~~~~~

The read staging with 32 read entries per port, the cancels and the read timeout changed ``backend_unit`` as follows (base commit 8e6cf3b, and that commit with the changes described in this note; both ports):

.. list-table::
   :header-rows: 1

   * - Run
     - ``TRELLIS_COMB``
     - ``TRELLIS_FF``
     - ``TRELLIS_RAMW``
     - ``DP16KD``
     - ``clk`` seed 1, 2
     - ``clk_beo`` seed 1, 2
     - ``clk_bei`` seed 1, 2
   * - 8e6cf3b
     - 2,103
     - 1,872
     - 75
     - 10
     - not run
     - not run
     - not run
   * - with the read entries
     - 2,887
     - 2,127
     - 171
     - 10
     - 119.6, 131.1 MHz
     - 176.9, 194.1 MHz
     - 160.7, 170.0 MHz

The receiver's table of 64 entries and their states are in distributed RAM, and so are the core side's per-entry flags and stamps. An earlier build of this change kept the states and flags in flip-flops and took 3,901 ``TRELLIS_COMB``.

The bei clock misses its 178 MHz target on both seeds, and seed 1 also misses the core and beo targets by less than 1 %. The runs on the way showed these bei paths:

- The apply decision of the held reservation into the table's write enable (155.6 MHz on seed 1). The table is written a cycle after the reservation is applied.
- The decode's compare with the state write of the lookup cycle, and the release index chosen from the decode's own release (152.5 and 149.6 MHz). The compares with the completion and the release of the lookup cycle are made as the beat enters, each against its own index, and a reservation, cancel or flush is never written while a header enters.
- The tag and length compares and the tag parity moved to the lookup stage (169.4 and 161.9 MHz before).

The worst bei paths of the runs in the table are the decode of a header into the staging write enable (seed 1, 9 LUT levels, 70 % routing) and the event queue's space flag (seed 2). Splitting the decode over two stages would need one more beat of room behind ``bei_stop``, with ``REGISTER_STOP`` at 21, and was not tried. The unit was timed before this change only at 0c6d0d1 (table above).

Reservation choice
~~~~~~~~~~~~~~~~~~

In the full-size run of f06d0e1 the core clock's worst path was in the read slots of port B on three of four seeds (10.9 to 12.3 ns against 11.1 ns). It ran from the registered port reset through the event decode, the flag lookup in LUT RAM and the reservation choice into the clear of ``reserve_data``, about 9 LUT levels with 8 to 10 ns of routing. The choice now starts from registers only, as described under Reservations. ``backend_unit`` out of context, base 429639a and that commit with the changes of this note (``time-backend``, both ports):

.. list-table::
   :header-rows: 1

   * - Run
     - ``TRELLIS_COMB``
     - ``TRELLIS_FF``
     - ``TRELLIS_RAMW``
     - ``DP16KD``
     - ``clk`` seed 1, 2
     - ``clk_beo`` seed 1, 2
     - ``clk_bei`` seed 1, 2
   * - 429639a
     - 2,882
     - 2,127
     - 171
     - 10
     - 128.1, 123.9 MHz
     - 191.2, 190.6 MHz
     - 168.7, 177.4 MHz
   * - registered choice
     - 2,844
     - 2,136
     - 171
     - 10
     - 146.5, 140.0 MHz
     - 191.5, 190.6 MHz
     - 175.2, 190.1 MHz

The base's seed 1 figures come from an earlier run of 429639a. Its seed 2 and both seeds with the changes were run for this note, and the cell counts are from ``nextpnr-ecp5 --pack-only`` on both netlists. The worst core path of seed 1 is now the reservation choice of port A into the enable of ``reserve_data``, 6 LUT levels and 6.8 ns. On seed 2 it is the output order's choice from a write staging's release pointer into the header queue's counters of port A, 7.1 ns. The bei clock still misses 178 MHz on seed 1, as it did on both seeds of the base, so ``time-backend`` SEED=1 ends with an error.

Entry fixes and output order depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fence after a port reset, the placement stamp, the reports from the core's own state, the 32-entry output order and the flop for ``run_valid`` changed ``backend_unit`` as follows (``make time-backend``, seeds 1 and 2; the first row is the registered choice above, which is base commit 4dc3e68, not run again for this table):

.. list-table::
   :header-rows: 1

   * - Run
     - ``TRELLIS_COMB``
     - ``TRELLIS_FF``
     - ``TRELLIS_RAMW``
     - ``DP16KD``
     - ``clk`` seed 1, 2
     - ``clk_beo`` seed 1, 2
     - ``clk_bei`` seed 1, 2
   * - 4dc3e68
     - 2,844
     - 2,136
     - 171
     - 10
     - 146.5, 140.0 MHz
     - 191.5, 190.6 MHz
     - 175.2, 190.1 MHz
   * - with these changes
     - 3,498
     - 2,327
     - 196
     - 10
     - 161.2, 151.4 MHz
     - 193.9, 195.3 MHz
     - 180.6, 199.0 MHz

Every clock meets its target on both seeds. The unit grew by 654 LUTs and 191 flip-flops, none of it offset. Each port's read staging accounts for about 200 LUTs (the header queue searches, the stamps and the extra flag read ports), and the output order of 32 in LUT RAM for about 250. We tried the cheaper alternatives:

- The output order of 32 in block RAM (2 EBRs, about 250 LUTs fewer) cost the beo clock 2 to 7 MHz (189.3 and 183.1 MHz), because the sender's choice starts at its output.
- Header queues of 16 with an output order of 16 hold as many requests, but the searches over 16 headers took 4,178 LUTs in all and the core clock fell to 132.9 MHz on seed 1.
- An earlier build with flip-flop vectors for the reserved and in-flight states of every entry, and the output order of 16, took 3,601 LUTs.

The runs on the way showed these core paths, now cut: the sweep's stamp read and compare into the timer register (now three registered stages), the timer report into the quarantine choice and on to ``rd_req_ready`` (the quarantine now waits for an empty output register), and the write staging's pointer compare at the head of the output order's choice (now the ``run_valid`` flop). The receiver's state write index and value no longer wait on the apply decision, which was the worst bei path of two runs. The figures moved by up to 7 % between runs with small changes elsewhere, so the margins above are placement as much as logic.

Held requests and skipped headers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dropping a held request once it is reported, skipping the header of an entry owed at its acknowledgement, and checking that a waiting entry still waits before the timer reports it changed ``backend_unit`` as follows (``make time-backend``, seeds 1 and 2; the first row is the previous table's, base commit f38d430, not run again):

.. list-table::
   :header-rows: 1

   * - Run
     - ``TRELLIS_COMB``
     - ``TRELLIS_FF``
     - ``TRELLIS_RAMW``
     - ``DP16KD``
     - ``clk`` seed 1, 2
     - ``clk_beo`` seed 1, 2
     - ``clk_bei`` seed 1, 2
   * - f38d430
     - 3,498
     - 2,327
     - 196
     - 10
     - 161.2, 151.4 MHz
     - 193.9, 195.3 MHz
     - 180.6, 199.0 MHz
   * - with these changes
     - 3,631
     - 2,359
     - 196
     - 10
     - 140.9, 156.7 MHz
     - 192.2, 192.6 MHz
     - 194.7, 187.1 MHz

Every clock meets its target on both seeds. The unit grew by 133 LUTs and 32 flip-flops over both ports, none of it offset. About a third is the search of the header queue for the timer's entry, which keeps a judgment made before a drop from being reported after the release. The worst core path of seed 1 runs from the output order's choice through ``take_header`` into the header queue's counters of port B (7.1 ns, mostly routing), and that of seed 2 from the timer's flags through the report into the flag memory's write enable (6.4 ns). The beo and bei logic did not change, so their movement is placement. Two equivalent builds that only regrouped the header queue's updates reached 154.3 and 151.2 MHz on seed 1, and the second missed beo on both seeds (158.0 and 163.0 MHz), so the core figure of seed 1 is within the spread of placement and we kept the form above.

Clock stops and quarantine end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ending a response by a cancel or clear, ending a quarantine after a read timeout, and computing the queues' space with one subtraction changed ``backend_unit`` as follows (``make time-backend``; base commit 86e8b2f, run again for this table). The input stages kept through a stop are in ``backend_io`` and cost no cell.

.. list-table::
   :header-rows: 1

   * - Run
     - ``TRELLIS_COMB``
     - ``TRELLIS_FF``
     - ``TRELLIS_RAMW``
     - ``DP16KD``
     - ``clk`` seed 1, 2
     - ``clk_beo`` seed 1, 2
     - ``clk_bei`` seed 1, 2
   * - 86e8b2f
     - 3,631
     - 2,359
     - 196
     - 10
     - 140.9, 156.7 MHz
     - 192.2, 192.6 MHz
     - 194.7, 187.1 MHz
   * - with these changes
     - 3,668
     - 2,363
     - 196
     - 10
     - 165.2, 161.4 MHz
     - 190.0, 190.6 MHz
     - 210.3, 198.9 MHz

Every clock meets its target on both seeds. The unit grew by 37 LUTs and 4 flip-flops over both ports, none of it offset. The first build compared the held entry with the response's entry in the cycle of the state memory's write enable and reached 153.2 MHz on the bei clock (seed 1). With the compare registered and the cut as a step of its own, the bei clock fell to 173.2 and 176.2 MHz on seeds 1 and 3 (188.9 and 185.1 on seeds 2 and 4), each time on the register queue's space count, which the change did not touch: three LUT levels into a carry chain and two more after it, 3.8 ns of the path in routing. The base commit itself misses on seed 4 (176.9 MHz, against 188.6 on seed 3). The depth is now added to the read count before its register, so one subtraction is left ahead of the space flops, and seeds 3 and 4 reach 187.1 and 199.3 MHz, with the core at 143.7 and 157.4 MHz and beo at 195.7 and 194.5 MHz.

Tests
-----

``make test-backend`` lints both units, builds ``tests/backend/tb_backend.sv`` with Verilator and runs it. The testbench holds the back-end unit, the register unit, the I/O ring's ``clock_reset`` (with the PLL models) and ``backend_io``, and checks at the bus pins. The write stream, the read stream, the command units' status records and scans, and the cache chip are behavioural models. It checks every write and read request against the expected order (writes in order per port, read requests in order per port, and no read request passing an earlier write or read of either port, a read request counting from its placement in the output order and stamped before the edge that places it, as a write is at its verdict), every status record and register reply, parity, message framing, that inserted beats fall only between messages, the status share and the reply spacing, and the beats after ``beo_stop``.

The scenarios are:

- register reads and writes, clamping, read-only and undecoded accesses;
- writes of both ports with good and bad verdicts, status records from both command units, ``beo_stop`` toggled at random;
- on each port, the first beat of a frame presented with a bad verdict and with a good verdict in the same cycle;
- four reads per port answered in reverse order, with a write released behind them;
- a read placed while 24 released writes of the other port wait behind ``beo_stop`` for the output order, which they must leave ahead of;
- a response with a parity error, a register read with a parity error, and a response longer than its request;
- a second response for one request, and a port disabled with a read outstanding, both stale;
- a read behind a 60 us ``beo_stop``, which completes; a held read, which times out between 45.5 and 57.2 us, whose late response then releases the entry for a read that completes; and a response with a parity error in its tag bytes, whose read times out and whose entry is released 45.5 to 57.2 us after the timeout;
- responses of all 32 entries of port B lost to tag parity errors: every read times out, every entry is released 45.5 to 57.2 us after its timeout, and two reads of port B then complete;
- the read timeout at both ends, measured from each read's placement: a read placed about 1.8 us after a stop ended behind a full output order, stamped just short of a tick (at least 45.5 us), and 24 reads placed just after a tick that time out together while 1,500 stale one-word responses keep the input bus busy and the read stream cancels two other entries (at most 57.2 us);
- a cancel in the cycles after the request was taken, before its acknowledgement: reported as a cancel, then released by the acknowledgement with no header sent and ``STALE_READS`` unchanged, and the entry read again;
- with the cache chip's clock stopped for 4 us, five reservations waiting and a cancel of an idle entry dropped beside them, after which all five reads complete;
- with the cache chip's clock stopped, a read that times out within 45.5 to 57.2 us of being taken, whose acknowledgement releases the entry after the clock returns, with no header sent;
- with the cache chip's clock stopped, eight requests of one port, the last two blocked behind the held one: all time out within 45.5 to 57.2 us of the first offer, the three never reserved are released before the clock returns, and the five reserved are released by their acknowledgements after it, with no header sent;
- a port reset while the header of a read on entry 0 waits in the output order behind ``beo_stop``, then a read of the same tag, generation and entry, which must get its own data;
- a write run of 481 beats on the bus while both ports offer 24 read requests each, all of which must be taken within 1.5 us (0.77 us measured, 4.2 us with an output order of 16 entries);
- a disable held back until the frame boundary;
- counters, clear, and the error log past overflow;
- register reads flooding the input bus against a stopped output bus, with the driver reacting 8 cycles late;
- both ports writing 64-byte blocks flat out while 2,048 status records are posted;
- port A's clock stopped 2 us into a 5 us ``beo_stop`` that began in the middle of a port A message, with released writes waiting and one frame without a verdict, then the clock returned during the scan, and frames in the first cycles after the port reset ended;
- the cache chip's clock stopped for 6 us about 20 beats into a 128-beat response, with both ports writing: ``bei_stop`` at the pin within 1 us, writes leaving during the stop, no port reset, the cut response ended with its error bit by the next header, the next response good, and ``CLOCK_STATE`` and ``BEI_CLOCK_LOSSES`` after the return;
- the cache chip's clock stopped for 4 us with the last beat of a whole 16-beat response in the input cells, and again with it in the fabric stage, nothing sent afterwards: each response completes good within 5 us of the return;
- the clock stopped for 4 us with a response's header alone in the input stages, and with the header and one data beat: the register read sent after the return ends each response with its error bit;
- the clock stopped for 4 us after a response's header and four data beats, nothing sent afterwards: the read times out within 45.5 to 57.2 us, its entry is released, and reads of both ports then complete;
- PLL L losing lock with both ports writing: port A reset and back, port B ready throughout;
- PLL C, R and B losing lock in turn: each an adapter reset, ``CTRL`` back at its reset value, ``PLL_LOSSES`` counting across the resets, and frames in the first cycles after each;
- ``READ_TIMEOUTS`` of both ports, and the new registers' read-only and undecoded neighbours.

``make xcheck-backend``, part of ``make test-backend``, builds both units in Icarus with every input known and checks that no control output is unknown in the 200 core cycles after reset. Its plant feeds an unknown valid on the input bus and must fail.

``make test-backend-plant`` runs the testbench four times, each with one planted fault, and passes only if each run fails on its own fault: an expected write beat flipped, the input clock watchdog's flag forced high, the PLL loss strobes forced low, and the read timers left running while the output bus is stopped.

The new cases of the read timeout, the early cancel, the clock stop, the port reset and the requests behind a write run fail on the RTL before this change (base commit 4dc3e68), and the dropped cancel case fails on the read staging of the commit before 429639a (entry 15 never completes). The cases of the stopped clock at the end of a response, after a header and inside a response for good, and of the tag parity errors on every entry, fail at 86e8b2f, and the response cut for good also fails with the input stages kept but no cut by the cancel.

Not covered here: the neighbours' real RTL, the event queue near full, a cancel meeting a response that is still arriving, a response of an owed entry overtaking its quarantine, a reset of the beo or bei domain alone (the specification widens it to the adapter), and a timing bound on the crossings from the routed design.
