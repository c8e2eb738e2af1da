// Register map, counters, error log and link supervisor, reached through the back-end bus.
module register_unit
  import zhpf_pkg::*;
#(
  parameter int CLOCK_MHZ   = 90,
  parameter int ECC_SOURCES = 9                  // eight walker lanes and the context unit
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_pin,                   // the reset pin alone, for the PLL loss counts

  // ACCESSES AND REPLIES
  input  logic        access_valid,
  output logic        access_ready,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_value,
  output logic        reply_valid,
  input  logic        reply_ready,
  output logic [63:0] reply_data,

  // CONFIGURATION
  output logic        status_all,
  output logic [19:0] exch_timeout_us,

  // COUNTER STROBES
  input  logic [2:0]  count_stale,                // events this cycle, from the back-end unit
  input  logic [2:0]  count_bad_access,
  input  logic [ECC_SOURCES-1:0] ecc_corrected,
  input  logic [ECC_SOURCES-1:0] ecc_uncorrectable,
  input  logic [7:0]  port_strobe [2],           // see PORT COUNTERS
  input  logic [1:0]  count_read_timeout,
  input  logic [14:0] pool_free,

  // ERROR LOG, from the command units
  input  logic [1:0]  log_valid,
  input  logic [3:0]  log_status [2],
  input  logic [11:0] log_ctx [2],
  input  logic [5:0]  log_command [2],

  // PORT STATE
  input  logic [1:0]  link_state [2],
  input  logic [7:0]  pairs_aligned [2],

  // CLOCK STATE
  input  logic        bei_clock_present,
  input  logic [3:0]  pll_locked,                 // PLL C, L, R, B
  input  logic [3:0]  pll_lock_lost,

  // LINK SUPERVISOR
  input  logic [1:0]  frame_boundary,
  input  logic [1:0]  scan_busy,
  input  logic [1:0]  rx_clock_present,
  input  logic [1:0]  port_core_reset,
  input  logic [1:0]  port_ready,
  output logic [1:0]  port_reset_request
);
  localparam logic [31:0] DESIGN_ID = 32'h7A48_0001;

  // INPUT STAGE
  // Accesses are decoded from a holding register, and access_ready is a flop,
  // so nothing crosses from the back-end unit through logic. This takes one
  // access in two cycles, far above the register traffic.
  logic        access_held, held_write, consume;
  logic [15:0] address;
  logic [31:0] held_value;

  assign consume = access_held && (held_write || !reply_valid || reply_ready);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      access_held  <= 1'b0;
      access_ready <= 1'b0;
    end else if (access_valid && access_ready) begin
      access_held  <= 1'b1;
      access_ready <= 1'b0;
    end else begin
      if (consume)
        access_held <= 1'b0;
      access_ready <= !access_held || consume;
    end

  always_ff @(posedge clk)
    if (access_valid && access_ready) begin
      held_write <= access_write;
      address    <= access_address;
      held_value <= access_value;
    end

  // ADDRESS DECODE
  logic        read, write;
  logic        global_space, port_decoded, port_index;
  logic [3:0]  offset;

  assign global_space = address[15:8] == 8'h00;
  assign port_decoded = (address[15:8] == 8'h01 || address[15:8] == 8'h02) && address[7:6] == 2'b00 &&
                        address[5:2] <= 4'd8;
  assign port_index   = address[9];
  assign offset       = address[5:2];

  assign read         = consume && !held_write;
  assign write        = consume && held_write;

  // CTRL AND EXCH_TIMEOUT
  logic [1:0]  port_enable;
  logic        ctrl_write, timeout_write, read_only_write, undecoded;

  assign ctrl_write      = write && address == 16'h0004;
  assign timeout_write   = write && address == 16'h0008;

  // COUNTER CLEAR
  // The counters are cleared synchronously from these flops, a cycle after
  // the CTRL write and before the next access is decoded, and through every
  // reset. That uses the flip-flops' own clear input, so no counter bit needs
  // a LUT for it. An event in the cycle of the clear is cleared with the rest.
  logic counter_clear, pll_clear;

  always_ff @(posedge clk or posedge rst)
    if (rst) counter_clear <= 1'b1;
    else     counter_clear <= ctrl_write && held_value[3];

  always_ff @(posedge clk or posedge rst_pin)
    if (rst_pin) pll_clear <= 1'b1;
    else         pll_clear <= ctrl_write && held_value[3];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      port_enable     <= 2'b11;
      status_all      <= 1'b0;
      exch_timeout_us <= 20'd1000;
    end else begin
      if (ctrl_write) begin
        port_enable <= held_value[1:0];
        status_all  <= held_value[2];
      end
      // Out-of-range values are clamped to the legal 16 to 1,048,575.
      if (timeout_write)
        exch_timeout_us <= (held_value > 32'd1_048_575) ? 20'hF_FFFF :
                           (held_value < 32'd16) ? 20'd16 : held_value[19:0];
    end

  // COUNTERS
  function automatic logic [3:0] ones(input logic [15:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 16; i++)
      total = total + 4'(bits[i]);
    return total;
  endfunction

  logic [31:0] stale_reads, bad_access;
  logic [15:0] ecc_corrected_count, ecc_uncorrectable_count;
  logic        bad_write;

  always_ff @(posedge clk)
    if (counter_clear) begin
      stale_reads             <= '0;
      bad_access              <= '0;
      ecc_corrected_count     <= '0;
      ecc_uncorrectable_count <= '0;
    end else begin
      stale_reads             <= stale_reads + 32'(count_stale);
      bad_access              <= bad_access + 32'(count_bad_access) + 32'(bad_write);
      ecc_corrected_count     <= ecc_corrected_count + 16'(ones(16'(ecc_corrected)));
      ecc_uncorrectable_count <= ecc_uncorrectable_count + 16'(ones(16'(ecc_uncorrectable)));
    end

  // PORT COUNTERS
  // port_strobe bits: 0 frame good, 1 frame bad, 2 replay, 3 exchange opened,
  // 4 exchange failed, 5 to 7 dropped (command unit, write stream, unknown kind).
  // Counter index i is at 0x104 + 4i in the port's space.
  logic [31:0] port_counter [2][8];
  logic [1:0]  clock_loss;

  always_ff @(posedge clk)
    if (counter_clear) begin
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 8; i++)
          port_counter[p][i] <= '0;
    end else
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 5; i++)
          port_counter[p][i] <= port_counter[p][i] + 32'(port_strobe[p][i]);
        port_counter[p][5] <= port_counter[p][5] + 32'(clock_loss[p]);
        port_counter[p][6] <= port_counter[p][6] + 32'(ones(16'(port_strobe[p][7:5])));
        port_counter[p][7] <= port_counter[p][7] + 32'(count_read_timeout[p]);
      end

  // CLOCK LOSSES
  logic [31:0] bei_losses;
  logic        bei_seen;
  logic [7:0]  pll_losses [4];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      bei_seen <= 1'b0;
    else
      bei_seen <= bei_clock_present;

  always_ff @(posedge clk)
    if (counter_clear)
      bei_losses <= '0;
    else
      bei_losses <= bei_losses + 32'(bei_seen && !bei_clock_present);

  // A loss of PLL C, R or B resets the core, so these count on through it.
  always_ff @(posedge clk)
    if (pll_clear) begin
      for (int i = 0; i < 4; i++)
        pll_losses[i] <= '0;
    end else
      for (int i = 0; i < 4; i++)
        pll_losses[i] <= pll_losses[i] + 8'(pll_lock_lost[i]);

  // ERROR LOG
  // Sixteen newest failures. Each source has a holding register, and one entry
  // is written a cycle. A full log drops its oldest entry.
  logic [31:0] time_us;
  logic [$clog2(CLOCK_MHZ)-1:0] prescale;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      time_us  <= '0;
      prescale <= '0;
    end else if (32'(prescale) == CLOCK_MHZ - 1) begin
      prescale <= '0;
      time_us  <= time_us + 1'b1;
    end else
      prescale <= prescale + 1'b1;

  logic [1:0]  held;
  logic [53:0] held_entry [2];
  logic        commit, commit_source, commit_last;
  logic [4:0]  log_write, log_read, log_count;
  logic        log_overflow, log_armed;
  logic        log_pop_read, log_data_read, log_status_read, log_remove, log_drop;
  logic        held_lost;

  (* ram_style = "distributed" *) logic [53:0] log_memory [16];
  logic [53:0] log_head;

  assign commit        = held != '0;
  assign commit_source = (held == 2'b11) ? !commit_last : held[1];
  assign log_count     = log_write - log_read;
  assign log_head      = log_memory[log_read[3:0]];
  assign log_drop      = commit && log_count == 5'd16;
  assign log_remove    = log_data_read && log_armed && log_count != '0 && !log_drop;
  assign held_lost     = |(log_valid & held & ~({commit_source, !commit_source} & {2{commit}}));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held         <= '0;
      commit_last  <= 1'b0;
      log_write    <= '0;
      log_read     <= '0;
      log_overflow <= 1'b0;
      log_armed    <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++)
        if (log_valid[p])
          held[p] <= 1'b1;
        else if (commit && commit_source == 1'(p))
          held[p] <= 1'b0;
      if (commit) begin
        commit_last <= commit_source;
        log_write   <= log_write + 1'b1;
      end
      if (log_drop || log_remove)
        log_read <= log_read + 1'b1;

      if (log_drop || held_lost)
        log_overflow <= 1'b1;
      else if (log_status_read)
        log_overflow <= 1'b0;

      if (log_pop_read)
        log_armed <= log_count != '0;
      else if (log_data_read || log_drop)
        log_armed <= 1'b0;
    end

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (log_valid[p])
        held_entry[p] <= {log_status[p], log_ctx[p], log_command[p], time_us};

  always_ff @(posedge clk)
    if (commit)
      log_memory[log_write[3:0]] <= held_entry[commit_source];

  // LINK SUPERVISOR
  link_supervisor supervisor (
    .clk, .rst,
    .enable(port_enable), .frame_boundary, .scan_busy,
    .rx_clock_present, .port_core_reset, .port_ready, .port_reset_request,
    .count_clock_loss(clock_loss)
  );

  // READ MUX
  logic [31:0] value;
  logic [1:0]  port_down;                        // DOWN in PORT_STATE: in reset or no receive clock

  assign port_down = port_core_reset | ~rx_clock_present;
  logic        decoded;
  logic [31:0] log_word0;

  assign log_word0 = {log_head[53:50], log_head[49:38], 2'b00, log_head[37:32], 8'h00};

  always_comb begin
    value   = '0;
    decoded = 1'b1;
    if (address[1:0] != 2'b00)
      decoded = 1'b0;
    else if (global_space)
      case (address[7:0])
        8'h00: value = DESIGN_ID;
        8'h04: value = {29'd0, status_all, port_enable};
        8'h08: value = {12'd0, exch_timeout_us};
        8'h0C: value = {17'd0, pool_free};
        8'h10: value = {ecc_uncorrectable_count, ecc_corrected_count};
        8'h14: value = stale_reads;
        8'h18: value = bad_access;
        8'h20: value = {23'd0, log_overflow, 3'd0, log_count};
        8'h24: value = (log_count != '0) ? log_word0 : '0;
        8'h28: value = (log_count != '0) ? log_head[31:0] : '0;
        8'h2C: value = {24'd0, pll_locked, 3'd0, bei_clock_present};
        8'h30: value = bei_losses;
        8'h34: value = {pll_losses[3], pll_losses[2], pll_losses[1], pll_losses[0]};
        default: decoded = 1'b0;
      endcase
    else if (port_decoded)
      if (offset == 4'd0)
        value = {16'd0, port_down[port_index] ? 8'd0 : pairs_aligned[port_index], 4'd0,
                 port_core_reset[port_index], rx_clock_present[port_index],
                 port_down[port_index] ? 2'd0 : link_state[port_index]};
      else
        value = port_counter[port_index][3'(offset - 4'd1)];
    else
      decoded = 1'b0;
  end

  assign read_only_write = decoded && !(address == 16'h0004 || address == 16'h0008);
  assign undecoded       = !decoded;

  always_ff @(posedge clk or posedge rst)
    if (rst) bad_write <= 1'b0;
    else     bad_write <= write && (read_only_write || undecoded);
  assign log_pop_read    = read && address == 16'h0024;
  assign log_data_read   = read && address == 16'h0028;
  assign log_status_read = read && address == 16'h0020;

  // REPLY
  always_ff @(posedge clk or posedge rst)
    if (rst)
      reply_valid <= 1'b0;
    else if (read)
      reply_valid <= 1'b1;
    else if (reply_ready)
      reply_valid <= 1'b0;

  always_ff @(posedge clk)
    if (read)
      reply_data <= {MSG_REGISTER_REPLY, 12'd0, undecoded, address, value};
endmodule
