Link layer
==========

``link_port`` terminates one port's link. It has three clock domains: rx (the peer's forwarded clock, divided to 125 MHz), tx (the local PLL, 125 MHz) and core (90 MHz). The receiver parses units, checks them and writes bulk payloads into the 8 KB receive buffer, which is also the crossing to the core. The transmitter holds every unacknowledged bulk frame in its 8 KB replay buffer and every unacknowledged priority frame in a 32-frame queue, and frames units with fresh acknowledgements and credits. Everything the transmitter needs from the receiver crosses in one handshake.

Protocol model
--------------

Before the RTL we checked the replay and credit rules with a Murphi model (``models/link.m``, run by ``make model``). It holds two ends, each with a bulk and a priority transmitter and receiver, and a wire in each direction that can drop a unit, fail its header check or fail its frame CRC, but never reorders. A receiver that fails a header check hunts through the rest of that unit, and the hunt can take a false header from the unit's words (see Hunt below). Receivers check in full:

- every accepted frame is the next one sent on its channel, so delivery is exactly once and in order (a ghost frame index travels with each unit, and a sequence number that aliases another frame is an error);
- the receive buffer never holds more than its size;
- an ACK never names a frame not yet sent;
- the front end acts on a read exchange's response only after it has accepted the bulk frame that the response names, using its own rule (the frame lies in the half of the sequence space behind its expected number);
- a false unit runs only while both NAKs of its receiver are outstanding;
- an end makes at most as many replays in a row as the run has faults, counting from the last time one of its frames was taken or acknowledged (see Replay bound below);
- from every reachable state all traffic can still be delivered and acknowledged (a Rumur liveness property), which rules out deadlock once the wire is quiet.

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
     - replay buffer, 32 priority
     - 2 bulk, 2 priority
   * - receive buffer, advertised credit, largest frame
     - 128, 87, 41 units
     - 6, 4, 2 units
   * - credit field
     - modulo 256
     - modulo 12
   * - traffic
     - unbounded
     - adapter sends 3 bulk frames and 2 responses
   * - wire
     - words
     - 2 units in flight per direction, 3 faults per run

A fault is a dropped unit, a failed header check, a failed frame CRC, a retrain, or the first false header that a hunt finds in a frame. The reduction keeps what the rules depend on: the unadvertised slack holds exactly one largest frame, and each window is at most half its sequence space. A retrain is modelled as the loss of every unit in flight, after which both ends go back N on both channels at once. The model leaves out the training sequences themselves, the order in which the two ends return to ``ACTIVE``, port reset, lengths and timer values. The replay timers and the NAK repeat fire only when nothing is in flight, no end has a frame, a NAK or a changed H1 to send, and no false unit runs. This stands for their long timeouts, because a unit that is due leaves within a few hundred cycles and a false unit ends within 647 words. The periodic link control unit is sent only while the peer's view of acknowledgements or credits is out of date, so that a quiet link has a final state. Frames are numbered as soon as the window allows, which makes a response as early as it can be. The front end sends no frames of its own in the default run, because each direction uses the same rules and its units still carry every ACK, credit and NAK back.

Hunt
~~~~

A unit whose header check fails asks for both replays, as the receiver's first failure of a hunt does. The hunt then either ends at the next unit's header or takes a false header from the failed unit's words. A false header is a property of a frame's words, so only the first one found in a frame counts as a fault. Every later copy of that frame that a hunt passes through can give it again at no cost, as a resend of the same words does on the link. A link control unit is not a frame held for replay, so each false header found in one counts as a fault.

A false unit runs over the units behind it, which are lost with their H1, until one of these ends it:

- a unit whose header passes its check and carries its channel's expected number, which is then taken as usual;
- the end of the false length between units;
- the end of the false length inside a unit, whose rest is then hunted and can hold that unit's own false header.

The false unit then fails its frame CRC. Both NAKs have been outstanding since the hunt that found it, which the model checks, so the verdict asks for nothing more. The model does not give the false unit a type or a number, so it never writes one into the receive buffer. The receiver writes a false bulk unit that carries the expected number and fits, as it writes any such unit, and the real frame that ends it can then find that bad frame still held and not be written. That frame then comes back only with the NAK repeat.

Replay bound
~~~~~~~~~~~~

Rumur's liveness property asks only that delivery stays reachable from every state. A resend loop from which some other choice of the nondeterministic hunt leads out therefore passes it, and the model with release 1.4's hunt rule passes it too. Each end counts its replays that resend at least one frame, from the last time one of its frames was taken or acknowledged, and more replays than the run has faults is an error. A replay made while the peer still holds frames for its core side is not counted, because a consumer that stops makes the ends replay for as long as it stops. Every counted replay follows a unit lost to a fault, so a correct design stays within the fault bound. The bound is tight, because three retrains give three replays in a row and a limit of two fails on them.

.. list-table:: Runs with two threads, verifier time
   :header-rows: 1

   * - Hunt rule
     - Result
     - States
     - Time (s)
   * - as built
     - no error
     - 2,483,701
     - 139 and 174
   * - a hunted unit's failed CRC asks for both replays again (``HUNT_ASKS_AGAIN``)
     - no error
     - 3,258,337
     - 162
   * - a false unit runs over a unit with its channel's expected number (``HUNT_RUNS_OVER_EXPECTED``), as in release 1.2
     - no error
     - 2,559,434
     - 156
   * - both, as in release 1.4
     - replays repeat without a frame taken or acknowledged
     - 185,916
     - 2
   * - both, with the replay count taken out
     - no error
     - 3,638,635
     - 220

The two times of the run as built are from two runs on a shared machine, and ``make model-link`` took 2 min 38 s and 3 min 19 s with the build. About 50 s of each run is the search and the rest is the liveness proof. Neither rule alone loops. With the second NAK alone, the copy that the hunt's NAK brings ends the false unit and is taken. With a false unit that runs over that copy and no second NAK, the copy is sent again by the NAK repeat, which fires only after the false unit has ended. The model does not measure that wait, so it does not show the case for which release 1.4 added the second NAK. The link case ``header_hunt`` holds its frames to the retrain limits and covers it (see Verification).

What had to be decided
~~~~~~~~~~~~~~~~~~~~~~

