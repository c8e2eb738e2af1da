Link layer
==========

``link_port`` terminates one port's link. It has three clock domains: rx (the peer's forwarded clock, divided to 125 MHz), tx (the local PLL, 125 MHz) and core (90 MHz). The receiver parses units, checks them and writes bulk payloads into the 8 KB receive buffer, which is also the crossing to the core. The transmitter holds every unacknowledged bulk frame in its 8 KB replay buffer and every unacknowledged priority frame in an 8-frame queue, and frames units with fresh acknowledgements and credits. Everything the transmitter needs from the receiver crosses in one handshake.

Protocol model
--------------

Before the RTL we checked the replay and credit rules with a Murphi model (``models/link.m``, run by ``make model``). It holds two ends, each with a bulk and a priority transmitter and receiver, and a wire in each direction that can drop a unit, fail its header check or fail its frame CRC, but never reorders. Receivers check in full:

- every accepted frame is the next one sent on its channel, so delivery is exactly once and in order (a ghost frame index travels with each unit, and a sequence number that aliases another frame is an error);
- the receive buffer never holds more than its size;
- an ACK never names a frame not yet sent;
- the front end acts on a read exchange's response only after it has accepted the bulk frame that the response names, using its own rule (the frame lies in the half of the sequence space behind its expected number);
- from every reachable state all traffic can still be delivered and acknowledged (a Rumur liveness property), which rules out deadlock and livelock once the wire is quiet.

The model is cut down as follows, keeping the ratios of the interface figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Interface
     - Model
   * - bulk and priority sequence numbers
     - 12 and 8 bits
     - modulo 4
   * - unacknowledged frames held
     - replay buffer, 8 priority
     - 2 bulk, 2 priority
   * - receive buffer, advertised credit, largest frame
     - 128, 95, 33 units
     - 6, 4, 2 units
   * - credit field
     - modulo 256
     - modulo 12
   * - traffic
     - unbounded
     - adapter sends 3 bulk frames and 2 responses
   * - wire
     - words
     - 2 units in flight per direction, 2 faults per run

It leaves out training, port reset, hunting past one lost unit, lengths and timer values. The replay timers and the NAK repeat fire only when both wires are empty, which stands for their long timeouts. The periodic link control unit is sent only while the peer's view of acknowledgements or credits is out of date, so that a quiet link has a final state. Frames are numbered as soon as the window allows, which makes a response as early as it can be. The front end sends no frames of its own in the default run, because each direction uses the same rules and its units still carry every ACK, credit and NAK back. With front-end traffic added (one bulk and one priority frame) the state space grows past what runs in five minutes. The default run explores 1.85 million states in about a minute with two threads.

What had to be decided
~~~~~~~~~~~~~~~~~~~~~~

- The NAK bit is sent in one unit, not held in every H1. It is repeated only by the NAK repeat timer.
- H1 is used only from a unit whose frame CRC is good, because CRC-8 alone lets one corrupted header in 256 through.
- A failed header check requests a NAK on each channel that has none outstanding.
- A bulk or priority frame whose sequence number lies in the half behind the expected one is a replayed duplicate and gets no NAK. The interface asks for a NAK on any unexpected number. In simulation that rule made a timer replay send duplicates, each duplicate drew a NAK, and each NAK restarted the replay, so the ends replayed for as long as traffic ran (25 replays in a fault-free run). The duplicate needs no NAK because the replay in progress brings the expected frame.
- The credit count is the units through the last frame sent in the current pass, so a replay drops the unacknowledged frames' units by resetting the pass.
- A priority frame that finds the receiver's 8-frame store full is handled as out of sequence (discarded, NAK). An in-sequence priority frame longer than 8 words is acknowledged and dropped, to avoid replaying it for ever.

Counterexamples
~~~~~~~~~~~~~~~

The rules above pass. Each rule was also removed in turn, and the model found these failures. Each is covered by a testbench case.

.. list-table::
   :header-rows: 1

   * - Change
     - Failure found
     - Test
   * - a bulk frame in sequence is written while a bad frame still holds the buffer
     - receive buffer overflow, after two CRC failures of one frame
     - ``bad_frame_held``
   * - the credit count keeps the units of frames being replayed
     - liveness violated, credit never returns
     - ``credit_replay``
   * - the front end acts on a response at once
     - response acted on before its last data frame was accepted, because priority frames go first at frame boundaries
     - ``priority_replay`` (overtaking during replay)
   * - three unacknowledged bulk frames with sequence numbers modulo 4
     - the front end takes a frame two ahead for one already accepted
     - none: the RTL holds at most 255 frames against 4,096 numbers, and the credit limit holds fewer

