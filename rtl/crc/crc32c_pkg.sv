// CRC-32C and GF(2) arithmetic shared by the block CRC units.
package crc32c_pkg;

  localparam logic [31:0] POLY      = 32'h82F63B78;  // reflected
  localparam logic [31:0] ONE       = 32'h80000000;  // x^0, reflected
  localparam logic [31:0] INIT      = 32'hFFFFFFFF;
  localparam logic [31:0] RESIDUE   = 32'hB798B438;  // INIT * x^32: a good block's syndrome
  localparam logic [31:0] PRE_IMAGE = 32'h641F6454;  // becomes INIT after one zero word

  // advance distance in words: a low digit of 8 bits and a high digit of 7
  localparam int LOW_DIGIT_BITS = 8;
  localparam int SERIAL_BITS    = 8;   // factor bits taken per multiply cycle

  // BIT-SERIAL REFERENCE
  // These loops give the constants below. Written into logic directly they
  // become long XOR chains, so the logic uses the flattened matrices instead.

  function automatic logic [31:0] serial_step(logic [31:0] state, logic [63:0] data, int bits);
    for (int i = 0; i < bits; i++) begin
      state ^= {31'h0, data[i]};
      state = state[0] ? (state >> 1) ^ POLY : state >> 1;
    end
    return state;
  endfunction

  function automatic logic [31:0] step8(logic [31:0] state, logic [7:0] data);
    return serial_step(state, {56'h0, data}, 8);
  endfunction

  function automatic logic [31:0] gf_mul(logic [31:0] a, logic [31:0] b);
    logic [31:0] product = '0;
    for (int i = 31; i >= 0; i--) begin
      if (a[i]) product ^= b;
      b = b[0] ? (b >> 1) ^ POLY : b >> 1;
    end
    return product;
  endfunction

  function automatic logic [31:0] x_pow(int unsigned n);
    logic [31:0] result = ONE;
    logic [31:0] base = ONE >> 1;
    while (n != 0) begin
      if (n[0]) result = gf_mul(result, base);
      base = gf_mul(base, base);
      n >>= 1;
    end
    return result;
  endfunction

  // Entry d, in bits [32 d +: 32], is x^(32 d) below 256 and
  // x^(32 * 256 * (d - 256)) from 256 to 320. Each entry is built from the one
  // before, because evaluating x_pow for every entry exceeds the step limit of
  // constant evaluation in synthesis.
  typedef logic [512*32-1:0] power_table_t;

  function automatic power_table_t power_table();
    power_table_t table_out;
    logic [31:0] power = ONE;
    logic [31:0] high_base = x_pow(32 * 256);
    for (int d = 0; d < 512; d++) table_out[32 * d +: 32] = '0;
    for (int d = 0; d < 256; d++) begin
      table_out[32 * d +: 32] = power;
      power = serial_step(power, 64'h0, 32);
    end
    power = ONE;
    for (int d = 256; d <= 320; d++) begin
      table_out[32 * d +: 32] = power;
      power = gf_mul(power, high_base);
    end
    return table_out;
  endfunction

  // FLATTENED MATRICES
  // Row i, in bits [96 i +: 96], lists the input bits whose XOR gives output bit i.

  typedef logic [32*96-1:0] step_matrix_t;

  function automatic step_matrix_t step_matrix(int bits);
    step_matrix_t matrix = '0;
    for (int k = 0; k < 96; k++) begin
      logic [95:0] unit = 96'(1) << k;
      logic [31:0] column = serial_step(unit[31:0], unit[95:32], bits);
      for (int i = 0; i < 32; i++) matrix[96 * i + k] = column[i];
    end
    return matrix;
  endfunction

  localparam step_matrix_t   STEP32 = step_matrix(32);
  localparam step_matrix_t   STEP64 = step_matrix(64);

  // STEP FUNCTIONS, word 0 in [31:0] goes first

  function automatic logic [31:0] step32(logic [31:0] state, logic [31:0] data);
    logic [95:0] inputs = {32'h0, data, state};
    logic [31:0] result;
    for (int i = 0; i < 32; i++) result[i] = ^(inputs & STEP32[96 * i +: 96]);
    return result;
  endfunction

  function automatic logic [31:0] step64(logic [31:0] state, logic [63:0] data);
    logic [95:0] inputs = {data, state};
    logic [31:0] result;
    for (int i = 0; i < 32; i++) result[i] = ^(inputs & STEP64[96 * i +: 96]);
    return result;
  endfunction

  // DIGIT-SERIAL PRODUCT
  // Horner's rule over the factor, highest power first. In the reflected form
  // that is factor bit 0 first.

  function automatic logic [31:0] times_x(logic [31:0] value);
    return value[0] ? (value >> 1) ^ POLY : value >> 1;
  endfunction

  function automatic logic [31:0] multiply_step(logic [31:0] product, logic [31:0] multiplicand,
                                                logic [SERIAL_BITS-1:0] digit);
    for (int j = 0; j < SERIAL_BITS; j++)
      product = times_x(product) ^ (digit[j] ? multiplicand : 32'h0);
    return product;
  endfunction

endpackage
