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
  logic [31:0] next_words [3][4];          // the next contents for a take of 0, 1 and 2
  logic [2:0]  next_count [3];
  logic [2:0]  remain;
  logic        accept;

  assign word0 = words[0];
  assign word1 = words[1];

  // ACCEPT
  assign remain   = count - {1'b0, take};
  assign in_ready = !ended && (remain <= 3'd2);
  assign accept   = in_valid && in_ready;

  // SHIFT AND APPEND
  // The three outcomes are built from registers alone, and the take, which
  // comes late from the consumer's decision, only selects among them.
  logic [2:0]  left [3];
  logic        taken [3];

  always_comb
    for (int k = 0; k < 3; k++) begin
      left[k]  = count - 3'(k);
      taken[k] = in_valid && !ended && left[k] <= 3'd2;
      for (int i = 0; i < 4; i++) begin
        if (i < 32'(left[k]))
          next_words[k][i] = (i + k < 4) ? words[(i + k) % 4] : 32'h0;
        else if (i == 32'(left[k]))
          next_words[k][i] = in_data[31:0];
        else
          next_words[k][i] = in_data[63:32];
      end
      next_count[k] = left[k] + (taken[k] ? {1'b0, in_words} : 3'd0);
    end

  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++)
      words[i] <= next_words[take == 2'd3 ? 2'd2 : take][i];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count <= '0;
      ended <= 1'b0;
    end else if (clear) begin
      count <= '0;
      ended <= 1'b0;
    end else begin
      count <= next_count[take == 2'd3 ? 2'd2 : take];
      if (accept && in_end)
        ended <= 1'b1;
    end

endmodule
