// Self-checking testbench of the command unit with behavioural neighbours.
module tb_command_unit;
  import zhpf_pkg::*;

  localparam int POOL        = 4096;
  localparam int CLOCK_MHZ   = 90;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic port_rst = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #5 clk = !clk;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // DUT SIGNALS
  logic         scan_busy;
  logic [19:0]  exch_timeout_us = 20'd1000;
  logic         status_all = 1'b0;
  logic         count_opened, count_failed, count_dropped;
  logic         log_valid;
  logic [3:0]   log_status;
  logic [11:0]  log_ctx;
  logic [5:0]   log_command;
  logic         cmd_rx_valid = 0, cmd_rx_ready, cmd_rx_sof = 0, cmd_rx_eof = 0;
  logic [63:0]  cmd_rx_data = '0;
  logic [1:0]   cmd_rx_words = '0;
  logic         cmd_verdict_valid = 0, cmd_verdict_ready, cmd_verdict_good = 0;
  logic         rx_prio_valid = 0, rx_prio_ready, rx_prio_sof = 0, rx_prio_eof = 0;
  logic [31:0]  rx_prio_data = '0;
  logic         tx_prio_valid, tx_prio_ready = 0, tx_prio_sof, tx_prio_eof, tx_prio_acked = 0;
  logic [31:0]  tx_prio_data;
  logic [3:0]   tx_prio_len;
  logic         ctx_req_valid, ctx_req_ready = 0, ctx_req_write;
  logic [11:0]  ctx_req_ctx;
  logic [7:0]   ctx_req_item_mask;
  logic [255:0] ctx_req_wdata;
  logic         ctx_resp_valid = 0, ctx_resp_error = 0;
  logic [255:0] ctx_resp_rdata = '0;
  logic         ctx_open_valid, ctx_open_ready = 0;
  logic [11:0]  ctx_open_ctx;
  logic         ctx_close_valid, ctx_close_ready = 0;
  logic [11:0]  ctx_close_ctx;
  logic         chunk_alloc_valid, chunk_alloc_ready = 0;
  logic         chunk_grant_valid = 0, chunk_grant_empty = 0;
  logic [14:0]  chunk_grant_chunk = '0;
  logic         chunk_free_valid, chunk_free_ready = 0;
  logic [14:0]  chunk_free_chunk;
  logic         list_write_valid, list_write_ready = 0;
  logic [18:0]  list_write_address;
  logic [63:0]  list_write_data;
  logic         index_read_valid, index_read_ready = 0;
  logic [11:0]  index_read_ctx;
  logic [3:0]   index_read_entry;
  logic         index_data_valid = 0, index_data_error = 0;
  logic [63:0]  index_data = '0;
  logic [3:0]   lane_room = 4'hF;
  logic         lane_fill_valid, lane_fill_ready = 0, lane_fill_sof, lane_fill_eof;
  logic [1:0]   lane_fill_lane;
  logic [11:0]  lane_fill_ctx;
  logic [3:0]   lane_fill_entry;
  logic [71:0]  lane_fill_data;
  logic         lane_drop_valid, lane_drop_ready = 0;
  logic [1:0]   lane_drop_lane;
  logic [11:0]  lane_drop_ctx;
  logic         tracker_open_valid, tracker_open_ready = 0;
  logic [11:0]  tracker_open_ctx;
  logic         tracker_abort_valid, tracker_abort_ready = 0;
  logic [11:0]  tracker_abort_ctx;
  logic         event_valid = 0, event_ready, event_fail = 0;
  logic [11:0]  event_ctx = '0;
  logic [3:0]   event_status = '0;
  logic [5:0]   event_command = '0;
  logic         activity_valid = 0;
  logic [11:0]  activity_ctx = '0;
  logic         stream_fail_valid = 0, stream_fail_ready;
  logic [11:0]  stream_fail_ctx = '0;
  logic [3:0]   stream_fail_status = '0;
  logic [5:0]   stream_fail_command = '0;
  logic [10:0]  fence_tag;
  logic         fence_busy = 0;
  logic         read_start_valid, read_start_ready = 0;
  logic [11:0]  read_start_ctx;
  logic [1:0]   read_start_lane;
  logic [31:0]  read_start_bytes;
  logic [7:0]   read_start_descriptors_m1;
  logic [2:0]   read_start_generation;
  logic         read_done_valid = 0, read_done_ready;
  logic [11:0]  read_done_ctx = '0, read_done_seq = '0;
  logic         read_fail_valid = 0, read_fail_ready, read_fail_seq_valid = 0;
  logic [11:0]  read_fail_ctx = '0, read_fail_seq = '0;
  logic [3:0]   read_fail_status = '0;
  logic [5:0]   read_fail_command = '0;
  logic         read_stop_valid, read_stop_ready = 0;
  logic [11:0]  read_stop_ctx;
  logic         read_stopped_valid = 0, read_stopped_seq_valid = 0;
  logic [11:0]  read_stopped_seq = '0;
  logic [22:0]  read_fail_sent = '0, read_stopped_sent = '0;
  logic         status_valid, status_ready = 0;
  logic [63:0]  status_data;

  command_unit #(.PORT(1'b0), .CLOCK_MHZ(CLOCK_MHZ)) dut (.*);

  // CONTEXT UNIT MODEL
  logic [63:0] ctx_mem [4096][8];
  bit          ctx_is_open [4096];
  logic [63:0] sram [int unsigned];
  int unsigned free_chunks [$];
  bit          chunk_in_use [int unsigned];
  int          pool_size;

  typedef struct { longint due; logic [255:0] data; logic error; } ctx_response_t;
  typedef struct { longint due; logic [63:0] data; logic error; } index_response_t;
  typedef struct { longint due; } grant_t;
  ctx_response_t   ctx_responses [$];
  index_response_t index_responses [$];
  grant_t          grants [$];
  int              ctx_opens, ctx_closes, list_writes, index_reads, allocations, frees;
  longint          ctx_close_cycle [4096];
  longint          ctx_open_cycle [4096];
  int              ctx_hold_off;         // cycles the command unit's context requests wait, once
  int              close_hold_off, drop_hold_off, abort_hold_off, fill_hold_off;
  int              stop_delay;           // cycles the read stream's next stop answer waits, once
  int              chunks_held, chunks_held_most;
  bit              index_error_inject;
  int              stall_percent = 25;

  function automatic bit stall();
    return ($urandom % 100) < stall_percent;
  endfunction

  task automatic reset_pool(input int size);
    free_chunks.delete();
    chunk_in_use.delete();
    for (int i = 0; i < size; i++)
      free_chunks.push_back(27647 - i);
    pool_size = size;
  endtask

  // A write of items 0 and 1 is the open, exactly as ctx_open with item 0 then written.
  always @(posedge clk) begin
    if (ctx_req_valid && ctx_req_ready) begin
      if (ctx_req_write) begin
        if (ctx_req_item_mask == 8'b0000_0011) begin
          if (ctx_is_open[ctx_req_ctx])
            fail($sformatf("context %03x opened twice", ctx_req_ctx));
          if (ctx_req_wdata[255:64] != 0)
            fail($sformatf("context %03x opened with item 1 not zero", ctx_req_ctx));
          ctx_is_open[ctx_req_ctx] = 1'b1;
          ctx_open_cycle[ctx_req_ctx] = cycle;
          ctx_mem[ctx_req_ctx][1] = '0;
          ctx_mem[ctx_req_ctx][4] = '0;
          ctx_mem[ctx_req_ctx][5] = '0;
          ctx_opens++;
        end else if (ctx_req_item_mask != 8'b0000_0001)
          fail($sformatf("command unit wrote a context item it does not own, mask %b", ctx_req_item_mask));
        ctx_mem[ctx_req_ctx][0] = ctx_req_wdata[63:0];
      end else begin
        ctx_response_t r;
        r.due = cycle + 2 + ($urandom % 6);
        r.error = 1'b0;
        r.data = '0;
        for (int slot = 0; slot < 4; slot++) begin
          if (ctx_req_item_mask[slot])
            r.data[slot*64 +: 64] = ctx_mem[ctx_req_ctx][slot];
          if (ctx_req_item_mask[slot + 4])
            r.data[slot*64 +: 64] = ctx_mem[ctx_req_ctx][slot + 4];
        end
        if (ctx_responses.size() != 0 && ctx_responses[$].due > r.due)
          r.due = ctx_responses[$].due;
        ctx_responses.push_back(r);
      end
    end
    if (ctx_open_valid)
      fail("ctx_open used");
    if (ctx_close_valid && ctx_close_ready) begin
      if (!ctx_is_open[ctx_close_ctx])
        fail($sformatf("context %03x closed while not open", ctx_close_ctx));
      ctx_is_open[ctx_close_ctx] = 1'b0;
      ctx_mem[ctx_close_ctx][0][0] = 1'b0;
      ctx_close_cycle[ctx_close_ctx] = cycle;
      ctx_closes++;
    end
    if (chunk_alloc_valid && chunk_alloc_ready) begin
      grant_t g;
      g.due = cycle + 1 + (stall() ? $urandom % 3 : 0);
      if (grants.size() != 0 && grants[$].due > g.due)
        g.due = grants[$].due;
      grants.push_back(g);
    end
    if (chunk_free_valid && chunk_free_ready) begin
      if (!chunk_in_use.exists(chunk_free_chunk))
        fail($sformatf("chunk %0d freed but not allocated", chunk_free_chunk));
      else begin
        chunk_in_use.delete(chunk_free_chunk);
        free_chunks.push_back(chunk_free_chunk);
      end
      frees++;
    end
    if (list_write_valid && list_write_ready) begin
      sram[list_write_address] = list_write_data;
      list_writes++;
    end
    if (index_read_valid && index_read_ready) begin
      index_response_t r;
      int unsigned item;
      item = 32'h4000 + 16 * index_read_ctx + index_read_entry;
      r.due = cycle + 3 + ($urandom % 8);
      if (index_responses.size() != 0 && index_responses[$].due > r.due)
        r.due = index_responses[$].due;
      r.data = sram.exists(item) ? sram[item] : 64'hDEAD;
      r.error = index_error_inject;
      index_responses.push_back(r);
      index_reads++;
    end
  end

  always @(negedge clk) begin
    ctx_req_ready    = !stall();
    if (ctx_req_valid && ctx_hold_off != 0) begin
      ctx_req_ready = 1'b0;
      ctx_hold_off--;
    end
    ctx_open_ready   = !stall();
    ctx_close_ready  = !stall();
    if (ctx_close_valid && close_hold_off != 0) begin
      ctx_close_ready = 1'b0;
      close_hold_off--;
    end
    chunk_alloc_ready = !stall();
    chunk_free_ready = !stall();
    list_write_ready = !stall();
    index_read_ready = !stall();

    ctx_resp_valid = 1'b0;
    if (ctx_responses.size() != 0 && ctx_responses[0].due <= cycle) begin
      ctx_resp_valid = 1'b1;
      ctx_resp_rdata = ctx_responses[0].data;
      ctx_resp_error = ctx_responses[0].error;
      void'(ctx_responses.pop_front());
    end

    index_data_valid = 1'b0;
    if (index_responses.size() != 0 && index_responses[0].due <= cycle) begin
      index_data_valid = 1'b1;
      index_data       = index_responses[0].data;
      index_data_error = index_responses[0].error;
      void'(index_responses.pop_front());
    end

    chunk_grant_valid = 1'b0;
    if (grants.size() != 0 && grants[0].due <= cycle) begin
      void'(grants.pop_front());
      chunk_grant_valid = 1'b1;
      chunk_grant_empty = free_chunks.size() == 0;
      if (free_chunks.size() != 0) begin
        chunk_grant_chunk = 15'(free_chunks.pop_front());
        chunk_in_use[chunk_grant_chunk] = 1'b1;
        allocations++;
      end
    end
  end

  always @(posedge clk) begin
    chunks_held = pool_size - free_chunks.size();
    if (chunks_held > chunks_held_most)
      chunks_held_most = chunks_held;
  end

  // WALKER PORT MODEL
  typedef struct { logic [1:0] lane; logic [3:0] entry; logic sof, eof; logic [71:0] data; } fill_t;
  fill_t fills [int][$];
  bit    lane_holds [4096];
  bit    fill_open [4096];
  int    lane_drops;
  bit    lane_dropped [4096];
  logic [7:0]  fill_syndrome;
  logic        fill_single, fill_double;

  secded72 fill_checker (
    .encode_data      (64'd0),
    .encode_check     (),
    .decode_data      (lane_fill_data[63:0]),
    .decode_check     (lane_fill_data[71:64]),
    .decode_corrected (),
    .decode_syndrome  (fill_syndrome),
    .decode_single    (fill_single),
    .decode_double    (fill_double)
  );

  always @(posedge clk) begin
    if (lane_fill_valid && lane_fill_ready) begin
      fill_t f;
      f.lane = lane_fill_lane;
      f.entry = lane_fill_entry;
      f.sof = lane_fill_sof;
      f.eof = lane_fill_eof;
      f.data = lane_fill_data;
      if (lane_fill_sof && lane_fill_entry == 4'd0 && lane_holds[lane_fill_ctx])
        fail($sformatf("lane filled for %03x before the drop of its old list", lane_fill_ctx));
      lane_holds[lane_fill_ctx] = 1'b1;
      fill_open[lane_fill_ctx] = !lane_fill_eof;
      fills[lane_fill_ctx].push_back(f);
      if (fill_syndrome != 8'd0)
        fail($sformatf("lane fill item with bad check bits, syndrome %02x", fill_syndrome));
    end
    // a port reset clears the port's lanes and tracker entries
    if (port_rst) begin
      lane_holds = '{default: 1'b0};
      fill_open = '{default: 1'b0};
      tracker_is_open = '{default: 1'b0};
    end
    if (lane_drop_valid && lane_drop_ready) begin
      if (fill_open[lane_drop_ctx])
        fail($sformatf("lane drop for %03x in the middle of a chunk fill", lane_drop_ctx));
      lane_drops++;
      lane_dropped[lane_drop_ctx] = 1'b1;
      lane_holds[lane_drop_ctx] = 1'b0;
      if (fills.exists(lane_drop_ctx))
        fills.delete(lane_drop_ctx);
    end
  end

  always @(negedge clk) begin
    lane_fill_ready = !stall();
    lane_drop_ready = !stall();
    if (lane_drop_valid && drop_hold_off != 0) begin
      lane_drop_ready = 1'b0;
      drop_hold_off--;
    end
    if (lane_fill_valid && fill_hold_off != 0) begin
      lane_fill_ready = 1'b0;
      fill_hold_off--;
    end
  end

  // TRACKER MODEL
  bit tracker_is_open [4096];
  longint tracker_open_cycle [4096];
  int tracker_aborts;
  bit tracker_aborted [4096];

  always @(posedge clk) begin
    if (tracker_open_valid && tracker_open_ready) begin
      if (tracker_is_open[tracker_open_ctx])
        fail($sformatf("tracker entry %03x opened twice", tracker_open_ctx));
      tracker_open_cycle[tracker_open_ctx] = cycle;
      tracker_is_open[tracker_open_ctx] = 1'b1;
      tracker_aborted[tracker_open_ctx] = 1'b0;
    end
    if (tracker_abort_valid && tracker_abort_ready) begin
      tracker_is_open[tracker_abort_ctx] = 1'b0;
      tracker_aborted[tracker_abort_ctx] = 1'b1;
      tracker_aborts++;
    end
  end

  always @(negedge clk) begin
    tracker_open_ready  = !stall();
    tracker_abort_ready = !stall();
    if (tracker_abort_valid && abort_hold_off != 0) begin
      tracker_abort_ready = 1'b0;
      abort_hold_off--;
    end
  end

  // WRITE STREAM MODEL: FRAMES IN FLIGHT
  // The stream reports a frame of carried_tag as busy, on the low six tag bits
  // and a cycle late, as the write stream does.
  int carried_tag = -1;

  always @(posedge clk) begin
    fence_busy <= carried_tag >= 0 && fence_tag[5:0] == 6'(carried_tag);
    if (carried_tag >= 0) begin
      if (lane_drop_valid && lane_drop_ready && lane_drop_ctx[10:0] == 11'(carried_tag))
        fail($sformatf("lane drop for tag %0d while the write stream still carries a frame of it", carried_tag));
      if (tracker_abort_valid && tracker_abort_ready && tracker_abort_ctx[10:0] == 11'(carried_tag)
          && !ctx_is_open[tracker_abort_ctx])
        fail($sformatf("tracker abort of the close of tag %0d while the write stream still carries a frame of it",
                       carried_tag));
      if (tracker_open_valid && tracker_open_ready && tracker_open_ctx[10:0] == 11'(carried_tag))
        fail($sformatf("tag %0d opened again while the write stream still carries a frame of it", carried_tag));
    end
  end

  // READ STREAM MODEL
  typedef struct { logic [11:0] ctx; logic [1:0] lane; logic [31:0] bytes; logic [7:0] descriptors_m1; logic [2:0] generation; } read_start_t;
  read_start_t read_starts [int];
  typedef struct { longint due; logic [11:0] seq; logic [22:0] sent; } stop_t;
  stop_t stops [$];
  bit    read_stopped_ctx [4096];
  int    read_sent [int];          // ctx -> words the read stream has sent, 0 unless given

  function automatic logic [11:0] stop_seq(input logic [11:0] ctx);
    return 12'h800 ^ ctx;
  endfunction

  always @(posedge clk) begin
    if (read_start_valid && read_start_ready) begin
      read_start_t r;
      r.ctx = read_start_ctx;
      r.lane = read_start_lane;
      r.bytes = read_start_bytes;
      r.descriptors_m1 = read_start_descriptors_m1;
      r.generation = read_start_generation;
      read_starts[read_start_ctx] = r;
    end
    if (read_stop_valid && read_stop_ready) begin
      stop_t s;
      s.due = cycle + 2 + ($urandom % 4) + stop_delay;
      stop_delay = 0;
      s.seq = stop_seq(read_stop_ctx);
      s.sent = read_sent.exists(int'(read_stop_ctx)) ? 23'(read_sent[int'(read_stop_ctx)]) : '0;
      stops.push_back(s);
      read_stopped_ctx[read_stop_ctx] = 1'b1;
    end
  end

  always @(negedge clk) begin
    read_start_ready = !stall();
    read_stop_ready  = !stall();
    read_stopped_valid = 1'b0;
    if (stops.size() != 0 && stops[0].due <= cycle && !port_rst) begin
      read_stopped_valid     = 1'b1;
      read_stopped_seq       = stops[0].seq;
      read_stopped_seq_valid = 1'b1;
      read_stopped_sent      = stops[0].sent;
      void'(stops.pop_front());
    end
    if (port_rst)
      stops.delete();
  end

  // LINK MODEL: RESPONSES AND ACKNOWLEDGEMENTS
  typedef struct { logic [3:0] status; logic [5:0] command; logic [31:0] residual; logic seq_valid; logic [11:0] seq; } response_t;
  response_t   expected_responses [int];
  longint      response_cycle [int];
  longint      unacked [$];
  bit          acks_enabled = 1'b1;
  int          responses_seen;
  logic [31:0] response_words [3];
  int          response_word;

  task automatic expect_response(input int tag, input logic [3:0] status, input logic [5:0] command,
                                 input logic [31:0] residual, input logic seq_valid = 0, input logic [11:0] seq = 0);
    response_t r;
    if (expected_responses.exists(tag))
      fail($sformatf("test bug: tag %0d already expects a response", tag));
    r.status = status;
    r.command = command;
    r.residual = residual;
    r.seq_valid = seq_valid;
    r.seq = seq;
    expected_responses[tag] = r;
  endtask

  always @(posedge clk) begin
    if (tx_prio_valid && tx_prio_ready) begin
      if (tx_prio_sof)
        response_word = 0;
      if (response_word < 3)
        response_words[response_word] = tx_prio_data;
      response_word++;
      if (tx_prio_len != 4'd3)
        fail("response length is not 3 words");
      if (tx_prio_eof) begin
        int tag;
        response_t got;
        tag = int'(response_words[0][10:0]);
        got.status = response_words[0][27:24];
        got.command = response_words[0][23:18];
        got.residual = response_words[1];
        got.seq = response_words[2][11:0];
        got.seq_valid = response_words[2][12];
        responses_seen++;
        if (response_word != 3 || response_words[0][31:28] != KIND_RESPONSE)
          fail("malformed response");
        else if (!expected_responses.exists(tag))
          fail($sformatf("unexpected response for tag %0d status %0d", tag, got.status));
        else begin
          response_t want;
          want = expected_responses[tag];
          if (got != want)
            fail($sformatf("tag %0d response status %0d command %0d residual %0d seq %0d/%0d, expected %0d %0d %0d %0d/%0d",
                           tag, got.status, got.command, got.residual, got.seq_valid, got.seq,
                           want.status, want.command, want.residual, want.seq_valid, want.seq));
          expected_responses.delete(tag);
          response_cycle[tag] = cycle;
        end
        unacked.push_back(cycle + 10 + ($urandom % 30));
      end
    end
  end

  always @(negedge clk) begin
    tx_prio_ready = unacked.size() < 32 && !stall();
    tx_prio_acked = 1'b0;
    if (acks_enabled && unacked.size() != 0 && unacked[0] <= cycle) begin
      tx_prio_acked = 1'b1;
      void'(unacked.pop_front());
    end
  end

  // BACK-END MODEL: STATUS RECORDS
  typedef struct { logic [3:0] status; logic [5:0] command; logic acked; logic direction; logic [31:0] residual; } record_t;
  record_t expected_records [int];
  int      records_seen;
  int      status_interval = 1;
  longint  last_record_cycle;

  task automatic expect_record(input int tag, input logic [3:0] status, input logic [5:0] command,
                               input logic acked, input logic direction, input logic [31:0] residual);
    record_t r;
    if (expected_records.exists(tag))
      fail($sformatf("test bug: tag %0d already expects a record", tag));
    r.status = status;
    r.command = command;
    r.acked = acked;
    r.direction = direction;
    r.residual = residual;
    expected_records[tag] = r;
  endtask

  always @(posedge clk)
    if (status_valid && status_ready) begin
      int tag;
      record_t got;
      tag = int'(status_data[55:45]);
      got.status = status_data[60:57];
      got.command = status_data[44:39];
      got.acked = status_data[38];
      got.direction = status_data[37];
      got.residual = status_data[31:0];
      records_seen++;
      last_record_cycle = cycle;
      if (status_data[63:61] != MSG_STATUS || status_data[56] != 1'b0 || status_data[36:32] != 0)
        fail("malformed status record");
      else if (!expected_records.exists(tag))
        fail($sformatf("unexpected status record for tag %0d status %0d", tag, got.status));
      else begin
        if (got != expected_records[tag])
          fail($sformatf("tag %0d record status %0d command %0d acked %0d direction %0d residual %0d, expected %0d %0d %0d %0d %0d",
                         tag, got.status, got.command, got.acked, got.direction, got.residual,
                         expected_records[tag].status, expected_records[tag].command, expected_records[tag].acked,
                         expected_records[tag].direction, expected_records[tag].residual));
        expected_records.delete(tag);
      end
    end

  always @(negedge clk)
    status_ready = (cycle % status_interval) == 0;

  // COUNTERS
  int opened, failed, dropped, logged;
  longint open_busy_cycles;

  always @(posedge clk)
    if (dut.open_state != 0)
      open_busy_cycles++;

  always @(posedge clk) begin
    opened  += int'(count_opened);
    failed  += int'(count_failed);
    dropped += int'(count_dropped);
    logged  += int'(log_valid);
  end

  // error log entries by tag
  int         log_entries [int];
  logic [3:0] log_last_status [int];

  always @(posedge clk)
    if (log_valid) begin
      log_entries[int'(log_ctx[10:0])] = log_entries.exists(int'(log_ctx[10:0])) ? log_entries[int'(log_ctx[10:0])] + 1 : 1;
      log_last_status[int'(log_ctx[10:0])] = log_status;
    end

  // ACTIVITY
  int activity_tags [$];
  bit activity_on;

  always @(negedge clk) begin
    activity_valid = 1'b0;
    if (activity_on && activity_tags.size() != 0 && cycle % 7 == 0) begin
      activity_valid = 1'b1;
      activity_ctx   = 12'(activity_tags[(cycle / 7) % activity_tags.size()]);
    end
  end

  // COMMAND BLOCKS
  typedef struct {
    int          tag;
    bit          direction;
    int          commands;
    int          command_descriptors [64];
    int unsigned command_bytes [64];
    int          descriptors;
    int unsigned words_m1 [256];
    logic [35:0] address [256];
    int unsigned total;
  } block_t;

  function automatic block_t random_block(input int tag, input bit direction, input int commands, input int descriptors);
    block_t b;
    int left;
    b.tag = tag;
    b.direction = direction;
    b.commands = commands;
    b.descriptors = descriptors;
    for (int c = 0; c < commands; c++)
      b.command_descriptors[c] = 1;
    left = descriptors - commands;
    while (left > 0) begin
      int c;
      c = $urandom % commands;
      b.command_descriptors[c] = b.command_descriptors[c] + 1;
      left--;
    end
    for (int d = 0; d < descriptors; d++) begin
      case ($urandom % 4)
        0: b.words_m1[d] = 15;
        1: b.words_m1[d] = 16383;
        default: b.words_m1[d] = 15 + $urandom % 1024;
      endcase
      b.address[d] = {$urandom, $urandom} & 36'hF_FFFF_FFFF;
    end
    b.total = 0;
    begin
      int d;
      d = 0;
      for (int c = 0; c < commands; c++) begin
        b.command_bytes[c] = 0;
        for (int k = 0; k < b.command_descriptors[c]; k++) begin
          b.command_bytes[c] += 4 * (b.words_m1[d] + 1) + 4;
          d++;
        end
        b.total += b.command_bytes[c];
      end
    end
    return b;
  endfunction

  function automatic void block_words(input block_t b, ref int unsigned words [$]);
    words.delete();
    words.push_back({4'd1, b.direction, 10'd0, 6'(b.commands - 1), 11'(b.tag)});
    words.push_back(b.total);
    words.push_back(32'(b.descriptors - 1));
    for (int c = 0; c < b.commands; c++) begin
      words.push_back({16'd0, 8'(b.command_descriptors[c] - 1), 8'(c + 8'h40)});
      words.push_back(b.command_bytes[c]);
    end
    for (int d = 0; d < b.descriptors; d++) begin
      words.push_back(b.address[d][31:0]);
      words.push_back({14'd0, 14'(b.words_m1[d]), b.address[d][35:32]});
    end
  endfunction

  longint verdict_cycle;
  int     verdict_list_writes;

  task automatic send_words(input int unsigned words [$], input bit good);
    int beats;
    beats = (words.size() + 1) / 2;
    for (int i = 0; i < beats; i++) begin
      @(negedge clk);
      cmd_rx_valid = 1'b0;
      while (($urandom % 8) == 0) @(negedge clk);
      cmd_rx_valid = 1'b1;
      cmd_rx_sof   = i == 0;
      cmd_rx_eof   = i == beats - 1;
      cmd_rx_words = (2 * i + 1 < words.size()) ? 2'd2 : 2'd1;
      cmd_rx_data  = {(2 * i + 1 < words.size()) ? words[2 * i + 1] : 32'd0, words[2 * i]};
      #1;
      while (!cmd_rx_ready && !port_rst) begin
        @(negedge clk);
        #1;
      end
      if (port_rst) begin
        cmd_rx_valid = 1'b0;
        return;
      end
      @(posedge clk);
    end
    @(negedge clk);
    cmd_rx_valid = 1'b0;
    while (($urandom % 4) == 0) @(negedge clk);
    cmd_verdict_valid = 1'b1;
    cmd_verdict_good  = good;
    #1;
    while (!cmd_verdict_ready && !port_rst) begin
      @(negedge clk);
      #1;
    end
    if (port_rst) begin
      cmd_verdict_valid = 1'b0;
      return;
    end
    @(posedge clk);
    verdict_cycle = cycle;
    verdict_list_writes = list_writes;
    @(negedge clk);
    cmd_verdict_valid = 1'b0;
  endtask

  // the expected generation of each tag's next open
  logic [2:0] generation [2048];

  task automatic send_block(input block_t b, input bit good = 1'b1);
    int unsigned words [$];
    block_words(b, words);
    send_words(words, good);
  endtask

  task automatic check_list(input block_t b);
    int ctx, chunks, d, command, position;
    logic [63:0] item0;
    logic [29:0] offset;
    ctx = b.tag;
    chunks = (b.descriptors + 15) / 16;
    item0 = ctx_mem[ctx][0];
    generation[b.tag] = generation[b.tag] + 3'd1;
    if (!ctx_is_open[ctx])
      fail($sformatf("tag %0d: context not opened", b.tag));
    else if (ctx_open_cycle[ctx] >= verdict_cycle)
      fail($sformatf("tag %0d: verdict taken at %0d, context written at %0d", b.tag, verdict_cycle, ctx_open_cycle[ctx]));
    if (list_writes != verdict_list_writes)
      fail($sformatf("tag %0d: list written after the verdict", b.tag));
    // lane fills may trail the verdict through the unit's fill queue
    for (int i = 0; i < 200 && (lane_fill_valid || dut.fill_count != 3'd0); i++)
      @(posedge clk);
    if (lane_fill_valid || dut.fill_count != 3'd0)
      fail($sformatf("tag %0d: lane fills still queued 200 cycles after the verdict", b.tag));
    if (!b.direction && tracker_is_open[ctx] && tracker_open_cycle[ctx] >= verdict_cycle)
      fail($sformatf("tag %0d: tracker opened after the verdict", b.tag));
    if (item0[0] != 1'b1 || item0[1] != b.direction || item0[4:2] != generation[b.tag]
        || item0[10:5] != 6'(b.commands - 1) || item0[18:11] != 8'(b.descriptors - 1)
        || item0[24:21] != 4'(chunks - 1) || item0[49:25] != b.total[24:0] || item0[63:50] != 0)
      fail($sformatf("tag %0d: context item 0 %016x wrong", b.tag, item0));
    d = 0;
    command = 0;
    position = 0;
    offset = 0;
    for (int k = 0; k < chunks; k++) begin
      logic [63:0] index;
      int unsigned chunk, count;
      index = sram[32'h4000 + 16 * ctx + k];
      chunk = index[14:0];
      count = (k == chunks - 1) ? b.descriptors - 16 * k : 16;
      if (!chunk_in_use.exists(chunk))
        fail($sformatf("tag %0d: index entry %0d names chunk %0d, not allocated", b.tag, k, chunk));
      if (index[20:15] != 6'(command) || index[50:21] != offset || index[55:51] != 5'(count - 1) || index[63:56] != 0)
        fail($sformatf("tag %0d: index entry %0d = %016x wrong", b.tag, k, index));
      if (fills.exists(ctx) && fills[ctx].size() != 0) begin
        fill_t f;
        f = fills[ctx].pop_front();
        if (f.data[63:0] != index || !f.sof || f.eof || f.entry != 4'(k))
          fail($sformatf("tag %0d: lane fill of index entry %0d wrong", b.tag, k));
      end
      for (int j = 0; j < count; j++) begin
        logic [63:0] want, got;
        want = {12'd0, d == b.descriptors - 1, position == 0, 14'(b.words_m1[d]), b.address[d]};
        got = sram[32'h14000 + 16 * chunk + j];
        if (got != want)
          fail($sformatf("tag %0d: descriptor %0d = %016x, expected %016x", b.tag, d, got, want));
        if (fills.exists(ctx) && fills[ctx].size() != 0) begin
          fill_t f;
          f = fills[ctx].pop_front();
          if (f.data[63:0] != want || f.entry != 4'(k) || f.sof || f.eof != (j == count - 1) || f.lane != item0[20:19])
            fail($sformatf("tag %0d: lane fill of descriptor %0d wrong", b.tag, d));
        end
        offset += 30'(b.words_m1[d] + 2);
        position++;
        if (position == b.command_descriptors[command]) begin
          command++;
          position = 0;
        end
        d++;
      end
    end
    if (fills.exists(ctx))
      fills.delete(ctx);
    if (!b.direction && !tracker_is_open[ctx])
      fail($sformatf("tag %0d: tracker not opened", b.tag));
    if (b.direction) begin
      if (!read_starts.exists(ctx))
        fail($sformatf("tag %0d: read not started", b.tag));
      else if (read_starts[ctx].bytes != b.total || read_starts[ctx].descriptors_m1 != 8'(b.descriptors - 1)
               || read_starts[ctx].lane != item0[20:19] || read_starts[ctx].generation != generation[b.tag])
        fail($sformatf("tag %0d: read_start fields wrong", b.tag));
      read_starts.delete(ctx);
    end
  endtask

  // EVENTS INTO THE UNIT
  task automatic tracker_event(input int tag, input bit failed, input logic [3:0] status, input logic [5:0] command);
    @(negedge clk);
    event_valid = 1'b1;
    event_ctx = 12'(tag);
    event_fail = failed;
    event_status = status;
    event_command = command;
    #1;
    while (!event_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    @(negedge clk);
    event_valid = 1'b0;
  endtask

  task automatic read_done(input int tag, input logic [11:0] seq);
    @(negedge clk);
    read_done_valid = 1'b1;
    read_done_ctx = 12'(tag);
    read_done_seq = seq;
    #1;
    while (!read_done_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    @(negedge clk);
    read_done_valid = 1'b0;
  endtask

  task automatic read_fail(input int tag, input logic [3:0] status, input logic [5:0] command, input logic [11:0] seq,
                           input logic [22:0] sent = '0);
    @(negedge clk);
    read_fail_valid = 1'b1;
    read_fail_ctx = 12'(tag);
    read_fail_status = status;
    read_fail_command = command;
    read_fail_seq = seq;
    read_fail_seq_valid = 1'b1;
    read_fail_sent = sent;
    #1;
    while (!read_fail_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    @(negedge clk);
    read_fail_valid = 1'b0;
  endtask

  task automatic stream_fail(input int tag, input logic [3:0] status, input logic [5:0] command);
    @(negedge clk);
    stream_fail_valid = 1'b1;
    stream_fail_ctx = 12'(tag);
    stream_fail_status = status;
    stream_fail_command = command;
    #1;
    while (!stream_fail_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    @(negedge clk);
    stream_fail_valid = 1'b0;
  endtask

  task automatic abort_request(input int tag);
    @(negedge clk);
    rx_prio_valid = 1'b1;
    rx_prio_sof = 1'b1;
    rx_prio_eof = 1'b1;
    rx_prio_data = {KIND_ABORT, 17'd0, 11'(tag)};
    #1;
    while (!rx_prio_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    @(negedge clk);
    rx_prio_valid = 1'b0;
  endtask

  // WAITS
  task automatic wait_quiet(input string name, input int limit = 200000);
    longint start;
    start = cycle;
    while ((expected_responses.size() != 0 || expected_records.size() != 0 || (acks_enabled && unacked.size() != 0))
           && cycle - start < limit)
      @(posedge clk);
    repeat (400) @(posedge clk);
    if (expected_responses.size() != 0)
      fail($sformatf("%s: %0d responses missing", name, expected_responses.size()));
    if (expected_records.size() != 0)
      fail($sformatf("%s: %0d status records missing", name, expected_records.size()));
  endtask

  task automatic check_released(input string name, input int open_left = 0);
    int still_open;
    still_open = 0;
    for (int i = 0; i < 4096; i++)
      still_open += int'(ctx_is_open[i]);
    if (still_open != open_left)
      fail($sformatf("%s: %0d contexts open, expected %0d", name, still_open, open_left));
    if (open_left == 0 && free_chunks.size() != pool_size)
      fail($sformatf("%s: %0d chunks free of %0d", name, free_chunks.size(), pool_size));
  endtask

  // contexts and chunks are released in the background after a port reset
  task automatic wait_released(input string name, input int limit = 200000);
    longint start;
    int still_open;
    start = cycle;
    do begin
      @(posedge clk);
      still_open = 0;
      for (int i = 0; i < 4096; i++)
        still_open += int'(ctx_is_open[i]);
    end while ((still_open != 0 || free_chunks.size() != pool_size) && cycle - start < limit);
    check_released(name);
  endtask

  longint port_rst_fall;

  // the open engine's record write for one tag
  logic [10:0] record_watch_tag = '1;
  bit          record_watched = 1'b0;

  always @(posedge clk)
    if (dut.first_write && dut.block_tag == record_watch_tag)
      record_watched = 1'b1;

  task automatic port_reset(output longint busy_cycles, input bit at_once = 1'b0);
    longint start;
    if (!at_once)
      @(negedge clk);
    port_rst = 1'b1;
    start = cycle;
    repeat (2) @(negedge clk);
    #1;
    if (!scan_busy)
      fail("scan_busy not raised two cycles after the port reset");
    while (scan_busy) @(negedge clk);
    busy_cycles = cycle - start;
    repeat (3) @(negedge clk);
    port_rst = 1'b0;
    port_rst_fall = cycle;
  endtask

  // TESTS
  block_t blocks [int];
  bit     plant;

  task automatic test_good_blocks();
    int order [$];
    $display("test: good blocks");
    for (int t = 0; t < 40; t++) begin
      int commands, descriptors;
      block_t b;
      case (t)
        0: begin commands = 1; descriptors = 1; end
        1: begin commands = 64; descriptors = 256; end
        2: begin commands = 64; descriptors = 64; end
        3: begin commands = 1; descriptors = 256; end
        4: begin commands = 64; descriptors = 128; end
        5: begin commands = 3; descriptors = 17; end
        default: begin
          commands = 1 + $urandom % 64;
          descriptors = commands + $urandom % (257 - commands);
        end
      endcase
      b = random_block(100 + 7 * t, t % 3 == 2, commands, descriptors);
      if (plant && t == 1)
        b.command_bytes[5] += 4;
      lane_room = (t % 5 == 4) ? 4'h0 : 4'hF;
      send_block(b);
      repeat (4) @(posedge clk);
      if (plant && t == 1)
        b.command_bytes[5] -= 4;
      check_list(b);
      blocks[b.tag] = b;
      order.push_back(b.tag);
    end
    lane_room = 4'hF;
    order.shuffle();
    status_all = 1'b1;
    foreach (order[i]) begin
      block_t b;
      b = blocks[order[i]];
      if (b.direction) begin
        expect_response(b.tag, ST_GOOD, 0, 0, 1'b1, 12'(i * 37));
        expect_record(b.tag, ST_GOOD, 0, 1'b1, 1'b1, 0);
        read_done(b.tag, 12'(i * 37));
      end else begin
        expect_response(b.tag, ST_GOOD, 0, 0);
        expect_record(b.tag, ST_GOOD, 0, 1'b1, 1'b0, 0);
        tracker_event(b.tag, 1'b0, 0, 0);
      end
    end
    wait_quiet("good blocks");
    status_all = 1'b0;
    check_released("good blocks");
    foreach (order[i])
      if (!lane_dropped[order[i]] || (!blocks[order[i]].direction && !tracker_aborted[order[i]]))
        fail($sformatf("tag %0d: lane or tracker not released", order[i]));
    blocks.delete();
  endtask

  typedef enum int {BAD_LENGTH, BAD_SUM, BAD_BLOCK, BAD_COMMAND_BYTES, BAD_TOTAL, BAD_LONG,
                    BAD_COMMAND_ODD, BAD_COMMAND_HIGH} malformed_t;

  task automatic test_malformed();
    $display("test: malformed blocks");
    for (int kind = 0; kind <= int'(BAD_COMMAND_HIGH); kind++) begin
      block_t b;
      int unsigned words [$];
      logic [3:0] status;
      logic [5:0] command;
      b = random_block(300 + kind, kind % 2, 5, 20);
      status = ST_FORMAT;
      command = 0;
      case (malformed_t'(kind))
        BAD_SUM: b.command_descriptors[1]++;
        BAD_BLOCK: begin
          b.words_m1[b.command_descriptors[0] + 1] = 14;
          command = 1;
        end
        BAD_COMMAND_BYTES: begin
          b.command_bytes[3] += 4;
          b.total += 4;
          status = ST_COUNT_MISMATCH;
          command = 3;
        end
        BAD_TOTAL: begin
          b.total += 8;
          status = ST_COUNT_MISMATCH;
          command = 4;
        end
        // byte counts that no word count can match: not a word multiple, and 2^25 too many
        BAD_COMMAND_ODD: begin
          b.command_bytes[2] += 1;
          b.total += 1;
          status = ST_COUNT_MISMATCH;
          command = 2;
        end
        BAD_COMMAND_HIGH: begin
          b.command_bytes[1] += 32'h0200_0000;
          b.total += 32'h0200_0000;
          status = ST_COUNT_MISMATCH;
          command = 1;
        end
        default: ;
      endcase
      block_words(b, words);
      if (malformed_t'(kind) == BAD_LENGTH)
        void'(words.pop_back());
      if (malformed_t'(kind) == BAD_LONG)
        words.push_back(32'h1234_5678);
      expect_response(b.tag, status, command, b.total);
      expect_record(b.tag, status, command, 1'b1, b.direction, b.total);
      send_words(words, 1'b1);
      wait_quiet($sformatf("malformed %0d", kind));
      if (free_chunks.size() != pool_size || ctx_is_open[b.tag] || tracker_is_open[b.tag])
        fail($sformatf("malformed %0d: resources kept", kind));
    end
    check_released("malformed");
  endtask

  task automatic test_duplicate_and_bad_verdict();
    block_t b, again;
    int dropped_before, allocations_before, writes_before;
    $display("test: duplicate tag and bad verdict");
    b = random_block(500, 1'b0, 2, 3);
    send_block(b);
    repeat (4) @(posedge clk);
    check_list(b);
    dropped_before = dropped;
    allocations_before = free_chunks.size();
    writes_before = ctx_opens;
    lane_dropped[500] = 1'b0;
    again = random_block(500, 1'b0, 4, 9);
    send_block(again);
    repeat (10) @(posedge clk);
    if (dropped != dropped_before + 1 || free_chunks.size() != allocations_before || ctx_opens != writes_before)
      fail("duplicate open tag not dropped");
    if (lane_dropped[500] || tracker_aborted[500])
      fail("duplicate block dropped the open exchange's lane list or tracker entry");
    if (ctx_mem[500][0] != {14'd0, b.total[24:0], 4'd0, item_lane(500), 8'd2, 6'd1, generation[500], 1'b0, 1'b1})
      fail("duplicate block changed the open exchange");

    // a bad verdict undoes what was made ahead of it
    b = random_block(501, 1'b0, 8, 40);
    writes_before = free_chunks.size();
    send_block(b, 1'b0);
    if (free_chunks.size() != writes_before || ctx_is_open[501] || tracker_is_open[501]
        || (fills.exists(501) && fills[501].size() != 0))
      fail("bad verdict left a trace");
    send_block(b);
    repeat (4) @(posedge clk);
    check_list(b);

    // a block reusing a tag whose acknowledgement is still on its way is held
    acks_enabled = 1'b0;
    expect_response(500, ST_GOOD, 0, 0);
    tracker_event(500, 1'b0, 0, 0);
    while (expected_responses.exists(500)) @(posedge clk);
    dropped_before = dropped;
    abort_request(500);
    repeat (20) @(posedge clk);
    if (dropped != dropped_before + 1)
      fail("abort for a tag with a queued response not counted");
    again = random_block(500, 1'b1, 1, 2);
    fork
      send_block(again);
    join_none
    repeat (60) @(posedge clk);
    if (ctx_is_open[500] != 1'b1 || dropped != dropped_before + 1)
      fail("reused tag not held for its acknowledgement");
    acks_enabled = 1'b1;
    wait fork;
    repeat (4) @(posedge clk);
    check_list(again);
    if (dropped != dropped_before + 1)
      fail("reused tag dropped");
    expect_response(500, ST_GOOD, 0, 0, 1'b1, 12'h321);
    read_done(500, 12'h321);
    expect_response(501, ST_GOOD, 0, 0);
    tracker_event(501, 1'b0, 0, 0);
    wait_quiet("duplicate");
    check_released("duplicate");
  endtask

  // The block is sent again as soon as its verdict is taken, as the link does
  // with a repeated block, and the first exchange must still end GOOD.
  task automatic test_duplicate_behind_block();
    block_t b;
    int dropped_before;
    $display("test: duplicate right behind its block");
    for (int i = 0; i < 4; i++) begin
      b = random_block(505 + i, 1'b0, 1, i == 3 ? 20 : 1);
      lane_room = i == 2 ? 4'h0 : 4'hF;
      dropped_before = dropped;
      lane_dropped[b.tag] = 1'b0;
      send_block(b);
      send_block(b);
      repeat (10) @(posedge clk);
      check_list(b);
      if (dropped != dropped_before + 1)
        fail($sformatf("tag %0d: duplicate behind its block not dropped", b.tag));
      if (lane_dropped[b.tag] || tracker_aborted[b.tag] || !tracker_is_open[b.tag])
        fail($sformatf("tag %0d: duplicate behind its block dropped the open exchange's lane list or tracker entry",
                       b.tag));
      expect_response(b.tag, ST_GOOD, 0, 0);
      tracker_event(b.tag, 1'b0, 0, 0);
    end
    lane_room = 4'hF;
    wait_quiet("duplicate behind its block");
    check_released("duplicate behind its block");
  endtask

  function automatic logic [1:0] item_lane(input int ctx);
    return ctx_mem[ctx][0][20:19];
  endfunction

  task automatic test_pool_exhaustion();
    block_t b, single;
    $display("test: pool exhaustion");
    reset_pool(3);
    b = random_block(600, 1'b0, 10, 64);
    expect_response(600, ST_RESOURCE, 0, b.total);
    expect_record(600, ST_RESOURCE, 0, 1'b1, 1'b0, b.total);
    send_block(b);
    wait_quiet("pool exhaustion");
    if (free_chunks.size() != 3 || ctx_is_open[600])
      fail("pool exhaustion: chunks not rolled back");
    single = random_block(601, 1'b0, 2, 30);
    send_block(single);
    repeat (4) @(posedge clk);
    check_list(single);
    b = random_block(602, 1'b1, 1, 40);
    expect_response(602, ST_RESOURCE, 0, b.total);
    expect_record(602, ST_RESOURCE, 0, 1'b1, 1'b1, b.total);
    send_block(b);
    wait_quiet("pool exhaustion, second");
    expect_response(601, ST_GOOD, 0, 0);
    tracker_event(601, 1'b0, 0, 0);
    wait_quiet("pool exhaustion, close");
    check_released("pool exhaustion");
    reset_pool(POOL);
  endtask

  task automatic test_failures();
    block_t w, r, e, f, g;
    int dropped_before;
    $display("test: aborts and failures");
    w = random_block(700, 1'b0, 4, 12);
    r = random_block(701, 1'b1, 4, 12);
    e = random_block(702, 1'b0, 3, 5);
    f = random_block(703, 1'b1, 3, 5);
    g = random_block(704, 1'b0, 2, 2);
    send_block(w);
    repeat (4) @(posedge clk);
    check_list(w);
    send_block(r);
    repeat (4) @(posedge clk);
    check_list(r);
    send_block(e);
    repeat (4) @(posedge clk);
    check_list(e);
    send_block(f);
    repeat (4) @(posedge clk);
    check_list(f);
    send_block(g);
    repeat (4) @(posedge clk);
    check_list(g);

    // abort of a write: residual from the covered bytes
    ctx_mem[700][1] = {32'd0, 32'd1024};
    expect_response(700, ST_ABORTED, 0, w.total - 1024);
    expect_record(700, ST_ABORTED, 0, 1'b1, 1'b0, w.total - 1024);
    abort_request(700);
    repeat (30) @(posedge clk);
    if (!tracker_aborted[700])
      fail("abort did not reach the tracker");
    tracker_event(700, 1'b0, 0, 0);

    // abort of a read: stop, sequence number and bytes sent from the read stream, item 1 unused
    ctx_mem[701][1] = {32'd0, 32'd1000};
    read_sent[701] = 512;
    expect_response(701, ST_ABORTED, 0, r.total - 2048, 1'b1, stop_seq(701));
    expect_record(701, ST_ABORTED, 0, 1'b1, 1'b1, r.total - 2048);
    abort_request(701);
    repeat (20) @(posedge clk);
    read_done(701, 12'h123);

    // descriptor ECC from the stream, then a tracker failure that comes too late
    expect_response(702, ST_DESCRIPTOR_ECC, 2, e.total);
    expect_record(702, ST_DESCRIPTOR_ECC, 2, 1'b1, 1'b0, e.total);
    stream_fail(702, ST_DESCRIPTOR_ECC, 2);
    tracker_event(702, 1'b1, ST_BLOCK_CRC, 1);

    // read failure with its sequence number and bytes sent
    ctx_mem[703][1] = {32'd0, 32'd4};
    expect_response(703, ST_BLOCK_CRC, 1, f.total - 68, 1'b1, 12'h456);
    expect_record(703, ST_BLOCK_CRC, 1, 1'b1, 1'b1, f.total - 68);
    read_fail(703, ST_BLOCK_CRC, 1, 12'h456, 17);

    // tracker gap with command index
    ctx_mem[704][1] = {32'd0, 32'd68};
    expect_response(704, ST_GAP, 1, g.total - 68);
    expect_record(704, ST_GAP, 1, 1'b1, 1'b0, g.total - 68);
    tracker_event(704, 1'b1, ST_GAP, 1);

    wait_quiet("failures");
    dropped_before = dropped;
    abort_request(700);
    abort_request(1999);
    repeat (20) @(posedge clk);
    if (dropped != dropped_before + 2)
      fail("aborts for closed tags not counted");
    check_released("failures");
  endtask

  // A tracker event of a write that has already ended waits in the unit while
  // the end engine is held up by a read's stop. Meanwhile the write's response
  // is acknowledged, the exchange is closed and its tag opened again. The old
  // event must not end the new exchange.
  task automatic test_late_tracker_event();
    block_t w, r, again;
    longint deadline;
    int aborts_before;
    $display("test: tracker event of an ended write, held while its tag is closed and opened again");
    w = random_block(720, 1'b0, 1, 1);
    r = random_block(721, 1'b1, 1, 1);
    send_block(w);
    repeat (4) @(posedge clk);
    check_list(w);
    send_block(r);
    repeat (4) @(posedge clk);
    check_list(r);

    ctx_mem[720][1] = '0;
    expect_response(720, ST_ABORTED, 0, w.total);
    expect_record(720, ST_ABORTED, 0, 1'b1, 1'b0, w.total);
    abort_request(720);
    repeat (30) @(posedge clk);

    ctx_mem[721][1] = '0;
    expect_response(721, ST_ABORTED, 0, r.total, 1'b1, stop_seq(721));
    expect_record(721, ST_ABORTED, 0, 1'b1, 1'b1, r.total);
    stop_delay = 1500;
    aborts_before = tracker_aborts;
    abort_request(721);
    repeat (10) @(posedge clk);
    tracker_event(720, 1'b0, 0, 0);

    // the close sends its own tracker abort, then the tag opens again
    deadline = cycle + 1000;
    while (tracker_aborts == aborts_before && cycle < deadline) @(posedge clk);
    if (tracker_aborts == aborts_before)
      fail("late tracker event: the write was not closed while the read's stop was held");
    again = random_block(720, 1'b0, 1, 1);
    send_block(again);
    repeat (4) @(posedge clk);
    check_list(again);
    if (stops.size() == 0)
      fail("late tracker event: the stop answer came before the tag was opened again");
    wait_quiet("late tracker event, first exchanges");
    expect_response(720, ST_GOOD, 0, 0);
    tracker_event(720, 1'b0, 0, 0);
    wait_quiet("late tracker event");
    check_released("late tracker event");
  endtask

  task automatic test_close_fence();
    block_t w, r, again;
    longint deadline;
    int drops_before;
    $display("test: a close waits for a frame of its tag in the write stream, and its late failure is ignored");
    w = random_block(740, 1'b0, 1, 1);
    r = random_block(741, 1'b1, 1, 1);
    send_block(w);
    repeat (4) @(posedge clk);
    check_list(w);
    send_block(r);
    repeat (4) @(posedge clk);
    check_list(r);

    // the write ends good while a later frame of it is still in the stream
    carried_tag = 740;
    drops_before = lane_drops;
    expect_response(740, ST_GOOD, 0, 0);
    tracker_event(740, 1'b0, 0, 0);
    deadline = cycle + 2000;
    while (ctx_is_open[740] && cycle < deadline) @(posedge clk);
    if (ctx_is_open[740])
      fail("close fence: the context of tag 740 was not closed");

    // the frame fails late while the end engine waits for a read's stop answer
    ctx_mem[741][1] = '0;
    expect_response(741, ST_ABORTED, 0, r.total, 1'b1, stop_seq(741));
    expect_record(741, ST_ABORTED, 0, 1'b1, 1'b1, r.total);
    stop_delay = 1500;
    abort_request(741);
    repeat (10) @(posedge clk);
    stream_fail(740, ST_OVERLAP, 0);
    repeat (300) @(posedge clk);
    if (lane_drops != drops_before)
      fail("close fence: a lane drop while the frame was in the stream");

    // the frame leaves, the close ends and the tag opens again
    carried_tag = -1;
    deadline = cycle + 1000;
    while (lane_drops == drops_before && cycle < deadline) @(posedge clk);
    again = random_block(740, 1'b0, 1, 1);
    send_block(again);
    repeat (4) @(posedge clk);
    check_list(again);
    if (stops.size() == 0)
      fail("close fence: the stop answer came before the tag was opened again");
    wait_quiet("close fence, first exchanges");
    expect_response(740, ST_GOOD, 0, 0);
    tracker_event(740, 1'b0, 0, 0);
    wait_quiet("close fence");
    check_released("close fence");
  endtask

  // laps on which the expiry of tag 804 was due but the write port or the output register was busy
  int blocked_laps;

  always @(posedge clk)
    if (dut.timer.act_valid && dut.timer.act_tag == 11'd804 && dut.timer.act_expire && dut.timer.act_free
        && !dut.timer.sweep_write)
      blocked_laps++;

  task automatic test_timeout();
    block_t b [5];
    longint opened_at, seen_at;
    $display("test: timeout under traffic");
    exch_timeout_us = 20'd16;
    repeat (50 * CLOCK_MHZ) @(posedge clk);
    for (int i = 0; i < 5; i++) begin
      b[i] = random_block(800 + i, 1'b0, 1, 2);
      send_block(b[i]);
      repeat (4) @(posedge clk);
      check_list(b[i]);
    end
    opened_at = cycle;
    blocked_laps = 0;
    activity_tags = '{800, 801, 802, 803, 1500, 1501};
    activity_on = 1'b1;
    expect_response(804, ST_GAP, 0, b[4].total);
    expect_record(804, ST_GAP, 0, 1'b1, 1'b0, b[4].total);
    while (expected_responses.exists(804) && cycle - opened_at < 20 * CLOCK_MHZ * 16)
      @(posedge clk);
    seen_at = response_cycle.exists(804) ? response_cycle[804] : cycle;
    $display("  timeout of 16 us seen after %0d cycles (%.1f us), the act blocked on %0d laps",
             seen_at - opened_at, real'(seen_at - opened_at) / CLOCK_MHZ, blocked_laps);
    // each blocked act adds one lap of 2,048 cycles
    if (seen_at - opened_at < 16 * CLOCK_MHZ || seen_at - opened_at > 50 * CLOCK_MHZ + 2048 * blocked_laps)
      fail("timeout outside 16 to 50 us and a lap for each blocked act");
    repeat (100 * CLOCK_MHZ) @(posedge clk);
    activity_on = 1'b0;
    if (responses_seen == 0)
      fail("no responses");

    // the same at a coarser tick, with the active exchanges left to expire
    exch_timeout_us = 20'd300;
    opened_at = cycle;
    for (int i = 0; i < 4; i++) begin
      expect_response(800 + i, ST_GAP, 0, b[i].total);
      expect_record(800 + i, ST_GAP, 0, 1'b1, 1'b0, b[i].total);
    end
    while (expected_responses.size() != 0 && cycle - opened_at < 2000 * CLOCK_MHZ)
      @(posedge clk);
    $display("  timeout of 300 us after a scale change seen after %.1f us", real'(cycle - opened_at) / CLOCK_MHZ);
    // old stamps are read in new ticks, so the expiry can come up to 256 ticks (1,024 us) late, once
    if (cycle - opened_at < 300 * CLOCK_MHZ || cycle - opened_at > (324 + 1024 + 23) * CLOCK_MHZ)
      fail("second timeout outside 300 to 1,371 us");
    wait_quiet("timeout");
    exch_timeout_us = 20'd1000;
    check_released("timeout");
  endtask

  // A tag is opened again while its last exchange's timer entry is still armed:
  // by a read that stays open past the timeout, by a write while the old entry's
  // expiry is held for the end engine, and by a write while an abort request
  // for the closed tag is held. Each new exchange must end only on its own event.
  task automatic wait_closed(input int tag, input string name);
    longint deadline;
    deadline = cycle + 5000;
    while (ctx_is_open[tag] && cycle < deadline) @(posedge clk);
    if (ctx_is_open[tag])
      fail($sformatf("%s: tag %0d was not closed", name, tag));
  endtask

  task automatic test_timer_reuse();
    block_t w, r, again, hold;
    longint deadline;
    int dropped_before;
    $display("test: a tag opened again after a write, with the write's timer entry armed");
    exch_timeout_us = 20'd16;
    repeat (50 * CLOCK_MHZ) @(posedge clk);

    // a read after a write on one tag, open well past the timeout
    w = random_block(820, 1'b0, 1, 1);
    send_block(w);
    repeat (4) @(posedge clk);
    check_list(w);
    expect_response(820, ST_GOOD, 0, 0);
    tracker_event(820, 1'b0, 0, 0);
    wait_quiet("timer reuse, write");
    wait_closed(820, "timer reuse");
    r = random_block(820, 1'b1, 1, 1);
    send_block(r);
    repeat (4) @(posedge clk);
    check_list(r);
    repeat (60 * CLOCK_MHZ) @(posedge clk);
    expect_response(820, ST_GOOD, 0, 0, 1'b1, 12'h055);
    read_done(820, 12'h055);
    wait_quiet("timer reuse, read");

    // the old entry expires while a read's stop holds the end engine
    w = random_block(821, 1'b0, 1, 1);
    send_block(w);
    repeat (4) @(posedge clk);
    check_list(w);
    expect_response(821, ST_GOOD, 0, 0);
    tracker_event(821, 1'b0, 0, 0);
    wait_quiet("timer reuse, second write");
    wait_closed(821, "timer reuse");
    hold = random_block(822, 1'b1, 1, 1);
    send_block(hold);
    repeat (4) @(posedge clk);
    check_list(hold);
    ctx_mem[822][1] = '0;
    expect_response(822, ST_ABORTED, 0, hold.total, 1'b1, stop_seq(822));
    expect_record(822, ST_ABORTED, 0, 1'b1, 1'b1, hold.total);
    stop_delay = 70 * CLOCK_MHZ;
    abort_request(822);
    deadline = cycle + 60 * CLOCK_MHZ;
    while (!(dut.expired_valid && dut.expired_tag == 11'd821) && cycle < deadline) @(posedge clk);
    if (!(dut.expired_valid && dut.expired_tag == 11'd821))
      fail("timer reuse: the old entry of tag 821 did not expire while the end engine was held");
    again = random_block(821, 1'b0, 1, 1);
    send_block(again);
    repeat (4) @(posedge clk);
    check_list(again);
    while (stops.size() != 0 || dut.end_state != 0) @(posedge clk);
    repeat (200) @(posedge clk);
    expect_response(821, ST_GOOD, 0, 0);
    tracker_event(821, 1'b0, 0, 0);
    wait_quiet("timer reuse, held expiry");

    // an abort for the closed tag is held while the end engine waits for a stop
    hold = random_block(824, 1'b1, 1, 1);
    send_block(hold);
    repeat (4) @(posedge clk);
    check_list(hold);
    ctx_mem[824][1] = '0;
    expect_response(824, ST_ABORTED, 0, hold.total, 1'b1, stop_seq(824));
    expect_record(824, ST_ABORTED, 0, 1'b1, 1'b1, hold.total);
    stop_delay = 20 * CLOCK_MHZ;
    abort_request(824);
    repeat (20) @(posedge clk);
    dropped_before = dropped;
    abort_request(823);
    again = random_block(823, 1'b0, 1, 1);
    send_block(again);
    repeat (4) @(posedge clk);
    check_list(again);
    while (stops.size() != 0 || dut.end_state != 0) @(posedge clk);
    repeat (200) @(posedge clk);
    if (dropped != dropped_before + 1)
      fail("timer reuse: the abort held before the open was not dropped");
    expect_response(823, ST_GOOD, 0, 0);
    tracker_event(823, 1'b0, 0, 0);
    wait_quiet("timer reuse, held abort");
    exch_timeout_us = 20'd1000;
    check_released("timer reuse");
  endtask

  task automatic test_reset_unacknowledged();
    block_t x, y, z, again;
    longint busy;
    $display("test: port reset with unacknowledged responses");
    x = random_block(900, 1'b0, 5, 9);
    y = random_block(901, 1'b0, 2, 2);
    z = random_block(902, 1'b1, 1, 3);
    send_block(x);
    repeat (4) @(posedge clk);
    check_list(x);
    send_block(y);
    repeat (4) @(posedge clk);
    check_list(y);
    send_block(z);
    repeat (4) @(posedge clk);
    check_list(z);
    acks_enabled = 1'b0;
    ctx_mem[900][1] = {32'd0, 32'd136};
    expect_response(900, ST_BLOCK_CRC, 2, x.total - 136);
    tracker_event(900, 1'b1, ST_BLOCK_CRC, 2);
    expect_response(902, ST_GOOD, 0, 0, 1'b1, 12'h77);
    read_done(902, 12'h77);
    wait_quiet("before reset");
    expect_record(900, ST_BLOCK_CRC, 2, 1'b0, 1'b0, x.total - 136);
    expect_record(902, ST_GOOD, 0, 1'b0, 1'b1, 0);
    expect_record(901, ST_LINK_LOST, 0, 1'b0, 1'b0, 32'hFFFF_FFFF);
    unacked.delete();
    port_reset(busy);
    acks_enabled = 1'b1;
    $display("  scan of 3 exchanges took %0d cycles", busy);
    wait_quiet("reset with unacknowledged responses");
    wait_released("reset with unacknowledged responses");

    // a block in the first cycle after the reset
    again = random_block(900, 1'b0, 1, 1);
    send_block(again);
    repeat (4) @(posedge clk);
    check_list(again);
    expect_response(900, ST_GOOD, 0, 0);
    tracker_event(900, 1'b0, 0, 0);
    wait_quiet("after reset");
    check_released("after reset");
  endtask

  // 99 us from port_rst, the watchdog taking the first of the 100 us
  localparam longint RECORD_BUDGET = 99 * CLOCK_MHZ;

  task automatic test_reset_full(input int interval, input bit budget_checked, input int release_stalls);
    longint busy, start, last_record, held_sent, held_taken, released;
    int lanes [4];
    int pool_before, late_drops;
    block_t held;
    $display("test: port reset with 2,048 open exchanges, a status record accepted every %0d cycles", interval);
    stall_percent = 0;
    exch_timeout_us = 20'hFFFFF;
    open_busy_cycles = 0;
    pool_before = free_chunks.size();
    for (int tag = 0; tag < 2048; tag++) begin
      block_t b;
      b = random_block(tag, tag % 5 == 0, 1, 1);
      send_block(b);
    end
    repeat (20) @(posedge clk);
    $display("  open engine busy %.1f cycles per one-block exchange", real'(open_busy_cycles) / 2048.0);
    for (int tag = 0; tag < 2048; tag++) begin
      if (!ctx_is_open[tag])
        fail($sformatf("tag %0d not open", tag));
      generation[tag] = generation[tag] + 3'd1;
      lanes[ctx_mem[tag][0][20:19]]++;
      expect_record(tag, ST_LINK_LOST, 0, 1'b0, tag % 5 == 0, 32'hFFFF_FFFF);
      lane_dropped[tag] = 1'b0;
      tracker_aborted[tag] = 1'b0;
    end
    fills.delete();
    if (lanes[0] != 512 || lanes[1] != 512 || lanes[2] != 512 || lanes[3] != 512)
      fail($sformatf("lanes not balanced: %0d %0d %0d %0d", lanes[0], lanes[1], lanes[2], lanes[3]));

    // records, then scan_busy
    status_interval = interval;
    start = cycle;
    port_reset(busy);
    last_record = last_record_cycle - start;
    $display("  last status record %0d cycles after the reset (%.1f us at 90 MHz), scan_busy for %0d cycles (%.1f us)",
             last_record, real'(last_record) / CLOCK_MHZ, busy, real'(busy) / CLOCK_MHZ);
    if (expected_records.size() != 0)
      fail($sformatf("%0d status records missing when scan_busy fell", expected_records.size()));
    if (budget_checked && last_record > RECORD_BUDGET)
      fail($sformatf("last status record after %0d cycles, budget %0d", last_record, RECORD_BUDGET));
    if (busy > last_record + 4)
      fail($sformatf("scan_busy fell %0d cycles after the last status record", busy - last_record));
    status_interval = 1;
    stall_percent = release_stalls;

    // a block for the last tag, still waiting for its release, right after the reset
    held = random_block(2047, 1'b0, 2, 20);
    held_sent = cycle;
    send_block(held);
    held_taken = cycle;
    if (!(ctx_close_cycle[2047] > held_sent && ctx_close_cycle[2047] < held_taken))
      fail($sformatf("block for tag 2047 sent at %0d, taken at %0d, its old context closed at %0d",
                     held_sent, held_taken, ctx_close_cycle[2047]));
    $display("  block for tag 2047 held %0d cycles, taken %0d cycles after the port reset ended",
             held_taken - held_sent, held_taken - port_rst_fall);
    repeat (4) @(posedge clk);
    check_list(held);
    expect_response(2047, ST_GOOD, 0, 0);
    tracker_event(2047, 1'b0, 0, 0);
    wait_quiet("block held by the release");

    // every context and chunk back
    wait_released("reset with 2,048 exchanges");
    released = cycle - port_rst_fall;
    if (free_chunks.size() != pool_before)
      fail($sformatf("pool holds %0d chunks after the release, %0d before the opens", free_chunks.size(), pool_before));
    late_drops = 0;
    for (int tag = 0; tag < 2048; tag++)
      if (ctx_close_cycle[tag] > port_rst_fall) begin
        late_drops++;
        if (!lane_dropped[tag] || (tag % 5 != 0 && !tracker_aborted[tag]))
          fail($sformatf("tag %0d released after the reset without its lane drop or tracker abort", tag));
      end
    $display("  all contexts and chunks released %0d cycles (%.1f us, %.1f a close) after the port reset ended, %0d with lane drops, %0d %% stalls",
             released, real'(released) / CLOCK_MHZ, real'(released) / 2048.0, late_drops, release_stalls);
    stall_percent = 25;
    exch_timeout_us = 20'd1000;
    foreach (read_starts[i])
      read_starts.delete(i);
  endtask


  // RATE
  // Beats go one a cycle and the verdict follows the last beat by two cycles.
  // A write's next block comes 12 cycles after its verdict is taken, the time
  // the port streams need to pass the data frame of 10 beats behind it.
  longint first_beat_cycle;

  task automatic send_fast(input block_t b, input int gap);
    int unsigned words [$];
    int beats;
    block_words(b, words);
    beats = (words.size() + 1) / 2;
    repeat (gap - 1) @(negedge clk);
    for (int i = 0; i < beats; i++) begin
      cmd_rx_valid = 1'b1;
      cmd_rx_sof   = i == 0;
      cmd_rx_eof   = i == beats - 1;
      cmd_rx_words = (2 * i + 1 < words.size()) ? 2'd2 : 2'd1;
      cmd_rx_data  = {(2 * i + 1 < words.size()) ? words[2 * i + 1] : 32'd0, words[2 * i]};
      #1;
      while (!cmd_rx_ready) begin
        @(negedge clk);
        #1;
      end
      @(posedge clk);
      if (i == 0)
        first_beat_cycle = cycle;
      @(negedge clk);
    end
    cmd_rx_valid = 1'b0;
    @(negedge clk);
    cmd_verdict_valid = 1'b1;
    cmd_verdict_good  = 1'b1;
    #1;
    while (!cmd_verdict_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    verdict_cycle = cycle;
    verdict_list_writes = list_writes;
    @(negedge clk);
    cmd_verdict_valid = 1'b0;
  endtask

  task automatic test_rate(input bit direction, input int gap, input int stalls, input real limit);
    longint first, latency;
    real period;
    block_t b [200];
    $display("test: rate of one-block %s exchanges, %0d %% stalls", direction ? "read" : "write", stalls);
    stall_percent = stalls;
    latency = 0;
    for (int i = 0; i < 200; i++) begin
      b[i] = random_block(1200 + i, direction, 1, 1);
      b[i].words_m1[0] = 15;
      b[i].command_bytes[0] = 68;
      b[i].total = 68;
      send_fast(b[i], i == 0 ? 1 : gap);
      if (i == 0)
        first = verdict_cycle;
      latency += verdict_cycle - first_beat_cycle;
      check_list(b[i]);
    end
    period = real'(verdict_cycle - first) / 199.0;
    $display("  %.1f cycles per exchange, %.1f cycles from first beat to verdict", period, real'(latency) / 200.0);
    if (limit > 0.0 && period > limit)
      fail($sformatf("one-block %s rate %.1f cycles, limit %.1f", direction ? "read" : "write", period, limit));
    stall_percent = 25;
    for (int i = 0; i < 200; i++)
      if (direction) begin
        expect_response(b[i].tag, ST_GOOD, 0, 0, 1'b1, 12'(i));
        read_done(b[i].tag, 12'(i));
      end else begin
        expect_response(b[i].tag, ST_GOOD, 0, 0);
        tracker_event(b[i].tag, 1'b0, 0, 0);
      end
    wait_quiet("rate");
    wait_released("rate");
  endtask


  // HAZARDS OF THE OPEN AHEAD OF THE VERDICT
  bit sender_busy;

  task automatic send_background(input block_t b);
    sender_busy = 1'b1;
    fork
      begin
        send_block(b);
        sender_busy = 1'b0;
      end
    join_none
  endtask

  task automatic wait_sender();
    while (sender_busy) @(posedge clk);
  endtask

  task automatic test_hazards();
    block_t a, b, c;
    int dropped_before;
    int wait_cycles [6];
    longint reset_busy;
    $display("test: hazards of the open ahead of the verdict");
    wait_cycles = '{2, 5, 9, 14, 40, 150};

    // the verdict waits for the context write to leave the unit
    a = random_block(520, 1'b0, 1, 1);
    ctx_hold_off = 20;
    send_block(a);
    check_list(a);

    // a reused tag waits for each close request of its old exchange, held off in turn
    for (int j = 0; j < 3; j++) begin
      acks_enabled = 1'b0;
      expect_response(520, ST_GOOD, 0, 0);
      tracker_event(520, 1'b0, 0, 0);
      while (expected_responses.exists(520)) @(posedge clk);
      b = random_block(520, 1'b0, 1, 3);
      close_hold_off = j == 0 ? 40 : 0;
      drop_hold_off  = j == 1 ? 40 : 0;
      abort_hold_off = j == 2 ? 40 : 0;
      send_background(b);
      repeat (20) @(posedge clk);
      acks_enabled = 1'b1;
      wait_sender();
      check_list(b);
    end
    expect_response(520, ST_GOOD, 0, 0);
    tracker_event(520, 1'b0, 0, 0);
    wait_quiet("reuse behind a slow close");

    // a batch of acknowledgements closed one by one, the reused tag last
    acks_enabled = 1'b0;
    for (int i = 0; i < 24; i++) begin
      a = random_block(530 + i, 1'b1, 1, 1);
      send_block(a);
      check_list(a);
      expect_response(530 + i, ST_GOOD, 0, 0, 1'b1, 12'(i));
      read_done(530 + i, 12'(i));
    end
    while (expected_responses.size() != 0) @(posedge clk);
    dropped_before = dropped;
    b = random_block(553, 1'b0, 1, 1);
    send_background(b);
    repeat (10) @(posedge clk);
    foreach (unacked[i])
      unacked[i] = cycle;
    acks_enabled = 1'b1;
    wait_sender();
    repeat (4) @(posedge clk);
    if (dropped != dropped_before)
      fail("reused tag dropped behind a batch of acknowledgements");
    else
      check_list(b);
    expect_response(553, ST_GOOD, 0, 0);
    tracker_event(553, 1'b0, 0, 0);
    wait_quiet("acknowledgement batch");

    // a block that will not open holds at most one chunk
    reset_pool(2);
    a = random_block(560, 1'b0, 3, 40);
    chunks_held_most = 0;
    send_block(a, 1'b0);
    if (chunks_held_most > 1)
      fail($sformatf("%0d chunks taken ahead of the verdict", chunks_held_most));
    expect_response(560, ST_RESOURCE, 0, a.total);
    expect_record(560, ST_RESOURCE, 0, 1'b1, 1'b0, a.total);
    send_block(a);
    wait_quiet("pool of 2");
    check_released("pool of 2");

    // the parser's checks go ahead of an empty pool
    reset_pool(0);
    a = random_block(561, 1'b1, 5, 20);
    a.command_bytes[3] += 4;
    a.total += 4;
    expect_response(561, ST_COUNT_MISMATCH, 3, a.total);
    expect_record(561, ST_COUNT_MISMATCH, 3, 1'b1, 1'b1, a.total);
    send_block(a);
    wait_quiet("empty pool and a count mismatch");
    reset_pool(POOL);

    // an abort for the tag while it opens is not for this exchange
    a = random_block(562, 1'b0, 1, 1);
    ctx_hold_off = 40;
    dropped_before = dropped;
    send_background(a);
    repeat (8) @(posedge clk);
    abort_request(562);
    wait_sender();
    check_list(a);
    if (dropped != dropped_before + 1)
      fail("abort during the open not counted as dropped");
    expect_response(562, ST_GOOD, 0, 0);
    tracker_event(562, 1'b0, 0, 0);
    wait_quiet("abort during the open");
    check_released("hazards");

    // a port reset at each point of an open
    // The record can still be written in the cycles before the unit's copy of
    // the reset rises, so the expectation is set from the record write itself.
    for (int k = 0; k < 6; k++) begin
      c = random_block(570 + k, k % 2, 8, 60);
      ctx_hold_off = (k == 3) ? 30 : 0;
      record_watch_tag = 11'(570 + k);
      record_watched = 1'b0;
      send_background(c);
      repeat (wait_cycles[k]) @(posedge clk);
      fork
        port_reset(reset_busy);
        begin
          wait (dut.port_reset === 1'b1);
          repeat (3) @(negedge clk);
          if (record_watched) begin
            generation[570 + k] = generation[570 + k] + 3'd1;
            expect_record(570 + k, ST_LINK_LOST, 0, 1'b0, k % 2, 32'hFFFF_FFFF);
          end
        end
      join
      wait_sender();
      wait_quiet($sformatf("port reset %0d cycles into an open", wait_cycles[k]));
      wait_released($sformatf("port reset %0d cycles into an open", wait_cycles[k]));
      fills.delete();
      foreach (read_starts[i])
        read_starts.delete(i);
    end
  endtask

  // a second reset while the first one's release is still running
  task automatic test_reset_during_release();
    longint busy;
    block_t fresh;
    int left;
    $display("test: port reset during the release of an earlier one");
    stall_percent = 0;
    for (int tag = 0; tag < 200; tag++) begin
      block_t b;
      b = random_block(tag, tag % 3 == 0, 1, 1 + tag % 40);
      send_block(b);
      generation[tag] = generation[tag] + 3'd1;
      expect_record(tag, ST_LINK_LOST, 0, 1'b0, tag % 3 == 0, 32'hFFFF_FFFF);
    end
    repeat (20) @(posedge clk);
    fills.delete();
    port_reset(busy);
    stall_percent = 25;
    fresh = random_block(1999, 1'b0, 1, 3);
    send_block(fresh);
    repeat (4) @(posedge clk);
    check_list(fresh);
    left = 0;
    for (int tag = 0; tag < 200; tag++)
      left += int'(ctx_is_open[tag]);
    $display("  %0d of 200 exchanges not yet released at the second reset", left);
    if (left == 0)
      fail("test bug: the release finished before the second reset");
    expect_record(1999, ST_LINK_LOST, 0, 1'b0, 1'b0, 32'hFFFF_FFFF);
    port_reset(busy);
    wait_quiet("second reset");
    wait_released("second reset");
    foreach (read_starts[i])
      read_starts.delete(i);
  endtask

  // a reused tag whose acknowledgement travels in H1 of the block's own frame
  // The lane holds off the list of a write that ends at once, so its close
  // finds the list's beats still queued in the unit, and the tag is opened again.
  task automatic test_fill_queue_close();
    block_t b;
    $display("test: a close waits for the lane beats queued for its context");
    stall_percent = 0;
    for (int round = 0; round < 2; round++) begin
      b = random_block(1600, 1'b0, 1, 3);
      fill_hold_off = round == 0 ? 150 : 0;
      send_block(b);
      expect_response(1600, ST_DESCRIPTOR_ECC, 0, b.total);
      expect_record(1600, ST_DESCRIPTOR_ECC, 0, 1'b1, 1'b0, b.total);
      stream_fail(1600, ST_DESCRIPTOR_ECC, 0);
      wait_quiet("fill queue close");
    end
    check_released("fill queue close");
    stall_percent = 25;
  endtask

  task automatic test_reuse_own_frame();
    block_t a, b;
    int dropped_before;
    $display("test: a reused tag acknowledged in its own block's frame");
    // The link trusts H1 only at the frame's end, and passes the acknowledgement
    // on a few cycles after the block's verdict. A 64-descriptor block takes
    // about 100 core cycles at the link's rate, so a longer block sent at the
    // unit's rate stands in for it.
    acks_enabled = 1'b0;
    a = random_block(554, 1'b1, 1, 1);
    send_block(a);
    check_list(a);
    expect_response(554, ST_GOOD, 0, 0, 1'b1, 12'd24);
    read_done(554, 12'd24);
    while (expected_responses.size() != 0) @(posedge clk);
    dropped_before = dropped;
    b = random_block(554, 1'b1, 4, 128);
    send_background(b);
    wait (cmd_verdict_valid === 1'b1);
    repeat (4) @(posedge clk);
    foreach (unacked[i])
      unacked[i] = cycle;
    acks_enabled = 1'b1;
    wait_sender();
    repeat (4) @(posedge clk);
    if (dropped != dropped_before)
      fail("reused tag dropped before the acknowledgement in its own frame");
    else begin
      check_list(b);
      expect_response(554, ST_GOOD, 0, 0, 1'b1, 12'd25);
      read_done(554, 12'd25);
    end
    wait_quiet("acknowledgement in the reusing block's frame");
  endtask

  // A port reset that reaches the end engine after it has marked an exchange
  // ended and before the response is queued: a good write's end as it is
  // marked, then a read failure while its context is read. Each exchange is
  // reported LINK_LOST and must be counted and logged once, as LINK_LOST.
  task automatic expect_cut_end(input block_t b, input string stop_state, input string name);
    longint busy;
    int failed_before, logged_before;
    failed_before = failed;
    logged_before = logged;
    log_entries.delete();
    expect_record(b.tag, ST_LINK_LOST, 0, 1'b0, b.direction, 32'hFFFF_FFFF);
    while (dut.end_state.name() != stop_state)
      @(negedge clk);
    port_reset(busy, 1'b1);
    wait_quiet(name);
    wait_released(name);
    if (failed - failed_before != 1 || logged - logged_before != 1)
      fail($sformatf("%s: %0d failures counted and %0d logged, expected one each", name,
                     failed - failed_before, logged - logged_before));
    if (!log_entries.exists(b.tag) || log_entries[b.tag] != 1 || log_last_status[b.tag] != ST_LINK_LOST)
      fail($sformatf("%s: tag %0d not logged once as LINK_LOST", name, b.tag));
  endtask

  task automatic test_reset_during_end();
    block_t w, r;
    $display("test: port reset while the end engine holds an exchange it has marked ended");
    stall_percent = 0;
    w = random_block(1500, 1'b0, 1, 2);
    send_block(w);
    repeat (4) @(posedge clk);
    check_list(w);
    fork
      tracker_event(1500, 1'b0, 0, 0);
    join_none
    // raised in E_CHECK, port_reset is seen in E_MARK
    expect_cut_end(w, "E_CHECK", "good end cut as it is marked");

    r = random_block(1501, 1'b1, 2, 3);
    send_block(r);
    repeat (4) @(posedge clk);
    check_list(r);
    fork
      read_fail(1501, ST_BLOCK_CRC, 1, 12'h321);
    join_none
    expect_cut_end(r, "E_MARK", "read failure cut at its context read");
    stall_percent = 25;
  endtask

  initial begin
    int failed_expected;
    plant = $test$plusargs("plant");
    reset_pool(POOL);
    for (int i = 0; i < 2048; i++)
      generation[i] = '0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    #1;
    if (!scan_busy)
      fail("scan_busy low during initialization");
    while (scan_busy) @(negedge clk);

    test_rate(1'b0, 13, 0, 23.0);
    test_rate(1'b1, 1, 0, 20.0);
    test_rate(1'b0, 13, 25, 0.0);
    test_rate(1'b1, 1, 25, 0.0);
    test_good_blocks();
    test_malformed();
    test_duplicate_and_bad_verdict();
    test_duplicate_behind_block();
    test_pool_exhaustion();
    test_hazards();
    test_failures();
    test_late_tracker_event();
    test_close_fence();
    test_timeout();
    test_timer_reuse();
    test_reset_unacknowledged();
    test_reset_full(1, 1'b1, 25);
    test_reset_full(2, 1'b1, 0);
    test_reset_full(11, 1'b0, 25);
    test_reset_during_release();
    test_reset_during_end();
    test_reuse_own_frame();
    test_fill_queue_close();

    $display("opened %0d, failed %0d, dropped %0d, log entries %0d, responses %0d, records %0d",
             opened, failed, dropped, logged, responses_seen, records_seen);
    if (failed != logged)
      fail("failure counter and error log disagree");
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #600ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