- The NAK bit is sent in one unit, not held in every H1. It is repeated only by the NAK repeat timer.
- H1 is used only from a unit whose frame CRC is good, because CRC-8 alone lets one corrupted header in 256 through.
- A failed header check requests a NAK on each channel that has none outstanding.
- A bulk or priority frame whose sequence number lies in the half behind the expected one is a replayed duplicate and gets no NAK. The interface asks for a NAK on any unexpected number. In simulation that rule made a timer replay send duplicates, each duplicate drew a NAK, and each NAK restarted the replay, so the ends replayed for as long as traffic ran (25 replays in a fault-free run). The duplicate needs no NAK because the replay in progress brings the expected frame.
- The credit count is the units through the last frame sent in the current pass, so a replay drops the unacknowledged frames' units by resetting the pass.
- A priority frame is acknowledged only while the store holds at most 253 words (512 less 3 less 32 frames of 8 words), so the 32 frames that a peer may send past the last acknowledgement always fit and a sender that keeps to its window is never refused. A core side that takes frames more slowly than they arrive then holds the peer at its window instead of filling the store, which matters for a burst of aborts: the command unit ends an abort of a cold context in about 36 core cycles while the link delivers a one-word abort every 32 ns. A priority frame that finds the store full is still handled as out of sequence (discarded, NAK), which a peer within its window can no longer cause. An in-sequence priority frame longer than 8 words is acknowledged and dropped, to avoid replaying it for ever.
- After a retrain a side goes back N on both channels, once the peer shows that it takes units again (see Receiver). The peer discards without a NAK whatever reaches it before its own ``ACTIVE``, and a NAK sent just before the retrain can be lost in the same way. A side assumes nothing of the peer's ACK state beyond what the peer's H1 has shown, because that state survives the retrain, so the replay starts at the oldest unacknowledged frame.
- Inside a unit found by a hunt, a header that passes its check and carries its channel's expected number ends that unit and is taken. A false length could otherwise run over the first frame of the replay that the hunt's NAK asked for, and that frame would come back only with the NAK repeat, 4,096 cycles later. Units with other numbers are still lost to the false unit.
- The failed frame CRC of a unit found by a hunt asks for no replay of its own, because the hunt's NAKs are still outstanding. Asking again, outstanding NAKs or not, keeps a frame whose words hold a false header in a loop. Each NAK brings another copy of the frame, the hunt meets the same false header in it, and the false length runs over the header of the copy after it (see Counterexamples).

Counterexamples
~~~~~~~~~~~~~~~

The rules above pass. Each was also removed in turn, or put back in its release 1.4 form, and the model found these failures. The last column names the test that covers each.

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
   * - at a retrain each transmitter takes every frame it has sent as acknowledged
     - priority ACK for a frame not yet sent, because the peer's next ACK lies behind the new base
     - ``peer_retrain_cut`` (every frame must arrive once)
   * - the failed CRC of a unit found by a hunt asks for both replays again, and a false unit runs over a unit with its channel's expected number (``HUNT_ASKS_AGAIN`` and ``HUNT_RUNS_OVER_EXPECTED``)
     - replays repeat without a frame taken or acknowledged. A header error falls on a frame whose words hold a false header, and every copy of that frame that the NAKs bring is hunted into the same false unit, which runs over the next copy's header
     - ``make model-link-counterexamples`` sets both switches in a copy of the model and passes only on this failure. No link testbench case sends a payload that holds a false header yet

Receiver
--------

The receiver takes one word per rx cycle from ``port_rx_phy``. Two register stages in front of the parser carry each word with its CRC-32C term, its two CRC-8 terms (as H0 and as H1) and its fill-word decode. The header check of a candidate H0 and the word after it is completed in the second stage, so the parser sees it as one registered flag. A word whose type bits are not ``00`` is a header candidate. A failed check starts hunting: the candidate slides one word at a time until a check passes, and only the check that starts a hunt asks for replays. While hunting, a candidate must also carry a length and number that the interface allows for its type (a bulk frame of at most 643 words, a priority frame of at most 8 words with bits [11:8] zero, a link control unit with length and number zero). This lets about one random payload word in 1,600 pass for a header, against one in 341 on the header check alone.

A unit found by a hunt is marked as hunted, and its false length can run over the peer's replay. In ``header_hunt`` seed 1 a false bulk header of 188 words took in frames 113 and 114 of end 0's replay. Inside a hunted unit that is neither written to the receive buffer nor taken into the priority store we therefore keep loading candidates, and a candidate is valid there only if it is legal for its type and carries its channel's expected number (the bulk number, or the priority number in bits [7:0] with [11:8] zero). The number is compared as the candidate is loaded. That is safe because the expected numbers change only at verdicts, and it keeps the new path to one registered flag. A header that passes ends the hunted unit at once, with no verdict, no NAK and nothing written, drops the training monitor's body notes as a verdict does, and starts the new unit in the same cycle as a pass in ``SEEK`` would, marked as hunted. The watch sees an H0 at any payload word of the hunted unit, with its H1 on the next payload word or on the CRC word. A hunted unit that is being written or taken is left alone and runs to its declared length. It is either the expected frame itself or a false one whose number matched by chance (one false header in 4,096).

A hunted unit whose frame CRC fails ended at no known boundary, so the parser hunts again from its CRC word unless the verdict is good. The next header must then be legal and is watched in the same way, and a header check that fails there belongs to the same hunt, so it is not counted in ``FRAMES_BAD`` and asks for no replay.

A bulk frame is written to the receive buffer only if its number is the expected one, no bad frame still occupies the buffer, its payload fits and a frame record is free. The payload goes in as 64-bit beats, cut-through. The last beat waits for the frame CRC and carries the verdict, so the core never sees a verdict before the frame's last beat. The CRC word is compared in the CHECK cycle and the result registered, and every decision that follows from it (the verdict beat, the record, the expected number, NAKs, H1) is taken in the cycle after. The parser is then in SEEK with no candidate loaded, so the next unit can't start before those updates are visible.

Every written frame gets a record of its end beat, its credit cost and its verdict. A record is retired when the core side has read past its end, and only a good frame's units are added to the drained count. The credit limit sent in H1 is that count plus 87. The retire test is pipelined over three stages, so a retire is followed by three idle cycles. A frame takes at least four cycles on the link, so retires keep up with frames. The records are kept in a block RAM, addressed in a retire cycle with the next record's place so that the new head arrives without a lost cycle, and its output is registered once more before the test. A record written into an empty list is read a cycle after its write, to avoid a read and a write of one address in the same cycle, so its retire waits four cycles instead of three.

The buffer room test is registered from the FIFO count and taken for each candidate as it is loaded, so it can miss up to three beats of the frame before. It therefore keeps three beats in hand. No frame is written while a bad one is held, so whenever a frame is admitted the buffer holds only good frames within the advertised 87 units (696 beats), and the margin never refuses a frame that the credit admits.

A priority payload is written into its FIFO as it arrives and published only at a good verdict, or discarded.

A frame cut by loss of lock gets a final beat with a bad verdict, so the core side always sees a verdict for what it has been given.

Units received while the transmitter is not ``ACTIVE`` are discarded whole, H1 included, and are replayed by the peer after a NAK, its replay timer or its return to ``ACTIVE``. A unit with a good frame CRC still counts as proof that the peer is ``ACTIVE``. The receiver learns the transmitter's state through a two-flop synchronizer, so a unit that arrives in the first three rx cycles of ``ACTIVE`` is discarded too.

