// zHPF command-offload adapter: two front-end links, the core and the back-end bus.
module adapter_top
  import zhpf_pkg::*;
(
  input  logic        ref_clk,
  input  logic        reset_n,

  input  logic        port_a_rx_clk,
  input  logic [7:0]  port_a_rx_data,
  output logic        port_a_tx_clk,
  output logic [7:0]  port_a_tx_data,

  input  logic        port_b_rx_clk,
  input  logic [7:0]  port_b_rx_data,
  output logic        port_b_tx_clk,
  output logic [7:0]  port_b_tx_data,

  input  logic        bei_clk,
  input  logic [63:0] bei_data,
  input  logic [7:0]  bei_parity,
  input  logic        bei_valid,
  input  logic        bei_header,
  output logic        bei_stop,

  output logic        beo_clk,
  output logic [63:0] beo_data,
  output logic [7:0]  beo_parity,
  output logic        beo_valid,
  output logic        beo_header,
  input  logic        beo_stop,

  output logic        sram_clk,
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic        sram_cke_n
);

  // CLOCKS AND RESETS
  logic clk_core, clk_tx_a_edge, clk_tx_b_edge, clk_sram, clk_sram_forward, clk_beo, clk_beo_forward;
  logic clk_rx_a, clk_tx_a, clk_rx_b, clk_tx_b;
  logic rst_core, rst_sram, rst_beo, rst_bei, rst_rx_a, rst_tx_a, rst_rx_b, rst_tx_b;
  logic rst_bei_bus, rst_core_pin, bei_clock_present;
  logic [3:0] pll_locked, pll_lock_lost;
  logic [1:0] port_reset_request, port_core_reset, port_ready, rx_clock_present;
  logic [1:0] rx_eclk_stop, rx_divider_reset, tx_eclk_stop, tx_divider_reset;

  clock_reset clocks (
    .ref_clk, .reset_n,
    .clk_core, .clk_tx_a_edge, .clk_tx_b_edge, .clk_sram, .clk_sram_forward, .clk_beo, .clk_beo_forward,
    .clk_rx_a, .clk_tx_a, .clk_rx_b, .clk_tx_b, .clk_bei(bei_clk),
    .rst_core, .rst_sram, .rst_beo, .rst_bei, .rst_rx_a, .rst_tx_a, .rst_rx_b, .rst_tx_b,
    .rst_bei_bus, .rst_core_pin, .bei_clock_present, .pll_locked, .pll_lock_lost,
    .port_reset_request, .port_core_reset, .port_ready, .port_rx_clock_present(rx_clock_present),
    .rx_eclk_stop, .rx_divider_reset, .tx_eclk_stop, .tx_divider_reset
  );

  logic [1:0] clk_rx, clk_tx, rst_rx, rst_tx, port_rst;
  assign clk_rx = {clk_rx_b, clk_rx_a};
  assign clk_tx = {clk_tx_b, clk_tx_a};
  assign rst_rx = {rst_rx_b, rst_rx_a};
  assign rst_tx = {rst_tx_b, rst_tx_a};
  assign port_rst = port_core_reset;

  // SHARED UNITS' PORT-INDEXED SIGNALS
  // context unit clients: 3p + 0 command unit, 3p + 1 write stream, 3p + 2 read stream
  logic [5:0]        ctx_req_valid, ctx_req_ready, ctx_req_write, ctx_rsp_valid, ctx_rsp_ready;
  logic [5:0][11:0]  ctx_req_ctx;
  logic [5:0][7:0]   ctx_req_item_mask;
  logic [5:0][255:0] ctx_req_wdata;
  logic [255:0]      ctx_rsp_rdata;
  logic              ctx_rsp_error;
  logic [1:0]        ctx_open_valid, ctx_open_ready, ctx_close_valid, ctx_close_ready;
  logic [1:0][11:0]  ctx_open_ctx, ctx_close_ctx;
  logic [1:0]        chunk_alloc_valid, chunk_alloc_ready, chunk_grant_valid, chunk_grant_empty;
  logic [1:0][14:0]  chunk_grant_chunk, chunk_free_chunk;
  logic [1:0]        chunk_free_valid, chunk_free_ready;
  logic [1:0]        list_write_valid, list_write_ready;
  logic [1:0][18:0]  list_write_address;
  logic [1:0][63:0]  list_write_data;
  logic [1:0]        index_read_valid, index_read_ready, index_data_valid;
  logic [1:0][11:0]  index_read_ctx;
  logic [1:0][3:0]   index_read_entry;
  logic [63:0]       index_data;
  logic              index_data_error;
  logic [1:0]        chunk_read_valid, chunk_read_ready, chunk_data_valid, chunk_data_ready;
  logic [1:0][11:0]  chunk_read_ctx;
  logic [1:0][3:0]   chunk_read_entry;
  logic [1:0][63:0]  chunk_data;
  logic [1:0]        chunk_data_error, chunk_data_last;
  logic [14:0]       pool_free;
  logic              ctx_ecc_corrected, ctx_ecc_uncorrectable, ctx_ready;

  // back-end unit, per port
  logic [1:0]  bw_valid, bw_ready, bw_header, bw_end, bw_verdict_valid, bw_verdict_ready, bw_verdict_good;
  logic [63:0] bw_data [2];
  logic [1:0]  rd_req_valid, rd_req_ready;
  logic [19:0] rd_req_tag [2];
  logic [35:0] rd_req_address [2];
  logic [4:0]  rd_req_words_minus_1 [2];
  logic [8:0]  rd_req_beat [2];
  logic [1:0]  rd_done_valid, rd_done_error, rd_done_cancelled, rd_done_timeout, rd_done_release;
  logic [4:0]  rd_done_entry [2];
  logic [1:0]  rd_cancel_valid, rd_cancel_ready;
  logic [4:0]  rd_cancel_entry [2];
  logic [1:0]  count_read_timeout;
  logic [1:0]  slot_rd_valid, slot_rd_ready, slot_rd_data_valid;
  logic [1:0]  slot_rd_slot [2];
  logic [6:0]  slot_rd_beat [2];
  logic [63:0] slot_rd_data [2];
  logic [1:0]  status_valid, status_ready;
  logic [63:0] status_data [2];

  // register unit, per port
  logic [19:0] exch_timeout_us;
  logic        status_all;
  logic [7:0]  port_strobe [2];
  logic [1:0]  log_valid, scan_busy;
  logic [3:0]  log_status [2];
  logic [11:0] log_ctx [2];
  logic [5:0]  log_command [2];
  logic [1:0]  link_state [2];
  logic [7:0]  pairs_aligned [2], pairs_aligned_rx [2];
  logic [3:0]  lane_ecc_corrected, lane_ecc_uncorrectable;

  // I/O RING: PORTS
  logic [31:0] rx_word [2], tx_word [2];
  logic [1:0]  rx_locked, rx_realign;
  logic [1:0]  rx_pad_clk, tx_pad_clk;
  logic [7:0]  rx_pad_data [2], tx_pad_data [2];
  logic [1:0]  tx_clk_edge;

  assign rx_pad_clk     = {port_b_rx_clk, port_a_rx_clk};
  assign rx_pad_data[0] = port_a_rx_data;
  assign rx_pad_data[1] = port_b_rx_data;
  assign tx_clk_edge    = {clk_tx_b_edge, clk_tx_a_edge};
  assign {port_b_tx_clk, port_a_tx_clk} = tx_pad_clk;
  assign port_a_tx_data = tx_pad_data[0];
  assign port_b_tx_data = tx_pad_data[1];

  logic [1:0] clk_rx_out, clk_tx_out;
  assign {clk_rx_b, clk_rx_a} = clk_rx_out;
  assign {clk_tx_b, clk_tx_a} = clk_tx_out;

  for (genvar p = 0; p < 2; p++) begin : phys
    port_rx_phy rx (
      .rx_clk_pad(rx_pad_clk[p]), .rx_data_pad(rx_pad_data[p]),
      .eclk_stop(rx_eclk_stop[p]), .divider_reset(rx_divider_reset[p]),
      .clk_rx(clk_rx_out[p]), .rst_rx(rst_rx[p]), .retrain(rx_realign[p]),
      .link_word(rx_word[p]), .locked(rx_locked[p]), .pair_aligned(pairs_aligned_rx[p])
    );

    port_tx_phy tx (
      .clk_tx_edge(tx_clk_edge[p]),
      .eclk_stop(tx_eclk_stop[p]), .divider_reset(tx_divider_reset[p]),
      .clk_tx(clk_tx_out[p]), .rst_tx(rst_tx[p]), .link_word(tx_word[p]),
      .tx_clk_pad(tx_pad_clk[p]), .tx_data_pad(tx_pad_data[p])
    );
  end

  // PORTS
  for (genvar p = 0; p < 2; p++) begin : ports

    // LINK LAYER
    logic        rx_bulk_valid, rx_bulk_ready, rx_bulk_sof, rx_bulk_eof;
    logic [63:0] rx_bulk_data;
    logic [1:0]  rx_bulk_words;
    logic        rx_verdict_valid, rx_verdict_ready, rx_verdict_good;
    logic        rx_prio_valid, rx_prio_ready, rx_prio_sof, rx_prio_eof;
    logic [31:0] rx_prio_data;
    logic        tx_bulk_valid, tx_bulk_ready, tx_bulk_sof, tx_bulk_eof, tx_bulk_seq_valid;
    logic [63:0] tx_bulk_data;
    logic [1:0]  tx_bulk_words;
    logic [9:0]  tx_bulk_len;
    logic [11:0] tx_bulk_seq;
    logic        tx_prio_valid, tx_prio_ready, tx_prio_sof, tx_prio_eof, tx_prio_acked;
    logic [31:0] tx_prio_data;
    logic [3:0]  tx_prio_len;
    logic        link_up;
    logic        rx_frame_good, rx_frame_bad, tx_replay_started, tx_protocol_error;
    logic        link_rst_core;

    // The port's core side of the link is reset with the port, asserted before and released after its rx and tx.
    assign link_rst_core = rst_core | port_rst[p];

    // The counter-event synchronizers take the port reset from a flop of their own.
    logic link_event_reset;

    always_ff @(posedge clk_core or posedge link_rst_core)
      if (link_rst_core) link_event_reset <= 1'b1;
      else               link_event_reset <= 1'b0;

    link_port link (
      .clk(clk_core), .rst_core(link_rst_core),
      .rx_bulk_valid, .rx_bulk_ready, .rx_bulk_data, .rx_bulk_words, .rx_bulk_sof, .rx_bulk_eof,
      .rx_verdict_valid, .rx_verdict_ready, .rx_verdict_good,
      .rx_prio_valid, .rx_prio_ready, .rx_prio_data, .rx_prio_sof, .rx_prio_eof,
      .tx_bulk_valid, .tx_bulk_ready, .tx_bulk_data, .tx_bulk_sof, .tx_bulk_eof, .tx_bulk_len,
      .tx_bulk_seq_valid, .tx_bulk_seq,
      .tx_prio_valid, .tx_prio_ready, .tx_prio_data, .tx_prio_sof, .tx_prio_eof, .tx_prio_len,
      .tx_prio_acked, .link_up,
      .rx_clk(clk_rx[p]), .rst_rx(rst_rx[p]), .rx_word(rx_word[p]), .rx_locked(rx_locked[p]),
      .rx_frame_good, .rx_frame_bad, .rx_realign(rx_realign[p]),
      .tx_clk(clk_tx[p]), .rst_tx(rst_tx[p]), .tx_word(tx_word[p]),
      .tx_replay_started, .tx_protocol_error
    );

    // COUNTER EVENTS FROM THE LINK CLOCKS
    logic frame_good_core, frame_bad_core, replay_core;

    event_sync good_sync (.clk_source(clk_rx[p]), .rst_source(rst_rx[p]), .event_in(rx_frame_good),
                          .clk(clk_core), .rst(link_event_reset), .event_out(frame_good_core));
    event_sync bad_sync (.clk_source(clk_rx[p]), .rst_source(rst_rx[p]), .event_in(rx_frame_bad),
                         .clk(clk_core), .rst(link_event_reset), .event_out(frame_bad_core));
    event_sync replay_sync (.clk_source(clk_tx[p]), .rst_source(rst_tx[p]), .event_in(tx_replay_started),
                            .clk(clk_core), .rst(link_event_reset), .event_out(replay_core));

    // The register unit shows DOWN while the port is in reset or has no receive clock.
    assign link_state[p] = link_up ? 2'd2 : 2'd1;

    // PAIR ALIGNMENT INTO THE CORE
    // The eight flags cross as one snapshot, so that a PORT_STATE read never
    // mixes two states of the aligner. A new snapshot leaves as soon as the
    // last one is acknowledged, so the flags are at most about 100 ns old.
    link_handshake #(.WIDTH(8)) alignment_crossing (
      .source_clk(clk_rx[p]), .source_rst(rst_rx[p]),
      .source_ready(), .source_valid(1'b1), .source_data(pairs_aligned_rx[p]),
      .target_clk(clk_core), .target_rst(link_event_reset),
      .target_valid(), .target_data(pairs_aligned[p]));

    // PORT STREAMS
    logic        cmd_rx_valid, cmd_rx_ready, cmd_rx_sof, cmd_rx_eof;
    logic [63:0] cmd_rx_data;
    logic [1:0]  cmd_rx_words;
    logic        cmd_verdict_valid, cmd_verdict_ready, cmd_verdict_good;
    logic        read_start_valid, read_start_ready;
    logic [11:0] read_start_ctx;
    logic [1:0]  read_start_lane;
    logic [31:0] read_start_bytes;
    logic [7:0]  read_start_descriptors_m1;
    logic [2:0]  read_start_generation;
    logic        read_stop_valid, read_stop_ready;
    logic [11:0] read_stop_ctx;
    logic        read_done_valid, read_done_ready;
    logic [11:0] read_done_ctx, read_done_seq;
    logic        read_fail_valid, read_fail_ready;
    logic [11:0] read_fail_ctx;
    logic [3:0]  read_fail_status;
    logic [5:0]  read_fail_command;
    logic [11:0] read_fail_seq, read_stopped_seq;
    logic        read_fail_seq_valid, read_stopped_valid, read_stopped_seq_valid;
    logic [22:0] read_fail_sent, read_stopped_sent;
    logic        write_fail_valid, write_fail_ready;
    logic [11:0] write_fail_ctx;
    logic [3:0]  write_fail_status;
    logic [5:0]  write_fail_command;
    logic        activity_valid;
    logic [11:0] activity_ctx;
    logic [10:0] fence_tag;
    logic        fence_busy;
    logic        count_stream_dropped, count_kind_dropped;

    logic        map_valid, map_ready;
    logic [11:0] map_ctx;
    logic [1:0]  map_lane;
    logic [31:0] map_offset;
    logic [11:0] map_bytes;
    logic [7:0]  map_hint_desc;
    logic [29:0] map_hint_offset;
    logic        seg_valid, seg_ready, seg_trailer, seg_last, seg_command_end;
    logic [11:0] seg_ctx;
    logic [7:0]  seg_block, seg_hint_desc;
    logic [5:0]  seg_command;
    logic [35:0] seg_address;
    logic [14:0] seg_block_words, seg_start;
    logic [9:0]  seg_words;
    logic [1:0]  seg_error;
    logic [29:0] seg_hint_offset;
    logic        next_valid, next_ready;
    logic [11:0] next_ctx;
    logic [1:0]  next_lane;
    logic [7:0]  next_block;
    logic        desc_valid, desc_ready, desc_first, desc_last;
    logic [11:0] desc_ctx;
    logic [7:0]  desc_block;
    logic [35:0] desc_address;
    logic [14:0] desc_block_words;
    logic [29:0] desc_start;
    logic [5:0]  desc_command;
    logic [1:0]  desc_error;

    logic        tk_begin_valid, tk_begin_ready, tk_begin_last;
    logic [11:0] tk_begin_ctx, tk_begin_bytes;
    logic [31:0] tk_begin_offset, tk_begin_total;
    logic        tk_seg_valid, tk_seg_ready, tk_seg_trailer, tk_seg_end, tk_seg_frame_end, tk_seg_command_end;
    logic [11:0] tk_seg_ctx;
    logic [7:0]  tk_seg_block;
    logic [5:0]  tk_seg_command;
    logic [14:0] tk_seg_block_words, tk_seg_start;
    logic [9:0]  tk_seg_words;
    logic [63:0] tk_seg_data;
    logic [1:0]  tk_seg_beat_words;
    logic        tk_verdict_valid, tk_verdict_ready, tk_verdict_good, tk_verdict_fail;
    logic [3:0]  tk_verdict_status;
    logic [5:0]  tk_verdict_command;
    logic [7:0]  tk_verdict_arrival;
    logic        tk_commit_valid, tk_commit_ready, tk_commit_accepted, tk_commit_dropped;
    logic [31:0] tk_commit_covered;

    logic        rc_valid, rc_ready, rc_first, rc_last, rc_trailer_valid, rc_trailer_ready;
    logic [5:0]  rc_exchange;
    logic [63:0] rc_data;
    logic [1:0]  rc_words;
    logic [31:0] rc_trailer;

    port_streams #(.PORT(1'(p))) streams (
      .clk(clk_core), .rst(rst_core), .port_rst(port_rst[p]),
      .rx_bulk_valid, .rx_bulk_ready, .rx_bulk_data, .rx_bulk_words, .rx_bulk_sof, .rx_bulk_eof,
      .rx_verdict_valid, .rx_verdict_ready, .rx_verdict_good,
      .tx_bulk_valid, .tx_bulk_ready, .tx_bulk_data, .tx_bulk_words, .tx_bulk_sof, .tx_bulk_eof,
      .tx_bulk_len, .tx_bulk_seq_valid, .tx_bulk_seq,
      .cmd_rx_valid, .cmd_rx_ready, .cmd_rx_data, .cmd_rx_words, .cmd_rx_sof, .cmd_rx_eof,
      .cmd_verdict_valid, .cmd_verdict_ready, .cmd_verdict_good,
      .read_start_valid, .read_start_ready, .read_start_ctx, .read_start_lane, .read_start_bytes,
      .read_start_descriptors(read_start_descriptors_m1),
      .stop_valid(read_stop_valid), .stop_ready(read_stop_ready), .stop_ctx(read_stop_ctx),
      .read_done_valid, .read_done_ready, .read_done_ctx, .read_done_seq,
      .read_fail_valid, .read_fail_ready, .read_fail_ctx, .read_fail_status, .read_fail_command,
      .read_fail_seq, .read_fail_seq_valid, .read_fail_sent,
      .read_stopped_valid, .read_stopped_seq, .read_stopped_seq_valid, .read_stopped_sent,
      .write_fail_valid, .write_fail_ready, .write_fail_ctx, .write_fail_status, .write_fail_command,
      .activity_valid, .activity_ready(1'b1), .activity_ctx, .fence_tag, .fence_busy,
      .count_dropped(count_stream_dropped), .count_kind_dropped, .count_read_timeout(count_read_timeout[p]),
      .wctx_req_valid(ctx_req_valid[3*p+1]), .wctx_req_ready(ctx_req_ready[3*p+1]),
      .wctx_req_ctx(ctx_req_ctx[3*p+1]), .wctx_req_write(ctx_req_write[3*p+1]),
      .wctx_req_item_mask(ctx_req_item_mask[3*p+1]), .wctx_req_wdata(ctx_req_wdata[3*p+1]),
      .wctx_rsp_valid(ctx_rsp_valid[3*p+1]), .wctx_rsp_ready(ctx_rsp_ready[3*p+1]),
      .wctx_rsp_rdata(ctx_rsp_rdata), .wctx_rsp_error(ctx_rsp_error),
      .rctx_req_valid(ctx_req_valid[3*p+2]), .rctx_req_ready(ctx_req_ready[3*p+2]),
      .rctx_req_ctx(ctx_req_ctx[3*p+2]), .rctx_req_write(ctx_req_write[3*p+2]),
      .rctx_req_item_mask(ctx_req_item_mask[3*p+2]), .rctx_req_wdata(ctx_req_wdata[3*p+2]),
      .rctx_rsp_valid(ctx_rsp_valid[3*p+2]), .rctx_rsp_ready(ctx_rsp_ready[3*p+2]),
      .rctx_rsp_rdata(ctx_rsp_rdata), .rctx_rsp_error(ctx_rsp_error),
      .map_valid, .map_ready, .map_ctx, .map_lane, .map_offset, .map_bytes, .map_hint_desc, .map_hint_offset,
      .seg_valid, .seg_ready, .seg_block, .seg_command, .seg_address, .seg_block_words, .seg_start,
      .seg_words, .seg_trailer, .seg_last, .seg_error, .seg_hint_desc, .seg_hint_offset, .seg_command_end,
      .next_valid, .next_ready, .next_ctx, .next_lane, .next_block,
      .desc_valid, .desc_ready, .desc_address, .desc_block_words, .desc_offset(desc_start),
      .desc_command, .desc_last, .desc_error,
      .tk_begin_valid, .tk_begin_ready, .tk_begin_ctx, .tk_begin_offset, .tk_begin_bytes,
      .tk_begin_last, .tk_begin_total,
      .tk_seg_valid, .tk_seg_ready, .tk_seg_ctx, .tk_seg_block, .tk_seg_command, .tk_seg_command_end, .tk_seg_block_words,
      .tk_seg_start, .tk_seg_words, .tk_seg_trailer, .tk_seg_data, .tk_seg_beat_words, .tk_seg_end,
      .tk_seg_frame_end,
      .tk_verdict_valid, .tk_verdict_ready, .tk_verdict_good,
      .tk_verdict_fail, .tk_verdict_status, .tk_verdict_command, .tk_verdict_arrival,
      .tk_commit_valid, .tk_commit_ready, .tk_commit_accepted, .tk_commit_dropped,
      .tk_commit_covered(tk_commit_covered[24:0]),
      .rc_valid, .rc_ready, .rc_exchange, .rc_data, .rc_words, .rc_first, .rc_last,
      .rc_trailer_valid, .rc_trailer_ready, .rc_trailer,
      .bw_valid(bw_valid[p]), .bw_ready(bw_ready[p]), .bw_data(bw_data[p]), .bw_header(bw_header[p]),
      .bw_end(bw_end[p]), .bw_verdict_valid(bw_verdict_valid[p]), .bw_verdict_ready(bw_verdict_ready[p]),
      .bw_verdict_good(bw_verdict_good[p]),
      .rd_req_valid(rd_req_valid[p]), .rd_req_ready(rd_req_ready[p]), .rd_req_tag(rd_req_tag[p]),
      .rd_req_address(rd_req_address[p]), .rd_req_words_minus_1(rd_req_words_minus_1[p]),
      .rd_req_beat(rd_req_beat[p]), .rd_done_valid(rd_done_valid[p]), .rd_done_entry(rd_done_entry[p]),
      .rd_done_error(rd_done_error[p]), .rd_done_cancelled(rd_done_cancelled[p]),
      .rd_done_timeout(rd_done_timeout[p]), .rd_done_release(rd_done_release[p]),
      .rd_cancel_valid(rd_cancel_valid[p]), .rd_cancel_ready(rd_cancel_ready[p]),
      .rd_cancel_entry(rd_cancel_entry[p]),
      .slot_rd_valid(slot_rd_valid[p]), .slot_rd_ready(slot_rd_ready[p]), .slot_rd_slot(slot_rd_slot[p]),
      .slot_rd_beat(slot_rd_beat[p]), .slot_rd_data_valid(slot_rd_data_valid[p]),
      .slot_rd_data(slot_rd_data[p])
    );

    // WALKER LANES
    logic [3:0]  lane_room;
    logic        lane_fill_valid, lane_fill_ready, lane_fill_sof, lane_fill_eof;
    logic [1:0]  lane_fill_lane, lane_drop_lane;
    logic [11:0] lane_fill_ctx, lane_drop_ctx;
    logic [3:0]  lane_fill_entry;
    logic [71:0] lane_fill_data;
    logic        lane_drop_valid, lane_drop_ready;
    logic [2:0]  walker_corrected, walker_uncorrectable;

    walker_port walker (
      .clk(clk_core), .rst(rst_core), .port_rst(port_rst[p]),
      .map_valid, .map_ready, .map_ctx, .map_lane, .map_offset, .map_bytes, .map_hint_desc, .map_hint_offset,
      .seg_valid, .seg_ready, .seg_ctx, .seg_block, .seg_command, .seg_address, .seg_block_words,
      .seg_start, .seg_words, .seg_trailer, .seg_last, .seg_error, .seg_hint_desc, .seg_hint_offset, .seg_command_end,
      .next_valid, .next_ready, .next_ctx, .next_lane, .next_block,
      .desc_valid, .desc_ready, .desc_ctx, .desc_block, .desc_address, .desc_block_words, .desc_first,
      .desc_last, .desc_start, .desc_command, .desc_error,
      .lane_room, .lane_fill_valid, .lane_fill_ready, .lane_fill_lane, .lane_fill_ctx, .lane_fill_entry,
      .lane_fill_item(lane_fill_data), .lane_fill_last(lane_fill_eof),
      .lane_drop_valid, .lane_drop_ready, .lane_drop_lane, .lane_drop_ctx,
      .chunk_read_valid(chunk_read_valid[p]), .chunk_read_ready(chunk_read_ready[p]),
      .chunk_read_ctx(chunk_read_ctx[p]), .chunk_read_entry(chunk_read_entry[p]),
      .chunk_data_valid(chunk_data_valid[p]), .chunk_data_ready(chunk_data_ready[p]),
      .chunk_data(chunk_data[p]), .chunk_data_error(chunk_data_error[p]), .chunk_data_last(chunk_data_last[p]),
      .ecc_corrected(walker_corrected), .ecc_uncorrectable(walker_uncorrectable)
    );

    assign lane_ecc_corrected[2*p +: 2]     = {walker_corrected > 3'd1, walker_corrected != 3'd0};
    assign lane_ecc_uncorrectable[2*p +: 2] = {walker_uncorrectable > 3'd1, walker_uncorrectable != 3'd0};

    // WRITE TRACKER
    logic        tracker_open_valid, tracker_open_ready, tracker_abort_valid, tracker_abort_ready;
    logic [11:0] tracker_open_ctx, tracker_abort_ctx;
    logic        control_valid, control_ready, control_open;
    logic [11:0] control_ctx;
    logic        event_valid, event_ready, event_fail;
    logic [11:0] event_ctx;
    logic [3:0]  event_status;
    logic [5:0]  event_command;
    logic        block_good, block_bad;

    // opens and aborts share the tracker's control input, opens first
    // The tracker takes the context when it starts a control and raises ready
    // only at its end, so the choice is held until then. An open arriving
    // meanwhile would otherwise be acknowledged for an abort it never ran.
    logic control_held, control_held_open, control_pick_open;

    assign control_pick_open   = control_held ? control_held_open : tracker_open_valid;
    assign control_valid       = control_pick_open ? tracker_open_valid : tracker_abort_valid;
    assign control_open        = control_pick_open;
    assign control_ctx         = control_pick_open ? tracker_open_ctx : tracker_abort_ctx;
    assign tracker_open_ready  = control_ready & control_pick_open;
    assign tracker_abort_ready = control_ready & ~control_pick_open;

    always_ff @(posedge clk_core or posedge rst_core)
      if (rst_core)
        control_held <= 1'b0;
      else if (port_rst[p] || control_ready)
        control_held <= 1'b0;
      else if (control_valid)
        control_held <= 1'b1;

    always_ff @(posedge clk_core)
      if (!control_held)
        control_held_open <= control_pick_open;

    write_tracker tracker (
      .clk(clk_core), .rst(rst_core), .port_rst(port_rst[p]),
      .frame_valid(tk_begin_valid), .frame_ready(tk_begin_ready), .frame_ctx(tk_begin_ctx),
      .frame_offset(tk_begin_offset), .frame_bytes(tk_begin_bytes), .frame_last(tk_begin_last),
      .frame_total(tk_begin_total),
      .seg_valid(tk_seg_valid), .seg_ready(tk_seg_ready), .seg_block(tk_seg_block),
      .seg_command(tk_seg_command), .seg_command_end(tk_seg_command_end), .seg_block_words(tk_seg_block_words), .seg_start(tk_seg_start),
      .seg_words(tk_seg_words), .seg_trailer(tk_seg_trailer), .seg_data(tk_seg_data),
      .seg_mask(tk_seg_beat_words == 2'd2 ? 2'b11 : 2'b01), .seg_end(tk_seg_end),
      .seg_frame_end(tk_seg_frame_end),
      .verdict_valid(tk_verdict_valid), .verdict_ready(tk_verdict_ready), .verdict_good(tk_verdict_good),
      .verdict_fail(tk_verdict_fail), .verdict_status(tk_verdict_status), .verdict_command(tk_verdict_command),
      .verdict_arrival(tk_verdict_arrival),
      .control_valid, .control_ready, .control_open, .control_ctx,
      .commit_valid(tk_commit_valid), .commit_ready(tk_commit_ready), .commit_accepted(tk_commit_accepted),
      .commit_dropped(tk_commit_dropped), .commit_covered(tk_commit_covered),
      .event_valid, .event_ready, .event_ctx, .event_fail, .event_status, .event_command,
      .event_covered(),
      .block_good, .block_bad
    );

    // READ CRC
    logic        beat_valid, beat_ready, trailer_valid;
    logic [5:0]  beat_slot;
    logic [14:0] beat_block_words, beat_position;
    logic [63:0] beat_data;
    logic [1:0]  beat_mask;
    logic [31:0] trailer;

    read_crc_link crc_link (
      .clk(clk_core), .rst(rst_core), .port_rst(port_rst[p]),
      .rc_valid, .rc_ready, .rc_exchange, .rc_data, .rc_words, .rc_first, .rc_last,
      .rc_trailer_valid, .rc_trailer_ready, .rc_trailer,
      .beat_valid, .beat_ready, .beat_slot, .beat_block_words, .beat_position, .beat_data, .beat_mask,
      .trailer_valid, .trailer
    );

    read_crc generator (
      .clk(clk_core), .rst(rst_core), .port_rst(port_rst[p]),
      .beat_valid, .beat_ready, .beat_slot, .beat_block_words, .beat_position, .beat_data, .beat_mask,
      .trailer_valid, .trailer_slot(), .trailer
    );

    // COMMAND UNIT
    logic count_opened, count_failed, count_dropped;

    command_unit #(.PORT(1'(p))) command (
      .clk(clk_core), .rst(rst_core), .port_rst(port_rst[p]), .scan_busy(scan_busy[p]),
      .exch_timeout_us, .status_all,
      .count_opened, .count_failed, .count_dropped,
      .log_valid(log_valid[p]), .log_status(log_status[p]), .log_ctx(log_ctx[p]), .log_command(log_command[p]),
      .cmd_rx_valid, .cmd_rx_ready, .cmd_rx_data, .cmd_rx_words, .cmd_rx_sof, .cmd_rx_eof,
      .cmd_verdict_valid, .cmd_verdict_ready, .cmd_verdict_good,
      .rx_prio_valid, .rx_prio_ready, .rx_prio_data, .rx_prio_sof, .rx_prio_eof,
      .tx_prio_valid, .tx_prio_ready, .tx_prio_data, .tx_prio_sof, .tx_prio_eof, .tx_prio_len, .tx_prio_acked,
      .ctx_req_valid(ctx_req_valid[3*p]), .ctx_req_ready(ctx_req_ready[3*p]), .ctx_req_ctx(ctx_req_ctx[3*p]),
      .ctx_req_write(ctx_req_write[3*p]), .ctx_req_item_mask(ctx_req_item_mask[3*p]),
      .ctx_req_wdata(ctx_req_wdata[3*p]),
      .ctx_resp_valid(ctx_rsp_valid[3*p]), .ctx_resp_rdata(ctx_rsp_rdata), .ctx_resp_error(ctx_rsp_error),
      .ctx_open_valid(ctx_open_valid[p]), .ctx_open_ready(ctx_open_ready[p]), .ctx_open_ctx(ctx_open_ctx[p]),
      .ctx_close_valid(ctx_close_valid[p]), .ctx_close_ready(ctx_close_ready[p]),
      .ctx_close_ctx(ctx_close_ctx[p]),
      .chunk_alloc_valid(chunk_alloc_valid[p]), .chunk_alloc_ready(chunk_alloc_ready[p]),
      .chunk_grant_valid(chunk_grant_valid[p]), .chunk_grant_chunk(chunk_grant_chunk[p]),
      .chunk_grant_empty(chunk_grant_empty[p]),
      .chunk_free_valid(chunk_free_valid[p]), .chunk_free_ready(chunk_free_ready[p]),
      .chunk_free_chunk(chunk_free_chunk[p]),
      .list_write_valid(list_write_valid[p]), .list_write_ready(list_write_ready[p]),
      .list_write_address(list_write_address[p]), .list_write_data(list_write_data[p]),
      .index_read_valid(index_read_valid[p]), .index_read_ready(index_read_ready[p]),
      .index_read_ctx(index_read_ctx[p]), .index_read_entry(index_read_entry[p]),
      .index_data_valid(index_data_valid[p]), .index_data, .index_data_error,
      .lane_room, .lane_fill_valid, .lane_fill_ready, .lane_fill_lane, .lane_fill_ctx, .lane_fill_entry,
      .lane_fill_sof, .lane_fill_eof, .lane_fill_data,
      .lane_drop_valid, .lane_drop_ready, .lane_drop_lane, .lane_drop_ctx,
      .tracker_open_valid, .tracker_open_ready, .tracker_open_ctx,
      .tracker_abort_valid, .tracker_abort_ready, .tracker_abort_ctx,
      .event_valid, .event_ready, .event_ctx, .event_fail, .event_status, .event_command,
      .activity_valid, .activity_ctx,
      .stream_fail_valid(write_fail_valid), .stream_fail_ready(write_fail_ready),
      .stream_fail_ctx(write_fail_ctx), .stream_fail_status(write_fail_status),
      .stream_fail_command(write_fail_command), .fence_tag, .fence_busy,
      .read_start_valid, .read_start_ready, .read_start_ctx, .read_start_lane, .read_start_bytes,
      .read_start_descriptors_m1, .read_start_generation,
      .read_done_valid, .read_done_ready, .read_done_ctx, .read_done_seq,
      .read_fail_valid, .read_fail_ready, .read_fail_ctx, .read_fail_status, .read_fail_command,
      .read_fail_seq, .read_fail_seq_valid, .read_fail_sent,
      .read_stop_valid, .read_stop_ready, .read_stop_ctx,
      .read_stopped_valid, .read_stopped_seq, .read_stopped_seq_valid, .read_stopped_sent,
      .status_valid(status_valid[p]), .status_ready(status_ready[p]), .status_data(status_data[p])
    );

    assign ctx_rsp_ready[3*p] = 1'b1;

    assign port_strobe[p] = {count_kind_dropped, count_stream_dropped, count_dropped,
                             count_failed, count_opened, replay_core, frame_bad_core, frame_good_core};
  end

  // CONTEXT UNIT AND SRAM
  logic [19:0] sram_address;
  logic [3:0]  sram_byte_write_n;
  logic        sram_chip_enable_n, sram_write_enable_n, sram_advance_n, sram_output_enable_n, sram_clock_enable_n;
  logic [35:0] sram_write_data, sram_read_data;
  logic        sram_write_drive;

  context_unit contexts (
    .clk(clk_core), .rst(rst_core), .port_rst,
    .ctx_req_valid, .ctx_req_ready, .ctx_req_ctx, .ctx_req_write, .ctx_req_item_mask, .ctx_req_wdata,
    .ctx_rsp_valid, .ctx_rsp_ready, .ctx_rsp_rdata, .ctx_rsp_error,
    .ctx_open_valid, .ctx_open_ready, .ctx_open_ctx, .ctx_close_valid, .ctx_close_ready, .ctx_close_ctx,
    .chunk_alloc_valid, .chunk_alloc_ready, .chunk_grant_valid, .chunk_grant_chunk, .chunk_grant_empty,
    .chunk_free_valid, .chunk_free_ready, .chunk_free_chunk,
    .list_write_valid, .list_write_ready, .list_write_address, .list_write_data,
    .index_read_valid, .index_read_ready, .index_read_ctx, .index_read_entry,
    .index_data_valid, .index_data, .index_data_error,
    .chunk_read_valid, .chunk_read_ready, .chunk_read_ctx, .chunk_read_entry,
    .chunk_data_valid, .chunk_data_ready, .chunk_data, .chunk_data_error, .chunk_data_last,
    .pool_free, .ecc_corrected(ctx_ecc_corrected), .ecc_uncorrectable(ctx_ecc_uncorrectable), .ready(ctx_ready),
    .clk_sram, .rst_sram,
    .sram_address, .sram_bw_n(sram_byte_write_n), .sram_ce_n(sram_chip_enable_n), .sram_we_n(sram_write_enable_n),
    .sram_adv_ld_n(sram_advance_n), .sram_oe_n(sram_output_enable_n), .sram_cke_n(sram_clock_enable_n),
    .sram_write_data, .sram_write_drive, .sram_read_data
  );

  sram_io sram (
    .clk_sram, .clk_sram_forward, .rst_sram,
    .addr(sram_address), .bw_n(sram_byte_write_n), .ce_n(sram_chip_enable_n), .we_n(sram_write_enable_n),
    .adv_ld_n(sram_advance_n), .oe_n(sram_output_enable_n), .cke_n(sram_clock_enable_n),
    .write_data(sram_write_data), .write_drive(sram_write_drive), .read_data(sram_read_data),
    .sram_clk, .sram_addr, .sram_bw_n, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_cke_n,
    .sram_dq
  );

  // BACK-END BUS
  logic        access_valid, access_ready, access_write, reply_valid, reply_ready;
  logic [15:0] access_address;
  logic [31:0] access_value;
  logic [63:0] reply_data;
  logic [2:0]  count_stale, count_bad_access;
  logic [63:0] beo_data_core, bei_data_core;
  logic [7:0]  beo_parity_core, bei_parity_core;
  logic        beo_valid_core, beo_header_core, beo_stop_core;
  logic        bei_valid_core, bei_header_core, bei_stop_core;

  backend_unit backend (
    .clk(clk_core), .rst(rst_core), .port_rst,
    .bw_valid, .bw_ready, .bw_data, .bw_header, .bw_end, .bw_verdict_valid, .bw_verdict_ready, .bw_verdict_good,
    .rd_req_valid, .rd_req_ready, .rd_req_tag, .rd_req_address, .rd_req_words_minus_1, .rd_req_beat,
    .rd_done_valid, .rd_done_entry, .rd_done_error, .rd_done_cancelled, .rd_done_timeout, .rd_done_release,
    .rd_cancel_valid, .rd_cancel_ready, .rd_cancel_entry, .slot_rd_valid, .slot_rd_ready, .slot_rd_slot, .slot_rd_beat,
    .slot_rd_data_valid, .slot_rd_data,
    .status_valid, .status_ready, .status_data,
    .access_valid, .access_ready, .access_write, .access_address, .access_value,
    .reply_valid, .reply_ready, .reply_data, .count_stale, .count_bad_access,
    .clk_beo, .rst_beo, .beo_stop(beo_stop_core), .beo_data(beo_data_core), .beo_parity(beo_parity_core),
    .beo_valid(beo_valid_core), .beo_header(beo_header_core),
    .clk_bei(bei_clk), .rst_bei, .bei_data(bei_data_core), .bei_parity(bei_parity_core),
    .bei_valid(bei_valid_core), .bei_header(bei_header_core), .bei_stop(bei_stop_core)
  );

  // bei_stop follows the bei clock watchdog. The input stages, the unit's bei
  // side and its crossings are reset with the adapter only.
  backend_io backend_pins (
    .clk_bei(bei_clk), .rst_bei, .rst_bei_bus,
    .bei_data_pad(bei_data), .bei_parity_pad(bei_parity), .bei_valid_pad(bei_valid),
    .bei_header_pad(bei_header), .bei_stop_pad(bei_stop),
    .bei_data(bei_data_core), .bei_parity(bei_parity_core), .bei_valid(bei_valid_core),
    .bei_header(bei_header_core), .bei_stop(bei_stop_core),
    .clk_beo, .clk_beo_forward, .rst_beo,
    .beo_data(beo_data_core), .beo_parity(beo_parity_core), .beo_valid(beo_valid_core),
    .beo_header(beo_header_core), .beo_stop(beo_stop_core),
    .beo_clk_pad(beo_clk), .beo_data_pad(beo_data), .beo_parity_pad(beo_parity),
    .beo_valid_pad(beo_valid), .beo_header_pad(beo_header), .beo_stop_pad(beo_stop)
  );

  // REGISTERS AND LINK SUPERVISOR
  // The port streams give no read timeout count yet, so its input is tied off.
  register_unit registers (
    .clk(clk_core), .rst(rst_core), .rst_pin(rst_core_pin),
    .access_valid, .access_ready, .access_write, .access_address, .access_value,
    .reply_valid, .reply_ready, .reply_data,
    .status_all, .exch_timeout_us,
    .count_stale, .count_bad_access,
    .ecc_corrected({ctx_ecc_corrected, 4'd0, lane_ecc_corrected}),
    .ecc_uncorrectable({ctx_ecc_uncorrectable, 4'd0, lane_ecc_uncorrectable}),
    .port_strobe, .count_read_timeout, .pool_free,
    .log_valid, .log_status, .log_ctx, .log_command,
    .link_state, .pairs_aligned,
    .bei_clock_present, .pll_locked, .pll_lock_lost,
    .frame_boundary(2'b11), .scan_busy, .rx_clock_present, .port_core_reset(port_core_reset),
    .port_ready, .port_reset_request
  );

endmodule
