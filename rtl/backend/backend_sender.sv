// Output bus sender in the beo domain: output order, status and reply insertion, flow control.
module backend_sender #(
  parameter int STAGING_DEPTH = 512
) (
  input  logic        clk_beo,
  input  logic        rst_beo,

  // OUTPUT ORDER: {read request, port, payload}
  input  logic        order_valid,
  output logic        order_ready,
  input  logic [65:0] order_data,

  input  logic        status_valid,
  output logic        status_ready,
  input  logic [63:0] status_data,

  input  logic        reply_valid,
  output logic        reply_ready,
  input  logic [63:0] reply_data,

  // WRITE STAGING OF BOTH PORTS
  output logic [1:0]  staging_read,
  input  logic [$clog2(STAGING_DEPTH):0] staging_head_next [2],
  input  logic [65:0] staging_data [2],

  // BUS, toward the I/O cells
  input  logic        beo_stop,
  output logic [63:0] beo_data,
  output logic [7:0]  beo_parity,
  output logic        beo_valid,
  output logic        beo_header
);
  localparam int AW           = $clog2(STAGING_DEPTH);
  localparam int REPLY_SPACING = 16;

  // READER
  // Follows the output order one beat a cycle into a prefetch queue, so that
  // the header and end flags of the next beat are known at the output.
  logic          run_active;
  logic          run_port;
  logic [AW:0]   run_end;
  logic          room;
  logic          order_is_read, order_port;
  logic [AW:0]   order_end;
  logic          read_port;
  logic          read_now;
  logic [1:0]    at_run_end, at_order_end;
  logic [3:0]    credits;
  logic          issue_now;

  assign order_is_read = order_data[65];
  assign order_port    = order_data[64];
  assign order_end     = order_data[AW:0];
  assign read_port     = run_active ? run_port : order_port;
  assign order_ready   = room && !run_active;
  assign read_now      = room && (run_active || (order_valid && !order_is_read));
  assign staging_read  = {read_now && read_port, read_now && !read_port};

  // Both ports' heads are compared before the port is chosen, to keep the
  // port select out of the compare.
  for (genvar p = 0; p < 2; p++) begin : head_compare
    assign at_run_end[p]   = staging_head_next[p] == run_end;
    assign at_order_end[p] = staging_head_next[p] == order_end;
  end

  always_ff @(posedge clk_beo or posedge rst_beo)
    if (rst_beo) begin
      run_active <= 1'b0;
      run_port   <= 1'b0;
      run_end    <= '0;
    end else if (room) begin
      if (run_active) begin
        if (at_run_end[run_port])
          run_active <= 1'b0;
      end else if (order_valid && !order_is_read) begin
        run_active <= !at_order_end[order_port];
        run_port   <= order_port;
        run_end    <= order_end;
      end
    end

  // Two stages follow what was issued, matching the staging read latency;
  // the third holds the beat.
  logic [1:0]  issue_valid, issue_from_staging, issue_port;
  logic [63:0] issue_request [2];
  logic        beat_valid;
  logic [65:0] beat;

  always_ff @(posedge clk_beo or posedge rst_beo)
    if (rst_beo) begin
      issue_valid <= '0;
      beat_valid  <= 1'b0;
    end else begin
      issue_valid <= {issue_valid[0], issue_now};
      beat_valid  <= issue_valid[1];
    end

  always_ff @(posedge clk_beo) begin
    issue_from_staging <= {issue_from_staging[0], read_now};
    issue_port         <= {issue_port[0], read_port};
    issue_request[0]   <= order_data[63:0];
    issue_request[1]   <= issue_request[0];
    beat               <= issue_from_staging[1] ? staging_data[issue_port[1]] : {2'b11, issue_request[1]};
  end

  // PREFETCH QUEUE
  localparam int QUEUE = 8;

  (* ram_style = "distributed" *) logic [65:0] queue [QUEUE];
  logic [2:0] queue_write, queue_read;
  logic [3:0] queue_count;                       // entries written, for the output
  logic       queue_filled;                      // queue_count != 0, from a flop
  logic       queue_pop;
  logic [65:0] queue_head;

  // Credits count the queue entries not yet promised to a beat in flight.
  assign issue_now  = read_now || (order_valid && order_ready && order_is_read);
  assign room       = credits != '0;
  assign queue_head = queue[queue_read];

  // A popped entry's credit returns a cycle later, to keep beo_stop off this path.
  logic popped;

  always_ff @(posedge clk_beo or posedge rst_beo)
    if (rst_beo) begin
      credits <= 4'(QUEUE);
      popped  <= 1'b0;
    end else begin
      popped  <= queue_pop;
      credits <= credits - 4'(issue_now) + 4'(popped);
    end

  always_ff @(posedge clk_beo)
    if (beat_valid)
      queue[queue_write] <= beat;

  always_ff @(posedge clk_beo or posedge rst_beo)
    if (rst_beo) begin
      queue_write  <= '0;
      queue_read   <= '0;
      queue_count  <= '0;
      queue_filled <= 1'b0;
    end else begin
      queue_write  <= queue_write + 3'(beat_valid);
      queue_read   <= queue_read + 3'(queue_pop);
      queue_count  <= queue_count + 4'(beat_valid) - 4'(queue_pop);
      queue_filled <= beat_valid || queue_count > 4'd1 || (queue_count == 4'd1 && !queue_pop);
    end

  // OUTPUT
  // Status records and register replies go in only at message boundaries.
  // Every beat slot without a status record earns a credit, up to 16, and
  // each status record spends one, so status records take at most half of the
  // slots after a burst of 16. A reply needs 15 slots since the last one.
  // Slots are cycles without beo_stop.
  localparam int STATUS_BURST = 16;

  logic       in_message;
  logic [4:0] status_credit;
  logic [3:0] reply_wait;
  logic       status_allowed, reply_allowed;     // credit and spacing, from flops
  logic       pick_status, pick_reply, pick_queue;
  logic       send_status, send_reply, send_queue;
  logic       out_valid, out_header;
  logic [63:0] out_data;

  // The choice is made without beo_stop, which only gates the moves, so the
  // data multiplexer does not wait on it. Every term is a flop, so the pop
  // is two LUT levels from them.
  assign pick_status  = !in_message && status_valid && status_allowed;
  assign pick_reply   = !in_message && !pick_status && reply_valid && reply_allowed;
  assign pick_queue   = queue_filled && (in_message || !(status_valid && status_allowed)) &&
                        !(!in_message && reply_valid && reply_allowed);
  assign send_status  = pick_status && !beo_stop;
  assign send_reply   = pick_reply && !beo_stop;
  assign send_queue   = pick_queue && !beo_stop;
  assign queue_pop    = send_queue;
  assign status_ready = send_status;
  assign reply_ready  = send_reply;

  always_ff @(posedge clk_beo or posedge rst_beo)
    if (rst_beo) begin
      in_message     <= 1'b0;
      status_credit  <= 5'(STATUS_BURST);
      status_allowed <= 1'b1;
      reply_wait     <= '0;
      reply_allowed  <= 1'b1;
      out_valid      <= 1'b0;
    end else begin
      if (send_queue)
        in_message <= !queue_head[65];

      if (send_status) begin
        status_credit  <= status_credit - 1'b1;
        status_allowed <= status_credit != 5'd1;
      end else if (!beo_stop && status_credit != 5'(STATUS_BURST)) begin
        status_credit  <= status_credit + 1'b1;
        status_allowed <= 1'b1;
      end

      if (send_reply) begin
        reply_wait    <= 4'(REPLY_SPACING - 1);
        reply_allowed <= 1'b0;
      end else if (!beo_stop && reply_wait != '0) begin
        reply_wait    <= reply_wait - 1'b1;
        reply_allowed <= reply_wait == 4'd1;
      end

      out_valid <= send_status || send_reply || send_queue;
    end

  always_ff @(posedge clk_beo) begin
    out_header <= pick_status || pick_reply || (pick_queue && queue_head[64]);
    out_data   <= pick_status ? status_data : (pick_reply ? reply_data : queue_head[63:0]);
  end

  // PARITY STAGE
  always_ff @(posedge clk_beo or posedge rst_beo)
    if (rst_beo)
      beo_valid <= 1'b0;
    else
      beo_valid <= out_valid;

  always_ff @(posedge clk_beo) begin
    beo_data   <= out_data;
    beo_header <= out_header;
    for (int i = 0; i < 8; i++)
      beo_parity[i] <= !(^out_data[8*i +: 8]);
  end
endmodule
