// Context unit: exchange lookup, context cache, pool allocator and the SRAM controller behind its crossing.
module context_unit (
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

  // SRAM DOMAIN AND I/O CELLS
  input  logic               clk_sram,
  input  logic               rst_sram,
  output logic [19:0]        sram_address,
  output logic [3:0]         sram_bw_n,
  output logic               sram_ce_n,
  output logic               sram_we_n,
  output logic               sram_adv_ld_n,
  output logic               sram_oe_n,
  output logic               sram_cke_n,
  output logic [35:0]        sram_write_data,
  output logic               sram_write_drive,
  input  logic [35:0]        sram_read_data
);

  // CORE
  logic        request_valid, request_ready;
  logic [86:0] request;
  logic        return_valid;
  logic [68:0] return_data;

  context_core core (
    .clk                (clk),
    .rst                (rst),
    .port_rst           (port_rst),
    .ctx_req_valid      (ctx_req_valid),
    .ctx_req_ready      (ctx_req_ready),
    .ctx_req_ctx        (ctx_req_ctx),
    .ctx_req_write      (ctx_req_write),
    .ctx_req_item_mask  (ctx_req_item_mask),
    .ctx_req_wdata      (ctx_req_wdata),
    .ctx_rsp_valid      (ctx_rsp_valid),
    .ctx_rsp_ready      (ctx_rsp_ready),
    .ctx_rsp_rdata      (ctx_rsp_rdata),
    .ctx_rsp_error      (ctx_rsp_error),
    .ctx_open_valid     (ctx_open_valid),
    .ctx_open_ready     (ctx_open_ready),
    .ctx_open_ctx       (ctx_open_ctx),
    .ctx_close_valid    (ctx_close_valid),
    .ctx_close_ready    (ctx_close_ready),
    .ctx_close_ctx      (ctx_close_ctx),
    .chunk_alloc_valid  (chunk_alloc_valid),
    .chunk_alloc_ready  (chunk_alloc_ready),
    .chunk_grant_valid  (chunk_grant_valid),
    .chunk_grant_chunk  (chunk_grant_chunk),
    .chunk_grant_empty  (chunk_grant_empty),
    .chunk_free_valid   (chunk_free_valid),
    .chunk_free_ready   (chunk_free_ready),
    .chunk_free_chunk   (chunk_free_chunk),
    .list_write_valid   (list_write_valid),
    .list_write_ready   (list_write_ready),
    .list_write_address (list_write_address),
    .list_write_data    (list_write_data),
    .index_read_valid   (index_read_valid),
    .index_read_ready   (index_read_ready),
    .index_read_ctx     (index_read_ctx),
    .index_read_entry   (index_read_entry),
    .index_data_valid   (index_data_valid),
    .index_data         (index_data),
    .index_data_error   (index_data_error),
    .chunk_read_valid   (chunk_read_valid),
    .chunk_read_ready   (chunk_read_ready),
    .chunk_read_ctx     (chunk_read_ctx),
    .chunk_read_entry   (chunk_read_entry),
    .chunk_data_valid   (chunk_data_valid),
    .chunk_data_ready   (chunk_data_ready),
    .chunk_data         (chunk_data),
    .chunk_data_error   (chunk_data_error),
    .chunk_data_last    (chunk_data_last),
    .pool_free          (pool_free),
    .ecc_corrected      (ecc_corrected),
    .ecc_uncorrectable  (ecc_uncorrectable),
    .ready              (ready),
    .request_valid      (request_valid),
    .request_ready      (request_ready),
    .request            (request),
    .return_valid       (return_valid),
    .return_data        (return_data)
  );

  // CROSSING
  logic        controller_request_valid, controller_request_ready;
  logic [86:0] controller_request;
  logic        controller_return_valid;
  logic [68:0] controller_return_data;
  logic [4:0]  controller_return_used;

  ctx_async_fifo #(.WIDTH(87), .DEPTH_LOG2(4)) request_fifo (
    .write_clk   (clk),
    .write_rst   (rst),
    .write_valid (request_valid),
    .write_ready (request_ready),
    .write_data  (request),
    .write_used  (),
    .read_clk    (clk_sram),
    .read_rst    (rst_sram),
    .read_valid  (controller_request_valid),
    .read_ready  (controller_request_ready),
    .read_data   (controller_request)
  );

  // Every consumer of returns has room reserved, so the core side never stalls.
  ctx_async_fifo #(.WIDTH(69), .DEPTH_LOG2(4)) return_fifo (
    .write_clk   (clk_sram),
    .write_rst   (rst_sram),
    .write_valid (controller_return_valid),
    .write_ready (),
    .write_data  (controller_return_data),
    .write_used  (controller_return_used),
    .read_clk    (clk),
    .read_rst    (rst),
    .read_valid  (return_valid),
    .read_ready  (1'b1),
    .read_data   (return_data)
  );

  // CONTROLLER
  sram_controller controller (
    .clk_sram         (clk_sram),
    .rst_sram         (rst_sram),
    .request_valid    (controller_request_valid),
    .request_ready    (controller_request_ready),
    .request          (controller_request),
    .return_valid     (controller_return_valid),
    .return_data      (controller_return_data),
    .return_used      (controller_return_used),
    .sram_address     (sram_address),
    .sram_bw_n        (sram_bw_n),
    .sram_ce_n        (sram_ce_n),
    .sram_we_n        (sram_we_n),
    .sram_adv_ld_n    (sram_adv_ld_n),
    .sram_oe_n        (sram_oe_n),
    .sram_cke_n       (sram_cke_n),
    .sram_write_data  (sram_write_data),
    .sram_write_drive (sram_write_drive),
    .sram_read_data   (sram_read_data)
  );

endmodule
