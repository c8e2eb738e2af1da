// Multiplies a CRC by x^(32 * words) modulo P, three table digits in turn.
module crc_advance
  import crc32c_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic [31:0] value,
  input  logic [14:0] words,
  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  localparam advance_table_t TABLE0 = advance_table(0);
  localparam advance_table_t TABLE1 = advance_table(1);
  localparam advance_table_t TABLE2 = advance_table(2);

  logic [31:0] operand;
  logic [31:0] factor [DIGITS];
  logic [62:0] product;
  logic [14:0] distance;
  logic        loading;
  logic [1:0]  pass;
  logic        reducing;

  // TABLE LOOKUP AND PASSES
  // The tables are read the cycle after start. Each pass then takes two
  // cycles: carry-less product, then reduction.

  always_ff @(posedge clk) begin
    if (start) begin
      operand  <= value;
      distance <= words;
    end else if (loading) begin
      factor[0] <= TABLE0[distance[4:0]];
      factor[1] <= TABLE1[distance[9:5]];
      factor[2] <= TABLE2[distance[14:10]];
    end else if (busy && !reducing) begin
      product <= clmul(operand, factor[pass]);
    end else if (busy) begin
      operand <= reduce(product);
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      busy     <= 1'b0;
      done     <= 1'b0;
      loading  <= 1'b0;
      pass     <= '0;
      reducing <= 1'b0;
    end else begin
      done    <= 1'b0;
      loading <= start;
      if (start) begin
        busy     <= 1'b1;
        pass     <= '0;
        reducing <= 1'b0;
      end else if (busy && !loading) begin
        reducing <= !reducing;
        if (reducing) begin
          pass <= pass + 2'd1;
          if (pass == 2'(DIGITS - 1)) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  assign result = operand;

endmodule
