Interface specification
=======================

This note defines everything that can be seen at the adapter's pins and registers: the two front-end links, the transport payloads they carry, the back-end bus in each direction, the register map and the SRAM layout. A testbench or a peer chip can be written from it alone. Sizes and rates are derived in the specification; the pins are listed in the pin plan.

Byte order is little-endian throughout. In a 32-bit word, bits [7:0] are byte 0, which is sent first and has the lowest stream offset. In a 64-bit back-end beat, bits [7:0] are byte 0 and bits [63:56] byte 7.

Link
----

Physical layer
~~~~~~~~~~~~~~

Each port has a link in each direction: eight LVDS data pairs and one forwarded clock pair. The clock runs at 250 MHz and data at 500 Mb/s per pair (DDR). The transmitter centers the clock in the data eye. Each UI carries one byte across the eight pairs: pair ``i`` carries bit ``i`` of the byte. Four UIs make one 32-bit link word, so the link logic moves one word per 125 MHz cycle, and byte 0 of the word is the first UI.

The receiver trains a delay per pair to center it on the data eye and aligns the pairs and the word boundary on the training sequence. We assume a static pair-to-pair skew of at most 1.5 UI at the receiver pins (board and peer together).

Training
~~~~~~~~

.. list-table:: Fill words
   :header-rows: 1

   * - Name
     - Value
     - Seen on each pair
     - Use
   * - ``EYE``
     - ``0x00FF00FF``
     - 1, 0, 1, 0
     - delay training
   * - ``MARK``
     - ``0x000000FF``
     - 1, 0, 0, 0
     - word and pair alignment
   * - ``NOLOCK``
     - ``0x00FF00FF``
     - 1, 0, 1, 0
     - status slot: my receiver is not aligned
   * - ``LOCKED``
     - ``0x0F0F0F0F``
     - 1, 1, 1, 1 on pairs 0 to 3, 0, 0, 0, 0 on pairs 4 to 7
     - status slot: my receiver is aligned
   * - ``IDLE``
     - ``0x1C1C1C1C``
     - 0, 0, 1, 1 (pairs 2 to 4 high)
     - no unit to send

A training sequence is 16 words: 14 ``EYE``, one ``MARK`` and one status word (``NOLOCK`` or ``LOCKED``). The receiver takes the word boundary from the position of ``MARK`` on each pair and aligns the pairs so that ``MARK`` is seen on all eight in the same word.

Every link direction runs this state machine:

.. list-table:: Link states
   :header-rows: 1

   * - State
     - Sends
     - Leaves when
   * - ``DOWN``
     - training sequences with ``NOLOCK``
     - its clock is present and its reset is released, to ``TRAIN``
   * - ``TRAIN``
     - training sequences, status ``LOCKED`` once its own receiver is aligned
     - its own receiver is aligned, it has sent at least two whole sequences with ``LOCKED``, and it has received two ``LOCKED`` status words, an ``IDLE``, or a unit whose frame CRC is good: it finishes the current sequence and enters ``ACTIVE``
   * - ``ACTIVE``
     - units and ``IDLE``
     - a training sequence with status ``NOLOCK`` is received, or its receiver finds the word boundary lost (see Units), or its port is reset: back to ``TRAIN`` (or ``DOWN``)

A side in ``ACTIVE`` goes on receiving its peer's last training sequences with ``LOCKED`` while the peer finishes its training, and ignores them. An ``IDLE`` or a unit received in ``TRAIN`` shows that the peer is already ``ACTIVE``, and so that it has seen this side's ``LOCKED``. Units received in ``TRAIN`` are discarded without a NAK and replayed later (see Bulk channel). A side whose receiver loses alignment returns to ``TRAIN`` and sends ``NOLOCK``, which brings its peer back too. It may do so in the middle of a unit, and its peer then takes the cut unit as a bad frame. Sequence numbers, credits and the retransmit buffers survive a retrain. They are cleared only by a port reset, after which both sides start again from sequence 0 (see Resets and clock loss).

Units
~~~~~

Outside a unit the receiver sees fill words. A unit starts with a word whose bits [31:30] are not ``00``. Fill words never have those bits set, so a unit start is always recognized.

.. list-table:: Unit header, word H0
   :header-rows: 1

   * - Bits
     - Field
   * - [31:30]
     - unit type: ``01`` bulk frame, ``10`` priority frame, ``11`` link control
   * - [29:20]
     - payload length in words, 0 to 1,023 (0 for link control)
   * - [19:12]
     - header check: CRC-8 (polynomial 0x07, initial value 0, no reflection) over bytes 0 to 7 of H0 and H1, with this field taken as zero, in transmission order
   * - [11:0]
     - sequence number: 12 bits on the bulk channel, 8 bits in [7:0] on the priority channel with [11:8] zero, zero for link control

.. list-table:: Unit header, word H1 (acknowledgements and credits for the opposite direction)
   :header-rows: 1

   * - Bits
     - Field
   * - [31:20]
     - bulk ACK: the sequence number of the last bulk frame received good and in order (0xFFF before the first)
   * - [19:12]
     - priority ACK: the same for the priority channel (0xFF before the first)
   * - [11:4]
     - bulk credit limit, in 64-byte units, modulo 256
   * - [3]
     - bulk NAK: replay the bulk channel from bulk ACK + 1
   * - [2]
     - priority NAK: replay the priority channel from priority ACK + 1
   * - [1:0]
     - reserved, sent as zero

A frame is H0, H1, the payload words and a frame CRC word. A link control unit is H0, H1 and the frame CRC word, three words in all. The frame CRC is CRC-32C (the same function as the block CRC, see Transport) over all bytes of the unit before it, stored little-endian.

A unit whose header check fails tells the receiver nothing it can trust, including its length. The receiver then hunts: it discards words until it finds a word with a unit type whose header check passes over it and the word after it, and whose length and number fields are allowed for its type, and takes that as the next unit start. A hunt lasts from the header check failure that starts it to the next unit whose frame CRC is good. A unit found by the hunt whose frame CRC fails ended at no known boundary, so the hunt goes on after it, and a header check that fails there belongs to the same hunt. A payload word can pass for a header, and the unit it starts then fails its frame CRC or is ended by the replay's first frame (see Bulk channel), so hunting ends in at most a few frames. At the header check failure that starts a hunt the receiver requests a replay of both channels by setting both NAK bits. A header that passes its check but whose frame CRC fails is a bad frame.

