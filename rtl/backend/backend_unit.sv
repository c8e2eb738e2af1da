// Back-end interface: write and read staging, output order, and both bus directions.
module backend_unit
  import zhpf_pkg::*;
#(
  parameter int STAGING_DEPTH = 512
) (
  // CORE
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  port_rst,

  // WRITE STAGING, per port
  input  logic [1:0]  bw_valid,
  output logic [1:0]  bw_ready,
  input  logic [63:0] bw_data [2],
  input  logic [1:0]  bw_header,
  input  logic [1:0]  bw_end,
  input  logic [1:0]  bw_verdict_valid,
  output logic [1:0]  bw_verdict_ready,
  input  logic [1:0]  bw_verdict_good,

  // READ STAGING, per port
  input  logic [1:0]  rd_req_valid,
  output logic [1:0]  rd_req_ready,
  input  logic [19:0] rd_req_tag [2],
  input  logic [35:0] rd_req_address [2],
  input  logic [4:0]  rd_req_words_minus_1 [2],
  input  logic [8:0]  rd_req_beat [2],
  output logic [1:0]  rd_done_valid,
  output logic [4:0]  rd_done_entry [2],
  output logic [1:0]  rd_done_error,
  output logic [1:0]  rd_done_cancelled,
  output logic [1:0]  rd_done_timeout,
  output logic [1:0]  rd_done_release,
  input  logic [1:0]  rd_cancel_valid,
  output logic [1:0]  rd_cancel_ready,
  input  logic [4:0]  rd_cancel_entry [2],
  input  logic [1:0]  slot_rd_valid,
  output logic [1:0]  slot_rd_ready,
  input  logic [1:0]  slot_rd_slot [2],
  input  logic [6:0]  slot_rd_beat [2],
  output logic [1:0]  slot_rd_data_valid,
  output logic [63:0] slot_rd_data [2],

  // STATUS RECORDS, per command unit; taken during a port reset too
  input  logic [1:0]  status_valid,
  output logic [1:0]  status_ready,
  input  logic [63:0] status_data [2],

  // REGISTER UNIT
  output logic        access_valid,
  input  logic        access_ready,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_value,
  input  logic        reply_valid,
  output logic        reply_ready,
  input  logic [63:0] reply_data,
  output logic [2:0]  count_stale,               // events this cycle
  output logic [2:0]  count_bad_access,

  // BEO DOMAIN, toward backend_io
  input  logic        clk_beo,
  input  logic        rst_beo,
  input  logic        beo_stop,
  output logic [63:0] beo_data,
  output logic [7:0]  beo_parity,
  output logic        beo_valid,
  output logic        beo_header,

  // BEI DOMAIN, from backend_io
  input  logic        clk_bei,
  input  logic        rst_bei,
  input  logic [63:0] bei_data,
  input  logic [7:0]  bei_parity,
  input  logic        bei_valid,
  input  logic        bei_header,
  output logic        bei_stop
);
  localparam int AW = $clog2(STAGING_DEPTH);

  // DOMAIN RESETS
  // Each domain reset is registered once here, asserted at once and released
  // a cycle later, so that it fans out from a flop of this unit.
  logic reset, reset_beo, reset_bei;

  always_ff @(posedge clk or posedge rst)
    if (rst) reset <= 1'b1;
    else     reset <= 1'b0;

  always_ff @(posedge clk_beo or posedge rst_beo)
    if (rst_beo) reset_beo <= 1'b1;
    else         reset_beo <= 1'b0;

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei) reset_bei <= 1'b1;
    else         reset_bei <= 1'b0;

  // WRITE STAGING
  logic [1:0]  run_valid, run_take;
  logic [AW:0] run_end [2];
  logic [1:0]  staging_read;
  logic [AW:0] staging_head_next [2];
  logic [65:0] staging_data [2];

  for (genvar p = 0; p < 2; p++) begin : write_ports
    backend_write_staging #(.DEPTH(STAGING_DEPTH)) staging (
      .clk, .rst(reset), .port_rst(port_rst[p]),
      .bw_valid(bw_valid[p]), .bw_ready(bw_ready[p]), .bw_data(bw_data[p]),
      .bw_header(bw_header[p]), .bw_end(bw_end[p]),
      .bw_verdict_valid(bw_verdict_valid[p]), .bw_verdict_ready(bw_verdict_ready[p]),
      .bw_verdict_good(bw_verdict_good[p]),
      .run_valid(run_valid[p]), .run_end(run_end[p]), .run_take(run_take[p]),
      .clk_beo, .rst_beo(reset_beo), .read(staging_read[p]), .head_next(staging_head_next[p]),
      .read_data(staging_data[p])
    );
  end

  // READ STAGING
  logic [1:0]  reserve_valid, reserve_ready;
  logic [35:0] reserve_data [2];
  logic [1:0]  request_valid, request_take;
  logic [63:0] request_header [2];
  logic [1:0]  stale_core;
  logic        event_valid;
  logic [9:0]  event_data;
  logic        bus_stopped;

  // The read timers run only while the output bus is not stopped
  backend_sync #(.WIDTH(1)) stop_sync (.clk, .rst(reset), .d(beo_stop), .q(bus_stopped));
  logic [1:0]  slot_write;
  logic [8:0]  slot_write_address;
  logic [63:0] slot_write_data;

  for (genvar p = 0; p < 2; p++) begin : read_ports
    backend_read_slots slots (
      .clk, .rst, .port_rst(port_rst[p]),
      .rd_req_valid(rd_req_valid[p]), .rd_req_ready(rd_req_ready[p]), .rd_req_tag(rd_req_tag[p]),
      .rd_req_address(rd_req_address[p]), .rd_req_words_minus_1(rd_req_words_minus_1[p]),
      .rd_req_beat(rd_req_beat[p]),
      .rd_done_valid(rd_done_valid[p]), .rd_done_entry(rd_done_entry[p]), .rd_done_error(rd_done_error[p]),
      .rd_done_cancelled(rd_done_cancelled[p]), .rd_done_timeout(rd_done_timeout[p]),
      .rd_done_release(rd_done_release[p]),
      .rd_cancel_valid(rd_cancel_valid[p]), .rd_cancel_ready(rd_cancel_ready[p]),
      .rd_cancel_entry(rd_cancel_entry[p]), .bus_stopped,
      .slot_rd_valid(slot_rd_valid[p]), .slot_rd_ready(slot_rd_ready[p]), .slot_rd_slot(slot_rd_slot[p]),
      .slot_rd_beat(slot_rd_beat[p]), .slot_rd_data_valid(slot_rd_data_valid[p]), .slot_rd_data(slot_rd_data[p]),
      .reserve_valid(reserve_valid[p]), .reserve_ready(reserve_ready[p]), .reserve_data(reserve_data[p]),
      .event_valid(event_valid && event_data[6] == 1'(p)), .event_kind(event_data[9:7]),
      .event_entry(event_data[5:1]), .event_flag(event_data[0]),
      .request_valid(request_valid[p]), .request_header(request_header[p]), .request_take(request_take[p]),
      .count_stale(stale_core[p]),
      .clk_bei, .slot_write(slot_write[p]), .slot_write_address, .slot_write_data
    );
  end

  // OUTPUT ORDER
  // Released writes go in ahead of read requests, so a read request never
  // passes a write released before it from either port. Ties between the
  // ports alternate. The queue holds 32 entries so that both ports' read
  // requests can wait behind a long write run without backing up into the
  // read streams. With 16 it filled, and verdicts arriving meanwhile merged
  // into ever longer runs. It stays in LUT RAM, because the sender's choice
  // starts at its output, and in block RAM it lost 2 to 7 MHz of beo.
  logic        order_in_valid, order_in_ready;
  logic [65:0] order_in_data;
  logic        order_last;
  logic [1:0]  order_candidates;
  logic        order_port;

  assign order_candidates = (run_valid != '0) ? run_valid : request_valid;
  assign order_port       = (order_candidates == 2'b11) ? !order_last : order_candidates[1];
  assign order_in_valid   = order_candidates != '0;
  assign run_take         = (run_valid != '0 && order_in_ready) ? {order_port, !order_port} : 2'b00;
  assign request_take     = (run_valid == '0 && order_in_ready) ? {order_port, !order_port} : 2'b00;
  assign order_in_data    = (run_valid != '0) ? {1'b0, order_port, 64'(run_end[order_port])}
                                              : {1'b1, order_port, request_header[order_port]};

  always_ff @(posedge clk or posedge reset)
    if (reset)
      order_last <= 1'b0;
    else if (order_in_valid && order_in_ready)
      order_last <= order_port;

  logic        order_valid, order_ready;
  logic [65:0] order_data;

  backend_fifo #(.WIDTH(66), .DEPTH(32), .BLOCK(1'b0)) order_queue (
    .in_clk(clk), .in_rst(reset), .in_valid(order_in_valid), .in_ready(order_in_ready),
    .in_data(order_in_data), .in_space(),
    .out_clk(clk_beo), .out_rst(reset_beo), .out_valid(order_valid), .out_ready(order_ready),
    .out_data(order_data)
  );

  // STATUS RECORDS
  // status_ready is a grant flop, decided from the valids of the cycle before.
  // A command unit holds its record until it is taken, so a port that stays
  // valid is granted every cycle, and two valid ports alternate.
  logic        status_last, status_port, status_take, status_room;
  logic        status_out_valid, status_out_ready;
  logic [63:0] status_out_data;
  logic [4:0]  status_space;

  assign status_port = (status_valid == 2'b11) ? !status_last : status_valid[1];
  assign status_take = (status_valid & status_ready) != '0;
  assign status_room = status_space > 5'(status_take);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      status_ready <= '0;
      status_last  <= 1'b0;
    end else if (status_valid != '0 && status_room) begin
      status_ready <= {status_port, !status_port};
      status_last  <= status_port;
    end else
      status_ready <= '0;

  backend_fifo #(.WIDTH(64), .DEPTH(16)) status_queue (
    .in_clk(clk), .in_rst(reset), .in_valid(status_take), .in_ready(),
    .in_data(status_data[status_ready[1]]), .in_space(status_space),
    .out_clk(clk_beo), .out_rst(reset_beo), .out_valid(status_out_valid), .out_ready(status_out_ready),
    .out_data(status_out_data)
  );

  // REGISTER REPLIES
  logic        reply_out_valid, reply_out_ready;
  logic [63:0] reply_out_data;

  backend_fifo #(.WIDTH(64), .DEPTH(16)) reply_queue (
    .in_clk(clk), .in_rst(reset), .in_valid(reply_valid), .in_ready(reply_ready),
    .in_data(reply_data), .in_space(),
    .out_clk(clk_beo), .out_rst(reset_beo), .out_valid(reply_out_valid), .out_ready(reply_out_ready),
    .out_data(reply_out_data)
  );

  // SENDER
  backend_sender #(.STAGING_DEPTH(STAGING_DEPTH)) sender (
    .clk_beo, .rst_beo(reset_beo),
    .order_valid, .order_ready, .order_data,
    .status_valid(status_out_valid), .status_ready(status_out_ready), .status_data(status_out_data),
    .reply_valid(reply_out_valid), .reply_ready(reply_out_ready), .reply_data(reply_out_data),
    .staging_read, .staging_head_next, .staging_data,
    .beo_stop, .beo_data, .beo_parity, .beo_valid, .beo_header
  );

  // RESERVATIONS
  logic        reserve_last, reserve_port, reserve_in_ready;
  logic        reserve_out_valid, reserve_out_ready;
  logic [36:0] reserve_out_data;

  assign reserve_port  = (reserve_valid == 2'b11) ? !reserve_last : reserve_valid[1];
  assign reserve_ready = reserve_in_ready ? {reserve_port, !reserve_port} & reserve_valid : 2'b00;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      reserve_last <= 1'b0;
    else if (reserve_valid != '0 && reserve_in_ready)
      reserve_last <= reserve_port;

  backend_fifo #(.WIDTH(37), .DEPTH(4)) reserve_queue (
    .in_clk(clk), .in_rst(reset), .in_valid(reserve_valid != '0), .in_ready(reserve_in_ready),
    .in_data({reserve_port, reserve_data[reserve_port]}), .in_space(),
    .out_clk(clk_bei), .out_rst(reset_bei), .out_valid(reserve_out_valid), .out_ready(reserve_out_ready),
    .out_data(reserve_out_data)
  );

  // RECEIVER
  logic        event_in_valid;
  logic [9:0]  event_in_data;
  logic [4:0]  event_space;
  logic        register_in_valid;
  logic [48:0] register_in_data;
  logic [5:0]  register_space;
  logic [3:0]  stale_gray, bad_gray;

  backend_receiver receiver (
    .clk_bei, .rst_bei(reset_bei),
    .bei_data, .bei_parity, .bei_valid, .bei_header, .bei_stop,
    .reserve_valid(reserve_out_valid), .reserve_ready(reserve_out_ready), .reserve_data(reserve_out_data),
    .event_valid(event_in_valid), .event_data(event_in_data), .event_space,
    .register_valid(register_in_valid), .register_data(register_in_data),
    .register_space,
    .slot_write, .slot_write_address, .slot_write_data,
    .stale_gray, .bad_gray
  );

  // RECEIVER EVENTS
  backend_fifo #(.WIDTH(10), .DEPTH(16)) event_queue (
    .in_clk(clk_bei), .in_rst(reset_bei), .in_valid(event_in_valid), .in_ready(),
    .in_data(event_in_data), .in_space(event_space),
    .out_clk(clk), .out_rst(reset), .out_valid(event_valid), .out_ready(1'b1),
    .out_data(event_data)
  );

  // REGISTER ACCESSES
  logic [48:0] register_out_data;

  backend_fifo #(.WIDTH(49), .DEPTH(32)) register_queue (
    .in_clk(clk_bei), .in_rst(reset_bei), .in_valid(register_in_valid), .in_ready(),
    .in_data(register_in_data), .in_space(register_space),
    .out_clk(clk), .out_rst(reset), .out_valid(access_valid), .out_ready(access_ready),
    .out_data(register_out_data)
  );

  assign {access_write, access_address, access_value} = register_out_data;

  // COUNTERS FROM THE BEI DOMAIN
  logic [3:0] stale_gray_core, bad_gray_core, stale_seen, bad_seen, stale_now, bad_now;

  backend_sync #(.WIDTH(8)) counter_sync (
    .clk, .rst(reset), .d({stale_gray, bad_gray}), .q({stale_gray_core, bad_gray_core})
  );

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  assign stale_now = from_gray(stale_gray_core);
  assign bad_now   = from_gray(bad_gray_core);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      stale_seen       <= '0;
      bad_seen         <= '0;
      count_stale      <= '0;
      count_bad_access <= '0;
    end else begin
      stale_seen       <= stale_now;
      bad_seen         <= bad_now;
      count_stale      <= 3'(stale_now - stale_seen) + 3'(stale_core[0]) + 3'(stale_core[1]);
      count_bad_access <= 3'(bad_now - bad_seen);
    end
endmodule
