// Ingress dispatch of inbound bulk frames by payload kind.
module stream_dispatch
  import zhpf_pkg::*;
#(
  parameter int FRAMES_IN_FLIGHT = 16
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
  // Beats enter a two-register buffer whose front register also drives
  // cmd_rx. The class of a beat is found on entry, so the buffer has one valid
  // register for command beats and one for the rest, and cmd_rx_ready reaches
  // only the buffer.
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

  assign input_accept  = rx_bulk_valid && rx_bulk_ready;
  assign input_command = rx_bulk_sof ? rx_bulk_data[31:28] == KIND_COMMAND : receiving_command;
  assign input_beat    = {rx_bulk_sof, rx_bulk_eof, rx_bulk_words, rx_bulk_data};
  assign front_free    = !(cmd_rx_valid || beat_valid) || (cmd_rx_valid && cmd_rx_ready) ||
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
      cmd_rx_valid  <= 1'b0;
      beat_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      rx_bulk_ready <= 1'b0;
    end else if (port_rst) begin
      cmd_rx_valid  <= 1'b0;
      beat_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      rx_bulk_ready <= 1'b0;
    end else if (front_free) begin
      cmd_rx_valid  <= spare_valid ? spare_command : input_accept && input_command;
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
  assign {cmd_rx_sof, cmd_rx_eof, cmd_rx_words, cmd_rx_data} = front_beat;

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

  // COMMAND BLOCKS NOT YET OPENED
  // The command unit takes a block's verdict only after it has opened the
  // exchange, so a data frame behind the block waits at its first beat until
  // then. Otherwise its context read can pass the open and find no context.
  logic [4:0] commands_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      commands_pending <= '0;
    else if (port_rst)
      commands_pending <= '0;
    else
      commands_pending <= commands_pending + 5'(input_accept && rx_bulk_sof && input_command)
                                           - 5'(cmd_verdict_valid && cmd_verdict_ready);

  assign data_frame_room = 32'(data_frames) < FRAMES_IN_FLIGHT && commands_pending == 5'd0;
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
  logic verdict_ok;

  always_comb begin
    verdict_ok = 1'b0;
    if (class_head_valid)
      case (class_head)
        CLASS_COMMAND: verdict_ok = !cmd_verdict_valid;
        CLASS_DATA:    verdict_ok = verdict_room;
        default:       verdict_ok = 1'b1;
      endcase
  end

  assign link_verdict_ready = verdict_ok && !port_rst;
  assign class_pop          = link_verdict_valid && link_verdict_ready;
  assign verdict_push       = class_pop && class_head == CLASS_DATA;
  assign verdict_good       = link_verdict_good;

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
      if (class_pop && class_head == CLASS_COMMAND) begin
        cmd_verdict_valid <= 1'b1;
        cmd_verdict_good  <= link_verdict_good;
      end else if (cmd_verdict_ready) begin
        cmd_verdict_valid <= 1'b0;
      end
      kind_dropped <= class_pop && class_head == CLASS_OTHER && link_verdict_good;
    end

endmodule
