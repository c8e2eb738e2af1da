Microarchitecture
=================

This note fixes the units of the RTL, their clocks and the interfaces between them. Formats seen at the pins are in the interface specification. Every interface here is in the core domain (90 MHz) unless it says otherwise, and every stream is a valid/ready handshake: a beat moves in a cycle where both are high, and valid, once high, holds with its fields until the beat moves.

Units and files
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Folder
     - Copies
   * - I/O ring, clocks and resets
     - ``clock_reset``, ``port_rx_phy``, ``port_tx_phy``
     - ``rtl/io``
     - 1, 2, 2
   * - Link layer (framing, channels, credits, replay, buffers, crossings)
     - ``link_port``
     - ``rtl/link``
     - 2
   * - Command-block parser, response builder, exchange supervisor
     - ``command_unit``
     - ``rtl/cmd``
     - 2
   * - Exchange lookup, context cache, pool allocator, SRAM controller
     - ``context_unit``
     - ``rtl/ctx``
     - 1
   * - Descriptor store and walker lane
     - ``walker_lane`` (two behind ``walker_port``, each holding the stores of two lanes)
     - ``rtl/walker``
     - 4 (2 ports)
   * - Write tracker and read CRC generator
     - ``write_tracker``, ``read_crc``
     - ``rtl/crc``
     - 2, 2
   * - Port streams: ingress dispatch, write stream, read stream
     - ``port_streams``
     - ``rtl/stream``
     - 2
   * - Back-end interface, staging, registers, link supervisor
     - ``backend_unit``, ``register_unit``
     - ``rtl/backend``
     - 1, 1
   * - Top level
     - ``adapter_top``
     - ``rtl/top``
     - 1

Shared types and constants are in ``rtl/pkg/zhpf_pkg.sv``. A unit's own submodules stay in its folder.

Common signals
--------------

Every core-side unit has ``clk`` (core) and ``rst`` (active high, asserted asynchronously and released synchronously to ``clk``). Per-port logic also has ``port_rst``, the port reset in the core domain, which clears everything of that port's and holds its inputs ready-low and its outputs valid-low. The context index is ``ctx[11:0] = {port, tag[10:0]}``.

Link layer to the port streams
------------------------------

``link_port`` delivers, per port:

.. list-table:: ``rx_bulk``: inbound bulk payload, cut-through
   :header-rows: 1

   * - Field
     - Meaning
   * - ``data[63:0]``
     - payload words: word 0 in [31:0], word 1 in [63:32]
   * - ``words``
     - 1 or 2 valid words (1 only in the last beat of a frame with an odd payload length)
   * - ``sof``, ``eof``
     - first and last beat of a frame's payload

.. list-table:: ``rx_verdict``: one per bulk frame delivered on ``rx_bulk``, in the same order
   :header-rows: 1

   * - Field
     - Meaning
   * - ``good``
     - the frame CRC was good and the frame was in sequence

A verdict is never presented before the ``eof`` beat of its frame has moved. A frame cut short by a port reset gets no verdict: ``port_rst`` clears everything staged for it.

``rx_prio`` delivers good priority payloads (abort requests) as 32-bit words with ``sof`` and ``eof``.

``tx_bulk`` takes outbound bulk payloads in the same 64-bit format, with ``len[9:0]`` (payload words) valid with ``sof``. When a frame's first beat moves, ``tx_bulk_seq_valid`` pulses with the frame's ``tx_bulk_seq[11:0]``. ``tx_prio`` takes priority payloads as 32-bit words with ``sof``, ``eof`` and ``len``, at most 8 words. ``tx_prio_acked`` pulses once for each priority frame that the peer has acknowledged, in the order they were accepted on ``tx_prio``.

``link_up`` is high while the link is ``ACTIVE``. ``rx_clock_present`` comes from the port's clock watchdog in the core domain.

Port streams
------------

``port_streams`` takes ``rx_bulk`` and ``rx_verdict`` and dispatches each frame by its payload kind: command blocks to the command unit (``cmd_rx`` and ``cmd_verdict``, the same formats), data frames to the write stream. Frames of any other kind are dropped and counted. A data frame behind a command block waits until the command unit has taken that block's verdict, so that it never reads a context before the context is opened. The read stream's data frames go out on ``tx_bulk``.

Write stream, per data frame:

1. Reads words 0 to 3 of the context through its context port (see Context unit) and drops the frame if the exchange is not open or has failed (``DROPPED``). A data frame for an open read exchange fails that exchange with ``COUNT_MISMATCH``.
2. Sends the frame to the walker port as a ``map`` request and receives its segments.
3. Cuts the frame's data at the segment boundaries and sends each segment with its data to the write tracker and, if it is data and not a trailer, as a write to the back-end staging. Adjacent data segments with contiguous cache addresses in one frame are merged into one write.
4. Passes the frame's verdict to the tracker and to the staging, in frame order.
5. Writes the hint and coverage back to context item 1 after a good verdict.

Read stream, per open read exchange (up to 64 per port): walks the exchange's descriptors in order through the walker port (``next`` requests), reserves one of the port's four 1,024-byte staging slots, issues a read request of at most 1,024 bytes into it, and when the slot is full and it is that slot's turn, sends its data in a data frame of at most 1,024 bytes with trailers from ``read_crc`` inserted after each block's last word. When the last frame has been accepted on ``tx_bulk``, it reports ``read_done`` to the command unit with the frame's sequence number.

