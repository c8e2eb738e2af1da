// Ingress dispatch of inbound bulk frames by payload kind.
module stream_dispatch
  import zhpf_pkg::*;
#(
  parameter int FRAMES_IN_FLIGHT = 16,
  parameter int BLOCK_BEATS      = 512,
  parameter int BLOCK_SLOTS      = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  // LINK
  input  logic        rx_bulk_valid,
  output logic        rx_bulk_ready,
  input  logic [63:0] rx_bulk_data,
  input  logic [1:0]  rx_bulk_words,
  input  logic        rx_bulk_sof,
  input  logic        rx_bulk_eof,
  input  logic        rx_verdict_valid,
  output logic        rx_verdict_ready,
  input  logic        rx_verdict_good,

  // COMMAND UNIT
  output logic        cmd_rx_valid,
  input  logic        cmd_rx_ready,
  output logic [63:0] cmd_rx_data,
  output logic [1:0]  cmd_rx_words,
  output logic        cmd_rx_sof,
  output logic        cmd_rx_eof,
  output logic        cmd_verdict_valid,
  input  logic        cmd_verdict_ready,
  output logic        cmd_verdict_good,

  // WRITE STREAM
  output logic        header_push,       // push strobes into the write stream's queues
  input  logic        header_room,
  output logic [10:0] header_tag,
  output logic        header_last,
  output logic [31:0] header_offset,
  output logic [11:0] header_bytes,
  output logic        header_short,      // payload shorter than the three header words

  output logic        data_push,
  input  logic        data_room,
  output logic [63:0] data_data,
  output logic [1:0]  data_words,
  output logic        data_end,

  output logic        verdict_push,
  input  logic        verdict_room,
  output logic        verdict_good,
  output logic [7:0]  verdict_arrival,   // link position among the port's good data frames

  input  logic        frame_retired,     // a data frame left the write stream
  output logic        kind_dropped       // good frame of an unknown kind
);

  typedef enum logic [1:0] {CLASS_COMMAND, CLASS_DATA, CLASS_PARKED, CLASS_OTHER} frame_class_t;

  // INPUT BUFFER
  // Beats enter a two-register buffer. The class of a beat is found on entry,
  // so the front register has one valid flag for command beats, which go into
  // the block queue, and one for the rest.
  logic        beat_valid, beat_ready;
  logic        beat_sof, beat_eof;
  logic [10:0] beat_tag;
  logic [3:0]  sof_kind;
  frame_class_t sof_class;
  frame_class_t front_class;              // class of the front beat's frame, parked or not
  logic        beat_move;
  logic        front_entry;              // a front beat goes to the write stream
  logic        link_verdict_valid, link_verdict_ready, link_verdict_good;

  logic        input_accept;
  logic        input_command;            // the beat being taken belongs to a command block
  logic        receiving_command;        // a command block is being received
  logic [67:0] input_beat;
  logic        spare_valid;
  logic        spare_command;
  logic [67:0] spare_beat;
  logic [67:0] front_beat;
  logic        front_free;
  logic        command_valid;            // the front register holds a command beat
  logic        command_ready;

  assign input_accept  = rx_bulk_valid && rx_bulk_ready;
  assign input_command = rx_bulk_sof ? rx_bulk_data[31:28] == KIND_COMMAND : receiving_command;
  assign input_beat    = {rx_bulk_sof, rx_bulk_eof, rx_bulk_words, rx_bulk_data};
  assign front_free    = !(command_valid || beat_valid) || (command_valid && command_ready) ||
                         (beat_valid && beat_ready);

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_beat    <= input_beat;
      spare_command <= input_command;
    end
    if (front_free)
      front_beat <= spare_valid ? spare_beat : input_beat;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      command_valid <= 1'b0;
      beat_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      rx_bulk_ready <= 1'b0;
    end else if (port_rst) begin
      command_valid <= 1'b0;
      beat_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      rx_bulk_ready <= 1'b0;
    end else if (front_free) begin
      command_valid <= spare_valid ? spare_command : input_accept && input_command;
      beat_valid    <= spare_valid ? !spare_command : input_accept && !input_command;
      spare_valid   <= 1'b0;
      rx_bulk_ready <= 1'b1;
    end else if (input_accept) begin
      spare_valid   <= 1'b1;
      rx_bulk_ready <= 1'b0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      receiving_command <= 1'b0;
    else if (port_rst)
      receiving_command <= 1'b0;
    else if (input_accept)
      receiving_command <= input_command && !rx_bulk_eof;

  assign beat_sof = front_beat[67];
  assign beat_eof = front_beat[66];
  assign beat_tag = front_beat[10:0];

  // BLOCK QUEUE
  // Command blocks wait here for the command unit, so that the link and the
  // data frames behind them run on. A data frame whose tag still has a block
  // waiting here or in the command unit is parked in the same queue, behind
  // that block (see SAME-TAG PARK). The queue is a block RAM whose output goes
  // only into the output register, and its room flag keeps two entries free,
  // so no address is read in the cycle it is written.
  localparam int BLOCK_BITS  = $clog2(BLOCK_BEATS);
  localparam int SLOT_BITS   = $clog2(BLOCK_SLOTS);
  localparam int SERIAL_BITS = 7;
  localparam int PARK_BITS   = 5;              // at most 16 frames are parked

  (* ram_style = "block", no_rw_check *)
  logic [68:0]         block_memory [BLOCK_BEATS];   // bit 68 marks a parked data beat
  logic [BLOCK_BITS:0] block_write_pointer, block_read_pointer;
  logic [BLOCK_BITS:0] block_count;
  logic [68:0]         block_entry;
  logic [68:0]         block_stored;
  logic                block_stored_valid;
  logic [68:0]         queue_beat;
  logic                queue_valid;
  logic                queue_data;             // the output register holds a parked data beat
  logic                queue_take;             // the write stream takes it
  logic                block_push, block_fetch, block_move;
  logic                park_move;              // a parked data beat leaves the front register
  logic                block_room;
  logic                block_empty;            // no beat in the RAM, registered off the pointers
  logic                class_room;             // the class queue has two entries free
  logic [SERIAL_BITS-1:0] park_serial;         // block a parking frame waits for

  // Every block in the queue or in the command unit holds a slot from its
  // first beat until the command unit takes its verdict.
  logic [SLOT_BITS:0]     slot_count, slot_count_next;
  logic                   slot_push, slot_release;
  logic                   slot_room;

  assign command_ready = (!beat_sof || (slot_room && class_room)) && block_room;
  assign block_push    = (command_valid && command_ready) || park_move;
  assign slot_push     = command_valid && command_ready && beat_sof;
  assign queue_data    = queue_valid && queue_beat[68];
  assign block_move    = !queue_valid || (queue_data ? queue_take : cmd_rx_ready);
  assign block_fetch   = !block_empty && (!block_stored_valid || block_move);
  assign block_count   = block_write_pointer - block_read_pointer;

  // A parked frame's first beat carries the number of its block in reserved
  // bits of payload word 0.
  assign block_entry = {beat_valid, front_beat[67:11 + SERIAL_BITS],
                        beat_valid && beat_sof ? park_serial : front_beat[11 +: SERIAL_BITS], front_beat[10:0]};

  assign cmd_rx_valid = queue_valid && !queue_beat[68];
  assign {cmd_rx_sof, cmd_rx_eof, cmd_rx_words, cmd_rx_data} = queue_beat[67:0];

  always_ff @(posedge clk)
    if (block_push)
      block_memory[block_write_pointer[BLOCK_BITS-1:0]] <= block_entry;

  always_ff @(posedge clk)
    if (block_fetch)
      block_stored <= block_memory[block_read_pointer[BLOCK_BITS-1:0]];

  always_ff @(posedge clk)
    if (block_move && block_stored_valid)
      queue_beat <= block_stored;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      block_write_pointer <= '0;
      block_read_pointer  <= '0;
      block_stored_valid  <= 1'b0;
      block_room          <= 1'b0;
      block_empty         <= 1'b1;
      queue_valid         <= 1'b0;
    end else if (port_rst) begin
      block_write_pointer <= '0;
      block_read_pointer  <= '0;
      block_stored_valid  <= 1'b0;
      block_room          <= 1'b0;
      block_empty         <= 1'b1;
      queue_valid         <= 1'b0;
    end else begin
      block_empty <= !block_push && (block_empty || (block_count == (BLOCK_BITS + 1)'(1) && block_fetch));
      if (block_push)
        block_write_pointer <= block_write_pointer + 1'b1;
      if (block_fetch)
        block_read_pointer <= block_read_pointer + 1'b1;
      if (block_fetch)
        block_stored_valid <= 1'b1;
      else if (block_move)
        block_stored_valid <= 1'b0;
      if (block_move)
        queue_valid <= block_stored_valid;
      block_room <= block_push ? block_count <= (BLOCK_BITS + 1)'(BLOCK_BEATS - 3)
                               : block_count <= (BLOCK_BITS + 1)'(BLOCK_BEATS - 2);
    end

  // SLOTS
  // A slot is freed in the cycle its verdict is taken, so a data frame of its
  // tag moves in the next cycle, as soon as the exchange is open.
  assign slot_release    = cmd_verdict_valid && cmd_verdict_ready;
  assign slot_count_next = slot_count + (SLOT_BITS + 1)'(slot_push) - (SLOT_BITS + 1)'(slot_release);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_count <= '0;
      slot_room  <= 1'b0;
    end else if (port_rst) begin
      slot_count <= '0;
      slot_room  <= 1'b0;
    end else begin
      slot_count <= slot_count_next;
      slot_room  <= slot_count_next != (SLOT_BITS + 1)'(BLOCK_SLOTS);
    end

  stream_skid #(.WIDTH(1)) verdict_input (
    .clk, .rst, .clear(port_rst),
    .in_valid(rx_verdict_valid), .in_ready(rx_verdict_ready), .in_data(rx_verdict_good),
    .out_valid(link_verdict_valid), .out_ready(link_verdict_ready), .out_data(link_verdict_good)
  );

  // FRAME STATE
  logic         in_frame;
  frame_class_t frame_class;             // class of the frame in the front register, parked or not
  logic         header_beat;             // next write stream beat carries payload words 2 and 3
  logic [31:0]  word0_hold;
  logic [31:0]  word1_hold;
  logic [$clog2(FRAMES_IN_FLIGHT):0] data_frames;

  // CLASS QUEUE FOR VERDICT ROUTING
  logic         class_push, class_in_ready;
  frame_class_t class_push_value;
  logic         class_head_valid;
  logic         class_pop;
  logic [1:0]   class_head_raw;
  frame_class_t class_head;

  stream_fifo #(.WIDTH(2), .DEPTH(16)) class_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(class_push), .in_ready(class_in_ready), .in_data(class_push_value),
    .out_valid(class_head_valid), .out_ready(class_pop), .out_data(class_head_raw),
    .spare(class_room)
  );
  assign class_head = frame_class_t'(class_head_raw);

  // SAME-TAG PARK
  // Blocks are numbered as they take a slot, and parked frames as they are
  // parked. A table keeps, for each tag, the newest block or parked frame of
  // that tag. A data frame is parked while that block still holds its slot or
  // that parked frame is still in the queue, so its context read can't pass
  // the open of its exchange and frames of one tag keep their order. Other
  // frames go straight to the write stream and pass it.
  //
  // The look-up is made for the beat that is about to enter the front register
  // and is kept while the beat waits there. Only that beat can add a block or a
  // parked frame while it waits, so the pending set only shrinks and the two
  // registered stages behind the table can only park a frame that need not be.
  // The entry written in the cycle of the look-up is compared directly, because
  // the table returns the old entry then. A frame that goes straight on clears
  // its tag's entry, so that numbers rarely outlive their use. A stale number
  // that matches a pending one parks the frame behind a block that is ahead of
  // it anyway.
  (* ram_style = "block", no_rw_check *)
  logic [SERIAL_BITS+1:0] tag_newest [2048];  // {parked frame, block, number}
  logic [SERIAL_BITS-1:0] block_serial;       // number of the next block to take a slot
  logic [SERIAL_BITS-1:0] verdict_serial;     // number of the oldest block holding a slot
  logic [PARK_BITS-1:0]   park_in_serial;     // number of the next frame to park
  logic [PARK_BITS-1:0]   park_out_serial;    // number of the oldest parked frame in the queue
  logic                   table_write;
  logic [SERIAL_BITS+1:0] table_entry;
  logic [SERIAL_BITS+1:0] looked, looked_q, pushed, newest;
  logic                   looked_pushed, looked_pushed_q;
  logic [10:0]            next_tag;
  logic [1:0]             fresh;              // look-up stages not yet through for the front beat
  logic                   newest_pending;
  logic                   tag_pending;

  assign next_tag    = spare_valid ? spare_beat[10:0] : input_beat[10:0];
  assign table_write = slot_push || (beat_move && beat_sof && sof_kind == KIND_DATA);
  assign table_entry = command_valid ? {2'b01, block_serial}
                                     : {front_class == CLASS_PARKED, 1'b0, (SERIAL_BITS - PARK_BITS)'(0), park_in_serial};

  always_ff @(posedge clk) begin
    if (table_write)
      tag_newest[beat_tag] <= table_entry;
    if (front_free)
      looked <= tag_newest[next_tag];
  end

  always_ff @(posedge clk) begin
    if (front_free) begin
      looked_pushed <= table_write && beat_tag == next_tag;
      pushed        <= table_entry;
    end
    looked_q        <= looked;
    looked_pushed_q <= looked_pushed;
  end

  assign newest = looked_pushed_q ? pushed : looked_q;
  assign newest_pending = newest[SERIAL_BITS+1]
    ? PARK_BITS'(newest[PARK_BITS-1:0] - park_out_serial) < PARK_BITS'(park_in_serial - park_out_serial)
    : newest[SERIAL_BITS] && SERIAL_BITS'(newest[SERIAL_BITS-1:0] - verdict_serial) < SERIAL_BITS'(block_serial - verdict_serial);

  // A frame parked behind a parked frame of its tag has nothing more to wait
  // for once it reaches the queue's output. It takes a number 32 behind the
  // verdict count, which stays done through the 32 verdicts at most that can
  // be taken while it waits.
  assign park_serial = newest[SERIAL_BITS+1] ? {verdict_serial[SERIAL_BITS-1 -: 2] - 2'd1, verdict_serial[SERIAL_BITS-3:0]}
                                             : newest[SERIAL_BITS-1:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      block_serial    <= '0;
      verdict_serial  <= '0;
      park_in_serial  <= '0;
      park_out_serial <= '0;
      fresh           <= '0;
      tag_pending     <= 1'b0;
    end else if (port_rst) begin
      block_serial    <= '0;
      verdict_serial  <= '0;
      park_in_serial  <= '0;
      park_out_serial <= '0;
      fresh           <= '0;
      tag_pending     <= 1'b0;
    end else begin
      if (slot_push)
        block_serial <= block_serial + 1'b1;
      if (slot_release)
        verdict_serial <= verdict_serial + 1'b1;
      if (park_move && beat_sof)
        park_in_serial <= park_in_serial + 1'b1;
      if (queue_take && queue_beat[67])
        park_out_serial <= park_out_serial + 1'b1;
      fresh       <= front_free ? 2'b11 : {1'b0, fresh[1]};
      tag_pending <= newest_pending;
    end

  // BEAT ROUTING
  logic         frames_room;
  logic         park_room;
  logic         entry_room;
  logic         entry_free;              // neither path has a frame in the write stream's entry
  logic         beat_ok;

  assign sof_kind  = front_beat[31:28];
  always_comb begin
    if (sof_kind == KIND_COMMAND)
      sof_class = CLASS_COMMAND;
    else if (sof_kind == KIND_DATA && tag_pending)
      sof_class = CLASS_PARKED;
    else if (sof_kind == KIND_DATA)
      sof_class = CLASS_DATA;
    else
      sof_class = CLASS_OTHER;
    if (beat_sof)
      front_class = sof_class;
    else if (in_frame)
      front_class = frame_class;
    else
      front_class = CLASS_OTHER;
  end

  // QUEUE OUTPUT TO WRITE STREAM
  // A parked frame leaves once its block's verdict has been taken. Blocks ahead
  // of it are out of the queue by then and blocks behind it can't be checked,
  // so its number is at most 32 behind the verdict count and bit 7 of the
  // difference tells done from pending. The queue claims the entry a cycle
  // ahead, and the front register starts no frame while the claim stands, so a
  // steady run of frames from the link can't hold a parked frame back.
  logic queue_claim;                     // a parked frame waits at the output, released
  logic queue_busy;                      // a parked frame is entering the write stream
  logic front_busy;                      // a frame from the front register is entering it
  logic queue_released;
  logic queue_sof_move, queue_next_move;
  logic entry_queue;

  assign front_busy      = in_frame && frame_class == CLASS_DATA;
  assign entry_free      = !queue_claim && !queue_busy;
  assign queue_released  = SERIAL_BITS'(queue_beat[11 +: SERIAL_BITS] - verdict_serial) >= SERIAL_BITS'(1 << (SERIAL_BITS - 1));
  assign queue_sof_move  = queue_data && queue_beat[67] && queue_claim && !front_busy &&
                           (!queue_beat[66] || entry_room) && !port_rst;
  assign queue_next_move = queue_data && !queue_beat[67] && queue_busy &&
                           (header_beat ? entry_room : data_room) && !port_rst;
  assign queue_take      = queue_sof_move || queue_next_move;
  assign entry_queue     = queue_busy || (queue_claim && !front_busy);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_claim <= 1'b0;
      queue_busy  <= 1'b0;
    end else if (port_rst) begin
      queue_claim <= 1'b0;
      queue_busy  <= 1'b0;
    end else begin
      queue_claim <= queue_data && queue_beat[67] && queue_released && !queue_sof_move;
      if (queue_sof_move)
        queue_busy <= !queue_beat[66];
      else if (queue_next_move && queue_beat[66])
        queue_busy <= 1'b0;
    end

  // PASSING LIMIT
  // Data frames are numbered at their first beat. A frame that would go
  // straight on waits while it is the 16th or later after the oldest parked
  // frame still in the queue, so the tracker never sees a frame 16 or more
  // link positions ahead of one it has not seen. While a parked frame that
  // follows a parked frame of its tag waits, the limit counts from a frame at
  // least as old as that predecessor, because the predecessor may have reached
  // the tracker as a fragment that the waiting frame fills.
  //
  // The room flag is registered and so one cycle old. That is safe because
  // only a data frame's first beat changes the count or lowers the reference,
  // and such beats leave the front register at least three cycles apart.
  logic [7:0] intake_serial;             // number of the next data frame
  logic [7:0] parked_intake;
  logic [7:0] departed_intake;           // parked frame that entered the write stream last
  logic       parked_chained;            // parked behind a parked frame of its tag
  logic       parked_any;
  logic [4:0] chained_count;             // chained parked frames in the queue
  logic [7:0] chain_floor;
  logic [7:0] pass_reference;
  logic       pass_limited;
  logic       pass_room;
  logic       park_start, queue_start;
  logic       parked_order_in_ready;

  assign park_start = park_move && beat_sof;
  assign queue_start = queue_sof_move;

  stream_fifo #(.WIDTH(9), .DEPTH(FRAMES_IN_FLIGHT)) parked_order (
    .clk, .rst, .clear(port_rst),
    .in_valid(park_start), .in_ready(parked_order_in_ready), .in_data({newest[SERIAL_BITS+1], intake_serial}),
    .out_valid(parked_any), .out_ready(queue_start), .out_data({parked_chained, parked_intake}),
    .spare()
  );

  assign pass_limited   = chained_count != '0 || parked_any;
  assign pass_reference = chained_count != '0 ? chain_floor : parked_intake;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      intake_serial   <= '0;
      chained_count   <= '0;
      chain_floor     <= '0;
      departed_intake <= '0;
      pass_room       <= 1'b1;
    end else if (port_rst) begin
      intake_serial   <= '0;
      chained_count   <= '0;
      chain_floor     <= '0;
      departed_intake <= '0;
      pass_room       <= 1'b1;
    end else begin
      pass_room <= !pass_limited || 8'(intake_serial - pass_reference) < 8'd16;
      if (beat_move && beat_sof && sof_kind == KIND_DATA)
        intake_serial <= intake_serial + 1'b1;
      if (queue_start)
        departed_intake <= parked_intake;
      // The park follows tag_pending, one cycle old, so a chained frame can
      // park just after its predecessor has left. The compare of this cycle
      // then fails, and the predecessor is the frame that left last cycle.
      if (park_start && newest[SERIAL_BITS+1] && chained_count == '0)
        chain_floor <= newest_pending ? parked_intake : departed_intake;
      chained_count <= chained_count + 5'(park_start && newest[SERIAL_BITS+1])
                                     - 5'(queue_start && parked_chained);
    end

  // FRONT REGISTER ROUTING
  // Command beats never reach this side of the buffer.
  assign frames_room = 32'(data_frames) < FRAMES_IN_FLIGHT;
  assign park_room   = block_room;
  assign entry_room  = header_room && data_room;

  always_comb begin
    beat_ok = 1'b1;
    if (beat_sof) begin
      if (sof_kind == KIND_DATA)
        beat_ok = !fresh[0] && frames_room && class_room &&
                  (tag_pending ? park_room : entry_free && pass_room && (!beat_eof || entry_room));
      else
        beat_ok = class_room;
    end else if (front_class == CLASS_PARKED) begin
      beat_ok = block_room;
    end else if (front_class == CLASS_DATA) begin
      beat_ok = header_beat ? entry_room : data_room;
    end
  end

  assign beat_ready  = beat_ok && !port_rst;
  assign beat_move   = beat_valid && beat_ready;
  assign park_move   = beat_move && front_class == CLASS_PARKED;
  assign front_entry = beat_move && front_class == CLASS_DATA;

  // Every frame's class is queued as its first beat leaves the front register
  assign class_push       = slot_push || (beat_move && beat_sof);
  always_comb
    if (command_valid)
      class_push_value = CLASS_COMMAND;
    else
      class_push_value = front_class;

  // HEADER AND DATA ENTRIES
  logic [67:0] entry_beat;
  logic [63:0] entry_data;
  logic [1:0]  entry_words;
  logic        entry_sof, entry_eof;
  logic        entry_move;
  logic        data_beat;

  assign entry_beat = entry_queue ? queue_beat[67:0] : front_beat;
  assign {entry_sof, entry_eof, entry_words, entry_data} = entry_beat;
  assign entry_move = front_entry || queue_take;
  assign data_beat  = entry_move && (!entry_sof || entry_eof);

  // A frame that ends in its first beat has no byte count and is passed on as short.
  always_comb begin
    if (entry_sof) begin
      header_tag    = entry_data[10:0];
      header_last   = entry_data[27];
      header_offset = entry_data[63:32];
      header_bytes  = '0;
    end else begin
      header_tag    = word0_hold[10:0];
      header_last   = word0_hold[27];
      header_offset = word1_hold;
      header_bytes  = entry_data[11:0];
    end
  end

  assign header_short = entry_sof;
  assign header_push  = data_beat && (entry_sof || header_beat);
  assign data_push    = data_beat;

  always_comb begin
    data_data  = entry_data;
    data_words = entry_words;
    data_end   = entry_eof;
    if (entry_sof) begin
      data_words = 2'd0;
    end else if (header_beat) begin
      data_data  = {32'h0, entry_data[63:32]};
      data_words = (entry_words == 2'd2) ? 2'd1 : 2'd0;
    end
  end

  // FRAME TRACKING
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_frame    <= 1'b0;
      frame_class <= CLASS_OTHER;
      header_beat <= 1'b0;
    end else if (port_rst) begin
      in_frame    <= 1'b0;
      frame_class <= CLASS_OTHER;
      header_beat <= 1'b0;
    end else begin
      if (beat_move && beat_sof) begin
        in_frame    <= !beat_eof;
        frame_class <= front_class;
      end else if (beat_move && beat_eof) begin
        in_frame    <= 1'b0;
      end
      if (entry_move)
        header_beat <= entry_sof;
    end

  always_ff @(posedge clk)
    if (entry_move && entry_sof) begin
      word0_hold <= entry_data[31:0];
      word1_hold <= entry_data[63:32];
    end

  // Parked frames count from their first beat, as the others do
  always_ff @(posedge clk or posedge rst)
    if (rst)
      data_frames <= '0;
    else if (port_rst)
      data_frames <= '0;
    else
      data_frames <= data_frames + $bits(data_frames)'(beat_move && beat_sof && sof_kind == KIND_DATA)
                                 - $bits(data_frames)'(frame_retired);

  // VERDICT ROUTING
  // The write stream pairs verdicts with frames in the order they enter it,
  // which a parked frame leaves. Each frame's path is queued as its header
  // goes in, a parked frame's link verdict waits in a queue of its own, and
  // the head of the path queue picks the source of the next verdict. A frame
  // that passed a parked one has its header in before its verdict can be
  // routed, so a verdict from the link never waits for a parked frame whose
  // verdict has not come. Both queues hold one entry per frame in flight and
  // never fill.
  logic order_valid, order_parked, order_in_ready;
  logic parked_push, parked_room, parked_valid, parked_good, parked_pop;
  logic [7:0] parked_arrival;
  logic verdict_ok;

  // Good data frames are numbered in link order as their verdicts are routed,
  // whatever the write stream later does with them. A parked frame keeps its
  // number in the verdict queue.
  logic [7:0] arrival_count;
  logic       data_class;

  assign data_class = class_head == CLASS_DATA || class_head == CLASS_PARKED;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      arrival_count <= '0;
    else if (port_rst)
      arrival_count <= '0;
    else if (class_pop && data_class && link_verdict_good)
      arrival_count <= arrival_count + 1'b1;

  stream_fifo #(.WIDTH(1), .DEPTH(FRAMES_IN_FLIGHT)) entry_order (
    .clk, .rst, .clear(port_rst),
    .in_valid(header_push), .in_ready(order_in_ready), .in_data(entry_queue),
    .out_valid(order_valid), .out_ready(verdict_push), .out_data(order_parked),
    .spare()
  );

  stream_fifo #(.WIDTH(9), .DEPTH(FRAMES_IN_FLIGHT)) parked_verdicts (
    .clk, .rst, .clear(port_rst),
    .in_valid(parked_push), .in_ready(parked_room), .in_data({link_verdict_good, arrival_count}),
    .out_valid(parked_valid), .out_ready(parked_pop), .out_data({parked_good, parked_arrival}),
    .spare()
  );

  // Command verdicts are queued, one per slot at most, so the link's next
  // frame never waits for an open.
  logic command_verdict_push, command_verdict_room;
  logic command_verdict_head_valid, command_verdict_head_good, command_verdict_pop;

  always_comb begin
    verdict_ok = 1'b0;
    if (class_head_valid)
      case (class_head)
        CLASS_COMMAND: verdict_ok = command_verdict_room;
        CLASS_DATA:    verdict_ok = order_valid && !order_parked && verdict_room;
        CLASS_PARKED:  verdict_ok = parked_room;
        default:       verdict_ok = 1'b1;
      endcase
  end

  assign link_verdict_ready   = verdict_ok && !port_rst;
  assign class_pop            = link_verdict_valid && link_verdict_ready;
  assign parked_push          = class_pop && class_head == CLASS_PARKED;
  assign parked_pop           = order_valid && order_parked && parked_valid && verdict_room && !port_rst;
  assign verdict_push         = (class_pop && class_head == CLASS_DATA) || parked_pop;
  assign verdict_good         = order_parked ? parked_good : link_verdict_good;
  assign verdict_arrival      = order_parked ? parked_arrival : arrival_count;
  assign command_verdict_push = class_pop && class_head == CLASS_COMMAND;

  stream_fifo #(.WIDTH(1), .DEPTH(BLOCK_SLOTS)) command_verdicts (
    .clk, .rst, .clear(port_rst),
    .in_valid(command_verdict_push), .in_ready(command_verdict_room), .in_data(link_verdict_good),
    .out_valid(command_verdict_head_valid), .out_ready(command_verdict_pop),
    .out_data(command_verdict_head_good), .spare()
  );

  // A command verdict is loaded only into an empty register, so that
  // cmd_verdict_ready reaches nothing but that register and the slots.
  assign command_verdict_pop = command_verdict_head_valid && !cmd_verdict_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cmd_verdict_valid <= 1'b0;
      cmd_verdict_good  <= 1'b0;
      kind_dropped      <= 1'b0;
    end else if (port_rst) begin
      cmd_verdict_valid <= 1'b0;
      cmd_verdict_good  <= 1'b0;
      kind_dropped      <= 1'b0;
    end else begin
      if (command_verdict_pop) begin
        cmd_verdict_valid <= 1'b1;
        cmd_verdict_good  <= command_verdict_head_good;
      end else if (cmd_verdict_ready) begin
        cmd_verdict_valid <= 1'b0;
      end
      kind_dropped <= class_pop && class_head == CLASS_OTHER && link_verdict_good;
    end

endmodule