The snapshot's ``peer_active`` bit tells the transmitter that the peer takes units again: an ``IDLE`` outside a hunt or a unit with a good frame CRC has arrived since the transmitter entered ``ACTIVE``. The peer sends neither while it trains. The bit is cleared while the synchronized state is not ``ACTIVE`` and by a loss of lock. Training takes at least 32 cycles, far longer than the synchronizer and the snapshot handshake, so no snapshot taken before a retrain reaches the transmitter after its return to ``ACTIVE``.

The training monitor looks for an ``EYE``, a ``MARK`` and a status word in a row. Between units it acts on the status word at once. A ``NOLOCK`` retrains the transmitter, with ``LOCKED`` in its status slot, and the receiver keeps its alignment. A ``LOCKED`` counts towards the peer being ready.

Inside a unit body (``BODY`` and ``CHECK``) these words can be payload, so the monitor only notes a status word there and decides at the unit's verdict:

- If the unit passes its frame CRC, it is data. The note is dropped, and the payload changes neither the link state, the peer's ready state nor the boundary counts.
- If the unit fails its frame CRC, a noted ``NOLOCK`` retrains the transmitter in the verdict cycle, two ``LOCKED`` noted after the last ``NOLOCK`` count as the peer being ready, and a noted status word of either kind clears the boundary counts (see Word boundary).

A unit that the peer cuts with its training runs on to its declared length over the training words and whatever follows them, so it never passes its CRC. Its retrain is late by at most the rest of the unit, 646 words (5.2 us). A peer whose receiver needs this side's training goes on sending ``NOLOCK`` meanwhile, so the wait only lengthens the outage, within the bound of the verification note (Link outages).

While hunting, the receiver is inside a unit whose end it does not know. There the monitor takes a status word only after a whole sequence, 14 ``EYE`` and a ``MARK``, and an ``IDLE`` does not count towards the peer being ready. Payload that holds these 16 words in a row (64 bytes) and is hunted through after a header error still retrains the transmitter once, because nothing but the next header that passes shows where that unit ended. A loss of lock ends the hunt, because the peer trains before its next unit.

Word boundary
~~~~~~~~~~~~~

The receiver sends the aligner back to its scan only when the word boundary is lost. A header error, the hunt after it and a unit cut by the peer's training leave the boundary intact and cost only replays. Two counts tell these apart from a lost boundary:

- Hunted words are the words that are not fill words from the failed H0 that starts a hunt to the next unit with a good frame CRC, both in ``SEEK`` and in the units that the hunt finds. Outside a hunt the count holds only the words in ``SEEK`` since the last header that passed. At 3,072 the boundary is taken as lost (derived below).
- Failed starts are counted from the last unit with a good frame CRC. With an intact boundary the word after a fill word is a fill word or an H0, so any other word there, or an H0 whose check fails, is either a damaged unit or a lost boundary. While hunting, only a word after ``IDLE`` is tested, because ``IDLE`` is the only fill word sent between units in ``ACTIVE`` and the other fill values are common in payload. At 8 the boundary is taken as lost.

Both counts are also cleared by a loss of lock and by a training sequence that the training monitor takes (see Receiver), because a sequence is seen only with the correct boundary. A count that reaches its limit retrains the link and pulses ``rx_realign`` in the next cycle.

With an intact boundary and no second error, a hunt ends at the latest with the first frame of the peer's replay. At that frame's H0 the parser is either hunting in ``SEEK``, where a real header always passes, or inside a hunted unit, where the watch takes it. The longest hunt is the sum below, in words at the receiver, one per 8 ns cycle. Fill words among them are not counted, so the count stays within the sum. The peer's receive path and status handshake are taken as ours, and 16 words are allowed in each direction for both PHYs and the wire.

.. list-table:: Longest hunt with an intact boundary
   :header-rows: 1

   * - Step
     - Words
   * - failed H0 and H1, the NAK requested at H1
     - 2
   * - status handshake to the transmitter, behind a snapshot in flight
     - 12
   * - the transmitter's unit in progress, its H1 frozen before the request
     - 646
   * - ``CHOOSE``, with a settle or ACK apply cycle
     - 3
   * - the unit that carries the NAK, whose H1 the peer takes only at its good frame CRC
     - 646
   * - transmit pipeline, PHYs and wire
     - 19
   * - the peer's receive pipeline to its verdict, and its status handshake
     - 16
   * - the peer's unit in progress
     - 646
   * - the peer's replay start (settle and table wait)
     - 8
   * - the replay's first frame, to its CRC word
     - 646
   * - transmit pipeline, PHYs, wire and the two receive pre-stages
     - 21
   * - total
     - 2,665

The limit of 3,072 leaves 407 words (3.3 us) for a peer that answers a NAK more slowly than assumed. A priority frame of the replay, or any unit with a good frame CRC that the hunt finds before the replay, ends the hunt sooner.

The hunted words find a lost boundary under load. The transmitter puts a single ``IDLE`` between units, and rotated by a byte it is no longer a fill word, so no failed start is seen. The failed starts find it on a quiet link, where only link control units arrive and each adds a few hunted words. A rotation of one or three bytes leaves a run of ``IDLE`` words as it is, so these failed starts are counted while hunting too. In the ``realign`` case end 1 realigns 4.4 to 32.6 us after the stray byte (seeds 1 to 6). Under full load 3,072 hunted words take 24.6 us.

The rule has these limits:

- A second error within a hunt, such as a damaged first frame of the replay, makes it last until the next good unit, up to two units longer. It can then pass 3,072 hunted words and cost a scan.
- A hunted unit that is being written or taken is not watched. A false header in it that carries the expected number by chance can still cover the replay's first frame, which then waits for the NAK repeat (32.8 us).
- The watch does not see an H0 on the hunted unit's CRC word, because the candidate is dropped there for the verdict. A replay whose first H0 lands there loses that frame to the NAK repeat, and the hunt ends at the unit after it, so it can pass the limit.
- A payload hunted through after a header error adds a failed start at each word of the value of ``IDLE`` that is followed by a word other than a fill word or a header that passes. Eight of them cost a scan.
- Only rotations of one byte are simulated. By hand, on a link that carries only training sequences, a rotation of one or three bytes makes every word a hunted word, and one of two bytes leaves ``EYE`` and ``LOCKED`` as they are but gives a failed start in every sequence.

Transmitter
-----------

The transmitter stores each bulk frame whole in the replay buffer before it can be sent, with a table entry per frame (start beat, length, units through this frame). A frame is started only when the credit limit less its table units, read as a signed 8-bit number, is not negative. Between units the transmitter chooses, in order: retraining, a pending bulk or priority replay, the oldest unsent priority frame, the next bulk frame, and a link control unit when H1 has changed, a NAK is pending or 256 cycles have passed. H1 is frozen one cycle before H0 so that the header check covers what is sent.

