// Connects the read stream's block-framed beats to the read CRC generator.
module read_crc_link (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  // READ STREAM SIDE
  input  logic        rc_valid,
  output logic        rc_ready,
  input  logic [5:0]  rc_exchange,
  input  logic [63:0] rc_data,
  input  logic [1:0]  rc_words,
  input  logic        rc_first,
  input  logic        rc_last,
  output logic        rc_trailer_valid,
  input  logic        rc_trailer_ready,
  output logic [31:0] rc_trailer,

  // GENERATOR SIDE
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [5:0]  beat_slot,
  output logic [14:0] beat_block_words,
  output logic [14:0] beat_position,
  output logic [63:0] beat_data,
  output logic [1:0]  beat_mask,
  input  logic        trailer_valid,
  input  logic [31:0] trailer
);

  // The generator only compares the beat's position with zero and its end with
  // the block length, so a first beat is placed at 0, any other at 1, and the
  // block length is made to end at the last beat.
  logic [14:0] beat_end;

  assign beat_valid       = rc_valid && !rc_trailer_valid;
  assign rc_ready         = beat_ready && !rc_trailer_valid;
  assign beat_slot        = rc_exchange;
  assign beat_data        = rc_data;
  assign beat_mask        = rc_words == 2'd2 ? 2'b11 : 2'b01;
  assign beat_position    = rc_first ? 15'd0 : 15'd1;
  assign beat_end         = beat_position + (rc_words == 2'd2 ? 15'd2 : 15'd1);
  assign beat_block_words = rc_last ? beat_end : 15'h7FFF;

  // TRAILER HOLD
  // The generator gives its trailer as a pulse; the stream may take it later.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rc_trailer_valid <= 1'b0;
      rc_trailer       <= '0;
    end else if (port_rst) begin
      rc_trailer_valid <= 1'b0;
    end else if (trailer_valid) begin
      rc_trailer_valid <= 1'b1;
      rc_trailer       <= trailer;
    end else if (rc_trailer_ready) begin
      rc_trailer_valid <= 1'b0;
    end

endmodule
