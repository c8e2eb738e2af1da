// Drives read-CRC beats from a case file and checks each trailer in order.
module tb_read_crc;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        port_rst = 1'b0;
  logic        beat_valid = 1'b0;
  logic        beat_ready;
  logic [5:0]  beat_slot;
  logic [14:0] beat_block_words;
  logic [14:0] beat_position;
  logic [63:0] beat_data;
  logic [1:0]  beat_mask;
  logic        trailer_valid;
  logic [5:0]  trailer_slot;
  logic [31:0] trailer;

  read_crc dut (.*);

  always #5 clk = !clk;

  typedef struct {
    logic [5:0]  slot;
    logic [14:0] block_words;
    logic [14:0] position;
    logic [63:0] data;
    logic [1:0]  mask;
  } beat_t;

  typedef struct {
    logic [5:0]  slot;
    logic [31:0] value;
  } trailer_t;

  beat_t    beats [$];
  trailer_t expected [$];
  int       seen = 0;
  int       errors = 0;
  bit       fire;

  always @(posedge clk) begin
    fire <= beat_valid && beat_ready;
    if (trailer_valid) begin
      if (seen >= expected.size()) begin
        errors++;
        $display("FAIL unexpected trailer %0d: slot %0d value %08x", seen, trailer_slot, trailer);
      end else if (trailer_slot !== expected[seen].slot || trailer !== expected[seen].value) begin
        errors++;
        $display("FAIL trailer %0d: got slot %0d value %08x, expected %0d %08x", seen,
                 trailer_slot, trailer, expected[seen].slot, expected[seen].value);
      end
      seen++;
    end
  end

  initial begin
    string directory;
    string kind;
    int    file;
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    file = $fopen({directory, "/read.in"}, "r");
    if (file == 0) $fatal(1, "cannot open read.in");
    while ($fscanf(file, "%s", kind) == 1) begin
      beat_t beat;
      if (kind != "R") $fatal(1, "unparsed item '%s'", kind);
      void'($fscanf(file, "%h %h %h %h %h", beat.slot, beat.block_words, beat.position,
                    beat.data, beat.mask));
      beats.push_back(beat);
    end
    $fclose(file);
    file = $fopen({directory, "/read.exp"}, "r");
    if (file == 0) $fatal(1, "cannot open read.exp");
    while ($fscanf(file, "%s", kind) == 1) begin
      trailer_t item;
      if (kind != "T") $fatal(1, "unparsed item '%s'", kind);
      void'($fscanf(file, "%h %h", item.slot, item.value));
      expected.push_back(item);
    end
    $fclose(file);

    repeat (3) @(negedge clk);
    rst = 1'b0;
    foreach (beats[i]) begin
      // mostly back to back, with some idle cycles
      while ($urandom_range(99) < 10) @(negedge clk);
      beat_valid       = 1'b1;
      beat_slot        = beats[i].slot;
      beat_block_words = beats[i].block_words;
      beat_position    = beats[i].position;
      beat_data        = beats[i].data;
      beat_mask        = beats[i].mask;
      do @(negedge clk); while (!fire);
      beat_valid = 1'b0;
    end
    repeat (10) @(negedge clk);

    if (seen != expected.size()) begin
      errors++;
      $display("FAIL %0d trailers seen, %0d expected", seen, expected.size());
    end
    $display("read: %0d beats, %0d trailers, %0d errors", beats.size(), seen, errors);
    if (errors != 0) $fatal(1, "read failed");
    $finish;
  end

endmodule