The choice uses flags registered the cycle before. They are safe because at least three cycles separate two choices, and the transmitter waits one cycle after a replay start or an ACK update before it chooses again. The table entry of the next bulk frame is read through the block RAM's register and one more, and a frame is not chosen until two cycles after the next frame number, or the table, has changed.

The start beat of every held frame (with its wrap bit) is kept in a second block RAM table. It is read in the ACK check cycle at the new base, and the apply cycle loads the read value into ``base_pointer``. A write to the table in the check cycle can only be for the frame starting to load, and then the base is taken from the load pointer instead.

The payload memories (replay buffer and priority queue) are read two cycles ahead of the emitter, through the block RAM output register and one more fabric register, so that no logic follows a block RAM output. The frame CRC runs two stages behind the emitter: one stage forms each word's own CRC-32C term and the next folds it into the running value and puts the inverted CRC into the checksum slot. ``tx_word`` therefore trails the emitter state by three cycles.

Replays start on a NAK from the peer, when frames are outstanding and no ACK has advanced for 8,192 cycles, and once after every retrain, at the first snapshot in ``ACTIVE`` whose ``peer_active`` bit is set (see Receiver). Replaying at the return to ``ACTIVE`` itself is too early. In ``peer_retrain_cut`` seed 10 end 0 returned 4.1 us before end 1, whose receiver was inside a false unit of 825 words taken from the cut frame's tail, and the replay was lost again.

The ACK check waits while a replay is about to start. The check's jump test reads the send position registered the cycle before, so a replay taken in the check cycle left the base ahead of the send position after the apply. The frames behind the base then counted as first sends, the sent count fell behind the peer's ACKs, and every later ACK was out of range. With a replay at each return to ``ACTIVE`` this made end 0 of ``peer_retrain_cut`` seed 6 retrain 282,890 times. A NAK drew the same race, because it comes with an ACK. The testbench checks in every cycle that each channel's send position lies between its base and its highest sent frame plus one. Holding the choice for the check instead (commit 7b58a2c) worked as well but added about 89 LUT4 a port in yosys, against about 34 for the whole change with the check waiting. An ACK outside the sent range is a protocol error and retrains the link. A new snapshot from the receiver is checked one cycle after it arrives and applied in the cycle after the check. The check compares the ACK step with the sent range, both taken relative to the base and registered the cycle before.

The loader starts a frame from a start test registered from the head of the transmit FIFO. The head's length, its beat count and its credit cost are registered first, and the test is taken from them one cycle later, only if the head did not move in the cycle before. The head changes only while a frame loads or when a stray beat is dropped, and a start waits two cycles after a frame's last beat, so the test is never stale when used. The table entry and the unit count of a starting frame use the registered cost. The priority queue takes a new frame only if fewer than 32 are unacknowledged, and not in the cycle after one was queued, which keeps its window test exact.

Training follows the interface. A side goes to ``ACTIVE`` at the end of a training sequence after it has sent two ``LOCKED`` status words, this one included, and has seen the peer ready: two ``LOCKED`` status words, an ``IDLE`` outside a hunt, or a unit with a good frame CRC, received while aligned. In ``ACTIVE``, a ``NOLOCK`` taken by the training monitor (see Receiver) retrains, and ``LOCKED`` (the peer finishing its last sequence) is ignored. A lost word boundary (see Word boundary) also retrains the link, and ``rx_realign`` then sends the receive aligner (``port_rx_align``) back to its scan. Its lock falls, so the transmitter sends ``NOLOCK`` and the peer trains again until the word boundary is found. A ``NOLOCK`` from the peer retrains only the transmitter, so that two ends never send each other back to the scan.

CRC logic
---------

Both CRCs are linear, so every output bit is the parity of its inputs under a constant mask. ``link_pkg`` takes the masks from the bit-serial package functions at elaboration and writes each bit as a reduction XOR, which maps to a tree of three LUT levels for 32 inputs. The bit-serial form leaves long mux chains after synthesis (18 to 22 LUT levels in the first run). The testbench checks the parity form against the package functions on random words before every run.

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
     - gray-pointer FIFO, 512 x 34 (1 EBR)
     - priority payload words
   * - core
     - rx
     - gray pointers of the two FIFOs above
     - read positions (buffer room and credit return)
   * - rx
     - tx
     - request and acknowledge toggles, two-flop synchronizers
     - 65-bit snapshot: own ACKs, credit limit, NAK requests, the peer's ACKs, credit and NAKs, alignment and training events, and whether the peer takes units again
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
   * - tx
     - rx
     - two-flop synchronizer
     - link active (units received outside ``ACTIVE`` are discarded)

Each row is also a set of rows of the crossing table in the clock and reset plan, which ``make check-crossings`` holds against the synthesized netlist. yosys names some ``target_data`` flops of the status handshake after transmitter nets that they drive (``transmitter.ack_check_*``, ``transmitter.peer_bulk_next_*``), so routed reports show an rx to tx path into the transmitter. Each of these flops takes ``held_data`` alone, with no logic in between, which the check requires of every handshake data path.

The FIFO pointers that leave a write side step by one per cycle, including after a commit, so that only one gray bit changes at a time. The gray-to-binary decode on the far side is registered, so every count is one cycle older than the pointer, which is safe on both sides. A FIFO's ``write_ready`` is registered with one entry in hand. Both sides of every crossing are reset by the port's resets (``rst_core``, ``rst_rx``, ``rst_tx``). The supervisor must assert them with the core side first and release the core side last. The core side holds ``tx_bulk_ready`` and ``tx_prio_ready`` low in reset and for one cycle after it.

Core side boundary
------------------

``rst_core`` reaches the unit as logic (the adapter reset or the port reset), so it sets one flop, ``core_reset``, and only that flop resets the core side. ``core_reset`` asserts with ``rst_core`` and releases one core cycle after it, so the core side is still released last.

Every handshake signal that leaves the core side comes from a flop, and every ready that comes in reaches flops only:

- ``rx_bulk`` is delivered from two registers behind the receive buffer, a delivery register and a spare. The buffer's block RAM output goes only into these registers. The FIFO's read ready is the registered emptiness of the spare, so ``rx_bulk_ready`` and ``rx_verdict_ready`` never reach the buffer's fetch logic. The verdict flop is loaded when the ``eof`` beat leaves the delivery register, and no beat is loaded while it waits. A beat reaches the port streams one cycle later than before.
- ``rx_prio`` passes through a two-register buffer (``link_skid``) in the same way.
- ``tx_bulk`` and ``tx_prio`` enter two-register buffers, whose ready flops are low in reset and in the cycle after it, ahead of the transmit FIFOs.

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
   * - ``rx_realign``
     - 1
     - rx
     - to ``port_rx_phy``: a pulse when the word boundary is lost (see Word boundary)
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

