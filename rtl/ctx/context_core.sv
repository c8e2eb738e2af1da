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

  // PORT RESET
  // Registered once on entry. Everything of a port's streams inside the unit
  // follows this copy, a cycle behind port_rst.
  logic [1:0] port_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst) port_reset <= '0;
    else     port_reset <= port_rst;

  // The command unit finishes its own work during a port reset; the streams stop.
  logic [5:0] lane_blocked, lane_blocked_next;

  assign lane_blocked = {port_reset[1], port_reset[1], 1'b0, port_reset[0], port_reset[0], 1'b0};
  assign lane_blocked_next = {port_rst[1], port_rst[1], 1'b0, port_rst[0], port_rst[0], 1'b0};

  // CONTEXT PORTS
  logic         intake_valid, intake_ready;
  logic [2:0]   intake_client;
  logic [1:0]   intake_op;
  logic [11:0]  intake_ctx;
  logic [1:0]   intake_mask;
  logic [127:0] intake_wdata;
  logic         intake_drop;

  context_intake intake (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .ctx_req_valid     (ctx_req_valid),
    .ctx_req_ready     (ctx_req_ready),
    .ctx_req_ctx       (ctx_req_ctx),
    .ctx_req_write     (ctx_req_write),
    .ctx_req_item_mask (ctx_req_item_mask),
    .ctx_req_wdata     (ctx_req_wdata),
    .ctx_open_valid    (ctx_open_valid),
    .ctx_open_ready    (ctx_open_ready),
    .ctx_open_ctx      (ctx_open_ctx),
    .ctx_close_valid   (ctx_close_valid),
    .ctx_close_ready   (ctx_close_ready),
    .ctx_close_ctx     (ctx_close_ctx),
    .request_valid     (intake_valid),
    .request_ready     (intake_ready),
    .request_client    (intake_client),
    .request_op        (intake_op),
    .request_ctx       (intake_ctx),
    .request_mask      (intake_mask),
    .request_wdata     (intake_wdata),
    .request_drop      (intake_drop)
  );

  // RETURNS
  // Registered once off the crossing, with the consumer decoded, so that the
  // FIFO's LUT RAM output and the tag compare sit in a cycle of their own.
  logic        return_fill, return_link, return_uncorrectable, return_corrected_valid, return_uncorrectable_valid;
  logic [1:0]  return_chunk, return_index;
  logic [63:0] return_item;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      return_fill <= 1'b0;
      return_link <= 1'b0;
      return_chunk <= '0;
      return_index <= '0;
      return_corrected_valid <= 1'b0;
      return_uncorrectable_valid <= 1'b0;
    end else begin
      return_fill <= return_valid && return_data[68:66] == TAG_FILL;
      return_link <= return_valid && return_data[68:66] == TAG_LINK;
      for (int p = 0; p < 2; p++) begin
        return_chunk[p] <= return_valid && return_data[68:66] == TAG_CHUNK + 3'(p);
        return_index[p] <= return_valid && return_data[68:66] == TAG_INDEX + 3'(p);
      end
      return_corrected_valid <= return_valid && return_data[64];
      return_uncorrectable_valid <= return_valid && return_data[65];
    end

  always_ff @(posedge clk) begin
    return_uncorrectable <= return_data[65];
    return_item <= return_data[63:0];
  end

  // CONTEXT CACHE
  logic        cache_sram_valid, cache_sram_ready, cache_sram_write, cache_sram_poison;
  logic [18:0] cache_sram_item;
  logic [127:0] cache_rsp_data;
  logic [63:0] cache_sram_data;
  logic        init_busy;

  context_pipeline pipeline (
    .clk            (clk),
    .rst            (rst),
    .client_blocked      (lane_blocked),
    .client_blocked_next (lane_blocked_next),
    .req_valid      (intake_valid),
    .req_ready      (intake_ready),
    .req_client     (intake_client),
    .req_op         (intake_op),
    .req_ctx        (intake_ctx),
    .req_mask       (intake_mask),
    .req_wdata      (intake_wdata),
    .req_drop       (intake_drop),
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
    .fill_valid     (return_fill),
    .fill_data      (return_item),
    .fill_error     (return_uncorrectable),
    .init_busy      (init_busy)
  );

  assign ctx_rsp_rdata = {128'd0, cache_rsp_data};

  always_ff @(posedge clk or posedge rst)
    if (rst) ready <= 1'b0;
    else     ready <= !init_busy;

  // POOL
  logic        pool_sram_valid, pool_sram_ready, pool_sram_write;
  logic [18:0] pool_sram_item;
  logic [63:0] pool_sram_data;

  // Allocations and frees wait in a register each, so that their ready comes from a flop.
  logic [1:0]       alloc_held, alloc_taken, free_held, free_taken;
  logic [1:0][14:0] free_held_chunk;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      alloc_held <= '0;
      free_held <= '0;
      chunk_alloc_ready <= '0;
      chunk_free_ready <= '0;
    end else begin
      alloc_held <= (alloc_held & ~alloc_taken) | (chunk_alloc_valid & chunk_alloc_ready);
      free_held <= (free_held & ~free_taken) | (chunk_free_valid & chunk_free_ready);
      chunk_alloc_ready <= ~((alloc_held & ~alloc_taken) | (chunk_alloc_valid & chunk_alloc_ready));
      chunk_free_ready <= ~((free_held & ~free_taken) | (chunk_free_valid & chunk_free_ready));
    end

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (chunk_free_valid[p] && chunk_free_ready[p])
        free_held_chunk[p] <= chunk_free_chunk[p];

  pool_allocator allocator (
    .clk          (clk),
    .rst          (rst),
    .alloc_valid  (alloc_held),
    .alloc_ready  (alloc_taken),
    .grant_valid  (chunk_grant_valid),
    .grant_chunk  (chunk_grant_chunk),
    .grant_empty  (chunk_grant_empty),
    .free_valid   (free_held),
    .free_ready   (free_taken),
    .free_chunk   (free_held_chunk),
    .sram_valid   (pool_sram_valid),
    .sram_ready   (pool_sram_ready),
    .sram_write   (pool_sram_write),
    .sram_item    (pool_sram_item),
    .sram_data    (pool_sram_data),
    .link_valid   (return_link),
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
      .port_rst     (port_reset[p]),
      .port_rst_next(port_rst[p]),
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
      .return_valid (return_chunk[p]),
      .return_data  (return_item),
      .return_error (return_uncorrectable)
    );
  end

  // LIST WRITES AND INDEX READS
  // Each waits in a register, so that its ready comes from a flop. The request
  // FIFO stays the order point of every SRAM access: no chunk read and no index
  // read is granted while a list write waits, so a read that enters the FIFO
  // sees every list write taken before it. A list write into the context region
  // would bypass the cache, so it is dropped.
  //
  // A list write has a spare register behind the one the arbiter sees, so that
  // the source stays valid while the next item arrives. With one register a
  // port wrote at most one item every three cycles, below the SRAM's rate.
  logic [1:0]       list_held, list_taken, index_held, index_taken, list_dropped;
  logic [1:0][18:0] list_held_address;
  logic [1:0][63:0] list_held_data;
  logic [1:0]       list_spare, list_spare_dropped;
  logic [1:0][18:0] list_spare_address;
  logic [1:0][63:0] list_spare_data;
  logic [1:0][15:0] index_held_entry;
  logic [1:0]       list_take, list_head_free, list_to_spare;
  logic [1:0]       list_held_next, list_dropped_next, list_spare_next, list_spare_dropped_next;
  logic             list_waiting;          // a list write that will enter the FIFO waits

  always_comb
    for (int p = 0; p < 2; p++) begin
      list_take[p] = list_write_valid[p] && list_write_ready[p];
      list_head_free[p] = !list_held[p] || list_taken[p];

      list_to_spare[p] = list_take[p] && (!list_head_free[p] || list_spare[p]);
      list_held_next[p] = !list_head_free[p] || list_spare[p] || list_take[p];
      list_spare_next[p] = (list_spare[p] && !list_head_free[p]) || list_to_spare[p];

      list_dropped_next[p] = !list_head_free[p] ? list_dropped[p]
                           : list_spare[p] ? list_spare_dropped[p]
                           : list_write_address[p] < INDEX_ITEM_BASE;
      list_spare_dropped_next[p] = list_to_spare[p] ? list_write_address[p] < INDEX_ITEM_BASE
                                                    : list_spare_dropped[p];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      list_held <= '0;
      list_spare <= '0;
      index_held <= '0;
      list_write_ready <= '0;
      index_read_ready <= '0;
      list_waiting <= 1'b0;
      list_dropped <= '0;
      list_spare_dropped <= '0;
    end else begin
      list_held <= list_held_next;
      list_spare <= list_spare_next;
      index_held <= (index_held & ~index_taken) | (index_read_valid & index_read_ready);
      list_write_ready <= ~(list_held_next & list_spare_next);
      index_read_ready <= ~((index_held & ~index_taken) | (index_read_valid & index_read_ready));
      list_waiting <= |((list_held_next & ~list_dropped_next) | (list_spare_next & ~list_spare_dropped_next));
      list_dropped <= list_dropped_next;
      list_spare_dropped <= list_spare_dropped_next;
    end

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++) begin
      if (list_head_free[p] && list_spare[p]) begin
        list_held_address[p] <= list_spare_address[p];
        list_held_data[p] <= list_spare_data[p];
      end else if (list_head_free[p] && list_take[p]) begin
        list_held_address[p] <= list_write_address[p];
        list_held_data[p] <= list_write_data[p];
      end
      if (list_to_spare[p]) begin
        list_spare_address[p] <= list_write_address[p];
        list_spare_data[p] <= list_write_data[p];
      end
      if (index_read_valid[p] && index_read_ready[p])
        index_held_entry[p] <= {index_read_ctx[p], index_read_entry[p]};
    end


  // SRAM ARBITER
  // Sources: 0 cache, 1 pool, 2-3 chunk readers, 4-5 list writes, 6-7 index reads.
  logic [7:0]       source_valid, source_grant;
  logic [7:0]       source_write;
  logic [7:0][18:0] source_item;
  logic [7:0][63:0] source_data;
  logic [7:0][2:0]  source_tag;
  logic             source_any;

  always_comb begin
    source_valid = {index_held & {2{!list_waiting}}, list_held & ~list_dropped,
                    reader_sram_valid & {2{!list_waiting}}, pool_sram_valid, cache_sram_valid};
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
      source_item[4+p] = list_held_address[p];
      source_data[4+p] = list_held_data[p];
      source_tag[4+p] = 3'd0;
      source_item[6+p] = INDEX_ITEM_BASE + {3'd0, index_held_entry[p]};
      source_tag[6+p] = TAG_INDEX + 3'(p);
    end
  end

  // ROUND ROBIN
  // The source is chosen a cycle ahead and the choice registered, so that the
  // request multiplexer starts at a flop. A chosen source that is no longer
  // valid gets no grant, and that cycle is lost. The source chosen for this
  // cycle is left out of the next choice unless no other one is valid, so a
  // source with requests back to back keeps the rate when it is alone. The
  // turn is a mask of the sources above the last grant, and the lowest set bit
  // is found by masks, not by an increment, to keep carry chains out.
  logic [7:0]  source_turn_mask, source_chosen, source_next, source_rest, source_upper;
  logic [7:0]  upper_first, rest_first;
  logic [86:0] source_request;
  logic        request_load;

  assign request_load = !request_valid || request_ready;
  assign source_grant = request_load ? (source_chosen & source_valid) : 8'd0;
  assign source_any = |source_grant;
  assign source_rest = source_valid & ~source_chosen;
  assign source_upper = source_rest & source_turn_mask;

  always_comb
    for (int k = 0; k < 8; k++) begin
      upper_first[k] = source_upper[k] && !(|(source_upper & ((8'd1 << k) - 8'd1)));
      rest_first[k] = source_rest[k] && !(|(source_rest & ((8'd1 << k) - 8'd1)));
    end

  always_comb begin
    if (|source_upper)
      source_next = upper_first;
    else if (|source_rest)
      source_next = rest_first;
    else
      source_next = source_chosen;
    source_request = '0;
    for (int k = 0; k < 8; k++)
      if (source_chosen[k])
        source_request = source_request | {source_write[k], source_item[k], source_data[k], source_tag[k]};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      source_chosen <= '0;
      source_turn_mask <= '1;
    end else begin
      source_chosen <= source_next;
      if (source_any)
        for (int k = 0; k < 8; k++)
          source_turn_mask[k] <= |(source_grant & ((8'd1 << k) - 8'd1));
    end

  // The granted request is registered before the FIFO's LUT RAM, and the
  // register keeps the order of the grants.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      request_valid <= 1'b0;
    else if (request_load)
      request_valid <= source_any;

  always_ff @(posedge clk)
    if (request_load)
      request <= source_request;

  assign cache_sram_ready = source_grant[0];
  assign pool_sram_ready = source_grant[1];
  assign reader_sram_ready = source_grant[3:2];
  assign list_taken = source_grant[5:4] | (list_held & list_dropped);
  assign index_taken = source_grant[7:6];

  // RETURNS TO CLIENTS
  assign index_data_valid = return_index;
  assign index_data = return_item;
  assign index_data_error = return_uncorrectable;
  assign ecc_corrected = return_corrected_valid;
  assign ecc_uncorrectable = return_uncorrectable_valid;

endmodule