A header error, the hunt after it and a unit cut by the peer's return to ``TRAIN`` are not a loss of alignment. The receiver keeps its word boundary through them and sends no ``NOLOCK``, and the replays recover the lost frames. It takes the boundary as lost only when a hunt takes in more words than an intact boundary can give before the first frame of the peer's replay has passed its frame CRC, or when the words that follow fill words keep failing as unit starts, and then aligns again from the peer's training. A hunt's words are counted while the receiver searches and in the units that the hunt finds, fill words excepted. The adapter's limits are given in the link layer note (Receiver, Word boundary).

Channels
~~~~~~~~

The bulk channel carries command blocks and data frames. The priority channel carries transport responses toward the front end and abort requests toward the adapter. Link control units carry only H1 and are sent when acknowledgements or credits have changed and no frame is ready to carry them, and at least every 256 cycles while the link is active.

The transmitter serves the priority channel at every bulk frame boundary, during a replay too: between two bulk frames it sends every priority frame that is ready and allowed. A bulk frame is never interrupted.

Bulk channel: credits, ACK, NAK and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bulk channel uses go-back-N with 12-bit sequence numbers. Each side keeps every bulk frame that it has sent in its retransmit buffer until the frame is acknowledged.

- The receiver accepts a bulk frame when its header check passes, its sequence number is the expected one and its frame CRC is good. It then advances the expected number and reports the frame in its next bulk ACK.
- A frame with a good header and a sequence number in the 2,048 numbers behind the expected one is a duplicate from a replay. It is discarded without a NAK, because NAKing duplicates keeps both ends replaying.
- A frame with a good header and any other unexpected sequence number is discarded. If no NAK is outstanding, the receiver sends one.
- A frame with a bad frame CRC is discarded, and the receiver sends a NAK.
- A NAK stays outstanding until a frame with the expected sequence number arrives. While it is outstanding no further NAK is sent, except that a NAK is repeated after 4,096 cycles without progress.
- The transmitter, on a NAK, finishes the current bulk frame and resends every unacknowledged frame from bulk ACK + 1, in order. It does the same when frames are outstanding and no ACK has advanced for 8,192 cycles (65.5 us), which covers a lost NAK.
- A false unit found by a hunt must not swallow the replay's first frame. Inside a unit found by a hunt that the receiver does not take in (its number is not the expected one, or the frame finds no room), a header that passes its check, has length and number fields allowed for its type and carries the expected sequence number of its channel ends that unit at once. The unit gets no verdict and no NAK, and the header starts the next unit. A unit that the receiver takes in runs to its declared length, and units with other numbers inside a hunted unit are lost with it.
- After a retrain, a side resends every unacknowledged frame of both channels once it has received, in ``ACTIVE``, an ``IDLE`` outside a hunt or a unit whose frame CRC is good. Its peer discarded without a NAK whatever reached it before its own ``ACTIVE``, and the two sides need not reach ``ACTIVE`` together. A side may assume of the peer's acknowledgements only what the peer's H1 has shown, so the resend starts at bulk ACK + 1 and priority ACK + 1 of the last H1 taken. The receiver discards the frames it already holds as duplicates.
- H1 is taken only from a unit whose frame CRC is good. The NAK bits are sent in one unit each time a NAK is sent.
- ACKs are cumulative. An ACK for a frame not yet sent is a protocol error: the receiver of that ACK logs it and takes the port down for a retrain.

Credits count 64-byte units of the peer's receive buffer. A bulk frame of ``n`` payload words costs ``ceil((n + 3) / 16)`` units, header and CRC included. The receiver advertises a cumulative credit limit equal to the units of all accepted bulk frames that it has drained from its buffer, plus 87, modulo 256. The transmitter counts the units of every bulk frame up to the last acknowledged one, plus those sent since in the current pass. It starts a bulk frame, new or replayed, only if that count plus the frame's cost does not pass the limit (modulo 256, with the difference read as a signed 8-bit number). On a replay the transmitter drops the units of the unacknowledged frames from its count before it resends them, because the receiver did not keep them.

A bulk frame's payload is at most 643 words, the largest command block, so a bulk frame costs at most 41 units. The receive buffer holds 8 KB, which is 128 units. The 41 units not advertised hold one maximum frame that was written before it was found bad. The receiver writes no further bulk frame while such a frame still occupies its buffer, and treats one that arrives then as unexpected.

Priority channel
~~~~~~~~~~~~~~~~

The priority channel uses go-back-N with 8-bit sequence numbers and a window of 32 frames: a transmitter never has more than 32 unacknowledged priority frames. Payloads are at most 8 words. The receiver always has room for 32 priority frames, so the channel needs no credits. ACK, NAK, repeat and replay follow the bulk rules, with the same timers.

Frame verdicts and cut-through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The adapter passes an inbound bulk frame on before its frame CRC has arrived. Nothing that the frame causes is committed until its verdict: its staged writes, tracker updates and parser state are dropped if it is bad. Priority frames are received whole before they are used.

Transport
---------

Transport payloads are the payloads of link frames. The first payload word names the kind in bits [31:28].

.. list-table:: Payload kinds
   :header-rows: 1

   * - Kind
     - Channel
     - Direction
     - Payload
   * - 1
     - bulk
     - to the adapter
     - command block
   * - 2
     - bulk
     - both
     - data frame
   * - 3
     - priority
     - from the adapter
     - transport response
   * - 4
     - priority
     - to the adapter
     - abort request

Exchange tags are 11 bits, so each port has 2,048. The context index of an exchange is ``{port, tag}`` in 12 bits, port A being 0.

Data stream and block CRC
~~~~~~~~~~~~~~~~~~~~~~~~~

The data of an exchange is a stream of blocks. Each block is ``L`` bytes of data (64 to 65,536, a multiple of 4) followed by its 4-byte trailer, the CRC-32C of the block's data (reflected, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF, check value 0xE3069283 for the ASCII string "123456789"), stored little-endian. Relative offsets and byte counts count trailers. Every offset, length and byte count on the data path is a multiple of 4.

The front end sends trailers with write data and the adapter checks them. The adapter generates trailers for read data. Trailers are not written to the cache and not read from it.

Command block
~~~~~~~~~~~~~

A command block opens one exchange. It must fit in one bulk frame.

