// Request registers of the context ports, handed to the pipeline oldest first.
module context_intake (
  input  logic               clk,
  input  logic               rst,
  input  logic [1:0]         port_rst,          // as received, for the stream ready flops only

  // CONTEXT PORTS: client 3p + 0 command unit, + 1 write stream, + 2 read stream
  input  logic [5:0]         ctx_req_valid,
  output logic [5:0]         ctx_req_ready,
  input  logic [5:0][11:0]   ctx_req_ctx,
  input  logic [5:0]         ctx_req_write,
  input  logic [5:0][7:0]    ctx_req_item_mask,
  input  logic [5:0][255:0]  ctx_req_wdata,
  input  logic [1:0]         ctx_open_valid,
  output logic [1:0]         ctx_open_ready,
  input  logic [1:0][11:0]   ctx_open_ctx,
  input  logic [1:0]         ctx_close_valid,
  output logic [1:0]         ctx_close_ready,
  input  logic [1:0][11:0]   ctx_close_ctx,

  // TO THE PIPELINE: op 0 read, 1 write, 2 close
  output logic               request_valid,
  input  logic               request_ready,
  output logic [2:0]         request_client,
  output logic [1:0]         request_op,
  output logic [11:0]        request_ctx,
  output logic [1:0]         request_mask,
  output logic [127:0]       request_wdata,
  output logic               request_drop       // a stream read of a port reset, to get no response
);

  // Sources, lower numbers first among those taken in one cycle: 0 to 5 the
  // six context ports, 6 and 7 the opens of ports A and B, 8 and 9 the closes.
  localparam int SOURCES = 10;

  logic [SOURCES-1:0]        held, ready, take, pick, drop;
  logic [SOURCES-1:0][2:0]   source_client;
  logic [SOURCES-1:0][1:0]   source_op;
  logic [SOURCES-1:0][11:0]  source_ctx;
  logic [SOURCES-1:0][1:0]   source_mask;
  logic [SOURCES-1:0][127:0] source_wdata;
  logic [SOURCES-1:0]        stream;
  logic [SOURCES-1:0]        source_port;

  // SOURCE MAP
  // Only items 0 and 1 exist, so the other mask bits and data slots are dropped.
  always_comb
    for (int s = 0; s < SOURCES; s++) begin
      stream[s] = 1'b0;
      source_port[s] = 1'b0;
      if (s < 6) begin
        source_client[s] = 3'(s);
        source_port[s] = s >= 3;
        stream[s] = s % 3 != 0;
      end else if (s < 8) begin
        source_client[s] = 3'(3 * (s - 6));
        source_port[s] = (s % 2) == 1;
      end else begin
        source_client[s] = 3'(3 * (s - 8));
        source_port[s] = (s % 2) == 1;
      end
    end

  assign ctx_req_ready   = ready[5:0];
  assign ctx_open_ready  = ready[7:6];
  assign ctx_close_ready = ready[9:8];

  assign take = ready & {ctx_close_valid, ctx_open_valid, ctx_req_valid};

  // REQUEST REGISTERS
  // Ready comes from a flop. A stream's ready also follows the port reset,
  // which lowers it a cycle after port_rst rises and raises it a cycle after
  // port_rst falls, in step with the unit's own copy of the reset.
  logic [SOURCES-1:0] held_next, blocked_next;

  always_comb
    for (int s = 0; s < SOURCES; s++) begin
      held_next[s] = (held[s] && !(pick[s] && request_ready)) || take[s];
      blocked_next[s] = stream[s] && port_rst[source_port[s]];
    end

  // A request that waits here through a port reset is still served, because
  // its client saw it taken, but it is marked so that a read gets no response.
  // The mark follows port_rst a cycle ahead of the unit's copy, so a request
  // handed on while the copy is high is always marked.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held <= '0;
      ready <= '0;
      drop <= '0;
    end else begin
      held <= held_next;
      ready <= ~held_next & ~blocked_next;
      drop <= held_next & ((drop & held) | blocked_next);
    end

  // One block per source, so that every index is a constant (Icarus needs that here).
  for (genvar s = 0; s < SOURCES; s++) begin : source_registers
    if (s < 6) begin : port_source
      always_ff @(posedge clk)
        if (take[s]) begin
          source_op[s] <= ctx_req_write[s] ? 2'd1 : 2'd0;
          source_ctx[s] <= ctx_req_ctx[s];
          source_mask[s] <= ctx_req_item_mask[s][1:0];
          source_wdata[s] <= ctx_req_wdata[s][127:0];
        end
    end else if (s < 8) begin : open_source
      always_ff @(posedge clk)
        if (take[s]) begin
          source_op[s] <= 2'd1;
          source_ctx[s] <= ctx_open_ctx[s-6];
          source_mask[s] <= 2'b11;
          source_wdata[s] <= '0;
        end
    end else begin : close_source
      always_ff @(posedge clk)
        if (take[s]) begin
          source_op[s] <= 2'd2;
          source_ctx[s] <= ctx_close_ctx[s-8];
          source_mask[s] <= 2'b01;
          source_wdata[s] <= '0;
        end
    end
  end

  // AGE ORDER
  // older[i][j] is set while both are held and i was taken first, or in the
  // same cycle with i < j. The oldest held request goes next, so the pipeline
  // serves requests in the order they were taken, and a read sees every write
  // taken before it.
  logic [SOURCES-1:0][SOURCES-1:0] older;

  for (genvar i = 0; i < SOURCES; i++) begin : age_rows
    for (genvar j = 0; j < SOURCES; j++) begin : age_columns
      always_ff @(posedge clk or posedge rst)
        if (rst)
          older[i][j] <= 1'b0;
        else if (take[j] && i != j)
          older[i][j] <= (held[i] && !(pick[i] && request_ready)) || (take[i] && i < j);
        else if (take[i])
          older[i][j] <= 1'b0;
    end
  end

  // the column of older[][i] gathered as a vector, which Icarus takes with a variable index
  logic [SOURCES-1:0] older_than [SOURCES];

  for (genvar i = 0; i < SOURCES; i++) begin : age_picks
    for (genvar j = 0; j < SOURCES; j++) begin : age_bits
      assign older_than[i][j] = older[j][i];
    end
    assign pick[i] = held[i] && (older_than[i] & held & ~(SOURCES'(1) << i)) == '0;
  end

  // CHOSEN REQUEST
  always_comb begin
    request_client = '0;
    request_op = '0;
    request_ctx = '0;
    request_mask = '0;
    request_wdata = '0;
    request_drop = 1'b0;
    for (int s = 0; s < SOURCES; s++)
      if (pick[s]) begin
        request_drop = request_drop | drop[s];
        request_client = request_client | source_client[s];
        request_op = request_op | source_op[s];
        request_ctx = request_ctx | source_ctx[s];
        request_mask = request_mask | source_mask[s];
        request_wdata = request_wdata | source_wdata[s];
      end
  end

  assign request_valid = |held;

endmodule
