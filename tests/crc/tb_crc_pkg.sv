// Checks the CRC-32C functions and the advance unit against bit-serial references.
module tb_crc_pkg;
  import crc32c_pkg::*;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        start = 1'b0;
  logic [31:0] value;
  logic [14:0] words;
  logic        busy, done;
  logic [31:0] result;
  int          errors = 0;
  int          checks = 0;

  crc_advance dut (.*);

  always #5 clk = !clk;

  task automatic expect_equal(string name, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %08x, expected %08x", name, got, want);
    end
  endtask

  function automatic logic [31:0] zero_words(logic [31:0] state, int count);
    for (int i = 0; i < count; i++) state = serial_step(state, 64'h0, 32);
    return state;
  endfunction

  initial begin
    static byte unsigned check_string [9] = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
    logic [31:0] state;
    logic [31:0] a, b;
    static int unsigned seed = 7;

    // CHECK VALUE AND CONSTANTS
    state = INIT;
    foreach (check_string[i]) state = step8(state, check_string[i]);
    expect_equal("check value", state ^ INIT, 32'hE3069283);
    expect_equal("residue", step32(INIT, 32'h0), RESIDUE);
    expect_equal("pre-image", step32(PRE_IMAGE, 32'h0), INIT);

    // WORD STEPS AGAINST BYTE STEPS
    for (int n = 0; n < 200; n++) begin
      logic [63:0] data;
      data = {$urandom(seed), $urandom()};
      state = $urandom();
      a = state;
      for (int i = 0; i < 8; i++) a = step8(a, data[8 * i +: 8]);
      expect_equal("step64", step64(state, data), a);
      expect_equal("step32", step32(state, data[31:0]), serial_step(state, data, 32));
    end

    // DIGIT-SERIAL PRODUCT AGAINST THE SERIAL MULTIPLY
    for (int n = 0; n < 500; n++) begin
      logic [31:0] product;
      a = $urandom();
      b = $urandom();
      product = '0;
      for (int i = 0; i < 32; i += SERIAL_BITS)
        product = multiply_step(product, a, b[i +: SERIAL_BITS]);
      expect_equal("digit-serial product", product, gf_mul(a, b));
    end
    expect_equal("x^32", x_pow(32), step32(ONE, 32'h0));

    // ADVANCE UNIT
    repeat (3) @(posedge clk);
    reset = 1'b0;
    for (int n = 0; n < 120; n++) begin
      int count;
      case (n % 8)
        0: count = 0;
        1: count = 1;
        2: count = 16384;
        3: count = $urandom_range(1, 40);
        4: count = 255 + (n / 8) % 3;
        5: count = 256 * $urandom_range(1, 64);
        default: count = $urandom_range(1, 16384);
      endcase
      @(posedge clk);
      value <= $urandom();
      words <= 15'(count);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      @(posedge clk iff done);
      expect_equal($sformatf("advance by %0d words", count), result, zero_words(value, count));
    end

    $display("tb_crc_pkg: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "tb_crc_pkg failed");
    $finish;
  end

endmodule