.. list-table:: Command block
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:28]
     - kind, 1
   * -
     - [27]
     - direction: 0 write (data to the adapter), 1 read
   * -
     - [26:17]
     - reserved
   * -
     - [16:11]
     - command count minus 1 (1 to 64 commands)
   * -
     - [10:0]
     - exchange tag
   * - 1
     - [31:0]
     - exchange byte count: all blocks' data and trailers
   * - 2
     - [7:0]
     - descriptor count minus 1 (1 to 256 descriptors)
   * -
     - [31:8]
     - reserved
   * - 3 ...
     -
     - one command entry per command, then one descriptor entry per descriptor

.. list-table:: Command entry, 2 words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [7:0]
     - command code, not interpreted by the adapter
   * -
     - [15:8]
     - descriptor count of this command minus 1
   * -
     - [31:16]
     - reserved
   * - 1
     - [31:0]
     - command byte count: its blocks' data and trailers

.. list-table:: Descriptor entry, 2 words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:0]
     - cache address bits [33:2]
   * -
     -
     -
   * - 1
     - [3:0]
     - cache address bits [37:34]
   * -
     - [17:4]
     - block length in 4-byte words, minus 1 (16 to 16,384 words, so 64 B to 64 KB)
   * -
     - [31:18]
     - reserved

The cache address is a 38-bit byte address, a multiple of 4, so the cache can be up to 256 GB. The blocks of a command are consecutive descriptors, and the commands take the descriptors in order.

The parser checks a command block before it opens the exchange. Each check that fails gives the exchange a response with status ``FORMAT``, except the first, for which no response is sent:

- the tag is already open on this port: the block is discarded and counted, and the open exchange goes on;
- the payload length matches 3 + 2 x commands + 2 x descriptors words;
- the commands' descriptor counts add up to the descriptor count;
- each block length is 64 to 65,536 bytes;
- each command's byte count equals its blocks' lengths plus 4 bytes per block (otherwise ``COUNT_MISMATCH``, naming that command);
- the command byte counts add up to the exchange byte count (otherwise ``COUNT_MISMATCH``, naming the last command).

A list longer than the limit of 256 descriptors, or one that the descriptor pool cannot hold, fails with ``RESOURCE``. Nothing waits for pool space. Both ports draw on one pool, and a command block being received holds its first chunk before its verdict, so a list can fail with ``RESOURCE`` while ``POOL_FREE``, read a moment before, showed one chunk more than it needs.

Data frame
~~~~~~~~~~

.. list-table:: Data frame
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:28]
     - kind, 2
   * -
     - [27]
     - last: this frame ends at the exchange byte count
   * -
     - [26:11]
     - reserved
   * -
     - [10:0]
     - exchange tag
   * - 1
     - [31:0]
     - relative offset in bytes, a multiple of 4
   * - 2
     - [11:0]
     - byte count, 4 to 2,048, a multiple of 4 (to the adapter); 4 to 1,024 (from the adapter)
   * -
     - [31:12]
     - reserved
   * - 3 ...
     -
     - data: byte count / 4 words

Inbound, the frames of an exchange may arrive in any order within a window of 16 bulk frames on the port, and up to 64 exchanges per port may have frames in flight at once. A frame may carry data of several blocks and their trailers, and may start or end anywhere in a block or trailer on a 4-byte boundary.

Outbound, the adapter sends each exchange's data in increasing offset order, in frames of at most 1,024 bytes, and interleaves up to 64 exchanges per port. After a block that leaves the frame's data on an odd number of 4-byte words, a block that does not continue it in the cache with the same command starts a new frame, so scattered blocks of an odd word count go out one block a frame.

The gap rule counts good data frames in the order in which they arrive on the port's link. Every data frame whose link verdict is good counts, whatever its tag, whether its exchange is a write, a read, failed or not open, and whether the adapter maps it, drops it or fails it. Command blocks, frames of other kinds and frames with a bad verdict do not count, and neither does the order in which the adapter takes frames internally. A good write frame that starts beyond the exchange's covered count is held until the count reaches it. If the count has not reached it after the 16 good data frames that follow it, the exchange ends with ``GAP``. A missing frame that arrives as the 16th good data frame after a held frame of its exchange is therefore in time, and one that arrives as the 17th is not.

Transport response
~~~~~~~~~~~~~~~~~~

Every exchange that was opened ends with exactly one transport response on its port's priority channel, unless its port was reset first (see Resets and clock loss).

.. list-table:: Transport response
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:28]
     - kind, 3
   * -
     - [27:24]
     - status
   * -
     - [23:18]
     - failing command index (0 when the status is ``GOOD``)
   * -
     - [17:11]
     - reserved
   * -
     - [10:0]
     - exchange tag
   * - 1
     - [31:0]
     - residual count in bytes: the exchange byte count minus the bytes that were transferred in order from offset 0
   * - 2
     - [11:0]
     - bulk sequence number of the exchange's last outbound data frame
   * -
     - [12]
     - that sequence number is valid (read exchanges that sent data)
   * -
     - [31:13]
     - reserved

A read exchange's response is queued on the priority channel after its last data frame has been queued on the bulk channel, and the priority channel can still overtake it during a bulk replay. The front end therefore holds a response whose bit [12] is set until it has accepted the bulk frame named in word 2, and only then completes the exchange and may reuse the tag. A read exchange that fails or is aborted after some of its data frames went out names the last of them in the same way, including a frame that was already moving on the bulk channel when the exchange ended, because that frame is still sent.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``GOOD``
     - every byte was moved and every block CRC matched
   * - 1
     - ``BLOCK_CRC``
     - a block's trailer did not match its data (write), or a read response had a parity error
   * - 2
     - ``GAP``
     - data is missing: a held frame of the exchange was not reached by its covered count within 16 further good data frames on its port (see Data frame), no frame of it passed its verdict within the exchange timeout, or (read) a cache read response did not arrive within the read timeout
   * - 3
     - ``OVERLAP``
     - a data frame repeated bytes already received
   * - 4
     - ``COUNT_MISMATCH``
     - byte counts disagree: in the command block, or a frame beyond the exchange byte count, or a last flag that does not end at the byte count, or data frames on a read exchange
   * - 5
     - ``DESCRIPTOR_ECC``
     - an uncorrectable error in a descriptor or context
   * - 6
     - ``RESOURCE``
     - the descriptor pool, the list limit or the tracker's open-block records were exhausted
   * - 7
     - ``FORMAT``
     - the command block is malformed
   * - 8
     - ``ABORTED``
     - an abort request ended the exchange
   * - 9
     - ``LINK_LOST``
     - status records only: the port was reset before the exchange had a response

