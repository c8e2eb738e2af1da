// SRAM controller: 72-bit items as two 36-bit words, SEC-DED on the way in and out.
module sram_controller #(
  parameter int READ_DELAY = 4,          // address register to sram_io read_data, in clk_sram cycles
  parameter int RETURN_DEPTH = 16
) (
  input  logic         clk_sram,
  input  logic         rst_sram,

  // REQUESTS FROM THE CORE: {write, item[18:0], data[63:0], tag[2:0]}, a write's tag bit 0 poisons it
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [86:0]  request,

  // RETURNS TO THE CORE: {tag[2:0], uncorrectable, corrected, data[63:0]}
  output logic         return_valid,
  output logic [68:0]  return_data,
  input  logic [4:0]   return_used,

  // SRAM I/O CELLS
  output logic [19:0]  sram_address,
  output logic [3:0]   sram_bw_n,
  output logic         sram_ce_n,
  output logic         sram_we_n,
  output logic         sram_adv_ld_n,
  output logic         sram_oe_n,
  output logic         sram_cke_n,
  output logic [35:0]  sram_write_data,
  output logic         sram_write_drive,
  input  logic [35:0]  sram_read_data
);

  // HOLD REGISTER
  logic        hold_valid;
  logic        hold_write;
  logic [18:0] hold_item;
  logic [63:0] hold_data;
  logic        hold_poison;
  logic [7:0]  hold_check;
  logic [2:0]  hold_tag;
  logic        second_word;
  logic [7:0]  encode_check;

  // The check bits are made from the hold register, so that the request FIFO's
  // LUT RAM output goes straight into flops.
  secded72 encoder (
    .encode_data      (hold_data),
    .encode_check     (encode_check),
    .decode_data      (64'd0),
    .decode_check     (8'd0),
    .decode_corrected (),
    .decode_syndrome  (),
    .decode_single    (),
    .decode_double    ()
  );

  // READ CREDITS
  // A read is issued only when the return FIFO has room for it and for every
  // read still in flight, so the return path never pushes into a full FIFO.
  // The FIFO count is registered, so an item leaves in_flight a cycle after
  // its push, when the registered count first includes it. The credit is
  // registered too, with one place in hand, because the sum grows by at most
  // one item in the cycle between.
  logic [5:0] in_flight;
  logic [4:0] used;
  logic       credit;
  logic       start_item;
  logic       pushed;

  // BUS TURNAROUND
  // A read word never follows a write word at once. The SRAM turns its outputs
  // on about 1 ns after the edge that takes the last write data, and the I/O
  // cells release the data pins only about 4 ns after it (I/O timing budgets,
  // SRAM). The I/O budget reads WRITE_READ_IDLE from this line.
  localparam int WRITE_READ_IDLE = 1;
  logic [WRITE_READ_IDLE-1:0] after_write;

  assign start_item = hold_valid && !second_word && (hold_write || (credit && after_write == '0));
  assign request_ready = !hold_valid || second_word;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram)
      after_write <= '0;
    else
      after_write <= (after_write << 1) | WRITE_READ_IDLE'(second_word && hold_write);

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      hold_valid <= 1'b0;
      second_word <= 1'b0;
    end else begin
      if (second_word)
        second_word <= 1'b0;
      else if (start_item)
        second_word <= 1'b1;
      if (request_valid && request_ready)
        hold_valid <= 1'b1;
      else if (second_word)
        hold_valid <= 1'b0;
    end

  always_ff @(posedge clk_sram)
    if (request_valid && request_ready) begin
      hold_write <= request[86];
      hold_item <= request[85:67];
      hold_data <= request[66:3];
      hold_poison <= request[86] && request[0];
      hold_tag <= request[2:0];
    end

  // ADDRESS AND CONTROL
  logic        word_active;
  logic        word_write;
  logic [35:0] word_data;

  assign word_active = start_item || second_word;
  assign word_write = hold_write;
  // A poisoned item is stored with two check bits inverted, so it reads back uncorrectable.
  assign hold_check = encode_check ^ {6'd0, {2{hold_poison}}};
  assign word_data = second_word ? {hold_check[7:4], hold_data[63:32]} : {hold_check[3:0], hold_data[31:0]};

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      sram_ce_n <= 1'b1;
      sram_we_n <= 1'b1;
      sram_oe_n <= 1'b1;
      sram_bw_n <= 4'hF;
    end else begin
      sram_ce_n <= !word_active;
      sram_we_n <= !(word_active && word_write);
      sram_oe_n <= 1'b0;
      sram_bw_n <= (word_active && word_write) ? 4'h0 : 4'hF;
    end

  assign sram_adv_ld_n = 1'b0;
  assign sram_cke_n = 1'b0;

  always_ff @(posedge clk_sram)
    sram_address <= {hold_item, second_word};

  // WRITE DATA
  // The SRAM takes write data two clocks after its address.
  logic [1:0]       drive_delay;
  logic [1:0][35:0] data_delay;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      drive_delay <= '0;
      sram_write_drive <= 1'b0;
    end else begin
      drive_delay <= {drive_delay[0], word_active && word_write};
      sram_write_drive <= drive_delay[1];
    end

  always_ff @(posedge clk_sram) begin
    data_delay <= {data_delay[0], word_data};
    sram_write_data <= data_delay[1];
  end

  // READ TRACKING
  logic [READ_DELAY:0] track_valid;
  logic [READ_DELAY:0] track_second;
  logic [READ_DELAY:0][2:0] track_tag;

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram)
      track_valid <= '0;
    else
      track_valid <= {track_valid[READ_DELAY-1:0], word_active && !word_write};

  always_ff @(posedge clk_sram) begin
    track_second <= {track_second[READ_DELAY-1:0], second_word};
    track_tag <= {track_tag[READ_DELAY-1:0], hold_tag};
  end

  // DECODE
  // The syndrome, the flip mask and the correction take a cycle each, so that
  // no stage has more than a few LUT levels.
  logic [35:0] low_word;
  logic        syndrome_valid, flip_valid;
  logic [63:0] syndrome_data, flip_data;
  logic [7:0]  syndrome;
  logic [7:0]  syndrome_next;
  logic [2:0]  syndrome_tag, flip_tag;
  logic [63:0] flip_next, flip;
  logic [7:0]  flip_groups;
  logic        syndrome_odd, syndrome_one, syndrome_zero;
  logic        single;

  always_ff @(posedge clk_sram)
    if (track_valid[READ_DELAY] && !track_second[READ_DELAY])
      low_word <= sram_read_data;

  secded72 syndrome_unit (
    .encode_data      (64'd0),
    .encode_check     (),
    .decode_data      ({sram_read_data[31:0], low_word[31:0]}),
    .decode_check     ({sram_read_data[35:32], low_word[35:32]}),
    .decode_corrected (),
    .decode_syndrome  (syndrome_next),
    .decode_single    (),
    .decode_double    ()
  );

  // With zero data and the syndrome as check bits, the decoder's correction
  // output is exactly the flip mask of that syndrome.
  secded72 correction_unit (
    .encode_data      (64'd0),
    .encode_check     (),
    .decode_data      (64'd0),
    .decode_check     (syndrome),
    .decode_corrected (flip_next),
    .decode_syndrome  (),
    .decode_single    (),
    .decode_double    ()
  );

  // A syndrome of odd weight is a single error if it names a column or a check
  // bit, and three or more flipped bits otherwise.
  assign single = syndrome_odd && (|flip_groups || syndrome_one);

  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      syndrome_valid <= 1'b0;
      flip_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      syndrome_valid <= track_valid[READ_DELAY] && track_second[READ_DELAY];
      flip_valid <= syndrome_valid;
      return_valid <= flip_valid;
    end

  always_ff @(posedge clk_sram) begin
    syndrome_data <= {sram_read_data[31:0], low_word[31:0]};
    syndrome <= syndrome_next;
    syndrome_tag <= track_tag[READ_DELAY];

    flip_data <= syndrome_data;
    flip <= flip_next;
    for (int group = 0; group < 8; group++)
      flip_groups[group] <= |flip_next[8*group +: 8];
    syndrome_odd <= ^syndrome;
    syndrome_one <= $countones(syndrome) == 1;
    syndrome_zero <= syndrome == 8'd0;
    flip_tag <= syndrome_tag;

    return_data <= {flip_tag, !syndrome_zero && !single, single, flip_data ^ flip};
  end

  // in flight from the first word's issue until the registered count holds it
  always_ff @(posedge clk_sram or posedge rst_sram)
    if (rst_sram) begin
      in_flight <= '0;
      pushed <= 1'b0;
      used <= '0;
      credit <= 1'b0;
    end else begin
      credit <= ({1'b0, used} + in_flight) < 6'(RETURN_DEPTH - 1);
      pushed <= return_valid;
      used <= return_used;
      in_flight <= in_flight + 6'(start_item && !hold_write) - 6'(pushed);
    end

endmodule
