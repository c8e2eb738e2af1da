// Port streams of one port: ingress dispatch, write stream and read stream.
module port_streams
  import zhpf_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,

  // LINK: INBOUND BULK
  input  logic         rx_bulk_valid,
  output logic         rx_bulk_ready,
  input  logic [63:0]  rx_bulk_data,
  input  logic [1:0]   rx_bulk_words,
  input  logic         rx_bulk_sof,
  input  logic         rx_bulk_eof,
  input  logic         rx_verdict_valid,
  output logic         rx_verdict_ready,
  input  logic         rx_verdict_good,

  // LINK: OUTBOUND BULK
  output logic         tx_bulk_valid,
  input  logic         tx_bulk_ready,
  output logic [63:0]  tx_bulk_data,
  output logic [1:0]   tx_bulk_words,
  output logic         tx_bulk_sof,
  output logic         tx_bulk_eof,
  output logic [9:0]   tx_bulk_len,
  input  logic         tx_bulk_seq_valid,
  input  logic [11:0]  tx_bulk_seq,

  // COMMAND UNIT
  output logic         cmd_rx_valid,
  input  logic         cmd_rx_ready,
  output logic [63:0]  cmd_rx_data,
  output logic [1:0]   cmd_rx_words,
  output logic         cmd_rx_sof,
  output logic         cmd_rx_eof,
  output logic         cmd_verdict_valid,
  input  logic         cmd_verdict_ready,
  output logic         cmd_verdict_good,
  input  logic         read_start_valid,
  output logic         read_start_ready,
  input  logic [11:0]  read_start_ctx,
  input  logic [1:0]   read_start_lane,
  input  logic [31:0]  read_start_bytes,
  input  logic [7:0]   read_start_descriptors,
  input  logic         stop_valid,
  output logic         stop_ready,
  input  logic [11:0]  stop_ctx,
  output logic         read_done_valid,
  input  logic         read_done_ready,
  output logic [11:0]  read_done_ctx,
  output logic [11:0]  read_done_seq,
  output logic         read_fail_valid,
  input  logic         read_fail_ready,
  output logic [11:0]  read_fail_ctx,
  output logic [3:0]   read_fail_status,
  output logic [5:0]   read_fail_command,
  output logic [11:0]  read_fail_seq,
  output logic         read_fail_seq_valid,
  output logic [22:0]  read_fail_sent,
  output logic         read_stopped_valid,
  output logic [11:0]  read_stopped_seq,
  output logic         read_stopped_seq_valid,
  output logic [22:0]  read_stopped_sent,
  output logic         write_fail_valid,
  input  logic         write_fail_ready,
  output logic [11:0]  write_fail_ctx,
  output logic [3:0]   write_fail_status,
  output logic [5:0]   write_fail_command,
  output logic         activity_valid,
  input  logic         activity_ready,
  output logic [11:0]  activity_ctx,
  input  logic [10:0]  fence_tag,
  output logic         fence_busy,

  // COUNTER STROBES
  output logic         count_dropped,       // data frame for a closed or failed exchange
  output logic         count_kind_dropped,  // frame of an unknown payload kind
  output logic         count_read_timeout,  // read response not back within the read timeout

  // CONTEXT PORTS
  output logic         wctx_req_valid,
  input  logic         wctx_req_ready,
  output logic [11:0]  wctx_req_ctx,
  output logic         wctx_req_write,
  output logic [7:0]   wctx_req_item_mask,
  output logic [255:0] wctx_req_wdata,
  input  logic         wctx_rsp_valid,
  output logic         wctx_rsp_ready,
  input  logic [255:0] wctx_rsp_rdata,
  input  logic         wctx_rsp_error,
  output logic         rctx_req_valid,
  input  logic         rctx_req_ready,
  output logic [11:0]  rctx_req_ctx,
  output logic         rctx_req_write,
  output logic [7:0]   rctx_req_item_mask,
  output logic [255:0] rctx_req_wdata,
  input  logic         rctx_rsp_valid,
  output logic         rctx_rsp_ready,
  input  logic [255:0] rctx_rsp_rdata,
  input  logic         rctx_rsp_error,

  // WALKER PORT
  output logic         map_valid,
  input  logic         map_ready,
  output logic [11:0]  map_ctx,
  output logic [1:0]   map_lane,
  output logic [31:0]  map_offset,
  output logic [11:0]  map_bytes,
  output logic [7:0]   map_hint_desc,
  output logic [29:0]  map_hint_offset,
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [7:0]   seg_block,
  input  logic [5:0]   seg_command,
  input  logic [35:0]  seg_address,
  input  logic [14:0]  seg_block_words,
  input  logic [14:0]  seg_start,
  input  logic [9:0]   seg_words,
  input  logic         seg_trailer,
  input  logic         seg_last,
  input  logic [1:0]   seg_error,
  input  logic         seg_command_end,
  input  logic [7:0]   seg_hint_desc,
  input  logic [29:0]  seg_hint_offset,
  output logic         next_valid,
  input  logic         next_ready,
  output logic [11:0]  next_ctx,
  output logic [1:0]   next_lane,
  output logic [7:0]   next_block,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [35:0]  desc_address,
  input  logic [14:0]  desc_block_words,
  input  logic [29:0]  desc_offset,
  input  logic [5:0]   desc_command,
  input  logic         desc_last,
  input  logic [1:0]   desc_error,

  // WRITE TRACKER
  output logic         tk_begin_valid,
  input  logic         tk_begin_ready,
  output logic [11:0]  tk_begin_ctx,
  output logic [31:0]  tk_begin_offset,
  output logic [11:0]  tk_begin_bytes,
  output logic         tk_begin_last,
  output logic [31:0]  tk_begin_total,
  output logic         tk_seg_valid,
  input  logic         tk_seg_ready,
  output logic [11:0]  tk_seg_ctx,
  output logic [7:0]   tk_seg_block,
  output logic [5:0]   tk_seg_command,
  output logic         tk_seg_command_end,
  output logic [14:0]  tk_seg_block_words,
  output logic [14:0]  tk_seg_start,
  output logic [9:0]   tk_seg_words,
  output logic         tk_seg_trailer,
  output logic [63:0]  tk_seg_data,
  output logic [1:0]   tk_seg_beat_words,
  output logic         tk_seg_end,
  output logic         tk_seg_frame_end,
  output logic         tk_verdict_valid,
  input  logic         tk_verdict_ready,
  output logic         tk_verdict_good,
  output logic         tk_verdict_fail,
  output logic [3:0]   tk_verdict_status,
  output logic [5:0]   tk_verdict_command,
  output logic [7:0]   tk_verdict_arrival,
  input  logic         tk_commit_valid,
  output logic         tk_commit_ready,
  input  logic         tk_commit_accepted,
  input  logic         tk_commit_dropped,
  input  logic [24:0]  tk_commit_covered,

  // READ CRC
  output logic         rc_valid,
  input  logic         rc_ready,
  output logic [5:0]   rc_exchange,
  output logic [63:0]  rc_data,
  output logic [1:0]   rc_words,
  output logic         rc_first,
  output logic         rc_last,
  input  logic         rc_trailer_valid,
  output logic         rc_trailer_ready,
  input  logic [31:0]  rc_trailer,

  // BACK-END WRITE STAGING
  output logic         bw_valid,
  input  logic         bw_ready,
  output logic [63:0]  bw_data,
  output logic         bw_header,
  output logic         bw_end,
  output logic         bw_verdict_valid,
  input  logic         bw_verdict_ready,
  output logic         bw_verdict_good,

  // BACK-END READ STAGING
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [19:0]  rd_req_tag,
  output logic [35:0]  rd_req_address,
  output logic [4:0]   rd_req_words_minus_1,
  output logic [8:0]   rd_req_beat,
  input  logic         rd_done_valid,
  input  logic [4:0]   rd_done_entry,
  input  logic         rd_done_error,
  input  logic         rd_done_cancelled,
  input  logic         rd_done_timeout,
  input  logic         rd_done_release,
  output logic         rd_cancel_valid,
  input  logic         rd_cancel_ready,
  output logic [4:0]   rd_cancel_entry,
  output logic         slot_rd_valid,
  input  logic         slot_rd_ready,
  output logic [1:0]   slot_rd_slot,
  output logic [6:0]   slot_rd_beat,
  input  logic         slot_rd_data_valid,
  input  logic [63:0]  slot_rd_data
);

  // DISPATCH TO WRITE STREAM
  logic        header_push, header_room;
  logic [10:0] header_tag;
  logic        header_last;
  logic [31:0] header_offset;
  logic [11:0] header_bytes;
  logic        header_short;
  logic        data_push, data_room;
  logic [63:0] data_data;
  logic [1:0]  data_words;
  logic        data_end;
  logic        verdict_push, verdict_room, verdict_good;
  logic [7:0]  verdict_arrival;
  logic        frame_retired;

  // The read stream's handshakes are masked during a reset. The port reset
  // clears its registers one cycle after it is asserted, so they are masked too.
  logic        tx_bulk_valid_q;
  logic        read_done_valid_q, read_fail_valid_q, read_stopped_valid_q;
  logic        rctx_req_valid_q;
  logic        next_valid_q;
  logic        rc_valid_q;
  logic        rd_req_valid_q, rd_cancel_valid_q;
  logic        slot_rd_valid_q;
  logic        read_start_ready_q, stop_ready_q;
  logic        rctx_rsp_ready_q, desc_ready_q, rc_trailer_ready_q;
  logic        hold;

  // PORT RESET
  // The dispatch and the write stream take the port reset from this register.
  // Their handshake outputs are registers cleared by it, one cycle after it.
  logic        port_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      port_reset <= 1'b1;
    else
      port_reset <= port_rst;

  stream_dispatch dispatch (
    .clk, .rst, .port_rst(port_reset),
    .rx_bulk_valid, .rx_bulk_ready, .rx_bulk_data, .rx_bulk_words, .rx_bulk_sof, .rx_bulk_eof,
    .rx_verdict_valid, .rx_verdict_ready, .rx_verdict_good,
    .cmd_rx_valid, .cmd_rx_ready, .cmd_rx_data, .cmd_rx_words,
    .cmd_rx_sof, .cmd_rx_eof,
    .cmd_verdict_valid, .cmd_verdict_ready, .cmd_verdict_good,
    .header_push, .header_room, .header_tag, .header_last, .header_offset, .header_bytes,
    .header_short,
    .data_push, .data_room, .data_data, .data_words, .data_end,
    .verdict_push, .verdict_room, .verdict_good, .verdict_arrival,
    .frame_retired, .kind_dropped(count_kind_dropped)
  );

  write_stream #(.PORT(PORT)) writer (
    .clk, .rst, .port_rst(port_reset),
    .header_push, .header_room, .header_tag, .header_last, .header_offset, .header_bytes,
    .header_short,
    .data_push, .data_room, .data_data, .data_words, .data_end,
    .verdict_push, .verdict_room, .verdict_good, .verdict_arrival, .frame_retired,
    .wctx_req_valid, .wctx_req_ready, .wctx_req_ctx, .wctx_req_write,
    .wctx_req_item_mask, .wctx_req_wdata,
    .wctx_rsp_valid, .wctx_rsp_ready, .wctx_rsp_rdata, .wctx_rsp_error,
    .map_valid, .map_ready, .map_ctx, .map_lane, .map_offset, .map_bytes,
    .map_hint_desc, .map_hint_offset,
    .walker_seg_valid(seg_valid), .walker_seg_ready(seg_ready), .walker_seg_block(seg_block),
    .walker_seg_command(seg_command), .walker_seg_address(seg_address),
    .walker_seg_block_words(seg_block_words), .walker_seg_start(seg_start),
    .walker_seg_words(seg_words), .walker_seg_trailer(seg_trailer), .walker_seg_last(seg_last),
    .walker_seg_error(seg_error), .walker_seg_command_end(seg_command_end),
    .walker_seg_hint_desc(seg_hint_desc),
    .walker_seg_hint_offset(seg_hint_offset),
    .tk_begin_valid, .tk_begin_ready, .tk_begin_ctx, .tk_begin_offset,
    .tk_begin_bytes, .tk_begin_last, .tk_begin_total,
    .tk_seg_valid, .tk_seg_ready, .tk_seg_ctx, .tk_seg_block, .tk_seg_command, .tk_seg_command_end,
    .tk_seg_block_words, .tk_seg_start, .tk_seg_words, .tk_seg_trailer, .tk_seg_data,
    .tk_seg_beat_words, .tk_seg_end, .tk_seg_frame_end,
    .tk_verdict_valid, .tk_verdict_ready, .tk_verdict_good,
    .tk_verdict_fail, .tk_verdict_status, .tk_verdict_command, .tk_verdict_arrival,
    .tk_commit_valid, .tk_commit_ready, .tk_commit_accepted, .tk_commit_dropped, .tk_commit_covered,
    .bw_valid, .bw_ready, .bw_data, .bw_header, .bw_end,
    .bw_verdict_valid, .bw_verdict_ready, .bw_verdict_good,
    .write_fail_valid, .write_fail_ready, .write_fail_ctx,
    .write_fail_status, .write_fail_command,
    .activity_valid, .activity_ready, .activity_ctx,
    .frame_dropped(count_dropped),
    .fence_tag, .fence_busy
  );

  read_stream #(.PORT(PORT)) reader (
    .clk, .rst, .port_rst,
    .read_start_valid, .read_start_ready(read_start_ready_q), .read_start_ctx, .read_start_lane, .read_start_bytes,
    .read_start_descriptors,
    .stop_valid, .stop_ready(stop_ready_q), .stop_ctx,
    .read_done_valid(read_done_valid_q), .read_done_ready, .read_done_ctx, .read_done_seq,
    .read_fail_valid(read_fail_valid_q), .read_fail_ready, .read_fail_ctx, .read_fail_status,
    .read_fail_command, .read_fail_seq, .read_fail_seq_valid, .read_fail_sent,
    .read_stopped_valid(read_stopped_valid_q), .read_stopped_seq, .read_stopped_seq_valid, .read_stopped_sent,
    .rctx_req_valid(rctx_req_valid_q), .rctx_req_ready, .rctx_req_ctx, .rctx_req_write,
    .rctx_req_item_mask, .rctx_req_wdata,
    .rctx_rsp_valid, .rctx_rsp_ready(rctx_rsp_ready_q), .rctx_rsp_rdata, .rctx_rsp_error,
    .next_valid(next_valid_q), .next_ready, .next_ctx, .next_lane, .next_block,
    .desc_valid, .desc_ready(desc_ready_q), .desc_address, .desc_block_words, .desc_offset, .desc_command,
    .desc_last, .desc_error,
    .rd_req_valid(rd_req_valid_q), .rd_req_ready, .rd_req_tag, .rd_req_address,
    .rd_req_words_minus_1, .rd_req_beat,
    .rd_done_valid, .rd_done_entry, .rd_done_error, .rd_done_cancelled, .rd_done_timeout, .rd_done_release,
    .rd_cancel_valid(rd_cancel_valid_q), .rd_cancel_ready, .rd_cancel_entry, .count_read_timeout,
    .slot_rd_valid(slot_rd_valid_q), .slot_rd_ready, .slot_rd_slot, .slot_rd_beat,
    .slot_rd_data_valid, .slot_rd_data,
    .rc_valid(rc_valid_q), .rc_ready, .rc_exchange, .rc_data, .rc_words, .rc_first, .rc_last,
    .rc_trailer_valid, .rc_trailer_ready(rc_trailer_ready_q), .rc_trailer,
    .tx_bulk_valid(tx_bulk_valid_q), .tx_bulk_ready, .tx_bulk_data, .tx_bulk_words,
    .tx_bulk_sof, .tx_bulk_eof, .tx_bulk_len, .tx_bulk_seq_valid, .tx_bulk_seq
  );

  // RESET MASKING
  assign hold = rst || port_rst;
  assign tx_bulk_valid     = tx_bulk_valid_q     && !hold;
  assign read_done_valid   = read_done_valid_q   && !hold;
  assign read_fail_valid   = read_fail_valid_q   && !hold;
  assign read_stopped_valid = read_stopped_valid_q && !hold;
  assign rctx_req_valid    = rctx_req_valid_q    && !hold;
  assign next_valid        = next_valid_q        && !hold;
  assign rc_valid          = rc_valid_q          && !hold;
  assign rd_req_valid      = rd_req_valid_q      && !hold;
  assign rd_cancel_valid   = rd_cancel_valid_q   && !hold;
  assign slot_rd_valid     = slot_rd_valid_q     && !hold;
  assign read_start_ready  = read_start_ready_q && !hold;
  assign stop_ready        = stop_ready_q       && !hold;
  assign rctx_rsp_ready    = rctx_rsp_ready_q   && !hold;
  assign desc_ready        = desc_ready_q       && !hold;
  assign rc_trailer_ready  = rc_trailer_ready_q && !hold;

endmodule
