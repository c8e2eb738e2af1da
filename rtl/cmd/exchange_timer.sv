// Last-activity stamps of a port's exchanges and the sweep that expires them.
module exchange_timer #(
  parameter int CLOCK_MHZ = 90
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [19:0] timeout_us,

  input  logic        activity_valid,
  input  logic [10:0] activity_tag,

  input  logic        arm_valid,
  output logic        arm_ready,
  input  logic [10:0] arm_tag,
  input  logic        arm_enable,

  output logic        expired_valid,
  input  logic        expired_ready,
  output logic [10:0] expired_tag
);

  // MICROSECOND TIME BASE
  localparam int PRESCALE_BITS = $clog2(CLOCK_MHZ);

  logic [PRESCALE_BITS-1:0] prescale;
  logic [20:0]              microseconds;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      prescale     <= '0;
      microseconds <= '0;
    end else if (prescale == PRESCALE_BITS'(CLOCK_MHZ - 1)) begin
      prescale     <= '0;
      microseconds <= microseconds + 21'd1;
    end else
      prescale <= prescale + 1'b1;

  // TICK SCALE
  // A tick is 2^shift microseconds, with shift chosen so that the timeout is
  // at most 128 ticks, so eight-bit stamps never wrap before the sweep sees them.
  logic [19:0] timeout;
  logic [4:0]  length;
  logic [3:0]  shift, shift_before;
  logic [7:0]  limit;
  logic [7:0]  now;
  logic [20:0] holdoff;                     // microseconds with expiry held off

  always_comb begin
    length = 5'd0;
    for (int i = 0; i < 20; i++)
      if (timeout[i])
        length = 5'(i + 1);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      timeout      <= 20'd1000;
      shift        <= 4'd3;
      shift_before <= 4'd3;
      limit        <= 8'd125;
      now          <= '0;
    end else begin
      timeout      <= timeout_us;
      shift        <= length > 5'd7 ? 4'(length - 5'd7) : 4'd0;
      shift_before <= shift;
      limit        <= 8'((timeout + (20'd1 << shift) - 20'd1) >> shift);
      now          <= 8'(microseconds >> shift);
    end

  // STAMP TABLE
  // Entry: armed, stamp. Activity owns the write port whenever it is present.
  logic        write;
  logic [10:0] write_address;
  logic [8:0]  write_data;
  logic        sweep_write;
  logic [8:0]  read_data;
  logic [10:0] sweep_address;

  command_ram #(.WIDTH(9), .DEPTH(2048)) stamps (
    .clk           (clk),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .read          (1'b1),
    .read_address  (sweep_address),
    .read_data     (read_data)
  );

  // SWEEP
  // One entry a cycle through read, data, judge and act, never stalled. An
  // entry written anywhere along the way was just restarted and is left
  // alone. An entry that can't act (output busy, port taken) is judged again
  // on the next lap, 2,048 cycles later.
  logic        data_valid, judge_valid, act_valid;
  logic [10:0] data_tag, judge_tag, act_tag;
  logic        data_touched, judge_touched, act_touched;
  logic [8:0]  judge_entry;
  logic        act_expire;
  logic        act_free;
  logic [7:0]  age;

  assign age      = now - judge_entry[7:0];
  assign act_free = act_valid && !act_touched && !(activity_valid && activity_tag == act_tag);

  assign sweep_write = act_free && !activity_valid && act_expire && (!expired_valid || expired_ready);

  always_comb begin
    write         = 1'b0;
    write_address = arm_tag;
    write_data    = {arm_enable, now};
    arm_ready     = 1'b0;
    if (activity_valid) begin
      write         = 1'b1;
      write_address = activity_tag;
      write_data    = {1'b1, now};
    end else if (sweep_write) begin
      write         = 1'b1;
      write_address = act_tag;
      write_data    = 9'd0;
    end else begin
      write     = arm_valid;
      arm_ready = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep_address  <= '0;
      data_valid     <= 1'b0;
      judge_valid    <= 1'b0;
      act_valid      <= 1'b0;
      data_tag       <= '0;
      judge_tag      <= '0;
      act_tag        <= '0;
      data_touched   <= 1'b0;
      judge_touched  <= 1'b0;
      act_touched    <= 1'b0;
      judge_entry    <= '0;
      act_expire     <= 1'b0;
      holdoff        <= '0;
      expired_valid  <= 1'b0;
      expired_tag    <= '0;
    end else begin
      sweep_address <= sweep_address + 11'd1;

      data_valid    <= 1'b1;
      data_tag      <= sweep_address;
      data_touched  <= write && write_address == sweep_address;

      judge_valid   <= data_valid;
      judge_tag     <= data_tag;
      judge_touched <= data_touched || (write && write_address == data_tag);
      judge_entry   <= read_data;

      act_valid     <= judge_valid;
      act_tag       <= judge_tag;
      act_touched   <= judge_touched || (write && write_address == judge_tag);
      act_expire    <= holdoff == 21'd0 && judge_entry[8] && age > limit;

      // Stamps taken before a change of tick are meaningless after it. Expiry
      // is held off for one timeout and one lap, so that an exchange expired
      // on such a stamp has been idle for at least the new timeout anyway.
      if (shift != shift_before)
        holdoff <= {1'b0, timeout} + 21'd24;
      else if (holdoff != 21'd0 && prescale == '0)
        holdoff <= holdoff - 21'd1;

      if (act_expire && sweep_write) begin
        expired_valid <= 1'b1;
        expired_tag   <= act_tag;
      end else if (expired_ready)
        expired_valid <= 1'b0;
    end

endmodule
