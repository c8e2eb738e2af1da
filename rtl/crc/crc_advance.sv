// Multiplies a CRC by x^(32 * words) modulo P, one table digit at a time, eight factor bits a cycle.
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

  localparam int STEPS     = 32 / SERIAL_BITS;
  localparam int STEP_BITS = $clog2(STEPS);

  // POWER TABLE
  // Low digit at 0 to 255, high digit at 256 to 320, in one block RAM. The
  // address holds still during a pass, so the output needs no register.
  localparam power_table_t POWERS = power_table();

  logic [8:0]  table_address;
  logic [31:0] table_data;

  always_ff @(posedge clk) table_data <= POWERS[32 * table_address +: 32];

  logic [6:0]  high_digit;
  logic [31:0] multiplicand;
  logic [31:0] factor;
  logic [31:0] product;
  logic [31:0] product_next;
  logic        loading;
  logic        second;
  logic [STEP_BITS-1:0] step;
  logic        last_step;
  logic        high_pass;         // the high digit's pass follows

  assign last_step = step == STEP_BITS'(STEPS - 1);
  assign high_pass = !second && high_digit != '0;

  assign table_address = start ? {1'b0, words[LOW_DIGIT_BITS-1:0]} : {2'b10, high_digit};
  assign product_next  = multiply_step(product, multiplicand, factor[SERIAL_BITS-1:0]);
  assign result        = product;

  // PASSES
  // Low digit first. The high digit's entry is read while the low pass runs,
  // and its pass is skipped when the digit is zero.
  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand <= value;
      high_digit   <= words[14:LOW_DIGIT_BITS];
    end else if (loading) begin
      factor  <= table_data;
      product <= '0;
    end else if (busy) begin
      product <= product_next;
      factor  <= factor >> SERIAL_BITS;
      if (last_step && high_pass) begin
        multiplicand <= product_next;
        factor       <= table_data;
        product      <= '0;
      end
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      busy    <= 1'b0;
      done    <= 1'b0;
      loading <= 1'b0;
      second  <= 1'b0;
      step    <= '0;
    end else begin
      done    <= 1'b0;
      loading <= start;
      if (start) begin
        busy   <= 1'b1;
        second <= 1'b0;
        step   <= '0;
      end else if (busy && !loading) begin
        step <= step + STEP_BITS'(1);
        if (last_step) begin
          second <= 1'b1;
          if (!high_pass) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

endmodule
