// CRC-32C and GF(2) arithmetic shared by the block CRC units.
package crc32c_pkg;

  localparam logic [31:0] POLY      = 32'h82F63B78;  // reflected
  localparam logic [31:0] ONE       = 32'h80000000;  // x^0, reflected
  localparam logic [31:0] INIT      = 32'hFFFFFFFF;
  localparam logic [31:0] RESIDUE   = 32'hB798B438;  // INIT * x^32: a good block's syndrome
  localparam logic [31:0] PRE_IMAGE = 32'h641F6454;  // becomes INIT after one zero word

  localparam int DIGIT_BITS = 5;  // advance distance in words, three digits
  localparam int DIGITS     = 3;

  typedef logic [31:0][31:0] advance_table_t;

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

  // x^(32 * d * 32^digit) for d = 0 to 31
  function automatic advance_table_t advance_table(int digit);
    advance_table_t table_out;
    logic [31:0] base = x_pow(32 << (DIGIT_BITS * digit));
    logic [31:0] power = ONE;
    for (int d = 0; d < 32; d++) begin
      table_out[d] = power;
      power = gf_mul(power, base);
    end
    return table_out;
  endfunction

  // FLATTENED MATRICES
  // Row i lists the input bits whose XOR gives output bit i.

  typedef logic [31:0][95:0] step_matrix_t;
  typedef logic [31:0][62:0] reduce_matrix_t;

  function automatic step_matrix_t step_matrix(int bits);
    step_matrix_t matrix;
    for (int k = 0; k < 96; k++) begin
      logic [95:0] unit = 96'(1) << k;
      logic [31:0] column = serial_step(unit[31:0], unit[95:32], bits);
      for (int i = 0; i < 32; i++) matrix[i][k] = column[i];
    end
    return matrix;
  endfunction

  // x^n for n = 0 to 62, reduced and reflected
  function automatic reduce_matrix_t reduce_matrix();
    reduce_matrix_t matrix;
    for (int n = 0; n < 63; n++) begin
      logic [31:0] column = x_pow(n);
      for (int i = 0; i < 32; i++) matrix[i][n] = column[i];
    end
    return matrix;
  endfunction

  localparam step_matrix_t   STEP32 = step_matrix(32);
  localparam step_matrix_t   STEP64 = step_matrix(64);
  localparam reduce_matrix_t REDUCE = reduce_matrix();

  // STEP FUNCTIONS, word 0 in [31:0] goes first

  function automatic logic [31:0] step32(logic [31:0] state, logic [31:0] data);
    logic [95:0] inputs = {32'h0, data, state};
    logic [31:0] result;
    for (int i = 0; i < 32; i++) result[i] = ^(inputs & STEP32[i]);
    return result;
  endfunction

  function automatic logic [31:0] step64(logic [31:0] state, logic [63:0] data);
    logic [95:0] inputs = {data, state};
    logic [31:0] result;
    for (int i = 0; i < 32; i++) result[i] = ^(inputs & STEP64[i]);
    return result;
  endfunction

  // CARRY-LESS PRODUCT AND REDUCTION
  // Operands are reflected, so bit 31 - i holds the coefficient of x^i.

  function automatic logic [62:0] clmul(logic [31:0] a, logic [31:0] b);
    logic [62:0] product;
    for (int n = 0; n < 63; n++) begin
      logic [31:0] terms = '0;
      for (int i = 0; i < 32; i++)
        if (n - i >= 0 && n - i < 32) terms[i] = a[31 - i] & b[31 - (n - i)];
      product[n] = ^terms;
    end
    return product;  // bit n holds the coefficient of x^n
  endfunction

  function automatic logic [31:0] reduce(logic [62:0] product);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) result[i] = ^(product & REDUCE[i]);
    return result;
  endfunction

endpackage