``make test-link`` lints the unit and runs the testbench ``tests/link/link_tb.sv``: two ``link_port`` instances back to back, on transmit clocks 1,000 ppm apart, through channels that flip bits, lose words and insert ``IDLE`` words. Frame lengths and payloads follow from a hash of the sender, the frame index and the reset epoch, so each receiver checks every good frame's length and words against the next expected frame, and checks that every frame and every priority frame arrives and is acknowledged. Bulk lengths run from 1 to 643 words, with 2 % at 643. The testbench also flags any write into a full receive FIFO, any ACK outside the sent range, an acknowledgement before its priority frame was sent and more than 32 priority frames outstanding. Before traffic starts it checks the parity-form CRC functions against the bit-serial package functions. Each receiver's lock comes from a model of the aligner: on ``rx_realign`` it drops lock for a scan of 3,200 cycles, then takes the boundary again and locks after 48 fill words in a row with ``MARK`` every 16, so it locks again only while the peer trains. Each case runs with seeds 1 to 6, which takes about 20 s once the testbench is built.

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
   * - ``priority_window``
     - 200 priority frames of 8 words offered back to back while end 1 stops reading them for about 670 us, ten of end 0's replay timeouts, on a channel without errors. End 0 must reach and never pass 32 outstanding, and end 1 must send no priority NAK, because a receiver always has room for the 32 frames of a sender's window. The NAKs are counted in end 1's H1 words as they reach end 0. The case prints the count and end 1's fullest store, 502 to 509 of 512 words on seeds 1 to 6
   * - ``port_reset``
     - port reset in mid-traffic, once end 1's core side has taken part of a frame: ``rst_core`` asserted, then ``rst_rx`` and ``rst_tx``; these released, then ``rst_core``. Each end offers a new frame while still in reset, so it is offered in the first core cycle after the release, and the peer's frames are inbound as soon as the link is up
   * - ``realign``
     - a stray byte on end 0's transmit side in mid-traffic, so end 1 receives every later word rotated by a byte; end 1 must realign and send ``NOLOCK``, and every frame must still arrive once. The case prints when end 1 first realigns
   * - ``header_hunt``
     - 600 bulk frames each way, and one H0 bit flipped in each of three bulk frames of 33 to 56 words from end 0; end 0 must replay, neither end may send a training sequence, go back to its scan or send ``NOLOCK``, and every frame must still arrive once. The case prints the longest time from the failed header check to end 1's next good unit
   * - ``peer_retrain_cut``
     - three times, four training sequences with ``NOLOCK`` put into a frame of over 400 words from end 0 after its payload word 94, while end 0's receiver loses lock until its transmitter trains; end 1 must train with ``LOCKED`` and never go back to its scan or send ``NOLOCK``, and every frame must still arrive once and within the retrain limits. The link may be out of ``ACTIVE`` for 8.4 us after the cut (verification note, Link outages). A priority frame is timed from the cycle its first word is taken at the core side. It waits at most for the bulk frame in progress (646 words, 5.17 us), and a copy lost to the retrain is sent again ahead of bulk frames once the peer is seen ``ACTIVE`` again, so its limit is 8.4 + 5.17 = 13.57 us, taken as 13.7 us for the line, the receive pipeline and any priority frames replayed ahead of it. A bulk frame is timed from the cycle its header first leaves the emitter. Go-back-N sends it again behind every frame sent since the last acknowledgement that its transmitter took. That acknowledgement rode the H1 of the peer's last unit with a good frame CRC, at most two units (2 x 646 words, 10.34 us) before the cut, because the cut unit fails its CRC and its H1 is not used. The replay starts at most 8.4 us after the cut and is no slower than the first pass, so the limit is 8.4 + 10.34 + 5.17 = 23.91 us, taken as 24.0 us
   * - ``payload_training_words``
     - every fourth frame each way holds ``EYE``, ``MARK`` and ``NOLOCK`` in a row from payload word 3 (word 0 in a frame of under 8 words), and every fourth repeats them over its whole payload, with no line errors. The words are data, so neither end may send a training sequence or ``NOLOCK`` or go back to its scan, and every frame must arrive once
   * - ``payload_training_hunt``
     - four frames of 33 to 56 words from end 0 hold the same words, two once and two repeated, and each goes out once with H0 bit 25 flipped, so end 1 hunts through the words and then receives them again in the replay. They are not a training sequence, and at most two words after fill words fail as unit starts in each hunted frame, so the interface allows only the hunt and the replays. Neither end may train, send ``NOLOCK`` or go back to its scan, end 0 must replay, and every frame must arrive once. The case prints the longest hunt and end 1's highest hunted-word and failed-start counts
   * - ``hunt_false_length``
     - end 0's frame 147 has 514 words, and its payload words 300 and 301 pass the header check as a legal bulk header of 500 words numbered 247. Its first copy goes out with H0 bit 12 flipped, so end 1 hunts, finds the false header and follows its length from word 302 to word 804 of the copy, over the header of the resend. The case fails unless the resend's H0 falls in that span. End 1 offers no bulk frame from 40 frames before frame 147 until it arrives, so its NAK leaves in a priority frame or link control unit of at most 11 words and reaches end 0 within the first copy. End 0 then finishes that copy (517 words), sends the priority frames ready at the boundary (at most the window of 32 frames of 11 words, 352 words) and resends from 147 (517 words). Frame 147 must therefore arrive within 1,386 words (11.09 us) of its first H0, taken as 11.3 us for the line and the receive pipeline, which only its first resend can meet: a second resend ends 1,551 words (12.4 us) after the first H0 at the earliest. Neither end may train or go back to its scan, and the retrain limits hold for the other frames. The case prints the copies sent, the bulk NAKs from end 1 and where the resend fell
   * - ``realign_under_load``
     - a stray byte on end 0's transmit side while end 0 sends frames of 512 words back to back and end 1 offers no bulk frame. Words 299 and 300 of each of end 0's frames are set so that, seen a byte late, words 300 and 301 pass as a legal bulk header of 500 words, so every copy of a frame brings the same false unit. End 1 must realign exactly once and end 0 never, end 1 must send ``NOLOCK``, and every frame must arrive. The realign must come within 42.5 us of the stray byte. That bound adds the frame in progress (518 words), the frame that end 0 sends before end 1's NAK reaches it (518), the replay of the unacknowledged frames, at most three, which are the two that 87 units of credit admit at 33 units a frame past what end 1 has drained and one that end 1 took but had not yet acknowledged (1,554), a false unit that runs on past the replay (646), and eight failed starts on the quiet link behind it, one at each link control unit 256 cycles apart (2,048). That is 5,284 words, or 42.3 us, taken as 42.5 us for the line and the receive pipeline. A bulk frame must arrive within 90 us of its first send: the frame in progress at the stray byte (518 words), the detection (5,284), the aligner's scan (3,200 cycles), the unit that end 0 finishes before it trains (518), eight training sequences (128) and the replay up to the frame (1,554) give 11,202 words, or 89.6 us. A priority frame replaces the replay with the 32 priority frames that go first (352 words), which gives 80.0 us, taken as 80.5 us
   * - ``plant_data_error``
     - planted: one delivered word is altered after the frame check, and the run must fail
   * - ``priority_window`` on the planted receiver
     - planted: ``link_rx`` reports the priority ACK as each frame enters the store (``tests/cases/link/held_ack_plant.sed``), and the case must fail. It draws 22 priority NAKs on seed 1. A scratch copy with the ``link_rx`` part of 7abaa9e reverted draws 22 on each of seeds 1 to 6

