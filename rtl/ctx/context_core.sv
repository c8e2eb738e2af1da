// Core-domain half of the context unit: context cache, pool, chunk and list traffic.
module context_core (
  input  logic               clk,
  input  logic               rst,
  input  logic [1:0]         port_rst,

  // CONTEXT PORTS: client 3p + 0 command unit, + 1 write stream, + 2 read stream
  input  logic [5:0]         ctx_req_valid,
  output logic [5:0]         ctx_req_ready,
  input  logic [5:0][11:0]   ctx_req_ctx,
  input  logic [5:0]         ctx_req_write,
  input  logic [5:0][7:0]    ctx_req_item_mask,
  input  logic [5:0][255:0]  ctx_req_wdata,
  output logic [5:0]         ctx_rsp_valid,
  input  logic [5:0]         ctx_rsp_ready,
  output logic [255:0]       ctx_rsp_rdata,
  output logic               ctx_rsp_error,

  input  logic [1:0]         ctx_open_valid,
  output logic [1:0]         ctx_open_ready,
  input  logic [1:0][11:0]   ctx_open_ctx,
  input  logic [1:0]         ctx_close_valid,
  output logic [1:0]         ctx_close_ready,
  input  logic [1:0][11:0]   ctx_close_ctx,

  // POOL
  input  logic [1:0]         chunk_alloc_valid,
  output logic [1:0]         chunk_alloc_ready,
  output logic [1:0]         chunk_grant_valid,
  output logic [1:0][14:0]   chunk_grant_chunk,
  output logic [1:0]         chunk_grant_empty,
  input  logic [1:0]         chunk_free_valid,
  output logic [1:0]         chunk_free_ready,
  input  logic [1:0][14:0]   chunk_free_chunk,

  // LISTS
  input  logic [1:0]         list_write_valid,
  output logic [1:0]         list_write_ready,
  input  logic [1:0][18:0]   list_write_address,
  input  logic [1:0][63:0]   list_write_data,
  input  logic [1:0]         index_read_valid,
  output logic [1:0]         index_read_ready,
  input  logic [1:0][11:0]   index_read_ctx,
  input  logic [1:0][3:0]    index_read_entry,
  output logic [1:0]         index_data_valid,
  output logic [63:0]        index_data,
  output logic               index_data_error,

  // WALKER CHUNK READS
  input  logic [1:0]         chunk_read_valid,
  output logic [1:0]         chunk_read_ready,
  input  logic [1:0][11:0]   chunk_read_ctx,
  input  logic [1:0][3:0]    chunk_read_entry,
  output logic [1:0]         chunk_data_valid,
  input  logic [1:0]         chunk_data_ready,
  output logic [1:0][63:0]   chunk_data,
  output logic [1:0]         chunk_data_error,
  output logic [1:0]         chunk_data_last,

  // STATUS
  output logic [14:0]        pool_free,
  output logic               ecc_corrected,
  output logic               ecc_uncorrectable,
  output logic               ready,

  // SRAM CROSSING
  output logic               request_valid,
  input  logic               request_ready,
  output logic [86:0]        request,
  input  logic               return_valid,
  input  logic [68:0]        return_data
);

  localparam logic [2:0] TAG_FILL = 3'd0, TAG_LINK = 3'd1, TAG_CHUNK = 3'd2, TAG_INDEX = 3'd4;
  localparam logic [18:0] INDEX_ITEM_BASE = 19'h04000;

  // CLIENT LANES
  // The command unit's open, context port and close share its lane. When more
  // than one is valid in a cycle, open goes first, then the port, then close.
  // Only items 0 and 1 exist, so the other mask bits and data slots are dropped.
  logic [5:0]        lane_valid, lane_ready, lane_blocked;
  logic [5:0][1:0]   lane_op;
  logic [5:0][11:0]  lane_ctx;
  logic [5:0][1:0]   lane_mask;
  logic [5:0][127:0] lane_wdata;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      lane_valid[c] = ctx_req_valid[c];
      lane_op[c] = ctx_req_write[c] ? 2'd1 : 2'd0;
      lane_ctx[c] = ctx_req_ctx[c];
      lane_mask[c] = ctx_req_item_mask[c][1:0];
      lane_wdata[c] = ctx_req_wdata[c][127:0];
      ctx_req_ready[c] = lane_ready[c];
    end
    for (int p = 0; p < 2; p++) begin
      lane_valid[3*p] = ctx_open_valid[p] || ctx_req_valid[3*p] || ctx_close_valid[p];
      ctx_open_ready[p] = lane_ready[3*p] && ctx_open_valid[p];
      ctx_req_ready[3*p] = lane_ready[3*p] && !ctx_open_valid[p] && ctx_req_valid[3*p];
      ctx_close_ready[p] = lane_ready[3*p] && !ctx_open_valid[p] && !ctx_req_valid[3*p] && ctx_close_valid[p];
      if (ctx_open_valid[p]) begin
        lane_op[3*p] = 2'd1;
        lane_ctx[3*p] = ctx_open_ctx[p];
        lane_mask[3*p] = 2'b11;
        lane_wdata[3*p] = '0;
      end else if (!ctx_req_valid[3*p]) begin
        lane_op[3*p] = 2'd2;
        lane_ctx[3*p] = ctx_close_ctx[p];
      end
    end
  end

  // The command unit finishes its own work during a port reset; the streams stop.
  assign lane_blocked = {port_rst[1], port_rst[1], 1'b0, port_rst[0], port_rst[0], 1'b0};

  // CONTEXT CACHE
  logic        cache_sram_valid, cache_sram_ready, cache_sram_write, cache_sram_poison;
  logic [18:0] cache_sram_item;
  logic [127:0] cache_rsp_data;
  logic [63:0] cache_sram_data;
  logic        init_busy;
  logic [2:0]  return_tag;
  logic        return_uncorrectable, return_corrected;
  logic [63:0] return_item;

  assign {return_tag, return_uncorrectable, return_corrected, return_item} = return_data;

  context_pipeline pipeline (
    .clk            (clk),
    .rst            (rst),
    .client_blocked (lane_blocked),
    .req_valid      (lane_valid),
    .req_ready      (lane_ready),
    .req_op         (lane_op),
    .req_ctx        (lane_ctx),
    .req_mask       (lane_mask),
    .req_wdata      (lane_wdata),
    .rsp_valid      (ctx_rsp_valid),
    .rsp_ready      (ctx_rsp_ready),
    .rsp_data       (cache_rsp_data),
    .rsp_error      (ctx_rsp_error),
    .sram_valid     (cache_sram_valid),
    .sram_ready     (cache_sram_ready),
    .sram_write     (cache_sram_write),
    .sram_item      (cache_sram_item),
    .sram_data      (cache_sram_data),
    .sram_poison    (cache_sram_poison),
    .fill_valid     (return_valid && return_tag == TAG_FILL),
    .fill_data      (return_item),
    .fill_error     (return_uncorrectable),
    .init_busy      (init_busy)
  );

  assign ctx_rsp_rdata = {128'd0, cache_rsp_data};
  assign ready = !init_busy;

  // POOL
  logic        pool_sram_valid, pool_sram_ready, pool_sram_write;
  logic [18:0] pool_sram_item;
  logic [63:0] pool_sram_data;

  pool_allocator allocator (
    .clk          (clk),
    .rst          (rst),
    .alloc_valid  (chunk_alloc_valid),
    .alloc_ready  (chunk_alloc_ready),
    .grant_valid  (chunk_grant_valid),
    .grant_chunk  (chunk_grant_chunk),
    .grant_empty  (chunk_grant_empty),
    .free_valid   (chunk_free_valid),
    .free_ready   (chunk_free_ready),
    .free_chunk   (chunk_free_chunk),
    .sram_valid   (pool_sram_valid),
    .sram_ready   (pool_sram_ready),
    .sram_write   (pool_sram_write),
    .sram_item    (pool_sram_item),
    .sram_data    (pool_sram_data),
    .link_valid   (return_valid && return_tag == TAG_LINK),
    .link_data    (return_item[14:0]),
    .link_error   (return_uncorrectable),
    .pool_free    (pool_free)
  );

  // CHUNK READERS
  logic [1:0]       reader_sram_valid, reader_sram_ready;
  logic [1:0][18:0] reader_sram_item;

  for (genvar p = 0; p < 2; p++) begin : reader
    chunk_reader chunk_read (
      .clk          (clk),
      .rst          (rst),
      .port_rst     (port_rst[p]),
      .read_valid   (chunk_read_valid[p]),
      .read_ready   (chunk_read_ready[p]),
      .read_ctx     (chunk_read_ctx[p]),
      .read_entry   (chunk_read_entry[p]),
      .data_valid   (chunk_data_valid[p]),
      .data_ready   (chunk_data_ready[p]),
      .data         (chunk_data[p]),
      .data_error   (chunk_data_error[p]),
      .data_last    (chunk_data_last[p]),
      .sram_valid   (reader_sram_valid[p]),
      .sram_ready   (reader_sram_ready[p]),
      .sram_item    (reader_sram_item[p]),
      .return_valid (return_valid && return_tag == TAG_CHUNK + 3'(p)),
      .return_data  (return_item),
      .return_error (return_uncorrectable)
    );
  end

  // SRAM ARBITER
  // Sources: 0 cache, 1 pool, 2-3 chunk readers, 4-5 list writes, 6-7 index
  // reads. A list write or an index read is taken only in the cycle it enters
  // the request FIFO, which is the order point of every SRAM access, so a
  // chunk read can never overtake a list write that was taken before it.
  logic [7:0]       source_valid, source_grant;
  logic [7:0]       source_write;
  logic [7:0][18:0] source_item;
  logic [7:0][63:0] source_data;
  logic [7:0][2:0]  source_tag;
  logic             source_any;
  logic [1:0]       list_dropped;

  always_comb begin
    source_valid = {index_read_valid, list_write_valid & ~list_dropped, reader_sram_valid,
                    pool_sram_valid, cache_sram_valid};
    source_write = {2'b00, 2'b11, 2'b00, pool_sram_write, cache_sram_write};
    source_item[0] = cache_sram_item;
    source_item[1] = pool_sram_item;
    source_data = '0;
    source_data[0] = cache_sram_data;
    source_data[1] = pool_sram_data;
    // a write's tag field carries its poison flag instead
    source_tag[0] = cache_sram_write ? {2'b00, cache_sram_poison} : TAG_FILL;
    source_tag[1] = pool_sram_write ? 3'd0 : TAG_LINK;
    for (int p = 0; p < 2; p++) begin
      source_item[2+p] = reader_sram_item[p];
      source_tag[2+p] = TAG_CHUNK + 3'(p);
      source_item[4+p] = list_write_address[p];
      source_data[4+p] = list_write_data[p];
      source_tag[4+p] = 3'd0;
      source_item[6+p] = INDEX_ITEM_BASE + {3'd0, index_read_ctx[p], index_read_entry[p]};
      source_tag[6+p] = TAG_INDEX + 3'(p);
    end
  end

  // A list write into the context region would bypass the cache, so it is dropped.
  for (genvar p = 0; p < 2; p++) begin : guard
    assign list_dropped[p] = list_write_address[p] < INDEX_ITEM_BASE;
  end

  // Round robin kept as a mask of the sources at or above the turn.
  logic [7:0]  source_upper, source_pick, source_turn_mask;
  logic [86:0] source_request;

  assign source_upper = source_valid & source_turn_mask;

  always_comb begin
    if (|source_upper)
      source_pick = source_upper & (~source_upper + 1'b1);
    else
      source_pick = source_valid & (~source_valid + 1'b1);
    source_request = '0;
    for (int k = 0; k < 8; k++)
      if (source_pick[k])
        source_request = source_request | {source_write[k], source_item[k], source_data[k], source_tag[k]};
  end

  assign source_any = |source_valid;
  assign source_grant = request_ready ? source_pick : 8'd0;
  assign request_valid = source_any;
  assign request = source_request;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      source_turn_mask <= '1;
    else if (source_any && request_ready)
      source_turn_mask <= ~((source_pick << 1) - 1'b1);

  assign cache_sram_ready = source_grant[0];
  assign pool_sram_ready = source_grant[1];
  assign reader_sram_ready = source_grant[3:2];
  assign list_write_ready = source_grant[5:4] | (list_write_valid & list_dropped);
  assign index_read_ready = source_grant[7:6];

  // RETURNS
  assign index_data_valid = {return_valid && return_tag == TAG_INDEX + 3'd1,
                             return_valid && return_tag == TAG_INDEX};
  assign index_data = return_item;
  assign index_data_error = return_uncorrectable;
  assign ecc_corrected = return_valid && return_corrected;
  assign ecc_uncorrectable = return_valid && return_uncorrectable;

endmodule
