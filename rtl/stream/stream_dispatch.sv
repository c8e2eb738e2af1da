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
  logic         class_room;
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
  logic         command_room;
  logic         data_frame_room;
  logic         entry_room;
  logic         beat_ok;
  logic         beat_move;

  assign sof_kind  = rx_bulk_data[31:28];
  assign sof_class = (sof_kind == KIND_COMMAND) ? CLASS_COMMAND :
                     (sof_kind == KIND_DATA)    ? CLASS_DATA : CLASS_OTHER;
  assign beat_class = rx_bulk_sof ? sof_class : frame_class;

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
      commands_pending <= commands_pending + 5'(beat_move && rx_bulk_sof && sof_class == CLASS_COMMAND)
                                           - 5'(cmd_verdict_valid && cmd_verdict_ready);

  assign command_room    = !cmd_rx_valid || cmd_rx_ready;
  assign data_frame_room = 32'(data_frames) < FRAMES_IN_FLIGHT && commands_pending == 5'd0;
  assign entry_room      = header_room && data_room;

  always_comb begin
    beat_ok = 1'b1;
    if (rx_bulk_sof) begin
      beat_ok = class_room;
      case (sof_class)
        CLASS_COMMAND: beat_ok = beat_ok && command_room;
        CLASS_DATA:    beat_ok = beat_ok && data_frame_room && (!rx_bulk_eof || entry_room);
        default:       ;
      endcase
    end else if (in_frame) begin
      case (frame_class)
        CLASS_COMMAND: beat_ok = command_room;
        CLASS_DATA:    beat_ok = header_beat ? entry_room : data_room;
        default:       ;
      endcase
    end
  end

  assign rx_bulk_ready = beat_ok && !port_rst;
  assign beat_move     = rx_bulk_valid && rx_bulk_ready;

  assign class_push       = beat_move && rx_bulk_sof;
  assign class_push_value = sof_class;

  // HEADER AND DATA ENTRIES
  logic data_beat;
  assign data_beat = beat_move && (beat_class == CLASS_DATA) && (rx_bulk_sof ? rx_bulk_eof : in_frame);

  // A frame that ends in its first beat has no byte count and is passed on as short.
  always_comb begin
    if (rx_bulk_sof) begin
      header_tag    = rx_bulk_data[10:0];
      header_last   = rx_bulk_data[27];
      header_offset = rx_bulk_data[63:32];
      header_bytes  = '0;
    end else begin
      header_tag    = word0_hold[10:0];
      header_last   = word0_hold[27];
      header_offset = word1_hold;
      header_bytes  = rx_bulk_data[11:0];
    end
  end

  assign header_short = rx_bulk_sof;
  assign header_push  = data_beat && (rx_bulk_sof || header_beat);
  assign data_push    = data_beat;

  always_comb begin
    data_data  = rx_bulk_data;
    data_words = rx_bulk_words;
    data_end   = rx_bulk_eof;
    if (rx_bulk_sof) begin
      data_words = 2'd0;
    end else if (header_beat) begin
      data_data  = {32'h0, rx_bulk_data[63:32]};
      data_words = (rx_bulk_words == 2'd2) ? 2'd1 : 2'd0;
    end
  end

  // COMMAND PASS-THROUGH
  always_ff @(posedge clk or posedge rst)
    if (rst)
      cmd_rx_valid <= 1'b0;
    else if (port_rst)
      cmd_rx_valid <= 1'b0;
    else if (beat_move && beat_class == CLASS_COMMAND && (rx_bulk_sof || in_frame))
      cmd_rx_valid <= 1'b1;
    else if (cmd_rx_ready)
      cmd_rx_valid <= 1'b0;

  always_ff @(posedge clk)
    if (beat_move && beat_class == CLASS_COMMAND) begin
      cmd_rx_data  <= rx_bulk_data;
      cmd_rx_words <= rx_bulk_words;
      cmd_rx_sof   <= rx_bulk_sof;
      cmd_rx_eof   <= rx_bulk_eof;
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
      if (rx_bulk_sof) begin
        in_frame    <= !rx_bulk_eof;
        frame_class <= sof_class;
        header_beat <= 1'b1;
      end else begin
        header_beat <= 1'b0;
        if (rx_bulk_eof)
          in_frame <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (beat_move && rx_bulk_sof) begin
      word0_hold <= rx_bulk_data[31:0];
      word1_hold <= rx_bulk_data[63:32];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      data_frames <= '0;
    else if (port_rst)
      data_frames <= '0;
    else
      data_frames <= data_frames + $bits(data_frames)'(beat_move && rx_bulk_sof && sof_class == CLASS_DATA)
                                 - $bits(data_frames)'(frame_retired);

  // VERDICT ROUTING
  logic verdict_ok;

  always_comb begin
    verdict_ok = 1'b0;
    if (class_head_valid)
      case (class_head)
        CLASS_COMMAND: verdict_ok = !cmd_verdict_valid || cmd_verdict_ready;
        CLASS_DATA:    verdict_ok = verdict_room;
        default:       verdict_ok = 1'b1;
      endcase
  end

  assign rx_verdict_ready = verdict_ok && !port_rst;
  assign class_pop        = rx_verdict_valid && rx_verdict_ready;
  assign verdict_push     = class_pop && class_head == CLASS_DATA;
  assign verdict_good     = rx_verdict_good;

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
        cmd_verdict_good  <= rx_verdict_good;
      end else if (cmd_verdict_ready) begin
        cmd_verdict_valid <= 1'b0;
      end
      kind_dropped <= class_pop && class_head == CLASS_OTHER && rx_verdict_good;
    end

endmodule