In ``port_reset`` both ends are reset together, as the interface requires both sides to restart from sequence 0. The case checks that no handshake signal is active in reset, that the offered frame is not taken in the first cycle and is numbered 0, that the frame cut by the reset gets no verdict (the scoreboard flags a verdict without a frame), and that every frame delivered afterwards belongs to the new epoch, so no word from before the reset crosses. It also requires that a frame was cut and that both ends deliver frames after the reset.

The training sequences and ``NOLOCK`` words that an end sends are counted only from its emitter's ``TRAINING`` state, because a payload can hold the same values. The counts of ``realign``, ``header_hunt`` and ``peer_retrain_cut`` are the same as with the plain word match on seeds 1 to 3.

At 245645a both payload cases fail on seeds 1 to 3, and every frame still arrives once. In ``payload_training_words`` the ends send 1,254 to 3,572 training sequences each, all with ``LOCKED``. In ``payload_training_hunt`` end 1 sends 17 on each seed, for the hunted frames and their replays. End 1's failed starts reach only 1 there, because the three words clear both boundary counts as they do at the end of a training sequence. With the training watch in a scratch copy of ``link_rx`` asking for four ``EYE`` in a row before ``MARK``, every case passes on seeds 1 to 3, and the failed starts reach 2.

The retrain limits are also applied in ``priority_replay``, ``port_reset``, ``header_hunt``, ``hunt_false_length`` and both payload cases, where no receiver scans and no consumer stops. They do not hold in ``random``, ``bad_frame_held``, ``credit_replay``, ``priority_window`` and ``realign``, where a stalled consumer, a replay timer or a 25.6 us scan delays frames by design. Note that the bulk limit counts the replay of frames ahead, so 8.4 us plus one frame time bounds only the priority channel.

Until commit 8a0d3e6 ``make test-link`` ran ``peer_retrain_cut`` with a switch that reported each late frame as a listed miss. At 01ed22a the case fails on seeds 1 to 6. The receiver retrains its transmitter only at the cut frame's failed frame CRC, up to 646 words after the cut, and the frames sent meanwhile reach a peer that is training and drops them without a NAK. They are sent again only after the 65.5 us replay timer, or a NAK drawn by a later frame.

.. list-table:: ``peer_retrain_cut`` at 01ed22a
   :header-rows: 1

   * - Seed
     - Priority, most (us)
     - Bulk from end 0, most (us)
     - Bulk from end 1, most (us)
     - Frames over a limit
   * - 1
     - 7.2
     - 14.1
     - 76.1
     - 11
   * - 2
     - 194.0
     - 49.6
     - 18.0
     - 17
   * - 3
     - 6.1
     - 41.0
     - 82.6
     - 12
   * - 4
     - 14.1
     - 15.5
     - 17.6
     - 2
   * - 5
     - 5.6
     - 43.7
     - 208.0
     - 12
   * - 6
     - 138.2
     - 42.0
     - 20.7
     - 15

With the replay after a retrain (see Transmitter) the case meets both limits on seeds 1 to 12 and is held to them. Its worst figures over those seeds are 13.01 us for a priority frame (seed 10) and 20.77 us for a bulk frame (seed 3).

.. list-table:: ``peer_retrain_cut`` at 0a32eca
   :header-rows: 1

   * - Seed
     - Priority, most (us)
     - Bulk from end 0, most (us)
     - Bulk from end 1, most (us)
   * - 1
     - 6.6
     - 19.0
     - 20.5
   * - 2
     - 7.7
     - 16.8
     - 13.3
   * - 3
     - 7.0
     - 20.5
     - 20.8
   * - 4
     - 7.4
     - 15.4
     - 14.8
   * - 5
     - 5.6
     - 14.1
     - 15.6
   * - 6
     - 8.4
     - 16.0
     - 14.7
   * - 7
     - 8.1
     - 15.0
     - 15.6
   * - 8
     - 7.8
     - 17.9
     - 15.6
   * - 9
     - 10.1
     - 17.6
     - 16.0
   * - 10
     - 13.0
     - 18.6
     - 18.7
   * - 11
     - 5.4
     - 16.5
     - 14.7
   * - 12
     - 11.2
     - 13.7
     - 17.1

The priority figure of seed 10 is 0.69 us under its limit. Its end 1 returned to ``ACTIVE`` 4.1 us after end 0, because its receiver had taken a false header of 825 words from the cut frame's tail and saw end 0's ``LOCKED`` only inside that body. Outside a hunt the receiver takes any length that passes the header check, so such a false unit can be longer than the longest legal unit.

``header_hunt`` offered 400 frames until commit 172f870, and seed 6 then ran out of frames of 33 to 56 words before its third flip, at 988d6d8 too. It offers 600 now.

``hunt_false_length`` and ``realign_under_load`` fail on seeds 1 to 6 at commit 1e00f6b, because a unit found by a hunt that fails its frame CRC asks for both replays again. In ``hunt_false_length`` every NAK brings another copy of frame 147, whose hunt meets the same false header, and that header's length covers the next copy. On seeds 1, 3 and 5 end 0 sends 1,172 to 1,181 copies and the frame never arrives. On seeds 2, 4 and 6 it arrives after 126 to 176 copies, 526 to 735 us after its first send, once the case lets end 1 send bulk frames again. In ``realign_under_load`` the resends keep the link busy, so no failed start is counted, and the hunted words restart at every false header. End 1 never realigns, it sends 1,583 to 1,601 bulk NAKs, and 19 of end 0's 150 frames arrive. With the header watch in hunted units and the hunt counted to a good frame CRC both pass on seeds 1 to 6. Frame 147 arrives from its first resend, 8.49 to 8.51 us after its first send against 11.3 us, and end 1 realigns 31.8 to 35.1 us after the stray byte against 42.5 us.