The failing command index is the command of the block that failed, or for a gap found by the 16-frame rule, the command holding the lowest missing offset. A gap found by the exchange timeout names command 0, and so do ``RESOURCE`` and ``ABORTED``. ``OVERLAP`` names the command holding the failing frame's first byte. A read exchange is failed by the first of its data frames, in offset order, that holds a read request with a response error or a read timeout, once every read request of that frame has ended. Of these requests, the one with the lowest offset decides: a response error gives ``BLOCK_CRC``, a timeout gives ``GAP``, and the command named is that of the first block the request covers. Two requests of one frame that both time out therefore name the one with the lower offset, whichever the adapter times out first. A ``COUNT_MISMATCH`` found on a data frame names the command holding the frame's first byte, or the last command if the frame starts at or past the exchange byte count.

Abort request
~~~~~~~~~~~~~

Word 0 has kind 4 in [31:28] and the tag in [10:0]. If the tag is open and has no response queued, the exchange ends at once with status ``ABORTED``: its further frames are discarded and its outstanding reads are orphaned. Writes already released by a good frame verdict still reach the cache. An abort for a tag that is not open, or whose response is already queued, is counted in ``DROPPED`` and ignored. This includes an abort that arrives before its exchange opens (see Exchange life cycle), so a front end that has no response 4 us after an abort sends it again.

Exchange life cycle
~~~~~~~~~~~~~~~~~~~

An exchange is open from the check of its command block until its response is acknowledged on the priority channel. The block is checked after it leaves the receive buffer and the adapter's queue of blocks waiting to be opened, which can be well after its link ACK, because acknowledged frames wait in the buffer behind earlier ones. A data frame that arrives after a block of its own tag is taken only once that block has been checked, and data frames of other tags may be taken before it. The front end sees no sign of the open itself. A command block that fails its checks still opens its exchange, which ends at once with the failing status. A tag may be reused once the front end has accepted the response. The acknowledgement then travels in H1 of the same frame as a command block that reuses the tag, or of an earlier unit. The adapter holds such a command block until its verdict and while any acknowledgement it has received waits to be closed, and for 96 core cycles after the later of the two, and then checks the tag. An H1 is trusted only once its frame has checked, so an acknowledgement reaches the command unit a few cycles after the verdict of a block in the same frame. The 96 cycles are 1 us and a margin of 6 cycles for that lag, which was 1 to 4 cycles in the rate runs. An acknowledgement that reaches the receive pins no later than 1 us after the block's last byte therefore always frees the tag in time. Up to 31 earlier acknowledgements may be closed ahead of it, so the block can be held for about 5 us. If the tag is still open when the hold ends, the block is discarded and counted in ``DROPPED``.

A close waits for every data frame of the exchange that the adapter took before the close and has not yet judged. Each such frame is mapped and judged as a frame of the old exchange, and nothing of an exchange is mapped, written or counted after its close. A frame of the old exchange that is still arriving when the acknowledgement comes therefore holds a block that reuses the tag until the frame has been received and judged, and nothing of it reaches the new exchange.

The adapter ends an exchange with a response when:

- write: every byte up to the exchange byte count has arrived in good frames, every block has been judged good, and every write is in the ordered output staging;
- read: the last data frame has been queued for the link;
- it fails: at the first failure. Data frames that arrive for it later are discarded, and its outstanding reads are orphaned.

The exchange timeout ends an open exchange with ``GAP`` when no frame of it has arrived for the time in register ``EXCH_TIMEOUT``, however busy the port is. Each data frame of the exchange restarts it when the adapter accepts the frame, which is once the frame's writes are in the output staging. While ``beo_stop`` holds the staging full, the restart waits, so a short ``EXCH_TIMEOUT`` can end with ``GAP`` an exchange whose frames all arrived good (design review, row S26). It does not run for read exchanges whose data is being sent.

Back-end bus
------------

The back-end bus has one 64-bit source-synchronous bus in each direction at 133.33 MHz. The output bus (``beo_*``) carries the adapter's messages to the cache chip, and the input bus (``bei_*``) carries the cache chip's messages to the adapter.

.. list-table:: Back-end signals, per direction
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``clk``
     - 1
     - forwarded clock, data launched on its rising edge and centered for capture
   * - ``data``
     - 64
     - header or data beat
   * - ``parity``
     - 8
     - odd parity, bit ``i`` over ``data[8i+7:8i]``
   * - ``valid``
     - 1
     - the beat is valid
   * - ``header``
     - 1
     - the beat is a message's header beat
   * - ``stop``
     - 1
     - flow control from the receiving side, running against the data

A message is one header beat followed by its data beats. Valid may drop between beats of a message. Beats of two messages never interleave.

A receiver that sees a header beat while a message still lacks data beats discards the unfinished message. This happens only when the sender was reset in the middle of a message.

Flow control: the receiver asserts ``stop`` when it can take no more than 16 further beats. The sender sees ``stop`` within 8 of its clock cycles and sends no valid beat while it sees it. The receiver therefore keeps at least 16 beats of space behind ``stop``. The adapter asserts ``bei_stop`` only for register traffic, in reset and around a stop of ``bei_clk`` (see Resets and clock loss), because every read it issues has staging space reserved before it is sent.

.. list-table:: Message classes, header bits [63:61]
   :header-rows: 1

   * - Class
     - Name
     - Bus
     - Data beats
   * - 1
     - write
     - output
     - ``ceil(bytes / 8)``
   * - 2
     - read request
     - output
     - 0
   * - 3
     - read response
     - input
     - ``ceil(bytes / 8)``
   * - 4
     - register write
     - input
     - 0
   * - 5
     - register read
     - input
     - 0
   * - 6
     - register reply
     - output
     - 0
   * - 7
     - status record
     - output
     - 0

.. list-table:: Write and read request header
   :header-rows: 1

   * - Bits
     - Write
     - Read request
   * - [63:61]
     - 1
     - 2
   * - [60:49]
     - length in words, minus 1 (up to 16 KB)
     - [60:56] length in words minus 1 (1 to 32 words, up to 128 B); [55:49] tag bits [19:13]
   * - [48:36]
     - [48:37] context index, [36] reserved
     - tag bits [12:0]
   * - [35:0]
     - cache address bits [37:2]
     - cache address bits [37:2]

Data beats are packed from the first byte of the message: beat ``k`` holds bytes ``8k`` to ``8k + 7`` of the transfer, whatever the address alignment. Bytes past the end of the last beat are zero and ignored.