Receiver
--------

The receiver takes one word per rx cycle from ``port_rx_phy``. Outside a unit it watches fill words for training. A word whose type bits are not ``00`` is a header candidate, and the next word completes the CRC-8 check. A failed check starts hunting: the candidate slides one word at a time until a check passes, and only the first failure of a hunt asks for replays.

A bulk frame is written to the receive buffer only if its number is the expected one, no bad frame still occupies the buffer, its payload fits and a frame record is free. The payload goes in as 64-bit beats, cut-through. The last beat waits for the frame CRC and carries the verdict, so the core never sees a verdict before the frame's last beat. Every written frame gets a record of its end beat, its credit cost and its verdict. A record is retired when the core side has read past its end, and only a good frame's units are added to the drained count. The credit limit sent in H1 is that count plus 95.

A priority payload is written into its FIFO as it arrives and published only at a good verdict, or discarded.

A frame cut by loss of lock gets a final beat with a bad verdict, so the core side always sees a verdict for what it has been given.

Transmitter
-----------

The transmitter stores each bulk frame whole in the replay buffer before it can be sent, with a table entry per frame (start beat, length, units through this frame). A frame is started only when the credit limit less its table units, read as a signed 8-bit number, is not negative. Between units the transmitter chooses, in order: retraining, a pending bulk or priority replay, the oldest unsent priority frame, the next bulk frame, and a link control unit when H1 has changed, a NAK is pending or 256 cycles have passed. H1 is frozen one cycle before H0 so that the header check covers what is sent.

Replays start on a NAK from the peer or when frames are outstanding and no ACK has advanced for 8,192 cycles. An ACK outside the sent range is a protocol error and retrains the link.

Training follows the interface, with one addition: a side goes to ``ACTIVE`` only after it has sent two ``LOCKED`` status words, and it counts an ``IDLE`` received while aligned as the peer's lock. Without these a side that saw only one ``LOCKED`` waits for ever for a peer that is already ``ACTIVE``. In ``ACTIVE``, a ``MARK`` followed by ``NOLOCK`` retrains, and one followed by ``LOCKED`` (the peer finishing its last sequence) is ignored. The interface retrains on any ``MARK``, which makes the two sides take turns retraining each other.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Kind
     - What crosses
   * - rx
     - core
     - gray-pointer FIFO, 1,024 x 68 (4 EBR)
     - bulk payload beats with sof, eof, words and verdict
   * - rx
     - core
     - gray-pointer FIFO, 64 x 34 (1 EBR)
     - priority payload words
   * - core
     - rx
     - gray pointers of the two FIFOs above
     - read positions (buffer room and credit return)
   * - rx
     - tx
     - request and acknowledge toggles, two-flop synchronizers
     - 64-bit snapshot: own ACKs, credit limit, NAK requests, the peer's ACKs, credit and NAKs, alignment and training events
   * - core
     - tx
     - gray-pointer FIFOs, 16 x 76 and 16 x 38
     - outbound bulk beats with length, priority words with length
   * - tx
     - core
     - gray-coded count, stepped by one per cycle
     - priority frames acknowledged
   * - tx
     - core
     - two-flop synchronizer
     - link active