Walker port and lanes
---------------------

``walker_port`` holds a port's four lanes and routes each request to the lane named in the context (item 0, bits [20:19]). Two walkers each serve the stores of two lanes (lanes 0 and 1, lanes 2 and 3), sharing one loop and one store manager, so ``lane_room`` is the same for both lanes of a pair.

.. list-table:: ``map`` request (write stream to walker port)
   :header-rows: 1

   * - Field
     - Meaning
   * - ``ctx``
     - context index
   * - ``lane[1:0]``
     - lane of the exchange
   * - ``offset[31:0]``, ``bytes[11:0]``
     - the frame's relative offset and byte count
   * - ``hint_desc[7:0]``, ``hint_offset[29:0]``
     - context item 1: the descriptor where the last frame ended and its stream offset in words

.. list-table:: ``segment`` (walker port to write stream), one per segment in stream order
   :header-rows: 1

   * - Field
     - Meaning
   * - ``ctx``, ``block[7:0]``, ``command[5:0]``
     - exchange, descriptor index within the exchange, its command index
   * - ``address[37:2]``
     - cache address of the segment's first byte (data segments)
   * - ``block_words[14:0]``
     - block length ``L`` in words
   * - ``start[14:0]``
     - segment start in words within the block's ``L + 1`` words (the trailer is word ``L``)
   * - ``words[9:0]``
     - segment length in words
   * - ``trailer``
     - the segment is the block's trailer
   * - ``last``
     - last segment of the request
   * - ``error[1:0]``
     - 0 none, 1 uncorrectable descriptor ECC, 2 offset beyond the list (count mismatch)
   * - ``hint_desc``, ``hint_offset``
     - with ``last``: the updated hint

The read stream uses ``next`` requests, ``{ctx, lane, block}``, and gets one descriptor back with its start offset and command index.

The command unit writes lists through with ``lane_fill`` (context, chunk index entry and its 16 descriptors as 72-bit items) when ``lane_room`` is high for the chosen lane, and frees an exchange's chunks with ``lane_drop(ctx)``. A lane that misses a chunk reads it through the context unit's chunk port.

Write tracker
-------------

See the block CRC note for its design. Its inputs are ``frame_begin``, ``segment`` with data beats (the write stream marks each frame's last beat with ``tk_seg_frame_end``, adding one closing trailer beat when the walker cut the map short with an error), and ``verdict``. Its outputs are ``frame_committed`` (one per verdict, in order) and ``exchange_event``: ``{ctx, kind (complete, fail), status[3:0], command[5:0]}``. ``open(ctx)`` and ``abort(ctx)`` come from the command unit.

Context unit
------------

Each client has a context port: a request ``{ctx, write, item_mask[7:0], wdata[4][64]}`` and a response ``{rdata[4][64], error}`` for reads, in which only items 0 and 1 exist (the interface specification gives their fields). Requests are served in order per port. Each item has one writer: the command unit writes item 0, at open and again when the exchange ends (setting its failed bit, so that the write stream drops later frames), and the write stream or the read stream writes item 1. A read sees every write accepted before it from any client.

.. list-table:: Context unit clients
   :header-rows: 1

   * - Client
     - Ports
   * - command unit, per port
     - context port (the open is a write of items 0 and 1, so ``ctx_open(ctx)`` is not driven); ``chunk_alloc`` (returns a chunk number or empty); ``list_write`` (item address, 64-bit data) for descriptors and index entries; ``ctx_close(ctx)``
   * - write stream, per port
     - context port
   * - read stream, per port
     - context port
   * - walker port, per port
     - ``chunk_read(ctx, entry)``: returns the index entry and the chunk's 16 descriptors as 64-bit data with a per-item error flag (0 good or corrected, 1 uncorrectable)

The SRAM controller runs in the sram domain behind an async FIFO pair. It adds and checks the SEC-DED code; the clients see 64-bit data.

Command unit
------------

Per port: parses command blocks from ``cmd_rx`` and, beside the parse, looks the tag up, allocates chunks and writes the list, opens the context (new generation), chooses a lane (least loaded), writes the list through to it, and takes ``cmd_verdict`` once the exchange is open (9 cycles after the first beat of a one-block block with the neighbours ready), undoing that work for a bad verdict; it starts read exchanges on the read stream (``read_start``), keeps the open-exchange bitmap, the response-queued bitmap and the exchange timeout, takes ``exchange_event`` from the tracker and ``read_done`` or ``read_fail`` from the read stream, builds responses on ``tx_prio``, keeps a copy of each response until ``tx_prio_acked``, then closes the exchange (``ctx_close``, ``lane_drop``, tracker ``abort``, chunk free). It posts status records to the back-end. On a port reset it scans the bitmap and posts a status record for every open exchange (within the 100 us budget) before it releases the port.

Back-end unit
-------------

The back-end unit holds, per port, the write staging of frames without a verdict (cleared by ``port_rst``), the released write FIFO shared by both ports (not cleared by a port reset), and the four read staging slots with their reservations (cleared by ``port_rst``). It arbitrates the output bus between released writes, read requests, status records and register replies, frames messages into the beo domain through an async FIFO, and receives the input bus from the bei domain, routing read responses into slots and register accesses to the register unit. The register unit holds the register map, counters and error log, and the link supervisor: clock-loss watchdogs, port reset sequencing and the edge-clock restart.