The read tag is 20 bits: context index [19:8], generation [7:5] and read entry [4:0]. The generation changes each time the context is opened. The entry names one of the port's 32 read entries. An entry is bound to one read request from the moment the request is placed in the output order until its response has arrived, or until it is freed after a read timeout (below), so at most 32 reads per port are outstanding. A read response carries the tag of its request, with the same length, in the same header layout (class 3). Responses may return in any order, but the beats of one response are contiguous. The adapter writes each response into staging space reserved for its request and sends the data of each exchange in offset order. A response whose context, generation or entry does not match a live entry is stale: it is counted in ``STALE_READS`` and discarded.

The cache chip answers every read request within 10 us of taking its header from the bus (assumed). The read timeout is derived from that figure. A read request whose response has not arrived after 45.5 to 57.2 us, counted from its placement in the output order and only over time in which the adapter sees ``beo_stop`` low, is timed out:

- its exchange ends with ``GAP``, and the read is counted in the port's ``READ_TIMEOUTS``;
- a response with its tag that arrives later is stale and frees the entry for another request. If none has arrived, the entry is freed 45.5 to 57.2 us of unstopped output bus after the timeout, or when ``bei_clk`` runs again if it is stopped then. A response must not come later than that, because the entry may then be in use by a read with the same tag, generation and entry.

A response whose tag bytes have a parity error can't be routed. It is counted in ``BAD_ACCESS`` and discarded, and its read then times out.

The output bus is strictly ordered: the cache chip must perform every write and read request in the order received, so a read never passes an earlier write. This lets a write exchange's response leave before its writes reach the cache.

.. list-table:: Register access headers
   :header-rows: 1

   * - Bits
     - Register write (class 4)
     - Register read (class 5)
     - Register reply (class 6)
   * - [63:61]
     - 4
     - 5
     - 6
   * - [60:48]
     - reserved
     - reserved
     - [48] address was not decoded
   * - [47:32]
     - register byte address
     - register byte address
     - register byte address
   * - [31:0]
     - value
     - reserved
     - value

Register writes and reads are performed in arrival order, and each read gets exactly one reply, in the same order. A register access whose header beat has a parity error is discarded and counted in ``BAD_ACCESS``, and a read so discarded gets no reply.

.. list-table:: Status record (class 7, one beat)
   :header-rows: 1

   * - Bits
     - Field
   * - [60:57]
     - status code
   * - [56:45]
     - context index
   * - [44:39]
     - failing command index
   * - [38]
     - the transport response was acknowledged by the front end
   * - [37]
     - direction: 0 write, 1 read
   * - [36:32]
     - reserved
   * - [31:0]
     - residual count, all ones for ``LINK_LOST`` (the covered count would need an SRAM read)

A status record is posted when an exchange closes, at the acknowledgement of its response (bit [38] set), for every exchange that ended with a status other than ``GOOD``, and for good ones too when ``CTRL.STATUS_ALL`` is set at that moment. On a port reset it is the only report of each exchange that was still open, with bit [38] clear (see Resets and clock loss).

Writes and read requests of both ports leave in one order: the order in which writes were released by their frames' good verdicts and read requests were placed. A read request is placed once its staging space is reserved at the input bus receiver. Status records and register replies are inserted at message boundaries ahead of them, status records in at most every second beat and register replies in at most one beat in 16, so 2,048 status records take at most 4,096 beats (31 us) while writes and reads keep at least half of the bus.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4. Reserved bits read as zero. A write to a read-only register or an undecoded address is ignored and counted. ``x`` is 0 for port A and 1 for port B, and per-port registers of port B are at the port A address plus 0x100.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x7A48_0001: design identifier and revision
   * - 0x0004
     - ``CTRL``
     - RW
     - [0] port A enable, [1] port B enable, [2] ``STATUS_ALL``, [3] clear counters (self-clearing); reset value 0x3
   * - 0x0008
     - ``EXCH_TIMEOUT``
     - RW
     - exchange timeout in microseconds, 16 to 1,048,575 (reset 1,000)
   * - 0x000C
     - ``POOL_FREE``
     - RO
     - free descriptor-pool chunks
   * - 0x0010
     - ``ECC_COUNT``
     - RO
     - [15:0] SRAM words read with a corrected error, [31:16] SRAM words read with an uncorrectable error; every read counts, so an item read again is counted again
   * - 0x0014
     - ``STALE_READS``
     - RO
     - stale read responses discarded
   * - 0x0018
     - ``BAD_ACCESS``
     - RO
     - writes to read-only or undecoded addresses; on the input bus, register access headers with a parity error, read response headers with a parity error in the tag bytes (4 to 7), each data beat with a parity error of a read response taken into staging, and headers of other classes. A parity error in bytes 0 to 3 of a read response header is not counted here and fails the read with ``BLOCK_CRC``
   * - 0x0020
     - ``LOG_STATUS``
     - RO
     - [4:0] error log entries held, [8] the log overflowed since last read
   * - 0x0024
     - ``LOG_POP``
     - RO
     - reading returns the oldest log entry's first word and removes the entry after ``LOG_DATA`` is read
   * - 0x0028
     - ``LOG_DATA``
     - RO
     - the entry's second word
   * - 0x002C
     - ``CLOCK_STATE``
     - RO
     - [0] back-end input clock present, [4] PLL C locked, [5] PLL L locked, [6] PLL R locked, [7] PLL B locked
   * - 0x0030
     - ``BEI_CLOCK_LOSSES``
     - RO
     - stops of the back-end input clock seen by its watchdog
   * - 0x0034
     - ``PLL_LOSSES``
     - RO
     - losses of lock, 8 bits each: [7:0] PLL C, [15:8] PLL L, [23:16] PLL R, [31:24] PLL B; kept through the adapter reset that a loss causes, cleared by the reset pin and ``CTRL[3]``
   * - 0x0100 + 0x100x
     - ``PORT_STATE``
     - RO
     - [1:0] link state (0 down, 1 train, 2 active), [2] receive clock present, [3] port in reset, [15:8] receive pairs aligned (one bit each)
   * - 0x0104 + 0x100x
     - ``FRAMES_GOOD``
     - RO
     - bulk frames received good
   * - 0x0108 + 0x100x
     - ``FRAMES_BAD``
     - RO
     - units received with a bad frame CRC, also those that arrive while an earlier bad frame still occupies the receive buffer, and each header check failure that starts a hunt (see Units). Header checks that fail later in the same hunt are not counted, nor is a unit found by a hunt that a header inside it ends
   * - 0x010C + 0x100x
     - ``REPLAYS``
     - RO
     - bulk replays started by this port's transmitter
   * - 0x0110 + 0x100x
     - ``EXCH_OPENED``
     - RO
     - exchanges opened
   * - 0x0114 + 0x100x
     - ``EXCH_FAILED``
     - RO
     - exchanges ended with a status other than ``GOOD``
   * - 0x0118 + 0x100x
     - ``CLOCK_LOSSES``
     - RO
     - resets of this port caused by its receive clock stopping
   * - 0x011C + 0x100x
     - ``DROPPED``
     - RO
     - command blocks for open tags, aborts for closed tags, frames for closed exchanges
   * - 0x0120 + 0x100x
     - ``READ_TIMEOUTS``
     - RO
     - read requests of this port whose response did not arrive within the read timeout

