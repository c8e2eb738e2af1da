// Pipelined no-turnaround SRAM, 1M x 36, read latency 2, with error injection.
module zbt_sram_model #(
  parameter realtime CLOCK_TO_OUT = 3.5ns,
  parameter realtime OUTPUT_HOLD = 1.5ns
) (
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

  assign sram_dq = (driving && !sram_oe_n) ? drive : 'z;

  always @(posedge sram_clk)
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

  // output register: the old word is held for OUTPUT_HOLD, the new one comes
  // CLOCK_TO_OUT after the edge
  always @(posedge sram_clk) begin
    #(OUTPUT_HOLD);
    if (!read_due)
      driving = 1'b0;
    #(CLOCK_TO_OUT - OUTPUT_HOLD);
    if (read_due) begin
      drive = memory[read_due_address];
      driving = 1'b1;
    end
  end

  initial begin
    driving = 1'b0;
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
