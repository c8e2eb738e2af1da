// Self-checking testbench of port_streams with behavioural models of its neighbours.
`timescale 1ns/1ps
module tb_port_streams;
  import zhpf_pkg::*;

  // ==========================================================================
  // CLOCK, RESET AND OPTIONS
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic port_rst = 1'b0;
  always #5.556 clk = ~clk;

  int unsigned seed = 1;
  int          plant = 0;            // 1: the read CRC model returns one wrong trailer, 2: the walker
                                     // model flips the command end of one map, 3: the context model
                                     // stores one exchange's final covered count short, 4: the link
                                     // model returns frame numbers one ahead, 5: the back-end model
                                     // reports a read timeout as a plain cancel, 6: as a completion
                                     // with an error, which frees the quarantined entry, 7: the
                                     // walker model gives every block of a timed-out exchange the
                                     // first block's command, 8: in run 5 the context model opens each
                                     // exchange 30 cycles after its command verdict is taken
  int          reset_test = 0;       // 1: a port reset in mid-traffic, then a second scenario
  int          reset_at = 15000;     // cycles from the start to the port reset
  int          reset_on_read = 0;    // 1: the reset waits for an open write-port context read
  int          reopen_test = 0;      // 1: the scenario again on reopened contexts, without a reset
  int          fail_test = 0;        // 1: the scenario with three write exchanges that fail on a frame
  int          tracker_flow = 80;    // percent of cycles in which the tracker takes a verdict
  bit          fresh = 0;            // first cycle after the port reset ends
  int          reset_cycles = 0;
  int          errors = 0;
  longint      cycle = 0;
  longint      max_cycles = 400000;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Handshake randomness of the models; the rate runs hold every model ready
  int rate = 0;                    // 1, 2: rate runs with 2,048-byte and 160-byte frames, 3: run 1
                                   // paced at the link rate, 4: fragments in the search's worst order,
                                   // 5: one-block writes behind their command blocks
  int open_delay = 10;             // cycles the command model holds each verdict in run 5
  int queue_test = 0;              // a data frame of an open exchange passes a command block held in the command
                                   // unit (1), and also a data frame parked behind that block (2); 24 frames
                                   // behind a parked frame (3); a write's first piece arriving as its parked
                                   // second piece leaves the block queue, one round per offset (4)
  int start_queue_test = 0;        // read starts offered while the link holds every slot, one stopped deep in the queue
  int deep_ctx = -1;               // the start stopped while deep in the queue, then opened again
  int deep_begun = 0;              // context reads of that exchange by the read stream
  bit deep_reopened = 0;
  int started_begun = 0;           // starts the read stream has begun, by their context read
  bit link_held = 0;               // the link takes no outbound frame
  int answer = 180;                // cycles from a read request to its response in the rate runs (2 us)
  int next_latency = 12;           // cycles from a next request to its descriptor in the rate runs, as at the top level
  int trailer_delay = 1;           // cycles from a block's last beat at the CRC model to its trailer
  int listed_miss = 0;             // a read rate below its limit, or a stale park round's write ending GAP,
                                   // is printed as MISSED, not failed
  bit gap_check = 0;               // the tracker model applies the gap rule to the link positions it is given,
                                   // with +queue_test=4 only, because the random runs send frames of an
                                   // exchange more than 16 positions apart
  function automatic bit flow(int percent);
    return rate != 0 || chance(percent);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR @%0d: %s", cycle, message);
    if (errors > 200) begin
      $fatal(1, "FAIL: too many errors");
    end
  endtask

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic         rx_bulk_valid = 0, rx_bulk_ready;
  logic [63:0]  rx_bulk_data = 0;
  logic [1:0]   rx_bulk_words = 0;
  logic         rx_bulk_sof = 0, rx_bulk_eof = 0;
  logic         rx_verdict_valid = 0, rx_verdict_ready, rx_verdict_good = 0;
  logic         tx_bulk_valid, tx_bulk_ready = 0;
  logic [63:0]  tx_bulk_data;
  logic [1:0]   tx_bulk_words;
  logic         tx_bulk_sof, tx_bulk_eof;
  logic [9:0]   tx_bulk_len;
  logic         tx_bulk_seq_valid;
  logic [11:0]  tx_bulk_seq;
  logic         cmd_rx_valid, cmd_rx_ready = 0;
  logic [63:0]  cmd_rx_data;
  logic [1:0]   cmd_rx_words;
  logic         cmd_rx_sof, cmd_rx_eof;
  logic         cmd_verdict_valid, cmd_verdict_ready = 0, cmd_verdict_good;
  logic         read_start_valid = 0, read_start_ready;
  logic [11:0]  read_start_ctx = 0;
  logic [1:0]   read_start_lane = 0;
  logic [31:0]  read_start_bytes = 0;
  logic [7:0]   read_start_descriptors = 0;
  logic         stop_valid = 0, stop_ready;
  logic [11:0]  stop_ctx = 0;
  logic         read_done_valid, read_done_ready = 0;
  logic [11:0]  read_done_ctx, read_done_seq;
  logic         read_fail_valid, read_fail_ready = 0;
  logic [11:0]  read_fail_ctx;
  logic [3:0]   read_fail_status;
  logic [5:0]   read_fail_command;
  logic [11:0]  read_fail_seq;
  logic         read_fail_seq_valid;
  logic [22:0]  read_fail_sent;
  logic         read_stopped_valid;
  logic [11:0]  read_stopped_seq;
  logic         read_stopped_seq_valid;
  logic [22:0]  read_stopped_sent;
  logic         write_fail_valid, write_fail_ready = 0;
  logic [11:0]  write_fail_ctx;
  logic [3:0]   write_fail_status;
  logic [5:0]   write_fail_command;
  logic         activity_valid, activity_ready = 0;
  logic [11:0]  activity_ctx;
  logic [10:0]  fence_tag = '0;
  logic         fence_busy;
  logic         count_dropped, count_kind_dropped;
  logic         wctx_req_valid, wctx_req_ready = 0;
  logic [11:0]  wctx_req_ctx;
  logic         wctx_req_write;
  logic [7:0]   wctx_req_item_mask;
  logic [255:0] wctx_req_wdata;
  logic         wctx_rsp_valid = 0, wctx_rsp_ready;
  logic [255:0] wctx_rsp_rdata = 0;
  logic         wctx_rsp_error = 0;
  logic         rctx_req_valid, rctx_req_ready = 0;
  logic [11:0]  rctx_req_ctx;
  logic         rctx_req_write;
  logic [7:0]   rctx_req_item_mask;
  logic [255:0] rctx_req_wdata;
  logic         rctx_rsp_valid = 0, rctx_rsp_ready;
  logic [255:0] rctx_rsp_rdata = 0;
  logic         rctx_rsp_error = 0;
  logic         map_valid, map_ready = 0;
  logic [11:0]  map_ctx;
  logic [1:0]   map_lane;
  logic [31:0]  map_offset;
  logic [11:0]  map_bytes;
  logic [7:0]   map_hint_desc;
  logic [29:0]  map_hint_offset;
  logic         seg_valid = 0, seg_ready;
  logic [7:0]   seg_block = 0;
  logic [5:0]   seg_command = 0;
  logic [35:0]  seg_address = 0;
  logic [14:0]  seg_block_words = 0;
  logic [14:0]  seg_start = 0;
  logic [9:0]   seg_words = 0;
  logic         seg_trailer = 0, seg_last = 0;
  logic [1:0]   seg_error = 0;
  logic         seg_command_end = 0;
  logic [7:0]   seg_hint_desc = 0;
  logic [29:0]  seg_hint_offset = 0;
  logic         next_valid, next_ready = 0;
  logic [11:0]  next_ctx;
  logic [1:0]   next_lane;
  logic [7:0]   next_block;
  logic         desc_valid = 0, desc_ready;
  logic [35:0]  desc_address = 0;
  logic [14:0]  desc_block_words = 0;
  logic [29:0]  desc_offset = 0;
  logic [5:0]   desc_command = 0;
  logic         desc_last = 0;
  logic [1:0]   desc_error = 0;
  logic         tk_begin_valid, tk_begin_ready = 0;
  logic [11:0]  tk_begin_ctx;
  logic [31:0]  tk_begin_offset;
  logic [11:0]  tk_begin_bytes;
  logic         tk_begin_last;
  logic [31:0]  tk_begin_total;
  logic         tk_seg_valid, tk_seg_ready = 0;
  logic [11:0]  tk_seg_ctx;
  logic [7:0]   tk_seg_block;
  logic [5:0]   tk_seg_command;
  logic         tk_seg_command_end;
  logic [14:0]  tk_seg_block_words;
  logic [14:0]  tk_seg_start;
  logic [9:0]   tk_seg_words;
  logic         tk_seg_trailer;
  logic [63:0]  tk_seg_data;
  logic [1:0]   tk_seg_beat_words;
  logic         tk_seg_end;
  logic         tk_seg_frame_end;
  logic         tk_verdict_valid, tk_verdict_ready = 0, tk_verdict_good, tk_verdict_fail;
  logic [3:0]   tk_verdict_status;
  logic [5:0]   tk_verdict_command;
  logic [7:0]   tk_verdict_arrival;
  logic         tk_commit_valid = 0, tk_commit_ready;
  logic         tk_commit_accepted = 0, tk_commit_dropped = 0;
  logic [24:0]  tk_commit_covered = 0;
  logic         rc_valid, rc_ready = 0;
  logic [5:0]   rc_exchange;
  logic [63:0]  rc_data;
  logic [1:0]   rc_words;
  logic         rc_first, rc_last;
  logic         rc_trailer_valid = 0, rc_trailer_ready;
  logic [31:0]  rc_trailer = 0;
  logic         bw_valid, bw_ready = 0;
  logic [63:0]  bw_data;
  logic         bw_header, bw_end;
  logic         bw_verdict_valid, bw_verdict_ready = 0, bw_verdict_good;
  logic         rd_req_valid, rd_req_ready = 0;
  logic [19:0]  rd_req_tag;
  logic [35:0]  rd_req_address;
  logic [4:0]   rd_req_words_minus_1;
  logic [8:0]   rd_req_beat;
  logic         rd_done_valid = 0;
  logic [4:0]   rd_done_entry = 0;
  logic         rd_done_error = 0, rd_done_cancelled = 0, rd_done_timeout = 0, rd_done_release = 0;
  logic         rd_cancel_valid, rd_cancel_ready = 0;
  logic [4:0]   rd_cancel_entry;
  logic         count_read_timeout;
  logic         slot_rd_valid, slot_rd_ready = 0;
  logic [1:0]   slot_rd_slot;
  logic [6:0]   slot_rd_beat;
  logic         slot_rd_data_valid = 0;
  logic [63:0]  slot_rd_data = 0;

  port_streams #(.PORT(1'b0)) dut (.*);

  // ==========================================================================
  // EXCHANGE DATABASE
  // ==========================================================================

  int unsigned ex_blocks [int];        // ctx -> blocks
  int unsigned ex_total  [int];        // ctx -> stream words
  bit          ex_read   [int];
  bit [2:0]    ex_gen    [int];
  bit [35:0]   blk_addr  [int];        // key ctx * 256 + block
  int unsigned blk_len   [int];
  int unsigned blk_start [int];
  bit [5:0]    blk_cmd   [int];
  bit [63:0]   ctx_mem   [int];        // key ctx * 8 + item

  function automatic bit [31:0] mix(input bit [31:0] a, input bit [31:0] b);
    bit [31:0] x;
    x = a * 32'h9E37_79B1 ^ (b + 32'h7F4A_7C15) * 32'h85EB_CA6B;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    return x ^ (x >> 13);
  endfunction

  function automatic bit [31:0] mem_word(input longint address);
    return mix(address[31:0], {28'h5BD1E99, address[35:32]});
  endfunction

  function automatic int find_block(input int ctx, input int unsigned offset);
    for (int b = 0; b < int'(ex_blocks[ctx]); b++)
      if (offset >= blk_start[ctx*256+b] && offset <= blk_start[ctx*256+b] + blk_len[ctx*256+b])
        return b;
    return -1;
  endfunction

  // The block is the last of its command and the segment reaches its end
  function automatic bit command_end_at(input int ctx, input int block, input bit trailer);
    return trailer && (block + 1 == int'(ex_blocks[ctx]) || blk_cmd[ctx*256+block+1] != blk_cmd[ctx*256+block]);
  endfunction

  function automatic bit [31:0] data_at(input int ctx, input int block, input int unsigned word);
    if (ex_read[ctx])
      return mem_word(longint'(blk_addr[ctx*256+block]) + word);
    return mix(ctx, blk_start[ctx*256+block] + word);
  endfunction

  function automatic bit [31:0] block_crc(input int ctx, input int block);
    automatic bit [31:0] crc = 32'hFFFF_FFFF;
    for (int unsigned w = 0; w < blk_len[ctx*256+block]; w++)
      crc = crc32c_word(crc, data_at(ctx, block, w));
    return ~crc;
  endfunction

  function automatic bit [31:0] stream_word(input int ctx, input int unsigned offset);
    automatic int b = find_block(ctx, offset);
    int unsigned w;
    if (b < 0) return 32'hDEAD_BEEF;
    w = offset - blk_start[ctx*256+b];
    if (w == blk_len[ctx*256+b]) return block_crc(ctx, b);
    return data_at(ctx, b, w);
  endfunction

  task automatic make_exchange(input int ctx, input int blocks, input int min_len, input int max_len,
                               input bit contiguous, input bit read, input bit open, input bit failed);
    automatic longint address = longint'(ctx) << 22;
    automatic int unsigned start = 0;
    automatic int len;
    // a reopened exchange is shorter, so that a stale count would stand out
    if (ex_gen.exists(ctx)) begin
      max_len = min_len;
      if (blocks > 1) blocks--;
    end
    len = min_len + $urandom_range(max_len - min_len);
    ex_blocks[ctx] = blocks;
    ex_read[ctx]   = read;
    ex_gen[ctx]    = ex_gen.exists(ctx) ? ex_gen[ctx] + 3'd1 : 3'($urandom_range(7));
    for (int b = 0; b < blocks; b++) begin
      if (!contiguous)
        len = min_len + $urandom_range(max_len - min_len);
      blk_addr[ctx*256+b]  = 36'(address);
      blk_len[ctx*256+b]   = len;
      blk_start[ctx*256+b] = start;
      blk_cmd[ctx*256+b]   = 6'(b / 3);
      start   += len + 1;
      address += contiguous ? len : len + 64 + $urandom_range(1000);
    end
    ex_total[ctx] = start;
    ctx_mem[ctx*8+0] = {3'd0, failed, 10'd0, 25'(start * 4), 4'd0, 2'(ctx % 4), 8'(blocks - 1),
                        blk_cmd[ctx*256+blocks-1], ex_gen[ctx], read, open};
    ctx_mem[ctx*8+1] = 64'd0;
    ctx_mem[ctx*8+2] = 64'd0;
    ctx_mem[ctx*8+3] = 64'd0;
  endtask

  // ==========================================================================
  // INBOUND FRAMES
  // ==========================================================================

  typedef struct {
    int  first;            // index into rx_pool
    int  count;            // payload words
    bit  good;
    int  ctx;
    int  offset;           // words
    int  words;            // data words
    bit  map_error;        // the walker reports an error on this frame
    int  gate;             // GATE_NONE, or what its first beat waits for
  } rx_frame_t;

  localparam int GATE_NONE    = 0;
  localparam int GATE_PLANNED = 1;  // the cycle planned by the stale park rounds
  localparam int GATE_PAUSE   = 2;  // late_pause cycles after the previous frame's last beat
  localparam int GATE_DRAIN   = 3;  // every earlier frame committed and every block's verdict taken

  // Stale park rounds (+queue_test=4), one per offset of the first piece
  localparam int PARK_FIRST_OFFSET = -3;
  localparam int PARK_LAST_OFFSET  = 6;
  int     park_rounds = PARK_LAST_OFFSET - PARK_FIRST_OFFSET + 1;
  int     park_round = 0;                  // round whose first piece is being timed
  longint park_release = -1;               // planned cycle of the target's block verdict
  longint park_present = -1;               // planned cycle of the target's first piece
  int     park_target [int];               // target ctx -> round
  int     park_late [int];                 // ctx whose parked piece holds the queue -> round
  int     round_target [$];
  int     round_piece [$];                 // index of the target's first piece among the frames
  int     round_block [$];                 // number of the target's command block
  longint round_verdict [int];             // round -> cycle its target's block verdict was taken
  longint round_taken [int];               // round -> cycle the first beat of its first piece was taken
  bit     park_missed [int];               // targets that ended GAP, printed as listed misses
  int     missed_dropped = 0;              // their frames dropped at the tracker afterwards
  int     late_hold = 1500;                // cycles the late block's verdict is held after the target's
  int     late_pause = 180;                // 2 us between the first pieces and the rest

  // Gap rule in link order, as the interface states it
  int     link_mark [int];
  bit     link_gap [int];                  // the exchange fails with GAP by the rule

  bit [31:0]   rx_pool [$];
  rx_frame_t   rx_frames [$];
  int          rx_frame_index = 0;
  int          rx_beat_index = 0;
  int          rx_frames_sent = 0;
  longint      rx_last_end = 0;            // cycle of the newest frame's last beat
  real         link_credit = 0.0;
  int          rate_verdicts = 0;          // tracker verdicts given in a rate run

  typedef struct { bit good; longint due; } verdict_t;
  verdict_t    verdict_q [$];

  // Link positions of good data frames, by context and offset, for runs
  // without a port reset
  int          arrival_next = 0;
  int          arrival_of [longint][$];
  bit          arrival_exact = 1'b1;
  logic [7:0]  arrival_newest;
  bit          arrival_any = 1'b0;
  bit          rx_verdict_of [$];

  // Expected outcomes
  int          expect_activity = 0;
  int          expect_dropped = 0;
  int          expect_kind_dropped = 0;
  int          expect_fail [int];          // ctx * 16 + status -> count
  int          fail_command_expect [int][$]; // ctx -> commands of its write_fail COUNT_MISMATCH, in order
  bit [31:0]   cmd_expect [$];
  bit          cmd_verdict_expect [$];
  bit          map_inject [$];              // per map request, in order
  bit          last_plan [int];             // contexts sent a frame with a wrong last flag

  task automatic add_frame(input bit [31:0] words[$], input bit good, input int ctx,
                           input int offset, input int data_words, input bit map_error);
    rx_frame_t f;
    f.first = rx_pool.size();
    f.count = words.size();
    f.good = good;
    f.ctx = ctx;
    f.offset = offset;
    f.words = data_words;
    f.map_error = map_error;
    f.gate = GATE_NONE;
    foreach (words[i]) rx_pool.push_back(words[i]);
    rx_frames.push_back(f);
  endtask

  function automatic void data_frame_words(input int ctx, input int offset, input int data_words,
                                           input int sent_words, output bit [31:0] words[$]);
    automatic bit last = offset + data_words == int'(ex_total[ctx]);
    words = {};
    words.push_back({4'd2, last, 16'd0, 11'(ctx)});
    words.push_back(32'(offset * 4));
    words.push_back(32'(data_words * 4));
    for (int i = 0; i < sent_words; i++)
      words.push_back(stream_word(ctx, offset + i));
  endfunction

  task automatic add_data_frame(input int ctx, input int offset, input int data_words, input bit last);
    bit [31:0] words [$];
    data_frame_words(ctx, offset, data_words, data_words, words);
    words[0][27] = last;
    add_frame(words, 1, ctx, offset, data_words, 0);
  endtask

  // Frames of one write exchange, cut at random sizes, some ending at a block's
  // data end so that the next one starts in the trailer.
  typedef struct { int ctx; int offset; int words; } piece_t;

  task automatic cut_frames(input int ctx, input int min_words, input int max_words, inout piece_t pieces[$]);
    automatic int offset = 0;
    while (offset < int'(ex_total[ctx])) begin
      automatic int n = min_words + $urandom_range(max_words - min_words);
      automatic int b = find_block(ctx, offset);
      automatic int data_end = blk_start[ctx*256+b] + blk_len[ctx*256+b];
      piece_t p;
      if (chance(20) && data_end > offset && data_end - offset <= 512)
        n = data_end - offset;
      if (n > 512) n = 512;
      if (offset + n > int'(ex_total[ctx])) n = ex_total[ctx] - offset;
      p.ctx = ctx; p.offset = offset; p.words = n;
      pieces.push_back(p);
      offset += n;
    end
  endtask

  // ==========================================================================
  // LINK RECEIVE MODEL
  // ==========================================================================

  always @(posedge clk) begin
    if (rst || port_rst) begin
      rx_bulk_valid <= 1'b0;
    end else begin
      automatic bit moved = rx_bulk_valid && rx_bulk_ready;
      if (moved) begin
        if (rx_beat_index == 0 && rx_frames[rx_frame_index].gate == GATE_PLANNED) park_piece_taken();
        rx_beat_index += 2;
        if (rx_beat_index >= rx_frames[rx_frame_index].count) begin
          verdict_t v;
          v.good = rx_frames[rx_frame_index].good;
          v.due  = cycle + $urandom_range(6);
          verdict_q.push_back(v);
          if (v.good && rx_pool[rx_frames[rx_frame_index].first][31:28] == 4'd2) begin
            arrival_of[(longint'(rx_frames[rx_frame_index].ctx) << 32) | rx_frames[rx_frame_index].offset]
              .push_back(arrival_next);
            if (gap_check)
              link_gap_step(rx_frames[rx_frame_index].ctx, rx_frames[rx_frame_index].offset,
                            rx_frames[rx_frame_index].words, arrival_next);
            arrival_next++;
          end
          rx_frame_index++;
          rx_beat_index = 0;
          rx_frames_sent++;
          rx_last_end = cycle;
        end
      end
      // rate 3 paces the beats at the link's 4 Gb/s, 0.694 beats a core cycle
      if (rate == 3) link_credit = link_credit + 0.694 > 2.0 ? 2.0 : link_credit + 0.694;
      // run 4 sends its last frame once the others have their verdicts, so that
      // its time to the verdict holds no queueing behind them
      if ((moved || !rx_bulk_valid) && rx_frame_index < rx_frames.size() && link_gate_open() &&
          (fresh || link_gate_forced() || flow(85)) &&
          (rate != 3 || link_credit >= 1.0) && (rate != 4 || rx_frame_index < 15 || rate_verdicts >= 15)) begin
        automatic rx_frame_t f = rx_frames[rx_frame_index];
        automatic int remaining = f.count - rx_beat_index;
        if (rate == 3) link_credit -= 1.0;
        rx_bulk_valid <= 1'b1;
        rx_bulk_data  <= {remaining > 1 ? rx_pool[f.first + rx_beat_index + 1] : 32'h0,
                          rx_pool[f.first + rx_beat_index]};
        rx_bulk_words <= remaining > 1 ? 2'd2 : 2'd1;
        rx_bulk_sof   <= rx_beat_index == 0;
        rx_bulk_eof   <= remaining <= 2;
      end else if (moved) begin
        rx_bulk_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst || port_rst) begin
      rx_verdict_valid <= 1'b0;
    end else begin
      if (rx_verdict_valid && rx_verdict_ready) begin
        rx_verdict_valid <= 1'b0;
        void'(verdict_q.pop_front());
      end
      if ((!rx_verdict_valid || rx_verdict_ready) && verdict_q.size() > 0) begin
        automatic verdict_t v = verdict_q[0];
        if (v.due <= cycle) begin
          rx_verdict_valid <= 1'b1;
          rx_verdict_good  <= v.good;
        end
      end
    end
  end

  // Command unit side of the command blocks. In run 5 each verdict is held as
  // long as the open of its exchange takes, and the exchange is opened in the
  // context model only when its verdict is taken.
  int verdict_age = 0;
  int cmd_blocks_taken = 0;                 // command blocks whose last beat the command unit took
  int opening_q [$];                        // run 5: the exchange of each command block, in order
  bit opening [int];                        // run 5: exchanges whose command verdict is not yet taken
  int open_late_q [$];
  longint open_late_due [$];

  // With +queue_test the verdict of the second block is held until the first
  // exchange's data frame, which arrives behind it, has read its context.
  int     passing_ctx = -1, held_ctx = -1;
  bit     held_released = 0;
  longint passing_read_cycle = -1, release_cycle = -1;
  int     rx_sof_taken = 0, sof_at_release = 0;
  int     verdicts_at_release = 0;

  always @(posedge clk) begin
    if (rx_bulk_valid && rx_bulk_ready && rx_bulk_sof && !port_rst) rx_sof_taken++;
    if (queue_test && !held_released && ((passing_read_cycle >= 0 && cycle >= passing_read_cycle + (queue_test == 3 ? 1500 : 100))
                                         || cycle >= 6000)) begin
      held_released = 1;
      release_cycle = cycle;
      sof_at_release = rx_sof_taken;
      verdicts_at_release = tk_verdicts;
    end
  end

  always @(posedge clk) begin
    verdict_age = cmd_verdict_valid && !(cmd_verdict_ready && !port_rst) ? verdict_age + 1 : 0;
    cmd_rx_ready      <= flow(80);
    cmd_verdict_ready <= rate == 5 ? verdict_age + 1 >= open_delay
                       : queue_test == 4 ? park_verdict_ready()
                       : queue_test && !held_released && opening_q.size() > 0 && opening_q[0] == held_ctx ? 1'b0
                       : flow(80);
    if ((rate == 5 || queue_test) && cmd_verdict_valid && cmd_verdict_ready && !port_rst && opening_q.size() > 0) begin
      if (queue_test == 4) park_verdict_taken(opening_q[0]);
      open_late_q.push_back(opening_q.pop_front());
      open_late_due.push_back(cycle + (plant == 8 ? 30 : 0));
      small_opened++;
    end
    while (open_late_q.size() > 0 && open_late_due[0] <= cycle) begin
      automatic int c = open_late_q.pop_front();
      void'(open_late_due.pop_front());
      ctx_mem[c*8+0][0] = 1'b1;
      opening.delete(c);
    end
    if (cmd_rx_valid && cmd_rx_ready && !port_rst) begin
      if (cmd_rx_eof) cmd_blocks_taken++;
      for (int i = 0; i < int'(cmd_rx_words); i++) begin
        automatic bit [31:0] w = i == 0 ? cmd_rx_data[31:0] : cmd_rx_data[63:32];
        if (cmd_expect.size() == 0) fail("unexpected command word");
        else begin
          automatic bit [31:0] e = cmd_expect.pop_front();
          if (w !== e) fail($sformatf("command word %08x, expected %08x", w, e));
        end
      end
    end
    if (cmd_verdict_valid && cmd_verdict_ready && !port_rst) begin
      if (cmd_verdict_expect.size() == 0) fail("unexpected command verdict");
      else if (cmd_verdict_good !== cmd_verdict_expect.pop_front()) fail("command verdict mismatch");
    end
  end

  // ==========================================================================
  // CONTEXT MODEL (both client ports, in order per port)
  // Reads of either port that are open when the port reset begins get no
  // response, during the reset or after it, as in the context unit.
  // ==========================================================================

  typedef struct { bit [255:0] data; longint due; } ctx_rsp_t;
  ctx_rsp_t wctx_q [$];
  ctx_rsp_t rctx_q [$];

  function automatic bit [255:0] ctx_read(input int ctx, input bit [7:0] mask);
    automatic bit [255:0] data = '0;
    for (int i = 0; i < 4; i++) begin
      if (mask[i] && ctx_mem.exists(ctx*8+i)) data[64*i +: 64] = ctx_mem[ctx*8+i];
      if (mask[i+4] && ctx_mem.exists(ctx*8+i+4)) data[64*i +: 64] = ctx_mem[ctx*8+i+4];
    end
    return data;
  endfunction

  always @(posedge clk) begin
    wctx_req_ready <= flow(70);
    rctx_req_ready <= flow(70);
    if (wctx_req_valid && wctx_req_ready) begin
      if (wctx_req_write) begin
        if (wctx_req_item_mask !== 8'h02) fail("write stream wrote an item other than 1");
        ctx_mem[int'(wctx_req_ctx)*8+1] = wctx_req_wdata[127:64];
        if (plant == 3 && int'(wctx_req_ctx) == base + 2 && wctx_req_wdata[88:64] == 25'(ex_total[base + 2] * 4))
          ctx_mem[int'(wctx_req_ctx)*8+1][24:0] -= 25'd4;
      end else begin
        ctx_rsp_t r;
        if (opening.exists(int'(wctx_req_ctx)))
          fail($sformatf("context read of ctx %0d before its command block's verdict", wctx_req_ctx));
        if (int'(wctx_req_ctx) == passing_ctx && opening.exists(held_ctx) && passing_read_cycle < 0)
          passing_read_cycle = cycle;
        r.data = ctx_read(wctx_req_ctx, wctx_req_item_mask);
        r.due  = cycle + (rate != 0 ? 4 : 1 + $urandom_range(8));
        wctx_q.push_back(r);
      end
    end
    if (rctx_req_valid && rctx_req_ready) begin
      if (rctx_req_write) fail("read stream wrote the context");
      else begin
        ctx_rsp_t r;
        started_begun++;
        if (int'(rctx_req_ctx) == deep_ctx) deep_begun++;
        if (int'(rctx_req_ctx) == deep_ctx && stopped.exists(deep_ctx))
          fail($sformatf("read of ctx %0d started after its stop", deep_ctx));
        r.data = ctx_read(rctx_req_ctx, rctx_req_item_mask);
        r.due  = cycle + 1 + $urandom_range(8);
        rctx_q.push_back(r);
      end
    end
    if (port_rst) begin
      wctx_q.delete();
      rctx_q.delete();
      wctx_rsp_valid <= 1'b0;
      rctx_rsp_valid <= 1'b0;
    end else begin
      if (wctx_rsp_valid && wctx_rsp_ready) void'(wctx_q.pop_front());
      if (!wctx_rsp_valid || wctx_rsp_ready) begin
        wctx_rsp_valid <= 1'b0;
        if (wctx_q.size() > 0 && wctx_q[0].due <= cycle && !(wctx_rsp_valid && wctx_rsp_ready)) begin
          wctx_rsp_valid <= 1'b1;
          wctx_rsp_rdata <= wctx_q[0].data;
        end
      end
      if (rctx_rsp_valid && rctx_rsp_ready) void'(rctx_q.pop_front());
      if (!rctx_rsp_valid || rctx_rsp_ready) begin
        rctx_rsp_valid <= 1'b0;
        if (rctx_q.size() > 0 && rctx_q[0].due <= cycle && !(rctx_rsp_valid && rctx_rsp_ready)) begin
          rctx_rsp_valid <= 1'b1;
          rctx_rsp_rdata <= rctx_q[0].data;
        end
      end
    end
  end

  // ==========================================================================
  // WALKER MODEL
  // ==========================================================================

  typedef struct {
    bit [7:0] block; bit [5:0] command; bit command_end; bit [35:0] address; bit [14:0] block_words;
    bit [14:0] start; bit [9:0] words; bit trailer; bit last; bit [1:0] error;
    bit [7:0] hint_desc; bit [29:0] hint_offset;
  } seg_t;
  seg_t   seg_q [$];
  int     maps_seen = 0;

  task automatic walker_map(input int ctx, input int offset, input int words, input bit [7:0] hint_desc,
                            input bit [29:0] hint_offset);
    automatic int o = offset;
    automatic int last_block = 0;
    automatic int count = 0;
    automatic bit inject = map_inject.size() > 0 ? map_inject.pop_front() : 1'b0;
    if (hint_desc < ex_blocks[ctx] && hint_offset != 30'(blk_start[ctx*256+hint_desc]))
      fail($sformatf("inconsistent hint ctx %0d desc %0d offset %0d", ctx, hint_desc, hint_offset));
    while (o < offset + words) begin
      automatic int b = find_block(ctx, o);
      automatic int s = blk_start[ctx*256+b];
      automatic int l = blk_len[ctx*256+b];
      seg_t g;
      g.block = 8'(b); g.command = blk_cmd[ctx*256+b]; g.block_words = 15'(l);
      g.error = 2'd0; g.hint_desc = 8'(b); g.hint_offset = 30'(s);
      g.start = 15'(o - s);
      if (o - s < l) begin
        automatic int n = s + l - o;
        if (o + n > offset + words) n = offset + words - o;
        g.address = blk_addr[ctx*256+b] + 36'(o - s);
        g.words = 10'(n);
        g.trailer = 1'b0;
      end else begin
        g.address = 36'd0;
        g.words = 10'd1;
        g.trailer = 1'b1;
      end
      o += g.words;
      g.last = o >= offset + words;
      g.command_end = command_end_at(ctx, b, g.trailer) ^ (plant == 2 && maps_seen == 20);
      count++;
      if (inject && count == 1) begin
        g.error = 2'd1;
        g.last = 1'b1;
        seg_q.push_back(g);
        break;
      end
      seg_q.push_back(g);
    end
  endtask

  always @(posedge clk) begin
    map_ready <= flow(60);
    if (map_valid && map_ready && !port_rst) begin
      maps_seen++;
      walker_map(map_ctx, map_offset / 4, map_bytes / 4, map_hint_desc, map_hint_offset);
    end
    if (seg_valid && seg_ready) void'(seg_q.pop_front());
    if (!seg_valid || seg_ready) begin
      automatic int head = 0;
      seg_valid <= 1'b0;
      // the lane takes a step every second cycle
      if (seg_q.size() > head && (rate != 0 ? cycle % 2 == 0 : chance(60))) begin
        automatic seg_t g = seg_q[head];
        seg_valid <= 1'b1;
        seg_block <= g.block; seg_command <= g.command; seg_command_end <= g.command_end; seg_address <= g.address;
        seg_block_words <= g.block_words; seg_start <= g.start; seg_words <= g.words;
        seg_trailer <= g.trailer; seg_last <= g.last; seg_error <= g.error;
        seg_hint_desc <= g.hint_desc; seg_hint_offset <= g.hint_offset;
      end
    end
  end

  // Descriptor reads for the read stream. The walker port holds two answers
  // outside its loops and returns them in request order, so a third lookup
  // unanswered while the read stream refuses answers, or a second one on the
  // walker whose answers wait behind the other's, would hold a loop and every
  // map behind it.
  typedef struct { int ctx; int block; int walker; longint due; } next_t;
  next_t  next_q [$];
  int     stop_answer_cycle [int];     // ctx -> cycle its stop answer came
  bit     next_offered = 0;
  int     lookups_held = 0;            // cycles a lookup would have held a walker loop
  int     lookups_behind = 0;
  int     held_after_stop = 0;         // cycles an answer of a stopped exchange was refused
  int     lookups_after_stop = 0;
  int     stopped_lookups = 0;         // stops answered with lookups of their exchange unanswered

  always @(posedge clk) begin
    if (!port_rst && !rst) begin
      automatic int behind = 0;
      foreach (next_q[i]) if (next_q[i].walker != next_q[0].walker) behind++;
      if (next_q.size() >= 3 && !desc_ready) begin
        if (lookups_held++ == 0)
          fail($sformatf("%0d lookups unanswered while the read stream holds a descriptor, a walker loop waits",
                         next_q.size()));
      end
      if (behind >= 2) begin
        if (lookups_behind++ == 0)
          fail($sformatf("%0d lookups unanswered on the walker behind the other, its loop waits", behind));
      end
      if (desc_valid && !desc_ready && next_q.size() > 0 && stop_answer_cycle.exists(next_q[0].ctx)) begin
        if (held_after_stop++ == 0)
          fail($sformatf("answer for ctx %0d held after its stop", next_q[0].ctx));
      end
      if (next_valid && !next_offered && stop_answer_cycle.exists(int'(next_ctx)) &&
          stop_answer_cycle[int'(next_ctx)] < cycle) begin
        if (lookups_after_stop++ == 0)
          fail($sformatf("lookup of block %0d for ctx %0d after its stop answer", next_block, next_ctx));
      end
    end
    next_offered = next_valid && !next_ready;
  end

  always @(posedge clk) begin
    next_ready <= flow(70);
    if (next_valid && next_ready) begin
      next_t n;
      n.ctx = next_ctx; n.block = next_block; n.walker = next_lane >> 1;
      n.due = cycle + (rate != 0 ? next_latency : 1 + $urandom_range(16));
      if (!ex_blocks.exists(int'(next_ctx)) || next_block >= ex_blocks[int'(next_ctx)]) fail($sformatf("next request beyond the list ctx %0d block %0d", next_ctx, next_block));
      next_q.push_back(n);
    end
    if (desc_valid && desc_ready) void'(next_q.pop_front());
    if (!desc_valid || desc_ready) begin
      automatic int head = 0;
      desc_valid <= 1'b0;
      if (next_q.size() > head && next_q[head].due <= cycle) begin
        automatic int k = next_q[head].ctx * 256 + next_q[head].block;
        desc_valid <= 1'b1;
        desc_address <= blk_addr[k];
        desc_block_words <= 15'(blk_len[k]);
        desc_offset <= 30'(blk_start[k]);
        desc_command <= plant == 7 && timeout_plan.exists(next_q[head].ctx) ? blk_cmd[k - next_q[head].block] : blk_cmd[k];
        desc_last <= next_q[head].block == int'(ex_blocks[next_q[head].ctx]) - 1;
        desc_error <= 2'd0;
      end
    end
  end

  // ==========================================================================
  // WRITE TRACKER MODEL
  // ==========================================================================

  // The model decides each frame as the tracker does: a good frame that starts
  // below the covered mark, overlaps a held fragment, runs past the byte count
  // or has a wrong last flag fails its exchange, and the exchange's later frames
  // are dropped. Failures the stream found are counted as its events, but leave
  // the exchange open, so that the scenario's frames sent again complete it.
  typedef struct { int ctx; int offset; int words; int seen; bit ok; bit ended; bit last; longint begun;
                   int position; } tk_frame_t;
  typedef struct { longint due; bit accepted; bit dropped; int covered; int ctx; longint begun; } tk_commit_t;
  typedef struct { int start; int stop; int position; } tk_piece_t;
  tk_frame_t  tk_frames [$];
  tk_commit_t tk_commits [$];
  tk_commit_t tk_commit_shown;            // the commit on the tracker outputs
  longint     fence_since = 0;
  int         tk_covered [longint];       // ctx << 32 | stream word -> accepted commits
  int         tk_mark [int];              // words covered in order, by context
  tk_piece_t  tk_pieces [int][$];         // accepted frames beyond the mark, by context
  tk_piece_t  link_pieces [int][$];       // the same in link order, for the gap rule
  bit         tk_failed [int];
  int         tk_seg_word = 0;
  int         tk_verdicts = 0;
  int         trailer_starts = 0;
  int         tk_latency = 24;            // cycles from a verdict to its decision, about the tracker's
  bit         tk_verdict_waiting = 1'b0;  // offered and not taken in the cycle before
  logic [11:0] tk_verdict_offered;
  longint     tk_last_due = 0;

  function automatic tk_commit_t tk_decide(tk_frame_t f);
    tk_commit_t d;
    automatic int stop = f.offset + f.words;
    automatic bit overlap = f.offset < tk_mark[f.ctx];
    d.accepted = 1'b0;
    d.dropped  = 1'b0;
    d.covered  = tk_mark[f.ctx];
    foreach (tk_pieces[f.ctx][i])
      if (f.offset < tk_pieces[f.ctx][i].stop && tk_pieces[f.ctx][i].start < stop) overlap = 1'b1;
    if (tk_failed[f.ctx]) begin
      d.dropped = 1'b1;
    end else if (stop > int'(ex_total[f.ctx]) || f.last != (stop == int'(ex_total[f.ctx]))) begin
      tk_failed[f.ctx] = 1'b1;
      seen_fail[f.ctx*16 + ST_COUNT_MISMATCH]++;
    end else if (overlap) begin
      tk_failed[f.ctx] = 1'b1;
      seen_fail[f.ctx*16 + ST_OVERLAP]++;
    end else begin
      automatic bit moved = 1'b1;
      d.accepted = 1'b1;
      if (f.offset == tk_mark[f.ctx]) tk_mark[f.ctx] = stop;
      else tk_pieces[f.ctx].push_back('{f.offset, stop, f.position});
      while (moved) begin
        moved = 1'b0;
        foreach (tk_pieces[f.ctx][i])
          if (tk_pieces[f.ctx][i].start == tk_mark[f.ctx]) begin
            tk_mark[f.ctx] = tk_pieces[f.ctx][i].stop;
            tk_pieces[f.ctx].delete(i);
            moved = 1'b1;
            break;
          end
      end
      d.covered = tk_mark[f.ctx];
      for (int i = 0; i < f.words; i++)
        tk_covered[(longint'(f.ctx) << 32) | (f.offset + i)]++;
    end
    return d;
  endfunction

  // GAP RULE AT THE TRACKER
  // Slot p mod 16 belongs to link position p, so a fragment still held when a
  // frame 16 or more positions later reaches the tracker fails its exchange,
  // and so does a frame 17 or more positions after a fragment of its own. The
  // positions are those the unit gives with its verdicts. A GAP that the rule
  // in link order does not give is an error of the unit.
  task automatic tracker_gap(input int ctx, input int held, input int position);
    automatic longint key = (longint'(ctx) << 32) | (tk_mark.exists(ctx) ? tk_mark[ctx] : 0);
    automatic int hole = arrival_of.exists(key) && arrival_of[key].size() != 0 ? arrival_of[key][0] : -1;
    string message;
    tk_failed[ctx] = 1'b1;
    tk_pieces.delete(ctx);
    seen_fail[ctx*16 + ST_GAP]++;
    if (link_gap.exists(ctx)) return;
    message = $sformatf("ctx %0d ends GAP at the tracker at link position %0d with its fragment of position %0d held, %0s",
                        ctx, position, held,
                        hole < 0 ? "although the gap rule in link order covers it in time"
                                 : $sformatf("while its missing frame of position %0d, in time by the gap rule, has not reached it",
                                             hole % 256));
    if (listed_miss && park_target.exists(ctx)) begin
      park_missed[ctx] = 1'b1;
      $display("listed miss @%0d: %s", cycle, message);
    end else begin
      fail(message);
    end
  endtask

  task automatic tracker_gap_late(input tk_frame_t f);
    if (tk_failed.exists(f.ctx) && tk_failed[f.ctx] || !tk_pieces.exists(f.ctx)) return;
    foreach (tk_pieces[f.ctx][i])
      if (8'(f.position - tk_pieces[f.ctx][i].position) >= 8'd17 &&
          8'(f.position - tk_pieces[f.ctx][i].position) < 8'd128) begin
        tracker_gap(f.ctx, tk_pieces[f.ctx][i].position, f.position);
        return;
      end
  endtask

  task automatic tracker_gap_expire(input int position);
    int expired [$];
    int held [$];
    foreach (tk_pieces[c]) begin
      if (tk_failed.exists(c) && tk_failed[c]) continue;
      foreach (tk_pieces[c][i])
        if (8'(position - tk_pieces[c][i].position) >= 8'd16 && 8'(position - tk_pieces[c][i].position) < 8'd128) begin
          expired.push_back(c);
          held.push_back(tk_pieces[c][i].position);
          break;
        end
    end
    foreach (expired[k]) tracker_gap(expired[k], held[k], position);
  endtask

  always @(posedge clk) begin
    if (port_rst) begin
      tk_commit_valid <= 1'b0;
    end else begin
      if (tk_commit_valid && tk_commit_ready) tk_commit_valid <= 1'b0;
      if ((!tk_commit_valid || tk_commit_ready) && tk_commits.size() != 0 &&
          tk_commits[0].due <= cycle && flow(80)) begin
        automatic tk_commit_t d = tk_commits.pop_front();
        tk_commit_valid    <= 1'b1;
        tk_commit_shown    <= d;
        tk_commit_accepted <= d.accepted;
        tk_commit_dropped  <= d.dropped;
        tk_commit_covered  <= 25'(d.covered * 4);
      end
    end
  end

  always @(posedge clk) begin
    tk_begin_ready   <= flow(80);
    tk_seg_ready     <= flow(80);
    tk_verdict_ready <= flow(tracker_flow);
    if (tk_begin_valid && tk_begin_ready && !port_rst) begin
      tk_frame_t f;
      f.ctx = tk_begin_ctx; f.offset = tk_begin_offset / 4; f.words = tk_begin_bytes / 4;
      f.seen = 0; f.ok = 1; f.ended = 0; f.last = tk_begin_last; f.begun = cycle;
      if (tk_frames.size() != 0 && !tk_frames[$].ended) fail("tracker frame begin before the previous frame's end");
      begin
        automatic int b = find_block(f.ctx, f.offset);
        if (b >= 0 && f.offset == int'(blk_start[f.ctx*256+b] + blk_len[f.ctx*256+b])) trailer_starts++;
      end
      if (tk_begin_total != ex_total[f.ctx] * 4) fail("tracker begin total");
      if (tk_begin_last != (f.offset + f.words == int'(ex_total[f.ctx])) && !last_plan.exists(f.ctx))
        fail("tracker begin last flag");
      tk_frames.push_back(f);
    end
    if (tk_seg_valid && tk_seg_ready && !port_rst) begin
      automatic int n = tk_frames.size() - 1;
      automatic int ctx = tk_seg_ctx;
      int base;
      if (n < 0 || tk_frames[n].ctx != ctx) fail("segment without its frame begin");
      else if (tk_frames[n].ended) fail("segment beat after its frame's end");
      else begin
        if (tk_seg_frame_end && !tk_seg_end) fail("frame end inside a segment");
        tk_frames[n].ended = tk_seg_frame_end;
        base = blk_start[ctx*256+int'(tk_seg_block)] + tk_seg_start + tk_seg_word;
        for (int i = 0; i < int'(tk_seg_beat_words); i++) begin
          automatic bit [31:0] w = i == 0 ? tk_seg_data[31:0] : tk_seg_data[63:32];
          automatic int o = base + i;
          if (o != tk_frames[n].offset + tk_frames[n].seen) tk_frames[n].ok = 0;
          else if (w !== stream_word(ctx, o)) tk_frames[n].ok = 0;
          tk_frames[n].seen++;
        end
        if (tk_seg_trailer != (tk_seg_start == tk_seg_block_words)) fail("trailer flag");
        // a walker error's end marker carries no command end; its frame is bad
        if (tk_seg_command_end !== command_end_at(ctx, int'(tk_seg_block), tk_seg_trailer) &&
            !(tk_seg_words == 10'd1 && tk_seg_block_words == 15'd0))
          fail($sformatf("ctx %0d block %0d: command end %0b", ctx, tk_seg_block, tk_seg_command_end));
        tk_seg_word += tk_seg_beat_words;
        if (tk_seg_end) begin
          if (tk_seg_word != int'(tk_seg_words)) fail("segment beat count");
          tk_seg_word = 0;
        end
      end
    end
    if (tk_verdict_valid && tk_verdict_ready && !port_rst) begin
      tk_frame_t f;
      tk_commit_t d;
      tk_verdicts++;
      if (tk_frames.size() == 0) fail("tracker verdict without a frame");
      else begin
        f = tk_frames.pop_front();
        if (!f.ended) fail($sformatf("tracker verdict for ctx %0d offset %0d before its frame end", f.ctx, f.offset));
        if (tk_verdict_good && tk_verdict_fail) fail("tracker verdict both good and failed");
        if (tk_verdict_good || tk_verdict_fail) begin
          automatic longint key = (longint'(f.ctx) << 32) | f.offset;
          // The tracker relies on never seeing a frame 16 or more positions
          // behind one it has already seen.
          if (arrival_any && 8'(arrival_newest - tk_verdict_arrival) >= 8'd16 &&
              8'(arrival_newest - tk_verdict_arrival) < 8'd128)
            fail($sformatf("tracker verdict at link position %0d after one at %0d", tk_verdict_arrival, arrival_newest));
          if (!arrival_any || 8'(tk_verdict_arrival - arrival_newest) < 8'd128) arrival_newest = tk_verdict_arrival;
          arrival_any = 1'b1;
          // Entries of frames dropped before the tracker are older and skipped.
          if (arrival_exact) begin
            while (arrival_of.exists(key) && arrival_of[key].size() != 0 &&
                   8'(arrival_of[key][0]) != tk_verdict_arrival)
              void'(arrival_of[key].pop_front());
            if (!arrival_of.exists(key) || arrival_of[key].size() == 0)
              fail($sformatf("ctx %0d offset %0d reached the tracker at link position %0d, not its own",
                             f.ctx, f.offset, tk_verdict_arrival));
            else
              void'(arrival_of[key].pop_front());
          end
        end
        d = '{0, 1'b0, 1'b0, 0, 0, 0};
        f.position = int'(tk_verdict_arrival);
        if (gap_check && (tk_verdict_good || tk_verdict_fail)) tracker_gap_late(f);
        if (tk_verdict_good) begin
          if (!f.ok || f.seen != f.words)
            fail($sformatf("good frame ctx %0d offset %0d with wrong segments", f.ctx, f.offset));
          d = tk_decide(f);
        end else if (tk_verdict_fail) begin
          if (tk_failed[f.ctx]) d.dropped = 1'b1;
          else seen_fail[f.ctx*16 + int'(tk_verdict_status)]++;
        end
        if (gap_check && (tk_verdict_good || tk_verdict_fail)) tracker_gap_expire(f.position);
        if (d.dropped && park_missed.exists(f.ctx)) missed_dropped++;
        d.ctx   = f.ctx;
        d.begun = f.begun;
        d.due = cycle + tk_latency > tk_last_due + 8 ? cycle + tk_latency : tk_last_due + 8;
        tk_last_due = d.due;
        tk_commits.push_back(d);
      end
    end

    // A verdict offered to the tracker must hold still until it is taken.
    if (tk_verdict_waiting && !port_rst &&
        (!tk_verdict_valid || {tk_verdict_good, tk_verdict_fail, tk_verdict_status, tk_verdict_command} != tk_verdict_offered))
      fail($sformatf("tracker verdict for ctx %0d changed before it was taken",
                     tk_frames.size() != 0 ? tk_frames[0].ctx : -1));
    tk_verdict_waiting <= tk_verdict_valid && !tk_verdict_ready && !port_rst;
    tk_verdict_offered <= {tk_verdict_good, tk_verdict_fail, tk_verdict_status, tk_verdict_command};

    // The close fence follows the newest frame's tag, and must report busy
    // while a frame of that tag has begun at the tracker and its commit has
    // not been taken.
    if (port_rst) begin
      fence_since <= cycle;
    end else begin
      if (tk_begin_valid && tk_begin_ready && cycle - fence_since > 40) begin
        fence_tag   <= tk_begin_ctx[10:0];
        fence_since <= cycle;
      end
      if (cycle - fence_since > 3 && !fence_busy) begin
        foreach (tk_frames[i])
          if (tk_frames[i].ctx[5:0] == fence_tag[5:0] && cycle - tk_frames[i].begun > 3)
            fail($sformatf("fence_busy low while a frame of ctx %0d has begun at the tracker without a verdict",
                           tk_frames[i].ctx));
        foreach (tk_commits[i])
          if (tk_commits[i].ctx[5:0] == fence_tag[5:0] && cycle - tk_commits[i].begun > 3)
            fail($sformatf("fence_busy low while a frame of ctx %0d waits for its commit", tk_commits[i].ctx));
        if (tk_commit_valid && tk_commit_shown.ctx[5:0] == fence_tag[5:0] && cycle - tk_commit_shown.begun > 3)
          fail($sformatf("fence_busy low while the commit of a frame of ctx %0d is not taken", tk_commit_shown.ctx));
      end
    end
  end

  // ==========================================================================
  // BACK-END WRITE STAGING MODEL
  // ==========================================================================

  typedef struct { longint address; bit [31:0] value; int ctx; } staged_t;
  staged_t   staged [$];
  int        cache_writes [longint];
  bit [31:0] cache_value [longint];
  int        bw_remaining = 0;
  int        bw_ctx = 0;
  longint    bw_address = 0;
  int        write_messages = 0;
  int        merged_writes = 0;

  always @(posedge clk) begin
    bw_ready         <= flow(80);
    bw_verdict_ready <= flow(80);
    if (bw_valid && bw_ready && !port_rst) begin
      if (bw_header) begin
        if (bw_remaining != 0) fail("write header inside a write");
        if (bw_data[63:61] != MSG_WRITE) fail("write header class");
        bw_remaining = int'(bw_data[60:49]) + 1;
        bw_ctx = bw_data[48:37];
        bw_address = bw_data[35:0];
        write_messages++;
        begin
          automatic int b = 0;
          while (b + 1 < int'(ex_blocks[bw_ctx]) && longint'(blk_addr[bw_ctx*256+b+1]) <= bw_address) b++;
          if (bw_address + bw_remaining > longint'(blk_addr[bw_ctx*256+b]) + blk_len[bw_ctx*256+b]) merged_writes++;
        end
      end else begin
        automatic int n = bw_remaining >= 2 ? 2 : 1;
        if (bw_remaining == 0) fail("write data without header");
        for (int i = 0; i < n; i++) begin
          staged_t s;
          s.address = bw_address; s.value = i == 0 ? bw_data[31:0] : bw_data[63:32]; s.ctx = bw_ctx;
          staged.push_back(s);
          bw_address++;
        end
        if (n == 1 && bw_data[63:32] != 0) fail("write pad not zero");
        bw_remaining -= n;
        if (bw_end != (bw_remaining == 0)) fail("write end flag");
      end
    end
    if (bw_verdict_valid && bw_verdict_ready && !port_rst) begin
      if (bw_remaining != 0) fail("staging verdict inside a write");
      if (bw_verdict_good)
        foreach (staged[i]) begin
          cache_writes[staged[i].address]++;
          cache_value[staged[i].address] = staged[i].value;
        end
      staged = {};
    end
  end

  // ==========================================================================
  // COMMAND UNIT EVENTS
  // ==========================================================================

  int seen_fail [int];
  int seen_activity = 0;
  int seen_dropped = 0;
  int seen_kind_dropped = 0;

  always @(posedge clk) begin
    write_fail_ready <= flow(70);
    activity_ready   <= flow(70);
    if (write_fail_valid && write_fail_ready && !port_rst) begin
      seen_fail[int'(write_fail_ctx)*16 + int'(write_fail_status)]++;
      if (write_fail_status == ST_COUNT_MISMATCH) begin
        automatic int c = int'(write_fail_ctx);
        if (!fail_command_expect.exists(c) || fail_command_expect[c].size() == 0)
          fail($sformatf("write_fail COUNT_MISMATCH ctx %0d command %0d, none expected", c, write_fail_command));
        else begin
          automatic int expected = fail_command_expect[c].pop_front();
          if (int'(write_fail_command) != expected)
            fail($sformatf("write_fail COUNT_MISMATCH ctx %0d names command %0d, its first byte is in command %0d",
                           c, write_fail_command, expected));
        end
      end
    end
    if (activity_valid && activity_ready && !port_rst) seen_activity++;
    if (count_dropped && !port_rst) seen_dropped++;
    if (count_kind_dropped && !port_rst) seen_kind_dropped++;
  end

  // ==========================================================================
  // READ SIDE: COMMAND UNIT
  // ==========================================================================

  int        read_ctxs [$];
  int        start_q [$];
  bit        stop_plan [int];        // ctx -> stop once a frame of it has been sent
  bit        stop_on_frame [int];    // ctx -> stop while its second frame is offered to the link
  int        stop_answers [$];       // stops taken, waiting for their answer
  int        stop_answer_seq [int];  // ctx -> number named by the stop answer, -1 for none
  int        fail_answer_seq [int];  // ctx -> number named by read_fail, -1 for none
  int        stop_answer_sent [int]; // ctx -> words sent in order, as the stop answer gives them
  int        fail_answer_sent [int];
  bit        stopped [int];
  bit        parity_plan [int];      // ctx -> first response has a parity error
  int        timeout_plan [int];     // ctx -> 1: its third request times out, its response comes late;
                                     //        2: its third and fourth do, the fourth first
  int        gap_command [int];      // ctx -> command of the first block of the lowest timed-out request
  int        odd_scattered = -1;     // exchange of scattered blocks of an odd word count
  int        bad_command [int];      // ctx -> command of the first block of its bad response
  int        timeouts_counted = 0;
  int        done_seen [int];
  int        done_seq [int];
  int        rfail_seen [int];
  int        stop_q [$];
  int        active_reads = 0;
  int        started_reads = 0;
  int        stops_in_flight = 0;
  int        max_active_reads = 0;
  int        max_table_reads = 0;    // exchanges in the read stream's table at once
  int        start_waited = 0;       // cycles the offered start has waited for read_start_ready
  int        start_wait_most = 0;
  int        start_wait_ctx = -1;
  int        deep_queued = 0;        // starts taken but not yet begun when it was stopped
  int        reopen_queued = 0;      // the same when it was opened again
  longint    deep_stop_cycle = -1;
  longint    first_take = -1;        // the first read start after a clear, taken by an idle read stream
  longint    first_begin = -1;       // its context read offered
  int        first_take_ctx = -1;

  always @(posedge clk) begin
    read_done_ready <= flow(70);
    read_fail_ready <= flow(70);
    if ($countones(dut.reader.valid) > max_table_reads) max_table_reads = $countones(dut.reader.valid);
    if (read_start_valid && !read_start_ready && !port_rst) begin
      if (++start_waited > start_wait_most) begin
        start_wait_most = start_waited;
        start_wait_ctx  = int'(read_start_ctx);
      end
    end else
      start_waited = 0;
    if (read_start_valid && read_start_ready && int'(read_start_ctx) == deep_ctx) begin
      if (!deep_reopened) begin
        stop_q.push_back(deep_ctx);
        deep_queued = started_reads + 1 - started_begun;
      end else
        reopen_queued = started_reads + 1 - started_begun;
    end
    if (stop_valid && stop_ready && int'(stop_ctx) == deep_ctx) deep_stop_cycle = cycle;
    if (read_start_valid && read_start_ready && started_reads == 0) begin
      first_take     = cycle;
      first_take_ctx = int'(read_start_ctx);
    end
    if (rctx_req_valid && first_take >= 0 && first_begin < 0 && int'(rctx_req_ctx) == first_take_ctx)
      first_begin = cycle;
    if (read_start_valid && read_start_ready) begin
      active_reads++;
      started_reads++;
      if (active_reads > max_active_reads) max_active_reads = active_reads;
      read_start_valid <= 1'b0;
      void'(start_q.pop_front());
    end
    if ((!read_start_valid || read_start_ready) && start_q.size() > 0 && (fresh || flow(30))) begin
      automatic int c = start_q[0];
      read_start_valid       <= 1'b1;
      read_start_ctx         <= 12'(c);
      read_start_lane        <= 2'(c % 4);
      read_start_bytes       <= 32'(ex_total[c] * 4);
      read_start_descriptors <= 8'(ex_blocks[c] - 1);
    end
    if (read_stopped_valid) begin
      if (stop_answers.size() == 0) fail("stop answer without a stop");
      else begin
        automatic int c = stop_answers.pop_front();
        stop_answer_seq[c] = read_stopped_seq_valid ? int'(read_stopped_seq) : -1;
        stop_answer_sent[c] = int'(read_stopped_sent);
        stop_answer_cycle[c] = int'(cycle);
        foreach (next_q[i]) if (next_q[i].ctx == c) stopped_lookups++;
      end
    end
    if (stop_valid && stop_ready) begin
      stop_valid <= 1'b0;
      stopped[int'(stop_ctx)] = 1;
      stop_answers.push_back(int'(stop_ctx));
      active_reads--;
      void'(stop_q.pop_front());
    end else if (!stop_valid && stop_q.size() > 0) begin
      stop_valid <= 1'b1;
      stop_ctx   <= 12'(stop_q[0]);
    end
    if (count_read_timeout && !port_rst) timeouts_counted++;
    if (read_done_valid && read_done_ready) begin
      active_reads--;
      done_seen[int'(read_done_ctx)]++;
      if (done_seq.exists(int'(read_done_ctx)) && done_seq[int'(read_done_ctx)] != int'(read_done_seq) && plant != 4)
        fail($sformatf("read_done ctx %0d seq %0d, last frame had %0d", read_done_ctx, read_done_seq,
                       done_seq[int'(read_done_ctx)]));
      if (!done_seq.exists(int'(read_done_ctx))) fail("read_done before the last frame");
    end
    if (read_fail_valid && read_fail_ready) begin
      active_reads--;
      rfail_seen[int'(read_fail_ctx)]++;
      fail_answer_seq[int'(read_fail_ctx)] = read_fail_seq_valid ? int'(read_fail_seq) : -1;
      fail_answer_sent[int'(read_fail_ctx)] = int'(read_fail_sent);
      if (read_fail_status != (timeout_plan.exists(int'(read_fail_ctx)) ? ST_GAP : ST_BLOCK_CRC))
        fail($sformatf("read_fail status %0d for ctx %0d", read_fail_status, read_fail_ctx));
      else if (read_fail_status == ST_GAP && gap_command.exists(int'(read_fail_ctx)) &&
               int'(read_fail_command) != gap_command[int'(read_fail_ctx)])
        fail($sformatf("read_fail command %0d for ctx %0d, its timed-out request covers command %0d first",
                       read_fail_command, read_fail_ctx, gap_command[int'(read_fail_ctx)]));
      else if (read_fail_status == ST_BLOCK_CRC && bad_command.exists(int'(read_fail_ctx)) &&
               int'(read_fail_command) != bad_command[int'(read_fail_ctx)])
        fail($sformatf("read_fail command %0d for ctx %0d, its bad response covers command %0d first",
                       read_fail_command, read_fail_ctx, bad_command[int'(read_fail_ctx)]));
      if (!parity_plan.exists(int'(read_fail_ctx)) && !timeout_plan.exists(int'(read_fail_ctx)))
        fail("unexpected read_fail");
    end
  end

  // ==========================================================================
  // BACK-END READ STAGING MODEL
  // ==========================================================================

  // Each request holds its read entry until its response is written into the
  // staging and its completion reported. Responses come in any order.
  bit        entry_busy [32];
  bit [19:0] entry_tag [32];
  longint    entry_address [32];
  int        entry_words [32];
  int        entry_beat [32];
  longint    entry_due [32];
  bit        entry_bad [32];
  bit        entry_quarantined [32]; // cancelled or timed out, waiting for its late response
  longint    entry_timeout [32];     // cycle the back-end times the entry out, 0 for never
  int        timeouts_made = 0;
  int        cancels_taken = 0;

  // A quarantined entry's late response is not written, so its beats are free
  function automatic void free_beats(int e);
    for (int k = 0; k < (entry_words[e] + 1) / 2; k++)
      if (beat_owner[(entry_beat[e] + k) % 512] == e) beat_owner[(entry_beat[e] + k) % 512] = -1;
  endfunction
  bit        beat_written [512];
  int        beat_owner [512];
  int        done_q [$];             // {error, entry}
  int        stale_fills = 0;        // stops that found reads outstanding
  bit        stop_held_read [int];   // ctx -> a read of it is held back and the stop issued
  int        read_requests = 0;
  typedef struct { bit [63:0] data; int delay; } rd_pipe_t;
  rd_pipe_t  rd_pipe [$];
  bit [63:0] staging [512];
  bit        parity_used [int];
  int        requests_of [int];
  int        early_fills = 0;
  int        twin_requests = 0;
  int        merged_reads = 0;
  int        gathered_reads = 0;
  int        busy_entries;  // requests into a slot after a block that they do not continue
  longint    slot_request_end [4];

  always @(posedge clk) begin
    if (rst || port_rst) begin
      for (int e = 0; e < 32; e++) begin entry_busy[e] = 0; entry_quarantined[e] = 0; end
      for (int b = 0; b < 512; b++) begin beat_written[b] = 0; beat_owner[b] = -1; end
      done_q = {};
      rd_done_valid <= 1'b0;
      slot_rd_data_valid <= 1'b0;
    end else begin
      rd_req_ready    <= flow(60);
      slot_rd_ready   <= flow(80);
      rd_cancel_ready <= flow(80);
      if (rd_cancel_valid && rd_cancel_ready) begin
        automatic int e = rd_cancel_entry;
        if (entry_busy[e] && !entry_quarantined[e]) begin
          entry_quarantined[e] = 1;
          cancels_taken++;
          free_beats(e);
          done_q.push_back(2 << 6 | e);
        end
      end
      for (int e = 0; e < 32; e++)
        if (entry_busy[e] && !entry_quarantined[e] && entry_timeout[e] != 0 && cycle >= entry_timeout[e]) begin
          entry_quarantined[e] = 1;
          timeouts_made++;
          free_beats(e);
          done_q.push_back(3 << 6 | e);
        end
      if (stop_valid && stop_ready)
        for (int e = 0; e < 32; e++)
          if (entry_busy[e] && int'(entry_tag[e][19:8]) == int'(stop_ctx)) begin
            stale_fills++;
            break;
          end
      if (rd_req_valid && rd_req_ready) begin
        automatic int e = rd_req_tag[4:0];
        automatic int c = rd_req_tag[19:8];
        automatic int words = int'(rd_req_words_minus_1) + 1;
        automatic int beats = (words + 1) / 2;
        read_requests++;
        if (entry_busy[e]) fail($sformatf("read request with entry %0d still in use", e));
        if (!ex_read.exists(c) || !ex_read[c]) fail("read request for a non-read exchange");
        else if (rd_req_tag[7:5] != ex_gen[c]) fail("read tag generation");
        if (int'(rd_req_beat[6:0]) + beats > 128) fail("read request beyond its slot");
        for (int k = 0; k < beats; k++)
          if (beat_owner[(int'(rd_req_beat) + k) % 512] >= 0)
            fail($sformatf("read request into staging beat %0d of entry %0d", int'(rd_req_beat) + k,
                           beat_owner[(int'(rd_req_beat) + k) % 512]));
        if (ex_read.exists(c) && find_block(c, 0) >= 0) begin
          automatic int b = 0;
          while (b + 1 < int'(ex_blocks[c]) && longint'(blk_addr[c*256+b+1]) <= longint'(rd_req_address)) b++;
          if (longint'(rd_req_address) + words > longint'(blk_addr[c*256+b]) + blk_len[c*256+b]) merged_reads++;
        end
        if (rd_req_beat[6:0] != 0 && longint'(rd_req_address) != slot_request_end[rd_req_beat[8:7]]) gathered_reads++;
        slot_request_end[rd_req_beat[8:7]] = longint'(rd_req_address) + words;
        entry_busy[e]    = 1;
        entry_tag[e]     = rd_req_tag;
        entry_address[e] = rd_req_address;
        entry_words[e]   = words;
        entry_beat[e]    = rd_req_beat;
        entry_due[e]     = cycle + (rate != 0 ? answer : 5 + $urandom_range(chance(50) ? 40 : 250));
        for (int k = 0; k < beats; k++) begin
          beat_owner[(int'(rd_req_beat) + k) % 512] = e;
          beat_written[(int'(rd_req_beat) + k) % 512] = 0;
        end
        requests_of[c]++;
        if (c % 8 == 5 && requests_of[c] == 1) entry_due[e] = cycle + 600;
        if (stop_plan.exists(c) && !stop_held_read.exists(c) && requests_of[c] >= 2 &&
            started_begun >= read_count) begin
          stop_held_read[c] = 1;
          entry_due[e] = cycle + 3000;
          stop_q.push_back(c);
        end
        // a later request of the same exchange returns first
        for (int t = 0; t < 32; t++) if (t != e && entry_busy[t] && entry_tag[t][19:8] == c) twin_requests++;
        for (int t = 0; t < 32; t++)
          if (t != e && entry_busy[t] && entry_tag[t][19:8] == c && entry_due[t] > cycle + 10 && rate == 0)
            entry_due[e] = cycle + 3;
        // the fourth request, so that its command differs from the frame's first block
        entry_bad[e] = parity_plan.exists(c) && !parity_used.exists(c) && requests_of[c] == (ex_blocks[c] >= 8 ? 4 : 1);
        if (entry_bad[e]) begin
          automatic int b = 0;
          while (b + 1 < int'(ex_blocks[c]) && longint'(blk_addr[c*256+b+1]) <= longint'(rd_req_address)) b++;
          parity_used[c] = 1;
          bad_command[c] = int'(blk_cmd[c*256+b]);
        end
        entry_quarantined[e] = 0;
        entry_timeout[e] = 0;
        if (timeout_plan.exists(c) && (requests_of[c] == 3 || timeout_plan[c] == 2 && requests_of[c] == 4)) begin
          automatic int b = 0;
          while (b + 1 < int'(ex_blocks[c]) && longint'(blk_addr[c*256+b+1]) <= longint'(rd_req_address)) b++;
          if (requests_of[c] == 3) gap_command[c] = int'(blk_cmd[c*256+b]);
          entry_timeout[e] = cycle + (requests_of[c] == 4 ? 250 : 400);
          entry_due[e]     = cycle + 900;
        end
      end
      // Responses wait until every exchange has started, so that all
      // interleave, or until every entry is in use.
      busy_entries = 0;
      for (int e = 0; e < 32; e++) busy_entries += int'(entry_busy[e]);
      for (int e = 0; e < 32; e++)
        if (entry_busy[e] && cycle >= entry_due[e] && (started_begun >= read_count || busy_entries == 32)) begin
          automatic int beats = (entry_words[e] + 1) / 2;
          for (int t = 0; t < 32; t++)
            if (t != e && entry_busy[t] && entry_tag[t][19:8] == entry_tag[e][19:8] &&
                entry_address[t] < entry_address[e])
              early_fills++;
          // a late response of a quarantined entry is stale and only frees it
          for (int k = 0; k < beats; k++) begin
            automatic longint a = entry_address[e] + 2 * k;
            automatic int b = (entry_beat[e] + k) % 512;
            if (!entry_quarantined[e]) begin
              staging[b] = {2 * k + 1 < entry_words[e] ? mem_word(a + 1) : 32'h0, mem_word(a)};
              beat_written[b] = 1;
              beat_owner[b] = -1;
            end
          end
          entry_busy[e] = 0;
          if (entry_quarantined[e]) done_q.push_back(4 << 6 | e);
          else done_q.push_back(1 << 6 | 32'(entry_bad[e]) << 5 | e);
          entry_quarantined[e] = 0;
        end
      rd_done_valid <= 1'b0;
      if (done_q.size() > 0 && flow(70)) begin
        rd_done_valid     <= 1'b1;
        rd_done_entry     <= 5'(done_q[0]);
        rd_done_error     <= done_q[0][5];
        rd_done_cancelled <= done_q[0][8:6] == 2 || done_q[0][8:6] == 3 && plant != 6;
        rd_done_timeout   <= done_q[0][8:6] == 3 && plant != 5;
        if (done_q[0][8:6] == 3 && plant == 6) rd_done_error <= 1'b1;
        rd_done_release   <= done_q[0][8:6] == 4;
        void'(done_q.pop_front());
      end
      if (slot_rd_valid && slot_rd_ready) begin
        rd_pipe_t p;
        automatic int b = {slot_rd_slot, slot_rd_beat};
        if (!beat_written[b]) fail($sformatf("staging read of beat %0d, which holds no response", b));
        p.data = staging[b];
        p.delay = rate != 0 ? 2 : 1 + $urandom_range(1);
        rd_pipe.push_back(p);
      end
      slot_rd_data_valid <= 1'b0;
      if (rd_pipe.size() > 0) begin
        if (rd_pipe[0].delay <= 1) begin
          slot_rd_data_valid <= 1'b1;
          slot_rd_data <= rd_pipe[0].data;
          void'(rd_pipe.pop_front());
        end
        foreach (rd_pipe[i]) rd_pipe[i].delay--;
      end
    end
  end

  // ==========================================================================
  // SLOT ORDER, INSIDE THE READ STREAM
  // ==========================================================================

  // A complete slot of a live exchange waits only behind an older busy slot
  // of its own exchange, and the sender never takes a slot while one waits.
  int held_back = 0;                   // cycles in which a slot waited behind an older one

  always @(posedge clk)
    if (!rst && !port_rst) begin
      for (int s = 0; s < 4; s++) begin
        automatic bit behind = 0;
        for (int t = 0; t < 4; t++)
          if (t != s && dut.reader.slot_busy[t] && dut.reader.older[t][s] &&
              dut.reader.slot_exchange[t] == dut.reader.slot_exchange[s])
            behind = 1;
        if (dut.reader.slot_state[s] == dut.reader.SLOT_WAIT && dut.reader.outstanding[s] == 0 &&
            dut.reader.slot_alive[s] && dut.reader.sendable[s] == behind)
          fail($sformatf("slot %0d %0s sendable with %0s older slot of its exchange busy", s,
                         behind ? "is" : "is not", behind ? "an" : "no"));
        if (dut.reader.send_fire && dut.reader.chosen_slot == 2'(s) && behind)
          fail($sformatf("slot %0d taken while an older slot of its exchange is busy", s));
        if (behind && dut.reader.slot_state[s] == dut.reader.SLOT_WAIT && dut.reader.outstanding[s] == 0) held_back++;
      end
    end

  // ==========================================================================
  // READ CRC MODEL
  // ==========================================================================

  bit [31:0] rc_state [64];
  bit [31:0] trailer_q [$];
  longint    trailer_due_q [$];
  int        trailers_made = 0;

  always @(posedge clk) begin
    rc_ready <= flow(85);
    if (rc_valid && rc_ready) begin
      automatic bit [31:0] c = rc_first ? 32'hFFFF_FFFF : rc_state[rc_exchange];
      c = crc32c_word(c, rc_data[31:0]);
      if (rc_words == 2'd2) c = crc32c_word(c, rc_data[63:32]);
      rc_state[rc_exchange] = c;
      if (rc_last) begin
        trailers_made++;
        trailer_q.push_back(plant == 1 && trailers_made == 3 ? ~c ^ 32'h1 : ~c);
        trailer_due_q.push_back(cycle + trailer_delay - 1);
      end
    end
    if (rc_trailer_valid && rc_trailer_ready) begin
      void'(trailer_q.pop_front());
      void'(trailer_due_q.pop_front());
    end
    if (!rc_trailer_valid || rc_trailer_ready) begin
      automatic int head = 0;
      rc_trailer_valid <= 1'b0;
      if (trailer_q.size() > head && trailer_due_q[head] <= cycle) begin
        rc_trailer_valid <= 1'b1;
        rc_trailer <= trailer_q[head];
      end
    end
  end

  // ==========================================================================
  // LINK TRANSMIT MODEL
  // ==========================================================================

  bit [31:0] tx_words_q [$];
  int        tx_len = 0;
  int        tx_next [int];          // ctx -> next expected stream word
  int        tx_frames = 0;
  int        tx_after_stop [int];
  int        tx_frames_of [int];     // ctx -> frames whose first beat has been taken
  int        last_seq_of [int];      // ctx -> number of its last frame taken
  bit [11:0] seq_counter = 0;

  // plant 4: the numbers returned to the stream run one ahead of the frames,
  // and the read_done number is not checked
  assign tx_bulk_seq_valid = tx_bulk_valid && tx_bulk_ready && tx_bulk_sof;
  assign tx_bulk_seq       = seq_counter + 12'(plant == 4);

  always @(posedge clk) begin
    tx_bulk_ready <= !link_held && flow(75);
    if (tx_bulk_valid && tx_bulk_sof && !stopped.exists(int'(tx_bulk_data[10:0])) &&
        stop_on_frame.exists(int'(tx_bulk_data[10:0])) && tx_frames_of.exists(int'(tx_bulk_data[10:0])) &&
        !tx_bulk_data[27] && stop_q.size() == 0 && !stop_valid) begin
      stop_q.push_back(int'(tx_bulk_data[10:0]));
      stop_on_frame.delete(int'(tx_bulk_data[10:0]));
      stops_in_flight++;
    end
    if (tx_bulk_valid && tx_bulk_ready) begin
      if (tx_bulk_sof) begin
        tx_frames_of[int'(tx_bulk_data[10:0])]++;
        last_seq_of[int'(tx_bulk_data[10:0])] = int'(seq_counter);
        if (tx_words_q.size() != 0) fail("sof inside a frame");
        tx_words_q = {};
        tx_len = tx_bulk_len;
        seq_counter <= seq_counter + 1;
      end
      tx_words_q.push_back(tx_bulk_data[31:0]);
      if (tx_bulk_words == 2'd2) tx_words_q.push_back(tx_bulk_data[63:32]);
      else if (!tx_bulk_eof) fail("single-word beat inside a frame");
      if (tx_bulk_eof) begin
        automatic bit [31:0] w0 = tx_words_q[0];
        automatic int ctx = w0[10:0];
        automatic int offset = tx_words_q[1] / 4;
        automatic int words = tx_words_q[2] / 4;
        automatic bit last = w0[27];
        tx_frames++;
        if (tx_words_q.size() != tx_len) fail("frame length differs from len");
        if (w0[31:28] != KIND_DATA) fail("outbound kind");
        if (words + 3 != tx_words_q.size()) fail("outbound byte count");
        if (words > 256) fail("outbound frame over 1,024 bytes");
        if (!tx_next.exists(ctx)) tx_next[ctx] = 0;
        if (stopped.exists(ctx)) tx_after_stop[ctx]++;
        if (offset != tx_next[ctx])
          fail($sformatf("ctx %0d frame at offset %0d, expected %0d", ctx, offset, tx_next[ctx]));
        for (int i = 0; i < words; i++)
          if (tx_words_q[3+i] !== stream_word(ctx, offset + i))
            fail($sformatf("ctx %0d word %0d is %08x, expected %08x", ctx, offset + i,
                           tx_words_q[3+i], stream_word(ctx, offset + i)));
        tx_next[ctx] = offset + words;
        if (last != (offset + words == int'(ex_total[ctx]))) fail("outbound last flag");
        if (last) done_seq[ctx] = seq_counter - 1;
        tx_words_q = {};
      end
    end
  end

  // ==========================================================================
  // SCENARIO
  // ==========================================================================

  int write_ctxs [$];
  int inorder_ctxs [$];

  int base = 0;            // context numbers of the scenario start here
  int read_count = 64;

  // Exchanges that fail on a frame, sent back to back behind the scenario's
  // frames: a repeated frame (OVERLAP), an early last flag (COUNT_MISMATCH),
  // and a repeat of bytes of the frame just before it. The failing frame and
  // every later frame of its exchange must release no write and leave the
  // covered count where it was.
  task automatic build_fail_frames();
    make_exchange(base + 10, 2, 31, 31, 1'b0, 0, 1, 0);
    add_data_frame(base + 10, 0, 32, 1'b0);
    add_data_frame(base + 10, 16, 16, 1'b0);
    add_data_frame(base + 10, 32, 32, 1'b1);
    expect_activity++;
    expect_fail[(base + 10)*16 + ST_OVERLAP]++;
    expect_dropped++;

    make_exchange(base + 11, 1, 17, 17, 1'b0, 0, 1, 0);
    last_plan[base + 11] = 1'b1;
    add_data_frame(base + 11, 0, 14, 1'b1);
    add_data_frame(base + 11, 14, 4, 1'b1);
    expect_fail[(base + 11)*16 + ST_COUNT_MISMATCH]++;
    expect_dropped++;

    make_exchange(base + 12, 4, 31, 31, 1'b0, 0, 1, 0);
    add_data_frame(base + 12, 0, 40, 1'b0);
    add_data_frame(base + 12, 40, 40, 1'b0);
    add_data_frame(base + 12, 60, 10, 1'b0);
    add_data_frame(base + 12, 80, 48, 1'b1);
    expect_activity += 2;
    expect_fail[(base + 12)*16 + ST_OVERLAP]++;
    expect_dropped++;
  endtask

  // Cache words of a failing exchange: written once below its covered end, never above
  task automatic check_failed_exchange(input int ctx, input int covered);
    for (int b = 0; b < int'(ex_blocks[ctx]); b++)
      for (int w = 0; w < int'(blk_len[ctx*256+b]); w++) begin
        automatic longint a = longint'(blk_addr[ctx*256+b]) + w;
        automatic int want = int'(blk_start[ctx*256+b]) + w < covered ? 1 : 0;
        automatic int got = cache_writes.exists(a) ? cache_writes[a] : 0;
        if (got != want) begin
          fail($sformatf("failed ctx %0d stream word %0d written %0d times, expected %0d", ctx,
                         int'(blk_start[ctx*256+b]) + w, got, want));
          return;
        end
      end
    if (ctx_mem[ctx*8+1][24:0] != 25'(covered * 4))
      fail($sformatf("failed ctx %0d covered bytes %0d, expected %0d", ctx, ctx_mem[ctx*8+1][24:0], covered * 4));
  endtask

  task automatic build_scenario();
    piece_t pieces [$];
    piece_t window [$];
    bit [31:0] words [$];
    int order [$];

    // Write exchanges: small blocks in order, small blocks shuffled, contiguous
    // blocks for merging, large blocks, and odd block lengths.
    make_exchange(base + 1, 40, 16, 16, 1'b1, 0, 1, 0);   write_ctxs.push_back(base + 1); inorder_ctxs.push_back(base + 1);
    make_exchange(base + 2, 60, 16, 40, 1'b0, 0, 1, 0);   write_ctxs.push_back(base + 2);
    make_exchange(base + 3, 30, 16, 16, 1'b1, 0, 1, 0);   write_ctxs.push_back(base + 3);
    make_exchange(base + 4, 6, 500, 1200, 1'b0, 0, 1, 0); write_ctxs.push_back(base + 4); inorder_ctxs.push_back(base + 4);
    make_exchange(base + 5, 20, 17, 17, 1'b1, 0, 1, 0);   write_ctxs.push_back(base + 5);
    make_exchange(base + 6, 25, 16, 100, 1'b0, 0, 1, 0);  write_ctxs.push_back(base + 6);
    make_exchange(base + 7, 4, 16, 64, 1'b0, 0, 0, 0);    // closed
    make_exchange(base + 8, 4, 16, 64, 1'b0, 0, 1, 1);    // failed
    make_exchange(base + 9, 4, 16, 64, 1'b0, 1, 1, 0);    // read exchange, receives a data frame

    foreach (write_ctxs[i]) begin
      piece_t p [$];
      automatic int c = write_ctxs[i];
      cut_frames(c, c == base + 4 ? 100 : 1, c == base + 4 ? 512 : (c == base + 2 ? 40 : 200), p);
      foreach (p[j]) pieces.push_back(p[j]);
    end

    // Interleave the exchanges, then reverse or shuffle within windows of 16,
    // except for the in-order exchanges.
    begin
      piece_t mixed [$];
      piece_t by_ctx [int][$];
      int live;
      foreach (pieces[i]) by_ctx[pieces[i].ctx].push_back(pieces[i]);
      do begin
        live = 0;
        foreach (write_ctxs[i]) begin
          automatic int c = write_ctxs[i];
          if (by_ctx[c].size() > 0) begin
            live++;
            if (chance(60)) mixed.push_back(by_ctx[c].pop_front());
          end
        end
      end while (live > 0);
      pieces = {};
      for (int i = 0; i < mixed.size(); i += 16) begin
        piece_t w [$];
        piece_t fixed [$];
        for (int j = i; j < i + 16 && j < mixed.size(); j++) w.push_back(mixed[j]);
        // in-order exchanges keep their own order inside the window
        foreach (w[j]) if (w[j].ctx == base + 1 || w[j].ctx == base + 4) fixed.push_back(w[j]);
        if (chance(50)) w.reverse(); else w.shuffle();
        foreach (w[j]) if (w[j].ctx == base + 1 || w[j].ctx == base + 4) w[j] = fixed.pop_front();
        foreach (w[j]) pieces.push_back(w[j]);
      end
    end

    foreach (pieces[i]) begin
      automatic piece_t p = pieces[i];
      // a bad copy first, as the link would deliver before a replay
      if (chance(8)) begin
        data_frame_words(p.ctx, p.offset, p.words, p.words, words);
        add_frame(words, 0, p.ctx, p.offset, p.words, 0);
      end
      // a walker error, then the frame again
      if (chance(3) && p.ctx != base + 1) begin
        data_frame_words(p.ctx, p.offset, p.words, p.words, words);
        add_frame(words, 1, p.ctx, p.offset, p.words, 1);
      end
      // a frame whose byte count disagrees with its length, then the frame again
      if (chance(3) && p.words > 2) begin
        data_frame_words(p.ctx, p.offset, p.words, p.words - 1, words);
        add_frame(words, 1, p.ctx, p.offset, p.words, 0);
        expect_fail[p.ctx*16 + ST_COUNT_MISMATCH]++;
      end
      data_frame_words(p.ctx, p.offset, p.words, p.words, words);
      add_frame(words, 1, p.ctx, p.offset, p.words, 0);
      expect_activity++;

      // other traffic between the data frames
      if (chance(4)) begin
        automatic int n = 3 + $urandom_range(40);
        words = {};
        words.push_back({4'd1, 28'($urandom)});
        for (int k = 1; k < n; k++) words.push_back($urandom);
        add_frame(words, chance(80), 0, 0, 0, 0);
        foreach (words[k]) cmd_expect.push_back(words[k]);
        cmd_verdict_expect.push_back(rx_frames[rx_frames.size()-1].good);
      end
      if (chance(2)) begin
        words = {};
        words.push_back({4'd6, 28'($urandom)});
        for (int k = 0; k < 1 + $urandom_range(9); k++) words.push_back($urandom);
        add_frame(words, chance(50), 0, 0, 0, 0);
        if (rx_frames[rx_frames.size()-1].good) expect_kind_dropped++;
      end
      if (i % 40 == 5) begin
        automatic int c = base + 7 + (i / 40) % 3;   // closed, failed, read
        data_frame_words(c, 0, 8, 8, words);
        add_frame(words, 1, c, 0, 8, 0);
        if (c == base + 9) begin
          expect_fail[c*16 + ST_COUNT_MISMATCH]++;
          fail_command_expect[c].push_back(0);
        end else
          expect_dropped++;
      end
      // A frame on the read exchange names the command of its first word: the
      // trailer of block 2 in the first command, block 3 of the second, or the
      // last command past the list.
      if (i % 40 == 15) begin
        automatic int c = base + 9;
        automatic int o = 0;
        case ((i / 40) % 3)
          0: o = blk_start[c*256+2] + blk_len[c*256+2];
          1: o = blk_start[c*256+3] + 1;
          default: o = ex_total[c];
        endcase
        data_frame_words(c, o, 8, 8, words);
        add_frame(words, 1, c, o, 8, 0);
        expect_fail[c*16 + ST_COUNT_MISMATCH]++;
        fail_command_expect[c].push_back(blk_cmd[c*256 + (o < ex_total[c] ? find_block(c, o) : ex_blocks[c] - 1)]);
      end
      // a frame of a write exchange whose byte count is not whole words
      if (i % 40 == 25 && p.words > 2 && p.offset + 1 < int'(ex_total[p.ctx])) begin
        data_frame_words(p.ctx, p.offset + 1, 2, 2, words);
        words[2] = 32'd6;
        add_frame(words, 1, p.ctx, p.offset + 1, 2, 0);
        expect_fail[p.ctx*16 + ST_COUNT_MISMATCH]++;
        fail_command_expect[p.ctx].push_back(blk_cmd[p.ctx*256 + find_block(p.ctx, p.offset + 1)]);
      end
    end

    if (fail_test) build_fail_frames();

    // A walker error fails the exchange; the frame then arrives again. Every
    // data frame of an open write exchange is mapped, in arrival order.
    foreach (rx_frames[i])
      if ((rx_frames[i].ctx >= base + 1 && rx_frames[i].ctx <= base + 6) ||
          (rx_frames[i].ctx >= base + 10 && rx_frames[i].ctx <= base + 12) ||
          (rx_frames[i].ctx == base + 9 && rx_frames[i].offset < int'(ex_total[base + 9]))) begin
        map_inject.push_back(rx_frames[i].map_error);
        if (rx_frames[i].map_error)
          expect_fail[rx_frames[i].ctx*16 + ST_DESCRIPTOR_ECC]++;
      end

    // Read exchanges: 64 of them, interleaved, with small and large blocks,
    // contiguous runs that merge, a stop with reads outstanding and a parity error.
    for (int r = 0; r < read_count; r++) begin
      automatic int c = base + 100 + r;
      case (r % 4)
        0: make_exchange(c, 12 + $urandom_range(20), 16, 16, 1'b1, 1, 1, 0);
        1: make_exchange(c, 4 + $urandom_range(8), 16, 300, 1'b0, 1, 1, 0);
        2: make_exchange(c, 2 + $urandom_range(2), 1024, 1024, 1'b0, 1, 1, 0);
        default: make_exchange(c, 10 + $urandom_range(10), 17, 17, 1'b1, 1, 1, 0);
      endcase
      read_ctxs.push_back(c);
      start_q.push_back(c);
    end
    // A last exchange runs alone over all four slots, so that its responses
    // return out of order.
    make_exchange(base + 200, 4, 1024, 1024, 1'b1, 1, 1, 0);
    // Scattered blocks of one length gather into frames. Two requests of one
    // frame of the first exchange time out, the later one first. The second
    // has blocks of an odd word count, so every block makes a frame of its own.
    make_exchange(base + 201, 12, 16, 16, 1'b0, 1, 1, 0);
    make_exchange(base + 202, 8, 17, 17, 1'b0, 1, 1, 0);
    for (int c = base + 201; c <= base + 202; c++) begin
      read_ctxs.push_back(c);
      start_q.push_back(c);
    end
    odd_scattered = base + 202;
    stop_plan[base + 102] = 1;
    stop_plan[base + 117] = 1;
    stop_plan[base + 150] = 1;
    stop_on_frame[base + 106] = 1;
    stop_on_frame[base + 126] = 1;
    stop_on_frame[base + 138] = 1;
    parity_plan[base + 109] = 1;
    parity_plan[base + 140] = 1;
    timeout_plan[base + 113] = 1;
    timeout_plan[base + 116] = 1;
    timeout_plan[base + 201] = 2;
  endtask


  // ==========================================================================
  // RATE RUNS
  // ==========================================================================

  // Write side: four exchanges of 64-byte blocks (no merging), frames of
  // 2,048 bytes (rate 1) or 160 bytes (rate 2) in order. Read side: four
  // exchanges of 64-byte blocks, contiguous (rate 1) or scattered (rate 2).
  task automatic build_rate_scenario();
    automatic int frame_words = rate == 2 ? 40 : 512;
    piece_t by_ctx [int][$];
    bit [31:0] words [$];
    for (int x = 1; x <= 4; x++) begin
      piece_t p [$];
      make_exchange(base + x, 240, 16, 16, 1'b0, 0, 1, 0);
      write_ctxs.push_back(base + x);
      for (int o = 0; o < int'(ex_total[base + x]); o += frame_words) begin
        piece_t q;
        q.ctx = base + x; q.offset = o;
        q.words = o + frame_words > int'(ex_total[base + x]) ? ex_total[base + x] - o : frame_words;
        by_ctx[base + x].push_back(q);
      end
    end
    while (by_ctx[base + 4].size() > 0)
      for (int x = 1; x <= 4; x++)
        if (by_ctx[base + x].size() > 0) begin
          piece_t q = by_ctx[base + x].pop_front();
          data_frame_words(q.ctx, q.offset, q.words, q.words, words);
          add_frame(words, 1, q.ctx, q.offset, q.words, 0);
          map_inject.push_back(0);
          expect_activity++;
          rate_write_words += q.words;
        end
    for (int x = 0; x < 4; x++) begin
      make_exchange(base + 100 + x, 240, 16, 16, rate != 2, 1, 1, 0);
      read_ctxs.push_back(base + 100 + x);
      start_q.push_back(base + 100 + x);
      rate_read_words += ex_total[base + 100 + x];
    end
    read_count = 4;
    late_started = 1;
  endtask

  // Run 4: one exchange of 16 frames, the first arriving last. The others are
  // stored as fragments in slots 0 to 14 in offset order, which the search meets
  // from the highest slot down, so it absorbs them one pass at a time.
  task automatic build_fragment_scenario();
    bit [31:0] words [$];
    make_exchange(base + 1, 4, 16, 16, 1'b0, 0, 1, 0);
    write_ctxs.push_back(base + 1);
    for (int f = 1; f <= 16; f++) begin
      automatic int n = f == 16 ? 0 : f;
      automatic int offset = 4 * n;
      automatic int length = n == 15 ? ex_total[base + 1] - 60 : 4;
      data_frame_words(base + 1, offset, length, length, words);
      add_frame(words, 1, base + 1, offset, length, 0);
      map_inject.push_back(0);
      expect_activity++;
      rate_write_words += length;
    end
    read_count = 0;
    late_started = 1;
  endtask

  // Run 5: one-block write exchanges as in the specification's status budget,
  // each a 40-byte command block followed by a 92-byte data frame.
  int small_exchanges = 120;
  int small_opened = 0;

  task automatic build_small_scenario();
    bit [31:0] words [$];
    for (int x = 1; x <= small_exchanges; x++) begin
      automatic int c = base + x;
      make_exchange(c, 1, 16, 16, 1'b0, 0, 0, 0);
      write_ctxs.push_back(c);
      opening[c] = 1;
      opening_q.push_back(c);
      words = {};
      words.push_back({4'd1, 17'd0, 11'(c)});
      for (int k = 1; k < 10; k++) words.push_back($urandom);
      add_frame(words, 1, 0, 0, 0, 0);
      foreach (words[k]) cmd_expect.push_back(words[k]);
      cmd_verdict_expect.push_back(1'b1);
      data_frame_words(c, 0, ex_total[c], ex_total[c], words);
      add_frame(words, 1, c, 0, ex_total[c], 0);
      map_inject.push_back(0);
      expect_activity++;
      rate_write_words += ex_total[c];
    end
    read_count = 0;
  endtask

  // Two one-block writes, both blocks ahead of both data frames. The command
  // model holds the second block's verdict. With +queue_test=2 the held
  // exchange's frame comes first and is long enough for the first block's
  // verdict to be taken before the other frame arrives.
  // With +queue_test=3 the held block's data frame is parked and 24 frames of
  // other exchanges follow it. Only 15 of them may pass it.
  task automatic build_queue_scenario();
    bit [31:0] words [$];
    int        frame_order [$];
    passing_ctx = base + 1;
    held_ctx = queue_test == 3 ? base + 25 : base + 2;
    for (int c = passing_ctx; c <= held_ctx; c++) begin
      if (queue_test >= 2 && c == held_ctx) make_exchange(c, 1, 64, 64, 1'b0, 0, 0, 0);
      else make_exchange(c, 1, 16, 16, 1'b0, 0, 0, 0);
      write_ctxs.push_back(c);
      opening[c] = 1;
      opening_q.push_back(c);
      words = {};
      words.push_back({4'd1, 17'd0, 11'(c)});
      for (int k = 1; k < 10; k++) words.push_back($urandom);
      add_frame(words, 1, 0, 0, 0, 0);
      foreach (words[k]) cmd_expect.push_back(words[k]);
      cmd_verdict_expect.push_back(1'b1);
    end
    frame_order = queue_test == 2 ? '{held_ctx, passing_ctx} : '{passing_ctx, held_ctx};
    if (queue_test == 3) begin
      frame_order = '{held_ctx};
      for (int c = passing_ctx; c < held_ctx; c++) frame_order.push_back(c);
    end
    foreach (frame_order[i]) begin
      automatic int c = frame_order[i];
      data_frame_words(c, 0, ex_total[c], ex_total[c], words);
      add_frame(words, 1, c, 0, ex_total[c], 0);
      map_inject.push_back(0);
      expect_activity++;
    end
    read_count = 0;
  endtask

  task automatic queue_report();
    $display("queue test: data frame of ctx %0d read its context at cycle %0d, the held block of ctx %0d released at %0d with %0d frames started",
             passing_ctx, passing_read_cycle, held_ctx, release_cycle, sof_at_release);
    if (passing_read_cycle < 0)
      fail($sformatf("the data frame of open ctx %0d waited behind the held command block of ctx %0d%s", passing_ctx, held_ctx,
                     queue_test == 2 ? " and its data frame" : ""));
    if (sof_at_release < 4)
      fail($sformatf("the data frame of ctx %0d had not reached the dispatch while its block was held", held_ctx));
    if (queue_test == 3) begin
      $display("queue test: %0d tracker verdicts before the held block's release", verdicts_at_release);
      if (verdicts_at_release != 15)
        fail($sformatf("%0d frames passed the parked frame of ctx %0d, where the limit is 15", verdicts_at_release, held_ctx));
    end
  endtask

  // STALE PARK ROUNDS
  // Each round of +queue_test=4 runs on fresh tags, in link order: the blocks
  // of 16 one-block writes W, the block of write T (one 256-byte block), T's
  // second piece P (bytes 4 to 64), the blocks of 8 more one-block writes, the
  // block of write L and L's first piece, T's first piece C, and the first
  // pieces of W. P is parked behind T's block and L's piece behind L's block.
  // T's verdict is taken in a planned cycle, and C's first beat is taken on the
  // link a round's offset after it, from -3 to 6 cycles, so that some round
  // meets the cycle in which P leaves the block queue. L's verdict is held for
  // 1,500 cycles after T's, long enough for every piece of W to pass. 2 us after
  // the first pieces come the rest of T, L and W and the frames of the 8 writes.
  // C is the second good data frame after P, so T must end GOOD.
  task automatic park_block(input int ctx);
    bit [31:0] words [$];
    words.push_back({4'd1, 17'd0, 11'(ctx)});
    for (int k = 1; k < 10; k++) words.push_back($urandom);
    add_frame(words, 1, 0, 0, 0, 0);
    foreach (words[k]) cmd_expect.push_back(words[k]);
    cmd_verdict_expect.push_back(1'b1);
    opening[ctx] = 1;
    opening_q.push_back(ctx);
  endtask

  task automatic park_piece(input int ctx, input int offset, input int words, input int gate);
    bit [31:0] payload [$];
    data_frame_words(ctx, offset, words, words, payload);
    add_frame(payload, 1, ctx, offset, words, 0);
    rx_frames[$].gate = gate;
    map_inject.push_back(0);
    expect_activity++;
  endtask

  task automatic build_stale_park_scenario();
    for (int r = 0; r < park_rounds; r++) begin
      automatic int first  = base + 1 + 26 * r;
      automatic int target = first + 16;
      automatic int late   = first + 25;
      automatic int opening_frame = rx_frames.size();
      for (int c = first; c <= late; c++) begin
        make_exchange(c, 1, c == target ? 64 : 16, c == target ? 64 : 16, 1'b0, 0, 0, 0);
        write_ctxs.push_back(c);
      end
      park_target[target] = r;
      park_late[late] = r;
      round_target.push_back(target);
      round_block.push_back(26 * r + 16);

      for (int c = first; c <= target; c++) park_block(c);
      park_piece(target, 1, 15, GATE_NONE);
      for (int c = target + 1; c <= late; c++) park_block(c);
      park_piece(late, 0, 1, GATE_NONE);
      round_piece.push_back(rx_frames.size());
      park_piece(target, 0, 1, GATE_PLANNED);
      for (int c = first; c < target; c++) park_piece(c, 0, 1, GATE_NONE);

      park_piece(target, 16, 49, GATE_PAUSE);
      park_piece(late, 1, 16, GATE_NONE);
      for (int c = first; c < target; c++) park_piece(c, 1, 16, GATE_NONE);
      for (int c = target + 1; c < late; c++) park_piece(c, 0, 17, GATE_NONE);
      if (r != 0) rx_frames[opening_frame].gate = GATE_DRAIN;
    end
    read_count = 0;
  endtask

  function automatic bit link_gate_open();
    if (rx_beat_index != 0) return 1'b1;
    case (rx_frames[rx_frame_index].gate)
      GATE_PLANNED: return park_present >= 0 && cycle + 1 >= park_present;
      GATE_PAUSE:   return cycle >= rx_last_end + late_pause;
      GATE_DRAIN:   return cycle >= rx_last_end + 50 && tk_verdicts == arrival_next && tk_commits.size() == 0 &&
                           !tk_commit_valid && opening_q.size() != 0 && opening_q[0] == round_target[park_round] - 16;
      default:      return 1'b1;
    endcase
  endfunction

  // The planned first beat is offered in its cycle whatever the link's pace
  function automatic bit link_gate_forced();
    return rx_beat_index == 0 && rx_frames[rx_frame_index].gate == GATE_PLANNED;
  endfunction

  function automatic void park_next_round();
    if (round_verdict.exists(park_round) && round_taken.exists(park_round)) begin
      park_round++;
      park_release = -1;
      park_present = -1;
    end
  endfunction

  function automatic void park_piece_taken();
    round_taken[park_round] = cycle;
    park_next_round();
  endfunction

  function automatic void park_verdict_taken(input int ctx);
    if (!park_target.exists(ctx)) return;
    round_verdict[park_target[ctx]] = cycle;
    park_next_round();
  endfunction

  function automatic bit park_verdict_ready();
    automatic int head = opening_q.size() > 0 ? opening_q[0] : -1;
    if (park_target.exists(head))
      return park_target[head] == park_round && park_release >= 0 && cycle + 1 >= park_release;
    if (park_late.exists(head))
      return round_verdict.exists(park_late[head]) && cycle >= round_verdict[park_late[head]] + late_hold && flow(80);
    return flow(80);
  endfunction

  // The plan is made once everything ahead of the first piece has left the
  // link, T's block has reached the command unit and its verdict is offered.
  always @(posedge clk)
    if (queue_test == 4 && !rst && park_round < park_rounds && park_release < 0 &&
        rx_frame_index == round_piece[park_round] && rx_beat_index == 0 && !rx_bulk_valid &&
        cmd_blocks_taken > round_block[park_round] && cmd_verdict_valid &&
        opening_q.size() > 0 && opening_q[0] == round_target[park_round]) begin
      automatic int offset = PARK_FIRST_OFFSET + park_round;
      park_release = cycle + 24 + (offset < 0 ? -offset : 0);
      park_present = park_release + offset;
    end

  function automatic void link_gap_step(input int ctx, input int offset, input int words, input int position);
    automatic int mark = link_mark.exists(ctx) ? link_mark[ctx] : 0;
    automatic bit moved = 1'b1;
    if (!link_gap.exists(ctx)) begin
      if (offset == mark) mark = offset + words;
      else if (offset > mark) link_pieces[ctx].push_back('{offset, offset + words, position});
      while (moved) begin
        moved = 1'b0;
        foreach (link_pieces[ctx][i])
          if (link_pieces[ctx][i].start == mark) begin
            mark = link_pieces[ctx][i].stop;
            link_pieces[ctx].delete(i);
            moved = 1'b1;
            break;
          end
      end
      link_mark[ctx] = mark;
    end
    foreach (link_pieces[c])
      if (!link_gap.exists(c))
        foreach (link_pieces[c][i])
          if (position - link_pieces[c][i].position >= 16) link_gap[c] = 1'b1;
  endfunction

  task automatic stale_park_report();
    automatic int ended_gap = 0;
    automatic int timed_rounds = 0;
    automatic string offsets = "";
    for (int r = 0; r < park_rounds; r++) begin
      automatic int target = round_target[r];
      automatic int planned = PARK_FIRST_OFFSET + r;
      automatic bit timed = round_verdict.exists(r) && round_taken.exists(r);
      automatic int reached = timed ? int'(round_taken[r] - round_verdict[r]) : 0;
      automatic bit gap = park_missed.exists(target) || tk_failed.exists(target) && tk_failed[target];
      $display("stale park round %0d: ctx %0d, first piece taken %0d cycles after its block's verdict, %0s",
               r, target, reached, gap ? "GAP" : "not failed");
      timed_rounds += timed;
      if (!timed)
        fail($sformatf("stale park round %0d did not run", r));
      else if (reached != planned)
        fail($sformatf("stale park round %0d: first piece of ctx %0d taken %0d cycles after its block's verdict, planned %0d",
                       r, target, reached, planned));
      if (gap) begin
        ended_gap++;
        offsets = {offsets, $sformatf(" %0d", planned)};
      end
    end
    if (timed_rounds != park_rounds)
      $display("stale park: %0d of %0d rounds ran", timed_rounds, park_rounds);
    else
      $display("stale park: %0d of %0d rounds end their write GAP%0s, limit 0: %0s", ended_gap, park_rounds,
               ended_gap != 0 ? {" (offsets", offsets, ")"} : "", ended_gap != 0 ? "MISSED" : "MET");
  endtask

  // One-block reads offered while the link takes no frame, so that every slot
  // waits on it and all 64 exchange entries fill. Each start must be taken at
  // once, and the stop of a start deep in the queue must be answered at once
  // with nothing sent and its read never begun.
  task automatic build_start_queue_scenario();
    for (int x = 0; x < 120; x++) begin
      automatic int c = base + 300 + x;
      make_exchange(c, 1, 16, 16, 1'b0, 1, 1, 0);
      read_ctxs.push_back(c);
      start_q.push_back(c);
    end
    deep_ctx   = base + 410;
    link_held  = 1;
    read_count = 1;
    late_started = 1;
  endtask

  // Once the stop is answered, the exchange is opened again on the same tag
  // while its old entry still waits, and its start is offered again. The old
  // entry then takes the new start, and the new entry is dropped. The link is
  // released once every start has been taken, or as soon as one has waited
  // too long.
  longint deep_answer_cycle = -1;
  int     deep_answer_seq = 0, deep_answer_sent = 0;

  always @(posedge clk) begin
    if (start_queue_test && !deep_reopened && stop_answer_cycle.exists(deep_ctx) &&
        cycle > stop_answer_cycle[deep_ctx] + 20) begin
      deep_answer_cycle = stop_answer_cycle[deep_ctx];
      deep_answer_seq   = stop_answer_seq[deep_ctx];
      deep_answer_sent  = stop_answer_sent[deep_ctx];
      stop_answer_cycle.delete(deep_ctx);
      stopped.delete(deep_ctx);
      make_exchange(deep_ctx, 1, 16, 16, 1'b0, 1, 1, 0);
      start_q.push_back(deep_ctx);
      deep_reopened = 1;
    end
    if (link_held && (start_wait_most > 8 ||
                      deep_reopened && start_q.size() == 0 && !read_start_valid && cycle > deep_answer_cycle + 500))
      link_held = 0;
  end

  task automatic start_queue_report();
    $display("start queue test: longest wait for a read start %0d cycles (ctx %0d), ctx %0d stopped with %0d starts taken but not begun, answered %0d cycles after its stop, opened again with %0d, begun %0d times",
             start_wait_most, start_wait_ctx, deep_ctx, deep_queued,
             deep_answer_cycle >= 0 ? deep_answer_cycle - deep_stop_cycle : -1, reopen_queued, deep_begun);
    if (start_wait_most > 8)
      fail($sformatf("read start of ctx %0d waited %0d cycles while the link held the slots", start_wait_ctx,
                     start_wait_most));
    if (deep_queued < 32) fail($sformatf("ctx %0d was stopped with only %0d starts queued", deep_ctx, deep_queued));
    if (deep_answer_cycle < 0 || deep_answer_cycle - deep_stop_cycle > 5)
      fail($sformatf("stop of queued ctx %0d not answered within 5 cycles", deep_ctx));
    else if (deep_answer_seq != -1 || deep_answer_sent != 0)
      fail($sformatf("stop of queued ctx %0d names frame %0d and %0d words sent", deep_ctx, deep_answer_seq,
                     deep_answer_sent));
    if (reopen_queued < 8) fail($sformatf("ctx %0d was opened again with only %0d starts queued", deep_ctx, reopen_queued));
    if (deep_begun != 1) fail($sformatf("ctx %0d begun %0d times, opened again once after its stop", deep_ctx, deep_begun));
    if (max_active_reads < 100) fail($sformatf("at most %0d read starts were taken at once", max_active_reads));
  endtask

  // Read side alone: one-block exchanges (rate 6) or scattered 128-byte
  // blocks (rate 7), each request answered after +answer cycles.
  task automatic build_read_rate_scenario();
    automatic int count = rate == 6 ? 400 : 4;
    for (int x = 0; x < count; x++) begin
      automatic int c = base + 100 + x;
      if (rate == 6) make_exchange(c, 1, 16, 16, 1'b0, 1, 1, 0);
      else make_exchange(c, 120, 32, 32, 1'b0, 1, 1, 0);
      read_ctxs.push_back(c);
      start_q.push_back(c);
      rate_read_words += ex_total[c];
    end
    read_count = 1;
    late_started = 1;
  endtask

  longint rate_first_rx = -1, rate_last_verdict = 0, rate_first_tx = -1, rate_last_tx = 0;
  longint rate_eof_cycles [$];
  longint rate_latency = 0;
  longint rate_last_latency = 0;
  int     fragment_limit = 75;            // run 4: cycles from the last frame's last beat to its verdict
  int     rate_write_words = 0, rate_read_words = 0;

  bit rx_command = 0;                       // the beat on rx_bulk belongs to a command block
  bit rx_command_frame = 0;
  always_comb rx_command = rx_bulk_sof ? rx_bulk_data[31:28] == 4'd1 : rx_command_frame;
  always @(posedge clk)
    if (rx_bulk_valid && rx_bulk_ready) rx_command_frame <= rx_command && !rx_bulk_eof;

  always @(posedge clk) begin
    if (rx_bulk_valid && rx_bulk_ready) begin
      if (rate_first_rx < 0) rate_first_rx = cycle;
      if (rx_bulk_eof && !rx_command) rate_eof_cycles.push_back(cycle);
    end
    if (tk_verdict_valid && tk_verdict_ready) begin
      rate_last_verdict = cycle;
      rate_verdicts++;
      if (rate_eof_cycles.size() > 0) begin
        automatic longint l = cycle - rate_eof_cycles.pop_front();
        if (l > rate_latency) rate_latency = l;
        rate_last_latency = l;
      end
    end
    if (tx_bulk_valid && tx_bulk_ready) begin
      if (rate_first_tx < 0) rate_first_tx = cycle;
      rate_last_tx = cycle;
    end
  end

  task automatic case_report();
    if (rate == 4) begin
      $display("rate 4: last frame, which closes the hole behind 15 fragments: %0d cycles from its last beat in to its tracker verdict out",
               rate_last_latency);
      if (rate_last_latency > fragment_limit)
        fail($sformatf("fragment search holds the last frame's verdict %0d cycles, limit %0d",
                       rate_last_latency, fragment_limit));
    end else begin
      automatic real per_exchange = real'(rate_last_verdict - rate_first_rx + 1) / small_exchanges;
      $display("rate 5: %0d one-block writes in %0d cycles, %.1f cycles each, verdicts held %0d cycles",
               small_exchanges, rate_last_verdict - rate_first_rx + 1, per_exchange, open_delay);
      if (small_opened != small_exchanges) fail($sformatf("%0d of %0d command verdicts taken", small_opened, small_exchanges));
      if (per_exchange > 23.4) fail("one-block writes slower than one every 23.4 cycles");
    end
  endtask

  task automatic rate_report();
    real write_rate = 4.0 * rate_write_words / (rate_last_verdict - rate_first_rx + 1);
    real read_rate  = 4.0 * rate_read_words / (rate_last_tx - rate_first_tx + 1);
    real write_need = rate == 1 ? 5.0 : rate == 2 ? 4.83 : 0.0;
    $display("rate %0d: write %0d bytes in %0d cycles, %.2f bytes/cycle (%.2f Gb/s at 90 MHz), need %.2f",
             rate, 4 * rate_write_words, rate_last_verdict - rate_first_rx + 1, write_rate, write_rate * 0.72, write_need);
    $display("rate %0d: read %0d bytes in %0d cycles, %.2f bytes/cycle (%.2f Gb/s at 90 MHz)",
             rate, 4 * rate_read_words, rate_last_tx - rate_first_tx + 1, read_rate, read_rate * 0.72);
    $display("rate %0d: longest time from a frame's last beat in to its tracker verdict out: %0d cycles",
             rate, rate_latency);
    if (write_rate < write_need) fail("write stream below the line rate");
    if (rate == 1 && read_rate < 5.6) fail("read stream below 5.6 bytes a cycle with contiguous blocks");
    if (rate == 2 && read_rate < 5.0) fail("read stream below 5.0 bytes a cycle with scattered blocks");
    if (rate == 6) begin
      real reads = 90.0 * read_ctxs.size() / (rate_last_tx - rate_first_tx + 1);
      $display("rate 6: %0d one-block reads in %0d cycles, %.2f M/s at 90 MHz, answer %0d cycles, limit 1.92: %0s",
               read_ctxs.size(), rate_last_tx - rate_first_tx + 1, reads, answer, reads < 1.92 ? "MISSED" : "MET");
      if (reads < 1.92 && !listed_miss) fail("one-block reads below 1.92 M/s");
    end
    if (rate == 7) begin
      $display("rate 7: scattered 128-byte reads at %.2f bytes/cycle, answer %0d cycles, limit 5.00: %0s",
               read_rate, answer, read_rate < 5.0 ? "MISSED" : "MET");
      if (read_rate < 5.0 && !listed_miss) fail("read stream below 5.0 bytes a cycle with scattered 128-byte blocks");
    end
    if (rate == 2 && trailer_delay >= 4) begin
      $display("rate 2: scattered reads at %.2f bytes/cycle, trailers %0d cycles behind their data, limit 6.00: %0s",
               read_rate, trailer_delay, read_rate < 6.0 ? "MISSED" : "MET");
      if (read_rate < 6.0 && !listed_miss)
        fail("read sender below 6.0 bytes a cycle with scattered blocks and late trailers");
    end
    if (rate == 3 && rate_latency > 20) fail("write stream adds more than 20 cycles after a frame's last beat");
  endtask

  // ==========================================================================
  // PORT RESET
  // ==========================================================================

  task automatic clear_models();
    rx_pool = {}; rx_frames = {}; rx_frame_index = 0; rx_beat_index = 0; rx_frames_sent = 0;
    verdict_q = {};
    expect_activity = 0; expect_dropped = 0; expect_kind_dropped = 0; expect_fail.delete();
    fail_command_expect.delete();
    cmd_expect = {}; cmd_verdict_expect = {}; map_inject = {};
    rctx_q = {}; seg_q = {}; next_q = {};
    tk_frames = {}; tk_covered.delete(); tk_seg_word = 0; trailer_starts = 0;
    tk_commits = {}; tk_mark.delete(); tk_pieces.delete(); tk_failed.delete(); tk_last_due = 0;
    tk_commit_valid <= 1'b0; last_plan.delete();
    staged = {}; cache_writes.delete(); cache_value.delete(); bw_remaining = 0;
    write_messages = 0; merged_writes = 0;
    seen_fail.delete(); seen_activity = 0; seen_dropped = 0; seen_kind_dropped = 0;
    read_ctxs = {}; start_q = {}; stop_plan.delete(); stopped.delete(); parity_plan.delete();
    timeout_plan.delete(); gap_command.delete(); bad_command.delete(); timeouts_made = 0; timeouts_counted = 0; cancels_taken = 0;
    done_seen.delete(); done_seq.delete(); rfail_seen.delete(); stop_q = {};
    stop_on_frame.delete(); stop_answers = {}; stop_answer_seq.delete(); fail_answer_seq.delete();
    stop_answer_sent.delete(); fail_answer_sent.delete(); stop_answer_cycle.delete(); next_offered = 0;
    tx_frames_of.delete(); last_seq_of.delete(); stops_in_flight = 0; seq_counter = 0;
    active_reads = 0; max_active_reads = 0; max_table_reads = 0; started_reads = 0; started_begun = 0;
    first_take = -1; first_begin = -1; first_take_ctx = -1;
    rd_pipe = {}; parity_used.delete(); requests_of.delete();
    stop_held_read.delete();
    read_requests = 0; merged_reads = 0; gathered_reads = 0; early_fills = 0; twin_requests = 0; stale_fills = 0;
    trailer_q = {}; trailer_due_q = {}; tx_words_q = {}; tx_next.delete(); tx_after_stop.delete(); tx_frames = 0;
    write_ctxs = {}; inorder_ctxs = {}; late_started = 0;
    rctx_rsp_valid <= 1'b0; seg_valid <= 1'b0; desc_valid <= 1'b0;
    read_start_valid <= 1'b0; stop_valid <= 1'b0; rc_trailer_valid <= 1'b0;
  endtask

  // Nothing is ready and nothing is valid while the port is in reset. The unit
  // registers the port reset, and its handshake registers clear one cycle later.
  // The models are in reset with the port, so they ignore what moves meanwhile.
  int reset_age = 0;
  int reset_reads = 0;                 // write-port context reads open as the reset began
  always @(posedge clk)
    if (!port_rst || rst) begin
      reset_age = 0;
    end else if (reset_age == 0) begin
      reset_age = 1;
      reset_reads = wctx_q.size();
    end else if (++reset_age > 2) begin
      reset_cycles++;
      if (rx_bulk_ready || rx_verdict_ready || read_start_ready || stop_ready || wctx_rsp_ready ||
          rctx_rsp_ready || seg_ready || desc_ready || rc_trailer_ready)
        fail("an input is ready during the port reset");
      if (tx_bulk_valid || cmd_rx_valid || cmd_verdict_valid || read_done_valid || read_fail_valid ||
          write_fail_valid || activity_valid || wctx_req_valid || rctx_req_valid || map_valid ||
          next_valid || tk_begin_valid || tk_seg_valid || tk_verdict_valid || rc_valid || bw_valid ||
          bw_verdict_valid || rd_req_valid || slot_rd_valid)
        fail("an output is valid during the port reset");
    end

  // ==========================================================================
  // RUN AND FINAL CHECKS
  // ==========================================================================

  task automatic final_checks();
    // A start that finds the read stream idle bypasses the start queue's block RAM
    if (first_take >= 0 && (first_begin < 0 || first_begin - first_take > 3))
      fail($sformatf("first read start of ctx %0d begun %0d cycles after an idle read stream took it", first_take_ctx,
                     first_begin < 0 ? -1 : first_begin - first_take));
    else if (first_take >= 0)
      $display("first read start of ctx %0d begun %0d cycles after it was taken", first_take_ctx, first_begin - first_take);
    // A stale park target that ended GAP as a listed miss is not checked as a good write
    foreach (park_missed[c]) begin
      expect_fail[c*16 + ST_GAP]++;
      foreach (write_ctxs[i])
        if (write_ctxs[i] == c) begin
          write_ctxs.delete(i);
          break;
        end
    end
    expect_dropped += missed_dropped;
    expect_activity -= missed_dropped;
    if (fail_test) begin
      check_failed_exchange(base + 10, 32);
      check_failed_exchange(base + 11, 0);
      check_failed_exchange(base + 12, 80);
    end
    // Every stream word of the write exchanges committed exactly once
    foreach (write_ctxs[i]) begin
      automatic int c = write_ctxs[i];
      for (int o = 0; o < int'(ex_total[c]); o++) begin
        automatic longint k = (longint'(c) << 32) | o;
        if (!tk_covered.exists(k) || tk_covered[k] != 1) begin
          fail($sformatf("tracker coverage ctx %0d word %0d: %0d", c, o, tk_covered.exists(k) ? tk_covered[k] : 0));
          break;
        end
      end
      // Every data word written exactly once with its value
      for (int b = 0; b < int'(ex_blocks[c]); b++)
        for (int w = 0; w < int'(blk_len[c*256+b]); w++) begin
          automatic longint a = longint'(blk_addr[c*256+b]) + w;
          if (!cache_writes.exists(a) || cache_writes[a] != 1) begin
            fail($sformatf("cache word %0h of ctx %0d written %0d times", a, c,
                           cache_writes.exists(a) ? cache_writes[a] : 0));
            return;
          end
          if (cache_value[a] !== data_at(c, b, w)) begin
            fail($sformatf("cache word %0h holds %08x", a, cache_value[a]));
            return;
          end
        end
      // The hint written back names a block and its start offset
      begin
        automatic bit [63:0] item1 = ctx_mem[c*8+1];
        if (item1[32:25] >= ex_blocks[c] || item1[54:33] != 22'(blk_start[c*256+int'(item1[32:25])]))
          fail($sformatf("ctx %0d item 1 hint %016x", c, item1));
      end
    end
    // Every write exchange ends covered, also where its frames came out of order
    foreach (write_ctxs[i])
      if (ctx_mem[write_ctxs[i]*8+1][24:0] != 25'(ex_total[write_ctxs[i]] * 4))
        fail($sformatf("ctx %0d covered bytes %0d of %0d", write_ctxs[i],
                       ctx_mem[write_ctxs[i]*8+1][24:0], ex_total[write_ctxs[i]] * 4));
    if (rate < 6 && !start_queue_test && cache_writes.size() == 0) fail("no writes");

    // Exchange events and counters
    foreach (expect_fail[k])
      if (!seen_fail.exists(k) || seen_fail[k] != expect_fail[k])
        fail($sformatf("write_fail ctx %0d status %0d: %0d of %0d", k / 16, k % 16,
                       seen_fail.exists(k) ? seen_fail[k] : 0, expect_fail[k]));
    foreach (seen_fail[k])
      if (!expect_fail.exists(k)) fail($sformatf("unexpected write_fail ctx %0d status %0d", k / 16, k % 16));
    if (seen_activity != expect_activity) fail($sformatf("activity %0d of %0d", seen_activity, expect_activity));
    if (seen_dropped != expect_dropped) fail($sformatf("dropped %0d of %0d", seen_dropped, expect_dropped));
    if (seen_kind_dropped != expect_kind_dropped)
      fail($sformatf("kind dropped %0d of %0d", seen_kind_dropped, expect_kind_dropped));
    if (cmd_expect.size() != 0 || cmd_verdict_expect.size() != 0) fail("command blocks not delivered");

    // Read exchanges
    if (timeouts_counted != timeouts_made)
      fail($sformatf("%0d read timeouts counted, %0d made", timeouts_counted, timeouts_made));
    foreach (read_ctxs[i]) begin
      automatic int c = read_ctxs[i];
      if (parity_plan.exists(c) || timeout_plan.exists(c)) begin
        if (!rfail_seen.exists(c) || rfail_seen[c] != 1) fail($sformatf("ctx %0d: no read_fail", c));
        if (done_seen.exists(c)) fail($sformatf("ctx %0d: read_done after a parity error or read timeout", c));
        if (fail_answer_seq.exists(c) && fail_answer_seq[c] != (last_seq_of.exists(c) ? last_seq_of[c] : -1))
          fail($sformatf("ctx %0d: read_fail names frame %0d, its last frame was %0d", c, fail_answer_seq[c],
                         last_seq_of.exists(c) ? last_seq_of[c] : -1));
        if (fail_answer_sent.exists(c) && fail_answer_sent[c] != (tx_next.exists(c) ? tx_next[c] : 0))
          fail($sformatf("ctx %0d: read_fail gives %0d words sent, the link took %0d", c, fail_answer_sent[c],
                         tx_next.exists(c) ? tx_next[c] : 0));
      end else if (stopped.exists(c)) begin
        if (tx_after_stop.exists(c) && tx_after_stop[c] > 1)
          fail($sformatf("ctx %0d: %0d frames after stop", c, tx_after_stop[c]));
        if (done_seen.exists(c)) fail($sformatf("ctx %0d: read_done after stop", c));
        if (!stop_answer_seq.exists(c))
          fail($sformatf("ctx %0d: no stop answer", c));
        else if (stop_answer_seq[c] != (last_seq_of.exists(c) ? last_seq_of[c] : -1))
          fail($sformatf("ctx %0d: stop answer names frame %0d, its last frame was %0d", c, stop_answer_seq[c],
                         last_seq_of.exists(c) ? last_seq_of[c] : -1));
        if (stop_answer_sent.exists(c) && stop_answer_sent[c] != (tx_next.exists(c) ? tx_next[c] : 0))
          fail($sformatf("ctx %0d: stop answer gives %0d words sent, the link took %0d", c, stop_answer_sent[c],
                         tx_next.exists(c) ? tx_next[c] : 0));
      end else begin
        if (!done_seen.exists(c) || done_seen[c] != 1) fail($sformatf("ctx %0d: read_done count", c));
        if (!tx_next.exists(c) || tx_next[c] != int'(ex_total[c]))
          fail($sformatf("ctx %0d: sent %0d of %0d words", c, tx_next.exists(c) ? tx_next[c] : 0, ex_total[c]));
      end
    end
    if (stop_answers.size() != 0) fail($sformatf("%0d stops without an answer", stop_answers.size()));
    for (int e = 0; e < 32; e++)
      if (entry_busy[e]) fail($sformatf("read entry %0d still in use", e));

    // The scenario must have exercised what it is for
    if (rate != 0 || queue_test || start_queue_test) return;
    if (merged_writes == 0) fail("no merged write");
    if (reset_test == 0 && stops_in_flight == 0) fail("no stop while a frame of its exchange was offered");
    if (merged_reads == 0) fail("no merged read");
    if (gathered_reads == 0) fail("no frame gathered blocks that are not contiguous");
    if (held_back == 0) fail("no slot waited behind an older slot of its exchange");
    if (!tx_frames_of.exists(odd_scattered) || tx_frames_of[odd_scattered] != int'(ex_blocks[odd_scattered]))
      fail($sformatf("ctx %0d: %0d frames for %0d scattered blocks of an odd word count", odd_scattered,
                     tx_frames_of.exists(odd_scattered) ? tx_frames_of[odd_scattered] : 0, ex_blocks[odd_scattered]));
    if (timeouts_made == 0) fail("no read timed out");
    if (cancels_taken == 0) fail("no read of an ended exchange was cancelled");
    if (trailer_starts == 0) fail("no frame started in a trailer");
    if (early_fills == 0) fail("no read response returned ahead of an earlier one");
    if (stopped_lookups == 0) fail("no stop was answered with lookups of its exchange unanswered");
    begin
      automatic int planned_stops = 0;
      foreach (stop_plan[c]) if (stopped.exists(c)) planned_stops++;
      if (stale_fills < planned_stops) fail("a planned stop found no read outstanding");
    end
    if (stopped.size() == 0) fail("no stop");
    if (max_table_reads < read_count) fail($sformatf("at most %0d read exchanges were active", max_table_reads));
  endtask

  task automatic run_to_end();
    while (cycle < max_cycles &&
           !(rx_frames_sent == rx_frames.size() && verdict_q.size() == 0 && tk_frames.size() == 0 &&
             tk_commits.size() == 0 && !tk_commit_valid && !dut.writer.decision_valid &&
             (late_started || read_ctxs.size() == 0) && read_side_done() && cycle > 2000 && !bw_verdict_valid && !tk_verdict_valid))
      @(posedge clk);
    repeat (200) @(posedge clk);
  endtask

  bit late_started = 0;
  always @(posedge clk)
    if (!late_started && read_ctxs.size() > 0 && read_side_done()) begin
      late_started = 1;
      read_ctxs.push_back(base + 200);
      start_q.push_back(base + 200);
    end

  function automatic bit read_side_done();
    foreach (read_ctxs[i]) begin
      automatic int c = read_ctxs[i];
      if (parity_plan.exists(c) || timeout_plan.exists(c)) begin
        if (!rfail_seen.exists(c)) return 0;
      end else if (stop_plan.exists(c) || stopped.exists(c)) begin
        if (!stopped.exists(c) && !done_seen.exists(c)) return 0;
      end else if (!done_seen.exists(c)) return 0;
    end
    return 1;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("reset_test=%d", reset_test));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("reset_on_read=%d", reset_on_read));
    void'($value$plusargs("reopen_test=%d", reopen_test));
    void'($value$plusargs("fail_test=%d", fail_test));
    void'($value$plusargs("tracker_flow=%d", tracker_flow));
    void'($value$plusargs("rate=%d", rate));
    void'($value$plusargs("answer=%d", answer));
    void'($value$plusargs("next_latency=%d", next_latency));
    void'($value$plusargs("trailer_delay=%d", trailer_delay));
    void'($value$plusargs("listed_miss=%d", listed_miss));
    void'($urandom(seed));
    void'($value$plusargs("open_delay=%d", open_delay));
    void'($value$plusargs("fragment_limit=%d", fragment_limit));
    void'($value$plusargs("queue_test=%d", queue_test));
    void'($value$plusargs("start_queue_test=%d", start_queue_test));
    gap_check = queue_test == 4;
    if (queue_test == 4) build_stale_park_scenario();
    else if (queue_test) build_queue_scenario();
    else if (start_queue_test) build_start_queue_scenario();
    else if (rate == 4) build_fragment_scenario();
    else if (rate == 5) build_small_scenario();
    else if (rate >= 6) build_read_rate_scenario();
    else if (rate != 0) build_rate_scenario();
    else build_scenario();
    $display("scenario: seed %0d, %0d inbound frames, %0d read exchanges", seed, rx_frames.size(), read_ctxs.size());
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    if (reset_test) begin
      repeat (reset_at) @(posedge clk);
      if (reset_on_read)
        for (int guard = 0; guard < 20000 && wctx_q.size() == 0; guard++)
          @(posedge clk);
      port_rst <= 1'b1;
      @(posedge clk);
      clear_models();
      @(posedge clk);
      clear_models();
      arrival_exact = 1'b0;
      arrival_any   = 1'b0;
      repeat (30) @(posedge clk);
      base = 1000;
      read_count = 16;
      build_scenario();
      $display("port reset at cycle %0d for 32 cycles with %0d context reads open; second scenario: %0d inbound frames, %0d read exchanges",
               cycle - 32, reset_reads, rx_frames.size(), read_ctxs.size());
      if (reset_on_read && reset_reads == 0) fail("no context read was open at the port reset");
      port_rst <= 1'b0;
      fresh    <= 1'b1;
      @(posedge clk);
      fresh    <= 1'b0;
    end
    if (reopen_test) begin
      run_to_end();
      final_checks();
      // Every context is opened again with the next generation, and its item 1
      // cleared as the open does, while the commit history still holds the
      // last frames of the first run.
      clear_models();
      read_count = 16;
      build_scenario();
      $display("contexts reopened at cycle %0d; second scenario: %0d inbound frames, %0d read exchanges",
               cycle, rx_frames.size(), read_ctxs.size());
    end
    run_to_end();
    if (cycle >= max_cycles) fail("time-out");
    final_checks();
    if (queue_test == 4) stale_park_report();
    else if (queue_test) queue_report();
    else if (start_queue_test) start_queue_report();
    else if (rate == 4 || rate == 5) case_report(); else if (rate != 0) rate_report();
    $display("cycles %0d, write messages %0d (merged %0d), read requests %0d (merged %0d, gathered %0d), outbound frames %0d",
             cycle, write_messages, merged_writes, read_requests, merged_reads, gathered_reads, tx_frames);
    $display("frames from a trailer %0d, early read responses %0d (twins %0d), stops %0d, stale fills %0d, most active reads %0d",
             trailer_starts, early_fills, twin_requests, stopped.size(), stale_fills, max_table_reads);
    if (reset_test && reset_cycles < 30) fail("the port reset was not checked");
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