The FIFO pointers that leave a write side step by one per cycle, including after a commit, so that only one gray bit changes at a time. Both sides of every crossing are reset by the port's resets (``rst_core``, ``rst_rx``, ``rst_tx``). The supervisor must assert them with the core side first and release the core side last. The core side holds ``tx_bulk_ready`` and ``tx_prio_ready`` low in reset and for one cycle after it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Domain
     - Meaning
   * - ``clk``, ``rst_core``
     - 1
     - core
     - core clock and the port reset in the core domain
   * - ``rx_bulk_valid``, ``rx_bulk_ready``, ``rx_bulk_data``, ``rx_bulk_words``, ``rx_bulk_sof``, ``rx_bulk_eof``
     - 1, 1, 64, 2, 1, 1
     - core
     - inbound bulk payload
   * - ``rx_verdict_valid``, ``rx_verdict_ready``, ``rx_verdict_good``
     - 1
     - core
     - one verdict per delivered frame, after its ``eof`` beat
   * - ``rx_prio_valid``, ``rx_prio_ready``, ``rx_prio_data``, ``rx_prio_sof``, ``rx_prio_eof``
     - 1, 1, 32, 1, 1
     - core
     - good priority payloads
   * - ``tx_bulk_valid``, ``tx_bulk_ready``, ``tx_bulk_data``, ``tx_bulk_sof``, ``tx_bulk_eof``, ``tx_bulk_len``
     - 1, 1, 64, 1, 1, 10
     - core
     - outbound bulk payload, length in words with ``sof``
   * - ``tx_bulk_seq_valid``, ``tx_bulk_seq``
     - 1, 12
     - core
     - the frame's sequence number, the cycle after its first beat moves
   * - ``tx_prio_valid``, ``tx_prio_ready``, ``tx_prio_data``, ``tx_prio_sof``, ``tx_prio_eof``, ``tx_prio_len``
     - 1, 1, 32, 1, 1, 4
     - core
     - outbound priority payload, 1 to 8 words
   * - ``tx_prio_acked``
     - 1
     - core
     - one pulse per acknowledged priority frame, in order
   * - ``link_up``
     - 1
     - core
     - the transmitter is ``ACTIVE``
   * - ``rx_clk``, ``rst_rx``, ``rx_word``, ``rx_locked``
     - 1, 1, 32, 1
     - rx
     - from ``port_rx_phy``
   * - ``rx_frame_good``, ``rx_frame_bad``
     - 1
     - rx
     - counter events (good bulk frame, bad header or frame CRC)
   * - ``tx_clk``, ``rst_tx``, ``tx_word``
     - 1, 1, 32
     - tx
     - to ``port_tx_phy``
   * - ``tx_replay_started``, ``tx_protocol_error``
     - 1
     - tx
     - counter and log events

Verification
------------

``make test-link`` lints the unit and runs the testbench ``tests/link/link_tb.sv``: two ``link_port`` instances back to back, on transmit clocks 1,000 ppm apart, through channels that flip bits, lose words and insert ``IDLE`` words. Frame lengths and payloads follow from a hash of the sender and frame index, so each receiver checks every good frame's length and words against the next expected frame, and checks that every frame and every priority frame arrives and is acknowledged. The testbench also flags any write into a full receive FIFO and any ACK outside the sent range. Each case runs with seeds 1 to 3.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic
   * - ``random``
     - 300 bulk and 60 priority frames each way, bit flips at 300 per million words and slips at 50 per million, a consumer stalled long enough to exhaust credits, then a slow consumer
   * - ``bad_frame_held``
     - consumer stalled, one frame's CRC corrupted, replays arriving while the bad frame still holds the buffer
   * - ``credit_replay``
     - credits exhausted, then a corrupted frame and a replay, then credits exhausted again
   * - ``priority_replay``
     - priority frames queued while bulk replays run, and the worst priority latency held under 8 us
   * - ``plant_data_error``
     - planted: one delivered word is altered after the frame check, and the run must fail

Not covered yet: loss of lock and port reset in mid-traffic, retraining after a ``NOLOCK`` in ``ACTIVE``, a peer that violates credits, zero-length frames, and the NAK repeat timer in isolation.

Timing and size
---------------

``make time-link`` synthesizes ``link_port`` alone and places and routes it out of context at 167 MHz on every clock (``--placer static``, default seed), and ``tests/link/check_timing.py`` checks rx and tx against 167 MHz and the core side against 120 MHz. The first run misses both link clocks by a wide margin:

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Achieved
   * - rx
     - 167 MHz
     - 75.4 MHz
   * - tx
     - 167 MHz
     - 58.0 MHz
   * - core
     - 120 MHz
     - 123.5 MHz

The tx path runs from the replay buffer's EBR output through the payload select into the CRC-32C update and the unit choice, in one cycle. The rx path runs from the CRC-8 header check of the candidate and current word through the unit decode and the NAK state. Both are to be cut by registering the EBR output before the CRC, forming the header check from a registered partial result over H0, and moving the NAK and room decisions a cycle later. None of this has been done yet.

The unit uses 3,324 LUT4s, 150 LUT RAM blocks, 423 carry cells, 1,642 flip-flops and 10 EBRs (receive buffer 4, replay buffer 4, frame table 1, priority receive FIFO 1), against the estimate of 2,600 LUTs and 8 EBRs per port. The priority receive FIFO can move to LUT RAM, which brings the EBRs to 9. The tenth beyond the estimate is the frame table.