Counters are 32 bits, wrap, and clear on ``CTRL[3]``, except the 8-bit fields of ``PLL_LOSSES``, which also wrap. The other counters and ``CTRL`` return to their reset values in an adapter reset, whatever caused it. A counter read while it counts returns the value before or after that event. The error log keeps the 16 newest failures: word 0 is ``{status[31:28], context index [27:16], failing command [13:8]}`` and word 1 the time in microseconds since reset.

Register traffic during exchanges: a change of ``CTRL`` port enables takes effect at once, without waiting for a frame boundary in either direction, and disabling a port resets it as a clock loss would. An inbound frame in progress is discarded, and an outbound frame in progress is cut, so the front end sees it with a bad frame CRC. The port sends ``NOLOCK`` while it is disabled, as in a retrain. The front end tells the two apart by the first H1 after training: after a port reset it carries bulk ACK 0xFFF, priority ACK 0xFF and the credit limit 87, while after a retrain each ACK lies between the last one received before it and the last frame sent. The two look alike only when bulk frame 0xFFF or priority frame 0xFF was unacknowledged at the retrain. A change of ``EXCH_TIMEOUT`` applies from the next timeout check of each exchange. ``STATUS_ALL`` applies to exchanges that end after the write.

SRAM layout
-----------

The SRAM holds 1M words of 36 bits. Each 72-bit item (two consecutive words, the lower address first) holds 64 data bits and 8 check bits of a SEC-DED code (Hsiao, 72/64): word ``2k`` holds data [31:0] and check [3:0] in bits [35:32], word ``2k+1`` holds data [63:32] and check [7:4].

.. list-table:: SRAM regions
   :header-rows: 1

   * - Words
     - Region
     - Contents
   * - 0x00000 to 0x07FFF
     - contexts
     - 4,096 contexts of 8 words, context ``c`` at ``8c``
   * - 0x08000 to 0x27FFF
     - chunk indexes
     - 4,096 indexes of 32 words, index ``c`` at ``0x08000 + 32c``: 16 entries of 2 words
   * - 0x28000 to 0xFFFFF
     - descriptor pool
     - 27,648 chunks of 32 words: chunk ``n`` at ``0x28000 + 32n``, 16 descriptors of 2 words

.. list-table:: Descriptor, 64 data bits
   :header-rows: 1

   * - Bits
     - Field
   * - [35:0]
     - cache address bits [37:2]
   * - [49:36]
     - block length in words, minus 1
   * - [50]
     - first block of a command
   * - [51]
     - last descriptor of the list
   * - [63:52]
     - reserved, zero

.. list-table:: Chunk index entry, 64 data bits
   :header-rows: 1

   * - Bits
     - Field
   * - [14:0]
     - chunk number
   * - [20:15]
     - command index of the chunk's first descriptor
   * - [50:21]
     - stream offset of the chunk's first block, in words
   * - [55:51]
     - descriptors in the chunk, minus 1
   * - [63:56]
     - reserved, zero

The parser writes each list once: the descriptors into chunks taken from the pool, then the index entries, then the context. Start offsets and command indexes are not stored per descriptor. The walker rebuilds them from the index entry when it loads a chunk. A list has at most 16 chunks, which gives the list limit of 256 descriptors.