``make test-link`` runs every case and the plant before it reports the cases that failed.

Not covered yet: a reset of one end alone, a peer that violates credits, zero-length frames, the NAK repeat timer in isolation, a check that units received outside ``ACTIVE`` are discarded (this happens at start-up but is not asserted), word boundaries rotated by two or three bytes, and a peer whose new units follow its training straight after a cut. The order in which the two ends return to ``ACTIVE`` after a retrain is only what the cases happen to give. ``link_tx`` never cuts its own frame, so in ``peer_retrain_cut`` the rest of the cut frame follows the inserted training, and the receiver meets the same body run over training words and the same hunt behind it.

Timing and size
---------------

``make time-link SEED=n`` synthesizes ``link_port`` alone and places and routes it out of context at 167 MHz on every clock (``--placer static``, seed ``n``, 1 by default), and ``tests/link/check_timing.py`` checks rx and tx against 167 MHz and the core side against 120 MHz. The link clocks need 125 MHz, and the third in hand is for the full device, which takes part of it back.

.. list-table:: Runs (post-route fmax, MHz)
   :header-rows: 1

   * - Run
     - Change
     - rx
     - tx
     - core
   * - first
     - as first written
     - 75.4
     - 58.0
     - 123.5
   * - 1
     - CRCs in parity form, word pre-stages and registered header check, verdict a cycle after CHECK, payload memories read through two registers, CRC-32C two stages behind the emitter, registered choice flags, ACK check and apply in two cycles, registered gray decode and FIFO ready
     - 116.8
     - 124.9
     - 166.0
   * - 2
     - record retire test in three stages, room tests taken at candidate load, candidate CRC advanced at load, loader start test registered, ACK check from the registered span and send position, gray decode as a parity tree
     - 148.5
     - 183.0
     - 177.8
   * - 3
     - record list forced into LUT RAM
     - 172.7
     - 158.8
     - 169.9
   * - 4
     - ACK step registered, check a cycle after the snapshot
     - 174.1
     - 175.7
     - 171.8
   * - 5
     - record list and frame start table moved to block RAM, record end beat taken from a register instead of an adder
     - 181.9
     - 184.2
     - 178.3

In the first run both link clocks were led by the CRCs. The tx path ran from the replay buffer's block RAM output (4.3 ns clock-to-out) through the payload select into the CRC-32C update, 22 LUT levels in all. The rx path ran from the candidate registers through the CRC-8 header check into the unit decode, 18 levels. The bit-serial CRC functions synthesize as mux chains, so we write both CRCs as parity trees, register every block RAM output before any logic, and move the frame CRC of the transmitter out of the emitter into its own two stages. Run 1 also registered every decision that had followed a carry chain in the same cycle.

Each later run fixed what the reports then showed. In run 1 the rx path was the record retire test (LUT RAM read, subtract, compare, 8.6 ns), the tx path the loader start (FIFO head, length adder, free-space compare, RAM write enables, 8.0 ns) and the core path the serial gray decode of the receive buffer's write pointer (nine LUT levels). Run 2 pipelined these and the paths of the same shape next to them. Its rx path ran from the record list, which yosys had put into a block RAM once its read was registered, into the credit adder (6.7 ns). Run 3 kept the list in LUT RAM. Its tx path was the ACK check, a subtract into a compare (6.3 ns), which run 4 splits over two registers.

In run 4 the worst paths are the record write data in rx (5.7 ns, a beat-pointer add into the LUT RAM), the replay start address in tx (5.7 ns, a LUT RAM read into ``base_pointer``) and, on the core side, the receive buffer's block RAM output into the verdict logic (5.8 ns against 8.3 ns). Hold is not reported by this out-of-context run, and only the default seed was run.

Run 5 frees logic cells for the full device. The two tables that had been in LUT RAM (the record list, 128 x 19, and the frame start table, 256 x 11) each take a block RAM. A first try of run 5 kept the record end beat as ``beat_pointer`` plus one, and its rx path, that adder into the block RAM data input, missed at 164.6 MHz. The end beat now comes from a register that runs one beat ahead of ``beat_pointer``.

.. list-table:: Size
   :header-rows: 1

   * - Resource
     - First run
     - Run 4
     - Run 5
   * - LUT4
     - 3,324
     - 2,716
     - 2,484
   * - carry cells (CCU2C)
     - 423
     - 462
     - 466
   * - LUT RAM (TRELLIS_DPR16X4)
     - 150
     - 119
     - 31
   * - flip-flops
     - 1,642
     - 2,422
     - 2,434
   * - logic cells after packing (TRELLIS_COMB)
     - 
     - 4,744
     - 3,996
   * - EBR
     - 10
     - 11
     - 13

The EBRs are the receive buffer (4), the replay buffer (4), the frame table (1), the frame start table (1), the record list (1), the priority receive FIFO (1) and the priority transmit queue of 32 frames (1), against the estimate of 8 per port. Three over the estimate are the frame table and the two priority stores, which the 32-frame priority window needs. The start table and the record list take two more, because the device is short of logic cells rather than block RAM. The LUT4 count is now near the estimate of 2,600, but the carry cells and LUT RAM come on top of it.

Paths of the first full-size run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first full-size run of the adapter two link paths missed that had met here, because the full device is congested and the paths ran through other units:

- tx, 120 to 133 MHz against 125: the bulk transmit FIFO's head (``bulk_transmit.read_data``) through the frame cost and length adders and the free-space compare into the loader start and the table write, 13 levels. The head's length, beats and cost are now registered first (see Transmitter), so the start test and the table write each start at a register.
- core, 15.07 ns: the receive buffer's block RAM output (``receive_buffer.memory``) through ``rx_bulk_eof``, the port streams' ready logic and back through ``rx_bulk_ready`` into the buffer's fetch logic. The delivery registers (see Core side boundary) end this path at the unit's boundary in both directions.
- core, seed 2: the port reset through the top level's ``rst_core | port_rst`` into the link and on into other units' ready logic. The link now uses its own ``core_reset`` flop.

We also set ``no_rw_check`` on the replay buffer, the frame table and the priority queue. None of them is read at an address in the cycle it is written, and without the attribute yosys adds read-first logic for each.

The figures below are for base commit 0c6d0d1, before and with the changes described here, after packing (nextpnr report), seeds 1 and 2.

.. list-table:: Run 6, out of context, grade 8
   :header-rows: 1

   * - 
     - Before, seed 1
     - Before, seed 2
     - After, seed 1
     - After, seed 2
   * - rx (MHz)
     - 188.0
     - 181.2
     - 203.7
     - 192.9
   * - tx (MHz)
     - 183.4
     - 180.2
     - 181.3
     - 185.9
   * - core (MHz)
     - 181.9
     - 178.2
     - 179.6
     - 178.5
   * - logic cells (TRELLIS_COMB)
     - 3,996
     - 
     - 4,125
     - 
   * - flip-flops (TRELLIS_FF)
     - 2,434
     - 
     - 2,636
     - 
   * - LUT RAM (TRELLIS_RAMW)
     - 31
     - 
     - 31
     - 
   * - EBR (DP16KD)
     - 13
     - 
     - 13
     - 

