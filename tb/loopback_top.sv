// Stand-in for adapter_top that crosses port A's link with port B's, for testbench bring-up.
`timescale 1ns / 1ps
module loopback_top (
  input  wire        port_a_rx_clk,
  input  wire [7:0]  port_a_rx_data,
  output wire        port_a_tx_clk,
  output wire [7:0]  port_a_tx_data,
  input  wire        port_b_rx_clk,
  input  wire [7:0]  port_b_rx_data,
  output wire        port_b_tx_clk,
  output wire [7:0]  port_b_tx_data,
  input  wire        bei_clk,
  input  wire [63:0] bei_data,
  input  wire [7:0]  bei_parity,
  input  wire        bei_valid,
  input  wire        bei_header,
  output wire        bei_stop,
  output wire        beo_clk,
  output wire [63:0] beo_data,
  output wire [7:0]  beo_parity,
  output wire        beo_valid,
  output wire        beo_header,
  input  wire        beo_stop,
  output wire        sram_clk,
  output wire [19:0] sram_addr,
  inout  wire [35:0] sram_dq,
  output wire [3:0]  sram_bw_n,
  output wire        sram_ce_n,
  output wire        sram_we_n,
  output wire        sram_adv_ld_n,
  output wire        sram_oe_n,
  output wire        sram_cke_n,
  input  wire        ref_clk,
  input  wire        reset_n
);

  // LINKS CROSSED
  assign port_b_tx_clk  = port_a_rx_clk;
  assign port_b_tx_data = port_a_rx_data;
  assign port_a_tx_clk  = port_b_rx_clk;
  assign port_a_tx_data = port_b_rx_data;

  // BACK END AND SRAM IDLE
  // The testbench drives the back-end buses from its own driver in this mode.
  assign bei_stop      = 1'b1;
  assign beo_clk       = 1'b0;
  assign beo_data      = 64'd0;
  assign beo_parity    = 8'd0;
  assign beo_valid     = 1'b0;
  assign beo_header    = 1'b0;
  assign sram_clk      = 1'b0;
  assign sram_addr     = 20'd0;
  assign sram_dq       = 36'bz;
  assign sram_bw_n     = 4'hF;
  assign sram_ce_n     = 1'b1;
  assign sram_we_n     = 1'b1;
  assign sram_adv_ld_n = 1'b0;
  assign sram_oe_n     = 1'b1;
  assign sram_cke_n    = 1'b1;

  // Keeps a time slot pending so the testbench exercises the timing scheduler as with the
  // adapter's own clock models.
  logic heartbeat = 1'b0;
  always #50 heartbeat = ~heartbeat;

endmodule