The context holds the exchange state in two 72-bit items, four words, which are moved together on every fill and eviction. A close writes item 0 as zero, and when the context is not cached it writes the two words of item 0 straight to the SRAM. Words 4 to 7 of each context are reserved. Keeping the moved state to four words is what lets the SRAM carry the context traffic of 64-byte blocks (see the specification's SRAM budget).

.. list-table:: Context item 0, written by the command unit
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - open
   * - [1]
     - direction: 0 write, 1 read
   * - [4:2]
     - generation
   * - [10:5]
     - command count minus 1
   * - [18:11]
     - descriptor count minus 1
   * - [20:19]
     - walker lane of the port
   * - [24:21]
     - chunks minus 1
   * - [49:25]
     - exchange byte count (at most 256 blocks of 64 KB and their trailers, so 25 bits)
   * - [53:50]
     - status
   * - [59:54]
     - failing command index
   * - [60]
     - failed
   * - [61]
     - response queued
   * - [63:62]
     - reserved

.. list-table:: Context item 1, written by the write stream (write exchanges)
   :header-rows: 1

   * - Bits
     - Field
   * - [24:0]
     - bytes covered in order from offset 0
   * - [32:25]
     - hint, the descriptor where the last frame ended
   * - [54:33]
     - hint, the stream offset of that descriptor in words
   * - [63:55]
     - reserved

Item 1 is cleared together with item 0 when a context is opened, so a reopened exchange starts with no bytes covered and with the hint at descriptor 0, offset 0. A read exchange leaves item 1 zero. The adapter keeps the bytes a read has sent in order on chip.

For a write exchange, item 1 [24:0] is exact whatever the arrival order. After each good data frame it holds the number of bytes from offset 0 that good frames of the exchange have covered without a hole:

- A frame that starts at or below the count and ends beyond it moves the count to its end. Every earlier good frame of the exchange that now starts exactly at the count is then added in turn, until none does.
- A good frame that starts beyond the count is held on chip until the count reaches it, within the gap rule's 16 further good data frames of the port (see Data frame). A frame held past that window belongs to a failed exchange, whose count stops at its hole.
- Frames with a bad verdict, forced bad or dropped do not change the count.

The residual count of a write is the exchange byte count minus item 1 [24:0]. That of a read is the exchange byte count minus the bytes of its data frames, which leave in offset order, counting a frame that was already moving on the bulk channel when the exchange ended (the frame named in word 2 of the response). An exchange byte count of 2^25 or more can't be described by a list within the limit, and fails the command block with ``COUNT_MISMATCH``.

Resets and clock loss
---------------------

The adapter has eight clock domains: core, sram, beo, bei, and the receive and transmit domains of each port. The reset pin resets all of them. A port whose receive clock stops, or whose ``CTRL`` enable is cleared, is reset on its own. A reset of any other single domain is widened to all of them, because the state in the core, the SRAM controller and the back-end staging can't be rebuilt piecemeal. The specification gives the sequencing.

While a port is in reset, its transmitter sends training sequences with ``NOLOCK`` (if its transmit clock runs) and it accepts nothing. While the whole adapter is in reset, ``beo_valid`` is low, ``bei_stop`` is high and the SRAM is deselected. The reset pin is shared with the cache chip on the board, so a back-end message cut by it is discarded by its receiver on either bus.

An adapter reset after a loss of lock of PLL C, R or B is not signalled on the back-end bus as a message. The cache chip sees ``bei_stop`` high and ``beo_valid`` low for the length of the reset, a message cut by it ends with the next header beat, and ``PLL_LOSSES`` counts the loss. Read responses to requests issued before the reset find no live entry and are counted as stale. A cache chip that must know of every adapter reset reads ``PLL_LOSSES`` after a long ``bei_stop``.

A port reset, seen from outside:

- Within 1 us of the port's receive clock stopping, the port stops receiving and sends training sequences.
- Every exchange of the port that was open gets a status record on the output bus, within 100 us of the clock stopping. An exchange that had no response yet is reported ``LINK_LOST``. One whose response was queued but not acknowledged is reported with the response's status and bit [38] clear.
- Writes released before the reset still reach the cache. The writes of frames the adapter had not yet accepted are dropped, and these include a frame whose good link verdict came in the last cycles before the reset.
- Outstanding reads of the port are orphaned. Their responses are counted as stale and discarded.
- Sequence numbers restart at 0 on both channels and the credit count restarts, when the link trains again after the clock returns. The other port runs undisturbed.
- The contexts, chunks and lane space of the exchanges that were open are freed in the background once the port is released, and every one of them is free within 1 ms of the release, with the other port at full rate. ``POOL_FREE`` shows the chunks coming back. A command block for a tag still waiting for this is held until the tag is freed.

The same port reset follows a loss of lock of the port's transmit PLL (PLL L for port A). The port comes back when lock returns and its receive clock is present. A loss of lock of PLL C, R or B is an adapter reset, held until lock returns. ``PLL_LOSSES`` counts each loss, and ``CLOCK_STATE`` shows the lock state.

The cache chip's clock on the input bus (``bei_clk``) is watched from the core clock. Within 1 us of it stopping, ``bei_stop`` is raised and held, and it is held until the clock has run again for about 0.5 us. Nothing else is reset:

- Both ports and the output bus run on, and released writes keep leaving.
- A read response sent whole before the stop is used. One cut by the stop is ended by the next message header and its exchange fails with ``BLOCK_CRC``, as for any response cut short. A read whose response never comes, or whose cut response no header follows, is ended by the read timeout, and reads of both ports go on.
- A read request waits for the input side's acknowledgement of its reservation, so no new read header leaves while the clock is stopped. A request that is not acknowledged within the read timeout of being taken is timed out like a placed one, and its exchange ends with ``GAP`` without waiting for the clock to return. Its header is then never sent.
- Register accesses resume with the clock. Beats that the cache chip sends after its clock returns, before it sees ``bei_stop``, are taken as usual.
- ``BEI_CLOCK_LOSSES`` counts the stop, and ``CLOCK_STATE[0]`` shows the clock present again.

Where requests meet
-------------------

Two requests meet when they name one exchange tag, one cache address or one shared resource (the output bus, the input bus, the SRAM, the descriptor pool) at about the same time. The adapter settles every such meeting in one of two ways. Either it serializes the requests in an order stated below, or the order is free, and then each outcome listed is allowed and a peer must not depend on which one it sees. The scenario named in each row is a top-level testbench run, and the verification note gives its result.

.. list-table:: Exchange tags
   :header-rows: 1
   :widths: 32 46 22

   * - Case
     - Outcome at the ports and registers
     - Scenario
   * - a command block for a tag whose response is queued but not yet acknowledged
     - the block is held until the acknowledgement closes the exchange (see Exchange life cycle) and is then checked; if no acknowledgement comes, the tag is still open, and the block is discarded and counted in ``DROPPED``
     - ``count_mismatch``; the rate runs reuse each tag as soon as its response is accepted, and in ``rate_64_both_12_reads_reused`` the acknowledgement often travels in the reusing block's own frame
   * - an abort request and the exchange's last frame
     - whichever is processed first ends the exchange, and the response has that status
     - none, because either outcome is allowed; ``smoke_mixed`` aborts a read with requests outstanding
   * - a data frame for a read exchange and the read's last data frame
     - a frame that the adapter has classified before the read gave its last data frame to the link fails the read with ``COUNT_MISMATCH``; a frame classified later finds the read ended, is discarded and counted in ``DROPPED``, and the read ends ``GOOD``. Under outbound backlog the last data frame can leave the transmit pins several microseconds after it was given to the link
     - ``read_data_frame_fails``, ``count_mismatch_read_command``
   * - an exchange that ends (abort, failure, timeout or response) while a data frame of it is in the adapter, and the tag reopened at once
     - the old exchange ends with its status, with a residual that may or may not count that frame, and after an abort the frame's writes may or may not reach the cache; its close waits for the frame (see Exchange life cycle), and the new exchange's response, covered count and writes are its own
     - ``tracker_abort_reopen``, ``write_timeout_frames_late``, ``write_late_repeat_reuse``
   * - a tag reopened after an abort or a failure while read responses of the old exchange are outstanding
     - the responses are stale: counted in ``STALE_READS`` and discarded; the new exchange gets only its own data
     - ``r2_abort_reuse``
   * - a tag reopened after a port reset while read request headers of its old exchange wait in the output order behind ``beo_stop``
     - the headers may still leave, because the output order is outside the port reset; a response to them is stale, also when the tag has been opened a multiple of eight times since, so that the generation and the read entry repeat
     - ``s14_reset_stale_read``
   * - a tag reused until the generation wraps while one of its read entries is quarantined after a timeout
     - the late response only releases the quarantined entry and is counted as stale, because it comes within the cache chip's 10 us and the entry is held until 45.5 us after the timeout
     - ``read_response_lost``, ``read_tag_parity``
   * - a frame for an exchange that has just failed or been aborted
     - discarded and counted in ``DROPPED``
     - ``count_mismatch``, ``overlap``, ``write_frames_after_failure``, ``write_timeout_frames_late``

.. list-table:: One cache address
   :header-rows: 1
   :widths: 32 46 22

   * - Case
     - Outcome at the ports and registers
     - Scenario
   * - a write released by a good verdict and a later read of the same address, from either port
     - the read returns the written data, because a read request is placed in the output order after every write released before it; this holds although the write's response can leave before the write reaches the cache
     - ``contention_same_address``
   * - writes to one address from two exchanges of one port
     - they reach the cache in the order of their frames' good verdicts
     - ``contention_same_address``
   * - writes to one address from both ports at once
     - the order is free, so the cache ends with either port's data
     - none, because any order is allowed; every run checks each port's own order
   * - reads of one address from both ports
     - the order is free; each port gets its own response in its own staging, with the same data
     - ``contention_same_address``
   * - a read and a write of one address from different ports, both in flight
     - the order is free: the read returns the data from before or after the write
     - none, because either outcome is allowed
   * - two segments of one block in consecutive cycles, or in frames of either order
     - both are merged into the block's record, and the result does not depend on the order
     - ``r5_trailer``, ``block_crc``, ``out_of_order_window``

.. list-table:: Register accesses during traffic
   :header-rows: 1
   :widths: 32 46 22

   * - Case
     - Outcome at the ports and registers
     - Scenario
   * - a change of the ``CTRL`` port enables
     - takes effect at once, cutting frames in progress in both directions (see Register map); disabling a port resets it as a clock loss would
     - ``reset_port_disable``, ``reset_port_a_disable``, ``supervisor_states``
   * - ``CTRL.STATUS_ALL`` set while exchanges are open
     - applies to exchanges that end after the write; a good exchange that closed before it posts no status record
     - ``contention_register_writes``
   * - ``EXCH_TIMEOUT`` written
     - applies from the next timeout check of each exchange
     - ``registers_map`` writes it and reads it back during traffic; its effect on a running exchange is not timed
   * - a counter read while it counts
     - returns the value before or after that event, and every event is counted once
     - ``registers_map``
   * - ``CTRL[3]`` written while counters count
     - each event is counted before or after the clear, never on both sides and never lost
     - ``contention_register_writes``
   * - a register access while ``bei_clk`` is stopped
     - it waits behind ``bei_stop`` and is performed after the clock returns
     - ``reset_bei_clock``

.. list-table:: Port reset across a queued message
   :header-rows: 1
   :widths: 32 46 22

   * - Case
     - Outcome at the ports and registers
     - Scenario
   * - writes released before the reset and still in the staging or the output order, one of them half sent
     - they reach the cache, and the message is finished from the staging
     - ``clock_loss_backend_stalled``
   * - writes of a frame not yet accepted by the adapter, including one whose good link verdict came in the last cycles before the reset
     - dropped
     - ``r7_clock_stop_mid_frame``
   * - read request headers of the port waiting in the output order
     - sent or dropped; any response to them is stale and counted, and never lands in a read of the port after the reset
     - ``s14_reset_stale_read``
   * - read responses of the port arriving during the reset
     - stale and counted
     - ``reset_port_b_clock``, ``reset_port_a_disable``, ``reset_pll_left``
   * - a transport response queued on the priority channel and not acknowledged
     - its exchange is reported by a status record with the response's status and bit [38] clear
     - ``clock_loss_response_unacked``
   * - a command block acknowledged on the link but still in the receive buffer
     - discarded unopened, with no status record
     - none: the front end cannot place a block in the buffer at the moment of the loss, so ``r11_clock_loss_2048`` waits until all its blocks are opened

.. list-table:: Shared resources
   :header-rows: 1
   :widths: 32 46 22

   * - Case
     - Outcome at the ports and registers
     - Scenario
   * - write runs and read requests of both ports on the output bus
     - one order; while both ports have work the order alternates between them, so each port gets at least half of the bus that status records and register replies leave, less one message
     - ``contention_bus_share``
   * - status records and register replies against traffic
     - inserted at message boundaries, status records in at most every second beat and replies in at most one beat in 16
     - ``r11_clock_loss_2048``
   * - read responses of both ports on the input bus
     - the order is free; each response goes to the staging of its own port, and a port whose link is stalled never holds up the other port's reads
     - ``r2_credits_withheld``
   * - the walker and both ports' streams on one context
     - the context cache serializes them in arrival order at its pipeline; each sees the updates of those before it
     - ``context_covered_count``
   * - a data frame for a context that is being evicted from the context cache
     - the frame waits for the write-back and the fill, and sees the evicted state
     - ``context_covered_count``, ``r4_lanes_oldest_last``
   * - context fills, list writes and chunk loads of both ports on the SRAM
     - served in arrival order; nothing is seen at the pins but the rate
     - ``sram_corner`` (long run)
   * - lists of both ports on the descriptor pool
     - one pool; a list that finds too few chunks fails with ``RESOURCE`` and nothing waits, while the other port's exchanges go on
     - ``r4_pool_exhaustion``

.. list-table:: Read completions
   :header-rows: 1
   :widths: 32 46 22

   * - Case
     - Outcome at the ports and registers
     - Scenario
   * - a read response and the read timeout of its request
     - a response complete before the timeout is used; otherwise the read times out and the response, when it comes, is stale
     - ``read_response_lost``, ``s15_timeout_late``, ``s15_timeout_early``
   * - several requests of one read outstanding when the first of them times out
     - the exchange ends with ``GAP``; ``READ_TIMEOUTS`` counts the requests that the timer judged, and every other request of the exchange is cancelled, so all their responses are stale
     - ``s15_timeout_late``
   * - a read response and the abort or failure of its exchange
     - stale if it arrives after the abort, otherwise its data is discarded with the exchange; a frame of the exchange already moving on the bulk channel is finished, and the response names it
     - ``read_abort_names_frame``, ``read_parity_error``
   * - a read whose next request waits for the input side's acknowledgement when ``bei_clk`` stops
     - the exchange ends with ``GAP`` after the read timeout, counted from the time the request could have been placed, without waiting for the clock to return
     - ``bei_stop_read_waiting``
   * - a response error and a read timeout in one outbound data frame of an exchange
     - the frame fails the exchange once its last request has ended, up to the read timeout after the error; the request with the lower offset decides the status and the command. An abort request meanwhile ends the exchange ``ABORTED``
     - none: no scenario puts both in one frame; ``read_parity_error`` and ``read_response_lost`` cover each alone
