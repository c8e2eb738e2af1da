// Stand-in for the adapter whose beo_valid is never driven after reset, to show that the four-state check fails.
module adapter_top (
  input  logic        ref_clk,
  input  logic        reset_n,
  input  logic        port_a_rx_clk,
  input  logic [7:0]  port_a_rx_data,
  output logic        port_a_tx_clk,
  output logic [7:0]  port_a_tx_data,
  input  logic        port_b_rx_clk,
  input  logic [7:0]  port_b_rx_data,
  output logic        port_b_tx_clk,
  output logic [7:0]  port_b_tx_data,
  input  logic        bei_clk,
  input  logic [63:0] bei_data,
  input  logic [7:0]  bei_parity,
  input  logic        bei_valid,
  input  logic        bei_header,
  output logic        bei_stop,
  output logic        beo_clk,
  output logic [63:0] beo_data,
  output logic [7:0]  beo_parity,
  output logic        beo_valid,
  output logic        beo_header,
  input  logic        beo_stop,
  output logic        sram_clk,
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic        sram_cke_n
);
  assign port_a_tx_clk = ref_clk;
  assign port_b_tx_clk = ref_clk;
  assign port_a_tx_data = 8'h00;
  assign port_b_tx_data = 8'h00;
  assign beo_clk = ref_clk;
  assign sram_clk = ref_clk;
  assign beo_data = '0;
  assign beo_parity = '1;
  assign beo_header = 1'b0;
  assign sram_addr = '0;
  assign sram_bw_n = '1;
  assign sram_we_n = 1'b1;
  assign sram_adv_ld_n = 1'b1;
  assign sram_oe_n = 1'b1;
  assign sram_cke_n = 1'b0;
  assign bei_stop = ~reset_n;
  assign sram_ce_n = ~reset_n ? 1'b1 : 1'b0;

  // the planted fault: a flop with no reset, so beo_valid is unknown once the reset ends
  logic valid_q;
  always_ff @(posedge ref_clk) valid_q <= valid_q;
  assign beo_valid = reset_n ? valid_q : 1'b0;
endmodule