The four two-register buffers cost about 200 logic cells and 470 flip-flops, and ``no_rw_check`` gives back about 70 logic cells and 270 flip-flops. These out-of-context figures do not show the full-device paths, which are in the full-size run records.

Word boundary rule
~~~~~~~~~~~~~~~~~~

The two boundary counts, the header legality flag and the training monitor in every parser state (see Receiver) were timed at release 1.2 (commit 8e93245) against the link of release 1.1, seeds 1 and 2, with the nextpnr report after packing.

.. list-table:: Run 7, out of context, grade 8
   :header-rows: 1

   * - 
     - Release 1.1, seed 1
     - Release 1.1, seed 2
     - Release 1.2, seed 1
     - Release 1.2, seed 2
   * - rx (MHz)
     - 189.6
     - 200.5
     - 187.7
     - 200.9
   * - tx (MHz)
     - 187.8
     - 186.3
     - 177.3
     - 186.4
   * - core (MHz)
     - 183.4
     - 183.2
     - 183.0
     - 180.9
   * - logic cells (TRELLIS_COMB)
     - 4,133
     - 
     - 4,124
     - 
   * - flip-flops (TRELLIS_FF)
     - 2,637
     - 
     - 2,650
     - 

The worst rx path after the change runs from the registered lock (``locked_2``) through the header pass into the NAK request, five LUT levels. The transmitter and the core side are unchanged, so their spread is placement alone.

Training monitor in bodies and hunts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The monitor's rules for unit bodies and hunts (see Receiver) were timed at commit e9b7bd9 against release 1.2 (commit 8e93245), seeds 1 and 2, with the nextpnr report after packing.

.. list-table:: Run 8, out of context, grade 8
   :header-rows: 1

   * - 
     - Release 1.2, seed 1
     - Release 1.2, seed 2
     - e9b7bd9, seed 1
     - e9b7bd9, seed 2
   * - rx (MHz)
     - 187.7
     - 200.9
     - 198.8
     - 195.2
   * - tx (MHz)
     - 177.3
     - 186.4
     - 187.1
     - 185.5
   * - core (MHz)
     - 183.0
     - 180.9
     - 183.4
     - 181.5
   * - logic cells (TRELLIS_COMB)
     - 4,124
     - 
     - 4,137
     - 
   * - flip-flops (TRELLIS_FF)
     - 2,650
     - 
     - 2,656
     - 

The change adds six flip-flops and 13 logic cells a port. The mapping of this logic varies more than that. A first form that stopped the EYE count at 14 and compared it for equality packed into 4,217 cells, and on seed 1 its tx clock missed at 166.2 MHz on the loader start path, which the change does not touch. The count now stops at 15 and a whole sequence is any count of 14 or more, a test of three bits. The worst rx paths are the receive buffer's write pointer (seed 1) and a routing-led path of five LUT levels into the status crossing (seed 2).

Replay after a retrain
~~~~~~~~~~~~~~~~~~~~~~

The replay after a retrain with its ``peer_active`` bit, the ACK check's wait for a replay and the second NAK of a hunted unit, which the header watch in hunted units has since replaced (see Receiver and Transmitter), were timed at commit 0a32eca against base 988d6d8, whose link RTL is that of e9b7bd9, with the nextpnr report after packing. The base was run again for seed 1 and gave the figures of run 8.

.. list-table:: Run 9, out of context, grade 8
   :header-rows: 1

   * - 
     - Base, seed 1
     - Base, seed 2
     - 0a32eca, seed 1
     - 0a32eca, seed 2
   * - rx (MHz)
     - 198.8
     - 195.2
     - 167.4
     - 188.9
   * - tx (MHz)
     - 187.1
     - 185.5
     - 183.0
     - 180.3
   * - core (MHz)
     - 183.4
     - 181.5
     - 180.4
     - 176.6
   * - logic cells (TRELLIS_COMB)
     - 4,137
     - 
     - 4,171
     - 
   * - flip-flops (TRELLIS_FF)
     - 2,656
     - 
     - 2,661
     - 

The change adds five flip-flops and 34 logic cells a port, and yosys maps the port into 2,631 LUT4 against 2,597. Every clock keeps its target, but rx on seed 1 only just, at 167.4 MHz against 167. Its worst path there has five LUT levels and 4.68 ns of routing in 5.97 ns, into the enable of the priority FIFO's write data, and the same RTL gave rx 179.8 MHz on seed 1 with the earlier form of the ACK wait, which changed the transmitter only. On seed 2 rx has 13 % in hand. The core side's worst path is still the receive buffer's block RAM output into the delivery register. Seed 2 of the base was not run again.

Header watch in hunted units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The header watch in hunted units, the hunt that goes on after a hunted unit fails, and the hunted-word count up to a good frame CRC (see Receiver and Word boundary) were timed at commit 46ebbc0 against base eee0a3d, whose link RTL is that of 7abaa9e, seeds 1 and 2, with the nextpnr report after packing.

.. list-table:: Run 10, out of context, grade 8
   :header-rows: 1

   * - 
     - Base, seed 1
     - Base, seed 2
     - 46ebbc0, seed 1
     - 46ebbc0, seed 2
   * - rx (MHz)
     - 193.3
     - 183.4
     - 192.3
     - 187.5
   * - tx (MHz)
     - 185.1
     - 179.6
     - 185.2
     - 186.9
   * - core (MHz)
     - 176.3
     - 177.6
     - 181.6
     - 180.8
   * - logic cells (TRELLIS_COMB)
     - 4,163
     - 
     - 4,186
     - 
   * - flip-flops (TRELLIS_FF)
     - 2,669
     - 
     - 2,671
     - 

The change adds 23 logic cells and two flip-flops a port, and yosys maps the port into 2,630 LUT4 against 2,609. A first form tested the two boundary limits by equality on the counts. Its rx clock reached 182.4 and 169.9 MHz on seeds 1 and 2, with the 12-bit compare of the hunted words, the clear of both counts and the count enable in one path of five LUT levels on seed 2. Both counts are cleared as they reach their limits, so the tests now take the top bits (bits 11 and 10 of the hunted words, bit 3 of the failed starts). The worst rx paths are then the verdict's record and last beat data, from ``words_left`` on seed 1 (five LUT levels) and from the ``link_active`` synchronizer on seed 2 (four), each with about 4 ns of routing. The transmitter and the core side are unchanged, so their spread is placement alone.
