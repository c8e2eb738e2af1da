// Pipelined no-turnaround SRAM, 1M x 36, read latency 2, with error injection.
module zbt_sram_model #(
  // The late figures of the SRAM timing budget. The pad figures are the Trellis
  // speed-8 database's, the SRAM and trace figures are assumed.
  parameter realtime CLOCK_OUTPUT = 3.036ns,  // sram_clk ODDRX1F, wire and LVCMOS33 output buffer
  parameter realtime CLOCK_TRACE = 0.5ns,     // assumed
  parameter realtime CLOCK_TO_OUT = 3.5ns,    // assumed
  parameter realtime OUTPUT_HOLD = 1.5ns,     // assumed
  parameter realtime DATA_TRACE = 0.5ns,      // assumed
  parameter realtime DATA_INPUT = 1.02ns,     // LVCMOS33 input buffer and wire to the I/O cell flop
  parameter realtime DATA_OUTPUT = 3.461ns,   // clk_sram to DQ pad: I/O cell flop, wire and output buffer
  parameter realtime DATA_TRACE_OUT = 0.5ns,  // assumed
  parameter realtime CLOCK_LOW_Z = 1.0ns      // tCLZ, assumed
) (
  input  logic        adapter_drive,          // the adapter's DQ enable at its I/O cell
  input  logic        sram_clk,
  input  logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  input  logic [3:0]  sram_bw_n,
  input  logic        sram_ce_n,
  input  logic        sram_we_n,
  input  logic        sram_adv_ld_n,
  input  logic        sram_oe_n,
  input  logic        sram_cke_n
);

  logic [35:0] memory [1 << 20];

  // ACCESS PIPELINE: sampled at edge S, write data at S + 2, read data after S + 1
  logic        first_valid, first_write, second_valid, second_write;
  logic [19:0] first_address, second_address;
  logic [3:0]  first_bw_n, second_bw_n;
  logic        read_due;
  logic [19:0] read_due_address;
  logic        driving;
  logic [35:0] drive;
  int          deselected_cycles;

  // BOARD DELAYS
  // sram_dq carries the word as the adapter's capture flops see it.
  logic sram_clock = 1'b0;
  logic data_enable = 1'b0;
  logic [35:0] data_word;

  always @(sram_clk)
    sram_clock <= #(CLOCK_OUTPUT + CLOCK_TRACE) sram_clk;

  always @(driving, drive, sram_oe_n) begin
    data_enable <= #(DATA_TRACE + DATA_INPUT) driving && !sram_oe_n;
    data_word <= #(DATA_TRACE + DATA_INPUT) drive;
  end

  assign sram_dq = data_enable ? data_word : 'z;

  always @(posedge sram_clock)
    if (!sram_cke_n) begin
      if (second_valid && second_write)
        for (int lane = 0; lane < 4; lane++)
          if (!second_bw_n[lane])
            memory[second_address][lane*9 +: 9] <= sram_dq[lane*9 +: 9];
      read_due <= first_valid && !first_write;
      read_due_address <= first_address;
      second_valid <= first_valid;
      second_write <= first_write;
      second_address <= first_address;
      second_bw_n <= first_bw_n;
      first_valid <= !sram_ce_n && !sram_adv_ld_n;
      first_write <= !sram_we_n;
      first_address <= sram_addr;
      first_bw_n <= sram_bw_n;
      deselected_cycles <= sram_ce_n ? deselected_cycles + 1 : 0;
    end

  // OUTPUT REGISTER
  // The old word is held for OUTPUT_HOLD and the new one comes CLOCK_TO_OUT
  // after the edge. In between the output is unknown, and it is driven
  // inverted so that a two-state simulator sees a bad word there too.
  // The outputs leave high-Z at CLOCK_LOW_Z, long before the data is valid.
  logic low_z;

  always @(posedge sram_clock) begin
    #(CLOCK_LOW_Z);
    if (read_due)
      low_z = 1'b1;
    #(OUTPUT_HOLD - CLOCK_LOW_Z);
    if (driving)
      drive = ~drive;
    #(CLOCK_TO_OUT - OUTPUT_HOLD);
    if (read_due) begin
      drive = memory[read_due_address];
      driving = 1'b1;
    end else begin
      driving = 1'b0;
      low_z = 1'b0;
    end
  end

  // TURNAROUND
  // The adapter's enable is seen at the SRAM pin after its output path, so a
  // write followed at once by a read meets the read's turn-on here.
  logic    adapter_at_pin = 1'b0;
  logic    overlapping = 1'b0;
  realtime overlap_start;
  int      overlaps = 0;

  always @(adapter_drive)
    adapter_at_pin <= #(DATA_OUTPUT + DATA_TRACE_OUT) adapter_drive;

  always @(adapter_at_pin, low_z, sram_oe_n)
    if (adapter_at_pin && low_z && !sram_oe_n) begin
      if (!overlapping)
        overlap_start = $realtime;
      overlapping = 1'b1;
    end else if (overlapping) begin
      overlapping = 1'b0;
      overlaps++;
      if (overlaps <= 10)
        $display("FAIL: adapter and SRAM both drive DQ for %0.3f ns from %0.3f ns",
                 ($realtime - overlap_start) / 1ns, overlap_start / 1ns);
    end

  initial begin
    driving = 1'b0;
    low_z = 1'b0;
    first_valid = 1'b0;
    second_valid = 1'b0;
    read_due = 1'b0;
    deselected_cycles = 0;
  end

  // ERROR INJECTION
  function automatic void flip(input logic [19:0] address, input int bit_index);
    memory[address][bit_index] = ~memory[address][bit_index];
  endfunction

  function automatic logic [35:0] peek(input logic [19:0] address);
    return memory[address];
  endfunction

endmodule
