// Four-state reset check of the back-end and register units in Icarus.
`timescale 1ps/1ps
module xcheck_backend;
  import zhpf_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0, clk_beo = 1'b0, clk_bei = 1'b0;
  logic rst = 1'b1, rst_beo = 1'b1, rst_bei = 1'b1, rst_pin = 1'b1;
  logic [1:0] port_rst = 2'b11;

  initial forever #(5556) clk = ~clk;
  initial forever #(3750) clk_beo = ~clk_beo;
  initial forever #(3759) clk_bei = ~clk_bei;

  // INPUTS
  // Every input is driven to a known idle value. Under +plant the input bus
  // carries a register read whose valid is unknown.
  logic [1:0]  bw_valid = '0, bw_header = '0, bw_end = '0, bw_verdict_valid = '0, bw_verdict_good = '0;
  logic [63:0] bw_data [2];
  logic [1:0]  rd_req_valid = '0, slot_rd_valid = '0;
  logic [19:0] rd_req_tag [2];
  logic [35:0] rd_req_address [2];
  logic [4:0]  rd_req_words_minus_1 [2];
  logic [8:0]  rd_req_beat [2];
  logic [1:0]  rd_cancel_valid = '0;
  logic [4:0]  rd_cancel_entry [2];
  logic [1:0]  slot_rd_slot [2];
  logic [6:0]  slot_rd_beat [2];
  logic [1:0]  status_valid = '0;
  logic [63:0] status_data [2];
  logic        beo_stop = 1'b0, bei_valid = 1'b0, bei_header = 1'b0;
  logic [63:0] bei_data = '0;
  logic [7:0]  bei_parity = '0;

  initial begin
    for (int p = 0; p < 2; p++) begin
      bw_data[p] = '0; rd_req_tag[p] = '0; rd_req_address[p] = '0; rd_req_words_minus_1[p] = '0;
      rd_req_beat[p] = '0; rd_cancel_entry[p] = '0; slot_rd_slot[p] = '0; slot_rd_beat[p] = '0; status_data[p] = '0;
    end
    if ($test$plusargs("plant")) begin
      bei_data[63:61] = MSG_REGISTER_READ;
      bei_header = 1'b1;
      bei_valid = 1'bx;
    end
  end

  // OUTPUTS
  logic [1:0]  bw_ready, bw_verdict_ready, rd_req_ready, slot_rd_ready, slot_rd_data_valid, status_ready;
  logic [1:0]  rd_done_valid, rd_done_error, rd_done_cancelled, rd_done_timeout, rd_done_release;
  logic [4:0]  rd_done_entry [2];
  logic [1:0]  rd_cancel_ready;
  logic [63:0] slot_rd_data [2];
  logic        access_valid, access_ready, access_write, reply_valid, reply_ready;
  logic [15:0] access_address;
  logic [31:0] access_value;
  logic [63:0] reply_data;
  logic [2:0]  count_stale, count_bad_access;
  logic [63:0] beo_data;
  logic [7:0]  beo_parity;
  logic        beo_valid, beo_header, bei_stop;

  backend_unit backend (
    .clk, .rst, .port_rst,
    .bw_valid, .bw_ready, .bw_data, .bw_header, .bw_end, .bw_verdict_valid, .bw_verdict_ready, .bw_verdict_good,
    .rd_req_valid, .rd_req_ready, .rd_req_tag, .rd_req_address, .rd_req_words_minus_1, .rd_req_beat,
    .rd_done_valid, .rd_done_entry, .rd_done_error, .rd_done_cancelled, .rd_done_timeout,
    .rd_done_release, .rd_cancel_valid, .rd_cancel_ready, .rd_cancel_entry, .slot_rd_valid, .slot_rd_ready, .slot_rd_slot, .slot_rd_beat,
    .slot_rd_data_valid, .slot_rd_data,
    .status_valid, .status_ready, .status_data,
    .access_valid, .access_ready, .access_write, .access_address, .access_value,
    .reply_valid, .reply_ready, .reply_data, .count_stale, .count_bad_access,
    .clk_beo, .rst_beo, .beo_stop, .beo_data, .beo_parity, .beo_valid, .beo_header,
    .clk_bei, .rst_bei, .bei_data, .bei_parity, .bei_valid, .bei_header, .bei_stop
  );

  logic        status_all;
  logic [19:0] exch_timeout_us;
  logic [7:0]  port_strobe [2];
  logic [3:0]  log_status [2];
  logic [11:0] log_ctx [2];
  logic [5:0]  log_command [2];
  logic [1:0]  link_state [2];
  logic [7:0]  pairs_aligned [2];
  logic [1:0]  port_reset_request;

  initial
    for (int p = 0; p < 2; p++) begin
      port_strobe[p] = '0; log_status[p] = '0; log_ctx[p] = '0; log_command[p] = '0;
      link_state[p] = '0; pairs_aligned[p] = '0;
    end

  register_unit registers (
    .clk, .rst, .rst_pin,
    .access_valid, .access_ready, .access_write, .access_address, .access_value,
    .reply_valid, .reply_ready, .reply_data,
    .status_all, .exch_timeout_us,
    .count_stale, .count_bad_access, .ecc_corrected(9'd0), .ecc_uncorrectable(9'd0), .port_strobe,
    .count_read_timeout(2'b00), .pool_free(15'd0),
    .log_valid(2'b00), .log_status, .log_ctx, .log_command,
    .link_state, .pairs_aligned,
    .bei_clock_present(1'b1), .pll_locked(4'hF), .pll_lock_lost(4'h0),
    .frame_boundary(2'b11), .scan_busy(2'b00), .rx_clock_present(2'b11), .port_core_reset(port_rst),
    .port_ready(~port_rst), .port_reset_request
  );

  // CHECK
  // Control outputs are sampled on every core edge from 20 cycles after the
  // last reset is released, with the ports out of reset too.
  int errors = 0;

  task automatic check(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      $display("XCHECK FAIL: %s is %b", name, value);
      errors++;
    end
  endtask

  initial begin
    #(100ns);
    rst_pin = 1'b0;
    @(posedge clk) rst = 1'b0;
    @(posedge clk_beo) rst_beo = 1'b0;
    @(posedge clk_bei) rst_bei = 1'b0;
    repeat (10) @(posedge clk);
    port_rst = 2'b00;
    repeat (20) @(posedge clk);
    repeat (200) begin
      @(negedge clk);
      check("bw_ready", {6'd0, bw_ready});
      check("bw_verdict_ready", {6'd0, bw_verdict_ready});
      check("rd_req_ready", {6'd0, rd_req_ready});
      check("slot_rd_ready", {6'd0, slot_rd_ready});
      check("slot_rd_data_valid", {6'd0, slot_rd_data_valid});
      check("rd_done_valid", {6'd0, rd_done_valid});
      check("status_ready", {6'd0, status_ready});
      check("access_valid", {7'd0, access_valid});
      check("access_ready", {7'd0, access_ready});
      check("reply_valid", {7'd0, reply_valid});
      check("reply_ready", {7'd0, reply_ready});
      check("count_stale", {5'd0, count_stale});
      check("count_bad_access", {5'd0, count_bad_access});
      check("beo_valid", {7'd0, beo_valid});
      check("bei_stop", {7'd0, bei_stop});
      check("status_all", {7'd0, status_all});
      check("port_reset_request", {6'd0, port_reset_request});
    end
    if (errors != 0)
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    else
      $display("XCHECK PASS: no unknown control output after reset");
    $finish;
  end
endmodule
