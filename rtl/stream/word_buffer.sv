// Four-word realignment buffer between 64-bit beats and word-granular consumers.
module word_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,       // a single word is in [31:0]
  input  logic [1:0]  in_words,      // 0, 1 or 2
  input  logic        in_end,        // last entry of the frame

  output logic [31:0] word0,
  output logic [31:0] word1,
  output logic [2:0]  count,
  output logic        ended,         // the frame's last entry is in the buffer
  input  logic [1:0]  take           // words consumed this cycle, at most count
);

  logic [31:0] words [4];
  logic [31:0] shifted [4];
  logic [31:0] next_words [4];
  logic [2:0]  remain;
  logic        accept;

  assign word0 = words[0];
  assign word1 = words[1];

  // ACCEPT
  assign remain   = count - {1'b0, take};
  assign in_ready = !ended && (remain <= 3'd2);
  assign accept   = in_valid && in_ready;

  // SHIFT AND APPEND
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      case (take)
        2'd1:    shifted[i] = (i + 1 < 4) ? words[(i + 1) % 4] : 32'h0;
        2'd2:    shifted[i] = (i + 2 < 4) ? words[(i + 2) % 4] : 32'h0;
        default: shifted[i] = words[i];
      endcase
    end
    for (int i = 0; i < 4; i++) begin
      if (i < 32'(remain))
        next_words[i] = shifted[i];
      else if (i == 32'(remain))
        next_words[i] = in_data[31:0];
      else
        next_words[i] = in_data[63:32];
    end
  end

  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++)
      words[i] <= next_words[i];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count <= '0;
      ended <= 1'b0;
    end else if (clear) begin
      count <= '0;
      ended <= 1'b0;
    end else begin
      count <= remain + (accept ? {1'b0, in_words} : 3'd0);
      if (accept && in_end)
        ended <= 1'b1;
    end

endmodule
