// Generates the block CRC trailers of the outbound read stream, one running CRC per slot.
module read_crc
  import crc32c_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  // DATA BEATS, in stream order per slot
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [5:0]  beat_slot,
  input  logic [14:0] beat_block_words,
  input  logic [14:0] beat_position,     // block word of the beat's first valid word
  input  logic [63:0] beat_data,         // word 0 in [31:0]
  input  logic [1:0]  beat_mask,

  // TRAILERS, two cycles after the beat holding the block's last word
  output logic        trailer_valid,
  output logic [5:0]  trailer_slot,
  output logic [31:0] trailer
);

  // The port reset is registered here and fans out from this flop.
  logic        reset;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) reset <= 1'b1;
    else     reset <= port_rst;
  end

  // Distributed RAM keeps the saved state close to the CRC logic; a block RAM
  // would add its slow clock-to-output to the loop.
  (* ram_style = "distributed" *)
  logic [31:0] running [64];

  // INPUT STAGE
  // The slot's saved state is read here, a cycle ahead of the CRC step, to
  // keep the distributed RAM's read out of the loop. The slot compare and
  // the zero test are the only other logic on the inputs.
  logic        stage_valid;
  logic [5:0]  stage_slot;
  logic [63:0] stage_data;
  logic [1:0]  stage_mask;
  logic [14:0] stage_position;
  logic [14:0] stage_block_words;
  logic        stage_first;
  logic        stage_follows;     // same slot as the beat in the CRC stage
  logic [31:0] saved;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_ready) begin
      stage_slot        <= beat_slot;
      stage_data        <= beat_data;
      stage_mask        <= beat_mask;
      stage_position    <= beat_position;
      stage_block_words <= beat_block_words;
      stage_first       <= beat_position == '0;
      stage_follows     <= stage_valid && beat_slot == stage_slot;
      saved             <= running[beat_slot];
    end
  end

  // CRC STAGE
  // Folding a state into the first word of the step gives the same result as
  // stepping the state apart (step32(s, w) = step32(s ^ w, 0)), so the state is
  // XORed into the data and one 64-bit data matrix serves both beat widths. A
  // single word goes in as the second word behind a zero word.
  logic        stage_last;
  logic [31:0] crc_state;
  logic [31:0] state_in;
  logic [63:0] data_in;
  logic [31:0] state_next;

  // The beat just ahead writes its state at the same edge as this beat reads
  // the RAM, so that case takes the state from the CRC register instead.
  always_comb begin
    if (stage_first)        state_in = INIT;
    else if (stage_follows) state_in = crc_state;
    else                    state_in = saved;
    if (stage_mask == 2'b11)
      data_in = {stage_data[63:32], stage_data[31:0] ^ state_in};
    else
      data_in = {(stage_mask[0] ? stage_data[31:0] : stage_data[63:32]) ^ state_in, 32'h0};
    state_next = step64(32'h0, data_in);
    stage_last = stage_position + (stage_mask == 2'b11 ? 15'd2 : 15'd1) == stage_block_words;
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      running[stage_slot] <= state_next;
      crc_state           <= state_next;
    end
    trailer      <= ~state_next;
    trailer_slot <= stage_slot;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      beat_ready    <= 1'b0;
      stage_valid   <= 1'b0;
      trailer_valid <= 1'b0;
    end else begin
      beat_ready    <= 1'b1;
      stage_valid   <= beat_valid && beat_ready;
      trailer_valid <= stage_valid && stage_last;
    end
  end

endmodule
