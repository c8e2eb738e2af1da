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

  input  logic        frame_retired,     // a data frame left the write stream
  output logic        kind_dropped       // good frame of an unknown kind
);

  typedef enum logic [1:0] {CLASS_COMMAND, CLASS_DATA, CLASS_OTHER} frame_class_t;

  // INPUT BUFFER
  // Beats enter a two-register buffer. The class of a beat is found on entry,
  // so the front register has one valid flag for command beats, which go into
  // the block queue, and one for the rest.
  logic        beat_valid, beat_ready;
  logic [63:0] beat_data;
  logic [1:0]  beat_words;
  logic        beat_sof, beat_eof;
  logic        link_verdict_valid, link_verdict_ready, link_verdict_good;

  logic        input_accept;
  logic        input_command;            // the beat being taken belongs to a command block
  logic        receiving_command;        // a command block is being received
  logic [67:0] input_beat;
  logic        class_room;               // the class queue has two entries free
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

  // The ready is held low while the class queue is nearly full. It lags the
  // queue's spare flag by a cycle, which the second free entry covers.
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
      rx_bulk_ready <= class_room;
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

  assign {beat_sof, beat_eof, beat_words, beat_data} = front_beat;

  // BLOCK QUEUE
  // Command blocks wait here for the command unit, so that the link and the
  // data frames behind them run on. While the queue and its output register
  // are empty, cmd_rx shows the front register itself and a beat that the
  // command unit does not take at once goes into the queue, so an idle queue
  // adds no cycle to a block's way. The queue is a block RAM whose output goes
  // only into the output register, and its room flag keeps two entries free,
  // so no address is read in the cycle it is written.
  localparam int BLOCK_BITS = $clog2(BLOCK_BEATS);
  localparam int SLOT_BITS  = $clog2(BLOCK_SLOTS);

  (* ram_style = "block", no_rw_check *)
  logic [67:0]         block_memory [BLOCK_BEATS];
  logic [BLOCK_BITS:0] block_write_pointer, block_read_pointer;
  logic [BLOCK_BITS:0] block_count;
  logic [67:0]         block_stored;
  logic                block_stored_valid;
  logic [67:0]         queue_beat;
  logic                queue_valid;
  logic                block_push, block_fetch, block_move;
  logic                block_room;
  logic                block_empty;            // no beat in the RAM, registered off the pointers
  logic                direct;                 // the queue is empty and cmd_rx shows the front register
  logic                direct_offer, direct_take;

  // Every block in the queue or in the command unit holds a slot from its
  // first beat until the command unit takes its verdict.
  logic [SLOT_BITS:0]     slot_count, slot_count_next;
  logic                   slot_push, slot_release;
  logic                   slot_room;

  assign direct        = block_empty && !block_stored_valid && !queue_valid;
  assign direct_offer  = direct && command_valid && (!beat_sof || slot_room);
  assign direct_take   = direct_offer && cmd_rx_ready;
  assign command_ready = (!beat_sof || slot_room) && (direct_take || block_room);
  assign block_push    = command_valid && command_ready && !direct_take;
  assign slot_push     = command_valid && command_ready && beat_sof;
  assign block_move    = !queue_valid || cmd_rx_ready;
  assign block_fetch   = !block_empty && (!block_stored_valid || block_move);
  assign block_count   = block_write_pointer - block_read_pointer;

  assign cmd_rx_valid = direct ? direct_offer : queue_valid;
  assign {cmd_rx_sof, cmd_rx_eof, cmd_rx_words, cmd_rx_data} = direct ? front_beat : queue_beat;

  always_ff @(posedge clk)
    if (block_push)
      block_memory[block_write_pointer[BLOCK_BITS-1:0]] <= front_beat;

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
  frame_class_t frame_class;
  logic         header_beat;             // next beat carries payload words 2 and 3
  logic [31:0]  word0_hold;
  logic [31:0]  word1_hold;
  logic [$clog2(FRAMES_IN_FLIGHT):0] data_frames;

  // CLASS QUEUE FOR VERDICT ROUTING
  logic         class_push;
  logic         class_push_ready;
  frame_class_t class_push_value;
  logic         class_head_valid;
  logic         class_pop;
  logic [1:0]   class_head_raw;
  frame_class_t class_head;

  stream_fifo #(.WIDTH(2), .DEPTH(16)) class_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(class_push), .in_ready(class_push_ready), .in_data(class_push_value),
    .out_valid(class_head_valid), .out_ready(class_pop), .out_data(class_head_raw),
    .spare(class_room)
  );
  assign class_head = frame_class_t'(class_head_raw);

  // BEAT ROUTING
  logic [3:0]   sof_kind;
  frame_class_t sof_class;
  frame_class_t beat_class;
  logic         data_frame_room;
  logic         entry_room;
  logic         beat_ok;
  logic         beat_move;

  assign sof_kind  = beat_data[31:28];
  always_comb begin
    if (sof_kind == KIND_COMMAND)
      sof_class = CLASS_COMMAND;
    else if (sof_kind == KIND_DATA)
      sof_class = CLASS_DATA;
    else
      sof_class = CLASS_OTHER;
    if (beat_sof)
      beat_class = sof_class;
    else
      beat_class = frame_class;
  end

  // SAME-TAG HOLD
  // Blocks are numbered as they take a slot, and a table keeps the number of
  // the newest block of each tag. A data frame waits at its first beat while
  // that block still holds its slot, so that its context read can't pass the
  // block's open. The look-up is made for the beat that is about to enter the
  // front register and is kept while the beat waits there. No block can take
  // a slot while a data beat holds the front register, so the pending set only
  // shrinks while the frame waits, and the two registered stages behind the
  // table can only hold it longer. The block that takes a slot in the cycle of
  // the look-up is compared directly, because the table returns the old entry
  // then. An entry left from 512 or more blocks earlier can alias a pending
  // number, which only holds the frame until that block's verdict.
  localparam int SERIAL_BITS = 9;

  (* ram_style = "block", no_rw_check *)
  logic [SERIAL_BITS-1:0] tag_serial [2048];
  logic [SERIAL_BITS-1:0] block_serial;       // number of the next block to take a slot
  logic [SERIAL_BITS-1:0] verdict_serial;     // number of the oldest block holding a slot
  logic [SERIAL_BITS-1:0] looked_serial, looked_serial_q, pushed_serial;
  logic                   looked_pushed, looked_pushed_q;
  logic [SERIAL_BITS-1:0] newest_serial;
  logic [10:0]            next_tag;
  logic [1:0]             fresh;              // look-up stages not yet through for the front beat
  logic                   tag_pending;
  logic                   front_match;

  assign next_tag = spare_valid ? spare_beat[10:0] : input_beat[10:0];

  always_ff @(posedge clk) begin
    if (slot_push)
      tag_serial[beat_data[10:0]] <= block_serial;
    if (front_free)
      looked_serial <= tag_serial[next_tag];
  end

  always_ff @(posedge clk) begin
    if (front_free) begin
      looked_pushed <= slot_push && beat_data[10:0] == next_tag;
      pushed_serial <= block_serial;
    end
    looked_serial_q <= looked_serial;
    looked_pushed_q <= looked_pushed;
  end

  assign newest_serial = looked_pushed_q ? pushed_serial : looked_serial_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      block_serial   <= '0;
      verdict_serial <= '0;
      fresh          <= '0;
      tag_pending    <= 1'b0;
    end else if (port_rst) begin
      block_serial   <= '0;
      verdict_serial <= '0;
      fresh          <= '0;
      tag_pending    <= 1'b0;
    end else begin
      if (slot_push)
        block_serial <= block_serial + 1'b1;
      if (slot_release)
        verdict_serial <= verdict_serial + 1'b1;
      fresh       <= front_free ? 2'b11 : {1'b0, fresh[1]};
      tag_pending <= SERIAL_BITS'(newest_serial - verdict_serial) < SERIAL_BITS'(block_serial - verdict_serial);
    end

  assign front_match = fresh[0] || tag_pending;

  assign data_frame_room = 32'(data_frames) < FRAMES_IN_FLIGHT && !front_match;
  assign entry_room      = header_room && data_room;

  // Command beats never reach this side of the buffer
  always_comb begin
    beat_ok = 1'b1;
    if (beat_sof) begin
      if (sof_class == CLASS_DATA)
        beat_ok = data_frame_room && (!beat_eof || entry_room);
    end else if (in_frame && frame_class == CLASS_DATA) begin
      beat_ok = header_beat ? entry_room : data_room;
    end
  end

  assign beat_ready = beat_ok && !port_rst;
  assign beat_move  = beat_valid && beat_ready;

  // Every frame's class is queued as its first beat enters
  assign class_push       = input_accept && rx_bulk_sof;
  always_comb
    if (rx_bulk_data[31:28] == KIND_COMMAND)
      class_push_value = CLASS_COMMAND;
    else if (rx_bulk_data[31:28] == KIND_DATA)
      class_push_value = CLASS_DATA;
    else
      class_push_value = CLASS_OTHER;

  // HEADER AND DATA ENTRIES
  logic data_beat;
  assign data_beat = beat_move && (beat_class == CLASS_DATA) && (beat_sof ? beat_eof : in_frame);

  // A frame that ends in its first beat has no byte count and is passed on as short.
  always_comb begin
    if (beat_sof) begin
      header_tag    = beat_data[10:0];
      header_last   = beat_data[27];
      header_offset = beat_data[63:32];
      header_bytes  = '0;
    end else begin
      header_tag    = word0_hold[10:0];
      header_last   = word0_hold[27];
      header_offset = word1_hold;
      header_bytes  = beat_data[11:0];
    end
  end

  assign header_short = beat_sof;
  assign header_push  = data_beat && (beat_sof || header_beat);
  assign data_push    = data_beat;

  always_comb begin
    data_data  = beat_data;
    data_words = beat_words;
    data_end   = beat_eof;
    if (beat_sof) begin
      data_words = 2'd0;
    end else if (header_beat) begin
      data_data  = {32'h0, beat_data[63:32]};
      data_words = (beat_words == 2'd2) ? 2'd1 : 2'd0;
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
    end else if (beat_move) begin
      if (beat_sof) begin
        in_frame    <= !beat_eof;
        frame_class <= sof_class;
        header_beat <= 1'b1;
      end else begin
        header_beat <= 1'b0;
        if (beat_eof)
          in_frame <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (beat_move && beat_sof) begin
      word0_hold <= beat_data[31:0];
      word1_hold <= beat_data[63:32];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      data_frames <= '0;
    else if (port_rst)
      data_frames <= '0;
    else
      data_frames <= data_frames + $bits(data_frames)'(beat_move && beat_sof && sof_class == CLASS_DATA)
                                 - $bits(data_frames)'(frame_retired);

  // VERDICT ROUTING
  // Command verdicts are queued, one per slot at most, so the link's next
  // frame never waits for an open.
  logic verdict_ok;
  logic command_verdict_push, command_verdict_room;
  logic command_verdict_head_valid, command_verdict_head_good, command_verdict_pop;

  always_comb begin
    verdict_ok = 1'b0;
    if (class_head_valid)
      case (class_head)
        CLASS_COMMAND: verdict_ok = command_verdict_room;
        CLASS_DATA:    verdict_ok = verdict_room;
        default:       verdict_ok = 1'b1;
      endcase
  end

  assign link_verdict_ready   = verdict_ok && !port_rst;
  assign class_pop            = link_verdict_valid && link_verdict_ready;
  assign verdict_push         = class_pop && class_head == CLASS_DATA;
  assign verdict_good         = link_verdict_good;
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
