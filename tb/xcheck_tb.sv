// Four-state check that the adapter's control outputs are known during and after reset.
`timescale 1ns / 1ps
module xcheck_tb;

  // STIMULUS
  logic        ref_clk = 1'b0, reset_n = 1'b0;
  logic        port_a_rx_clk = 1'b0, port_b_rx_clk = 1'b0, bei_clk = 1'b0;
  logic [7:0]  port_a_rx_data = 8'h00, port_b_rx_data = 8'h00;
  wire         port_a_tx_clk, port_b_tx_clk;
  wire  [7:0]  port_a_tx_data, port_b_tx_data;
  wire         bei_stop, beo_clk, beo_valid, beo_header;
  wire  [63:0] beo_data;
  wire  [7:0]  beo_parity;
  wire         sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n;
  wire  [19:0] sram_addr;
  wire  [3:0]  sram_bw_n;
  wire  [35:0] sram_dq;

  // The SRAM data bus floats low rather than to Z, as board pull-downs would hold it.
  assign (weak0, weak1) sram_dq = 36'd0;

  always #5.000 ref_clk = ~ref_clk;
  always #2.000 port_a_rx_clk = ~port_a_rx_clk;
  always #2.001 port_b_rx_clk = ~port_b_rx_clk;
  always #3.750 bei_clk = ~bei_clk;

  // training pattern on every pair, changing a quarter period after each clock edge
  always @(port_a_rx_clk) #1 port_a_rx_data <= ~port_a_rx_data;
  always @(port_b_rx_clk) #1 port_b_rx_data <= ~port_b_rx_data;

  adapter_top dut (
    .port_a_rx_clk, .port_a_rx_data, .port_a_tx_clk, .port_a_tx_data,
    .port_b_rx_clk, .port_b_rx_data, .port_b_tx_clk, .port_b_tx_data,
    .bei_clk, .bei_data(64'd0), .bei_parity(8'hFF), .bei_valid(1'b0), .bei_header(1'b0), .bei_stop,
    .beo_clk, .beo_data, .beo_parity, .beo_valid, .beo_header, .beo_stop(1'b0),
    .sram_clk, .sram_addr, .sram_dq, .sram_bw_n, .sram_ce_n, .sram_we_n, .sram_adv_ld_n,
    .sram_oe_n, .sram_cke_n, .ref_clk, .reset_n
  );

  // CHECKS
  wire [31:0] controls = {beo_valid, beo_header, bei_stop, sram_ce_n, sram_we_n, sram_adv_ld_n,
                          sram_oe_n, sram_cke_n, sram_bw_n, port_a_tx_clk, port_b_tx_clk, beo_clk, sram_clk,
                          port_a_tx_data, port_b_tx_data};
  int  errors = 0;
  bit  checking = 1'b0, in_reset = 1'b0;

  always #1 if (checking && $isunknown(controls) && errors < 20) begin
    errors++;
    $display("XCHECK unknown control output at %t: %b", $time, controls);
  end

  always #1 if (in_reset && (beo_valid !== 1'b0 || bei_stop !== 1'b1 || sram_ce_n !== 1'b1) && errors < 20) begin
    errors++;
    $display("XCHECK in reset at %t: beo_valid %b bei_stop %b sram_ce_n %b", $time, beo_valid, bei_stop, sram_ce_n);
  end

  initial begin
    $timeformat(-9, 0, " ns", 0);
    #500 in_reset = 1'b1;
    #1500 in_reset = 1'b0;
    reset_n = 1'b1;
    #2000 checking = 1'b1;
    #20000;
    // a second reset from a running state
    checking = 1'b0;
    reset_n = 1'b0;
    #500 in_reset = 1'b1;
    #1000 in_reset = 1'b0;
    reset_n = 1'b1;
    #2000 checking = 1'b1;
    #10000;
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL with %0d errors", errors);
    $finish;
  end

endmodule
