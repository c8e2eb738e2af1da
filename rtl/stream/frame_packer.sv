// Packs a word stream into 64-bit outbound bulk beats, two words a beat.
module frame_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,       // a single word is in [31:0]
  input  logic [1:0]  in_words,      // 1 or 2
  input  logic        in_sof,
  input  logic        in_eof,
  input  logic [9:0]  in_len,        // payload words, with in_sof

  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [63:0] tx_data,
  output logic [1:0]  tx_words,
  output logic        tx_sof,
  output logic        tx_eof,
  output logic [9:0]  tx_len,

  output logic        sof_moved,
  output logic        eof_moved
);

  logic        hold_valid;
  logic [31:0] hold_word;
  logic        flush_pending;
  logic        sof_pending;
  logic        out_free;
  logic        accept;
  logic        flush;
  logic        emit;
  logic [63:0] emit_data;
  logic [1:0]  emit_words;
  logic        emit_eof;
  logic        next_hold_valid;
  logic [31:0] next_hold_word;
  logic        next_flush;
  logic        sof_flag;

  assign out_free  = !tx_valid || tx_ready;
  assign in_ready  = !flush_pending && out_free;
  assign accept    = in_valid && in_ready;
  assign flush     = flush_pending && out_free;
  assign sof_moved = tx_valid && tx_ready && tx_sof;
  assign eof_moved = tx_valid && tx_ready && tx_eof;
  assign sof_flag  = in_sof || sof_pending;

  // WORD PAIRING
  always_comb begin
    emit            = 1'b0;
    emit_data       = {32'h0, hold_word};
    emit_words      = 2'd1;
    emit_eof        = 1'b1;
    next_hold_valid = hold_valid;
    next_hold_word  = hold_word;
    next_flush      = 1'b0;
    if (flush) begin
      emit            = 1'b1;
      next_hold_valid = 1'b0;
    end else if (accept) begin
      case ({hold_valid, in_words == 2'd2})
        2'b00: begin
          if (in_eof) begin
            emit      = 1'b1;
            emit_data = {32'h0, in_data[31:0]};
          end else begin
            next_hold_valid = 1'b1;
            next_hold_word  = in_data[31:0];
          end
        end
        2'b01: begin
          emit       = 1'b1;
          emit_data  = in_data;
          emit_words = 2'd2;
          emit_eof   = in_eof;
        end
        2'b10: begin
          emit            = 1'b1;
          emit_data       = {in_data[31:0], hold_word};
          emit_words      = 2'd2;
          emit_eof        = in_eof;
          next_hold_valid = 1'b0;
        end
        default: begin
          emit           = 1'b1;
          emit_data      = {in_data[31:0], hold_word};
          emit_words     = 2'd2;
          emit_eof       = 1'b0;
          next_hold_word = in_data[63:32];
          next_flush     = in_eof;
        end
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tx_valid      <= 1'b0;
      hold_valid    <= 1'b0;
      flush_pending <= 1'b0;
      sof_pending   <= 1'b0;
    end else if (clear) begin
      tx_valid      <= 1'b0;
      hold_valid    <= 1'b0;
      flush_pending <= 1'b0;
      sof_pending   <= 1'b0;
    end else begin
      if (emit)
        tx_valid <= 1'b1;
      else if (tx_ready)
        tx_valid <= 1'b0;
      hold_valid <= next_hold_valid;
      if (flush)
        flush_pending <= 1'b0;
      else if (accept)
        flush_pending <= next_flush;
      if (accept)
        sof_pending <= sof_flag && !emit;
    end

  always_ff @(posedge clk) begin
    hold_word <= next_hold_word;
    if (accept && in_sof)
      tx_len <= in_len;
    if (emit) begin
      tx_data  <= emit_data;
      tx_words <= emit_words;
      tx_eof   <= emit_eof;
      tx_sof   <= !flush && sof_flag;
    end
  end

endmodule
