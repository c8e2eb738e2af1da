// Checks the SEC-DED module against the reference code and every single and many double errors.
module secded72_tb;

  `include "hsiao_model.svh"

  logic [63:0] encode_data, decode_data, decode_corrected;
  logic [7:0]  encode_check, decode_check, decode_syndrome;
  logic        decode_single, decode_double;

  secded72 dut (.*);

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 10)
      $display("FAIL %s", what);
  endtask

  initial begin
    // COLUMNS
    for (int a = 0; a < 64; a++) begin
      if ($countones(model_column(a)) % 2 != 1)
        fail($sformatf("column %0d has even weight", a));
      for (int b = 0; b < a; b++)
        if (model_column(a) == model_column(b))
          fail($sformatf("columns %0d and %0d are equal", a, b));
    end

    for (int trial = 0; trial < 2000; trial++) begin
      bit [63:0] data;
      bit [71:0] word, bad;
      int first, second;
      data = {$urandom, $urandom};
      if (trial == 0) data = '0;
      if (trial == 1) data = '1;
      word = model_encode(data);

      // ENCODE
      encode_data = data;
      #1;
      if ({encode_check, encode_data} != word)
        fail($sformatf("encode %h gives %h, expected %h", data, encode_check, word[71:64]));

      // CLEAN WORD
      {decode_check, decode_data} = word;
      #1;
      if (decode_single || decode_double || decode_corrected != data || decode_syndrome != 0)
        fail($sformatf("clean word %h flagged", word));

      // EVERY SINGLE ERROR
      for (int b = 0; b < 72; b++) begin
        bad = word ^ (72'd1 << b);
        {decode_check, decode_data} = bad;
        #1;
        if (!decode_single || decode_double || decode_corrected != data)
          fail($sformatf("single error at bit %0d of %h not corrected", b, word));
      end

      // RANDOM DOUBLE ERRORS
      for (int n = 0; n < 20; n++) begin
        first = $urandom_range(71, 0);
        do second = $urandom_range(71, 0); while (second == first);
        {decode_check, decode_data} = word ^ (72'd1 << first) ^ (72'd1 << second);
        #1;
        if (decode_single || !decode_double)
          fail($sformatf("double error at bits %0d and %0d of %h not detected", first, second, word));
      end
    end

    if (errors != 0) begin
      $display("secded72_tb: FAILED with %0d errors", errors);
      $fatal(1);
    end
    $display("secded72_tb: PASSED (2000 words, 72 single and 20 double errors each)");
    $finish;
  end

endmodule
