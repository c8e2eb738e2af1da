// Read stream of one port: frame scheduler, read entries, staging ring and in-order frame send.
module read_stream
  import zhpf_pkg::*;
#(
  parameter logic PORT      = 1'b0,
  parameter int   EXCHANGES = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,

  // COMMAND UNIT
  input  logic         read_start_valid,
  output logic         read_start_ready,
  input  logic [11:0]  read_start_ctx,
  input  logic [1:0]   read_start_lane,
  input  logic [31:0]  read_start_bytes,
  input  logic [7:0]   read_start_descriptors,   // count minus 1
  input  logic         stop_valid,
  output logic         stop_ready,
  input  logic [11:0]  stop_ctx,
  output logic         read_stopped_valid,       // one per stop taken, in order
  output logic [11:0]  read_stopped_seq,
  output logic         read_stopped_seq_valid,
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

  // CONTEXT PORT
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

  // WALKER NEXT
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

  // BACK-END READ STAGING
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [19:0]  rd_req_tag,               // {ctx, generation, entry}
  output logic [35:0]  rd_req_address,
  output logic [4:0]   rd_req_words_minus_1,
  output logic [8:0]   rd_req_ring,
  input  logic         rd_done_valid,
  input  logic [4:0]   rd_done_entry,
  input  logic         rd_done_finished,         // the request is over: data, error or timeout
  input  logic         rd_done_error,
  input  logic         rd_done_timeout,
  input  logic         rd_done_free,             // the entry can be reserved again
  output logic         rd_cancel_valid,          // the entry's exchange has ended
  output logic [4:0]   rd_cancel_entry,
  output logic         slot_rd_valid,
  input  logic         slot_rd_ready,
  output logic [8:0]   slot_rd_address,
  input  logic         slot_rd_data_valid,
  input  logic [63:0]  slot_rd_data,
  output logic         count_read_timeout,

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

  // LINK
  output logic         tx_bulk_valid,
  input  logic         tx_bulk_ready,
  output logic [63:0]  tx_bulk_data,
  output logic [1:0]   tx_bulk_words,
  output logic         tx_bulk_sof,
  output logic         tx_bulk_eof,
  output logic [9:0]   tx_bulk_len,
  input  logic         tx_bulk_seq_valid,
  input  logic [11:0]  tx_bulk_seq
);

  localparam int EW      = $clog2(EXCHANGES);
  localparam int ENTRIES = 32;                 // read entries, one per request in flight
  localparam int NW      = $clog2(ENTRIES);
  localparam int FRAMES  = 32;
  localparam int FW      = $clog2(FRAMES);
  localparam int RING    = 512;                // staging beats
  localparam int RW      = $clog2(RING);
  localparam int QUEUE   = 64;                 // pieces and requests
  localparam int QW      = $clog2(QUEUE);
  localparam int BUDGET  = 256;                // frame payload words, trailers included
  localparam int REQUEST = 32;                 // largest request in words

  // A frame takes at most 136 ring beats (256 words and a half beat for each
  // of up to 16 requests), 24 requests and 16 pieces.
  localparam int FRAME_BEATS    = 136;
  localparam int FRAME_REQUESTS = 24;
  localparam int FRAME_PIECES   = 16;

  // PORT RESET
  logic port_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      port_reset <= 1'b1;
    else
      port_reset <= port_rst;

  typedef struct packed {
    logic [10:0] tag;
    logic [2:0]  generation;
    logic [1:0]  lane;
    logic [7:0]  last_block;
    logic [7:0]  next_block;
    logic [14:0] position;                     // words of the next block already requested
    logic [23:0] total_words;
  } exchange_t;

  typedef struct packed {
    logic [EW-1:0] exchange;
    logic [10:0]   tag;
    logic [23:0]   offset;                     // stream offset in words
    logic [8:0]    frame_words;
    logic          last;
    logic [4:0]    pieces;
    logic [4:0]    requests;
    logic [7:0]    beats;
  } frame_t;

  typedef struct packed {
    logic [8:0] words;
    logic       first;                         // starts its block
    logic       finish;                        // ends its block, a trailer follows
  } piece_t;

  typedef struct packed {
    logic [EW-1:0] exchange;
    logic [10:0]   tag;
    logic [5:0]    command;
  } entry_t;

  // Lowest set bit of 64, as a two-level tree so that it does not become a chain
  function automatic logic [6:0] first_set(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = 3'd0;
      for (int i = 7; i >= 0; i--)
        if (bits[8*g + i])
          group_low[g] = 3'(i);
    end
    group = 3'd0;
    for (int g = 7; g >= 0; g--)
      if (group_any[g])
        group = 3'(g);
    return {|group_any, group, group_low[group]};
  endfunction

  // ==========================================================================
  // INPUT REGISTERS
  // ==========================================================================

  // Start, held one at a time
  logic [11:0] start_ctx;                       // the start in progress
  logic        start_valid;
  logic        start_take;
  logic [11:0] start_in_ctx;
  logic [1:0]  start_in_lane;
  logic [23:0] start_in_total;
  logic [7:0]  start_in_descriptors;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_valid      <= 1'b0;
      read_start_ready <= 1'b0;
    end else if (port_reset) begin
      start_valid      <= 1'b0;
      read_start_ready <= 1'b0;
    end else begin
      start_valid      <= start_valid && !start_take || read_start_valid && read_start_ready;
      read_start_ready <= !(start_valid && !start_take || read_start_valid && read_start_ready);
    end

  always_ff @(posedge clk)
    if (read_start_valid && read_start_ready) begin
      start_in_ctx         <= read_start_ctx;
      start_in_lane        <= read_start_lane;
      start_in_total       <= read_start_bytes[25:2];
      start_in_descriptors <= read_start_descriptors;
    end

  // Back-end completions
  logic          done_valid;
  logic [NW-1:0] done_entry;
  logic          done_finished, done_error, done_timeout, done_free;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      done_valid <= 1'b0;
    else
      done_valid <= rd_done_valid && !port_reset;

  always_ff @(posedge clk) begin
    done_entry    <= rd_done_entry;
    done_finished <= rd_done_finished;
    done_error    <= rd_done_error;
    done_timeout  <= rd_done_timeout;
    done_free     <= rd_done_free;
  end

  // ==========================================================================
  // EXCHANGE TABLE
  // ==========================================================================

  logic [EXCHANGES-1:0] valid;
  logic [EXCHANGES-1:0] requesting;
  logic [EXCHANGES-1:0] referenced;            // frames of the entry are still queued
  logic [EXCHANGES-1:0] fail_pending;          // failure not yet reported
  logic [EXCHANGES-1:0] sent_any;
  logic [EXCHANGES-1:0] allocated;
  (* ram_style = "block" *)
  exchange_t            table_memory [EXCHANGES];
  exchange_t            table_read;
  logic [10:0]          tag_copy [EXCHANGES];      // read by the stop match
  logic [FW-1:0]        last_frame [EXCHANGES];
  logic [20:0]          fail_info [EXCHANGES];     // {tag, status, command}
  logic [11:0]          seq_for_stop [EXCHANGES];
  logic [11:0]          seq_for_fail [EXCHANGES];

  logic [EXCHANGES-1:0] valid_set, valid_clear;
  logic                 table_write;
  logic [EW-1:0]        table_write_index;
  exchange_t            table_write_data;
  logic                 requesting_write;
  logic                 requesting_value;

  always_ff @(posedge clk)
    if (table_write)
      table_memory[table_write_index] <= table_write_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid      <= '0;
      requesting <= '0;
      allocated  <= '0;
    end else if (port_reset) begin
      valid      <= '0;
      requesting <= '0;
      allocated  <= '0;
    end else begin
      valid     <= (valid | valid_set) & ~valid_clear;
      allocated <= allocated | valid_set;
      if (requesting_write)
        requesting[table_write_index] <= requesting_value;
    end

  // ==========================================================================
  // STOP
  // ==========================================================================

  // The tag's table entry is read from the owner map as the stop is taken and
  // registered once more out of the block RAM, checked in the cycle after,
  // then answered and applied. An entry written in the two cycles around the
  // map read is caught by the recent-allocation registers.
  (* ram_style = "block" *)
  logic [EW-1:0] owner [TAGS_PER_PORT];
  logic          stop_pending;
  logic [11:0]   stop_held;
  logic [EW-1:0] stop_entry;
  logic          stop_check;
  logic [11:0]   stop_check_ctx;
  logic [EW-1:0] stop_check_entry;
  logic          alloc_recent_late;
  logic          pending_starts, check_starts, miss_starts;   // the stop names the start in progress
  logic          stop_known;
  logic          stop_found;
  logic [EW-1:0] stop_index;
  logic          stop_kill;
  logic [EW-1:0] stop_kill_index;
  logic          stop_miss;
  logic [11:0]   stop_missed_ctx;
  logic          alloc_recent;
  logic [10:0]   alloc_recent_tag;
  logic [EW-1:0] alloc_recent_index;
  logic          stop_table_hit, stop_recent_hit;
  logic          cancel_valid;
  logic [11:0]   cancel_ctx;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stop_ready   <= 1'b0;
      stop_pending <= 1'b0;
      stop_check   <= 1'b0;
    end else if (port_reset) begin
      stop_ready   <= 1'b0;
      stop_pending <= 1'b0;
      stop_check   <= 1'b0;
    end else begin
      stop_ready   <= 1'b1;
      stop_pending <= stop_valid && stop_ready;
      stop_check   <= stop_pending;
    end

  always_ff @(posedge clk)
    if (stop_valid && stop_ready) begin
      stop_held  <= stop_ctx;
      stop_entry <= owner[stop_ctx[10:0]];
    end

  always_ff @(posedge clk) begin
    pending_starts   <= stop_ctx == start_ctx;
    check_starts     <= pending_starts;
    miss_starts      <= check_starts;
    stop_check_ctx   <= stop_held;
    stop_check_entry <= stop_entry;
  end

  assign stop_table_hit  = allocated[stop_check_entry] && tag_copy[stop_check_entry] == stop_check_ctx[10:0];
  assign stop_recent_hit = (alloc_recent || alloc_recent_late) && alloc_recent_tag == stop_check_ctx[10:0];
  assign stop_known      = stop_check && stop_check_ctx[11] == PORT && (stop_table_hit || stop_recent_hit);
  assign stop_index      = stop_recent_hit ? alloc_recent_index : stop_check_entry;
  assign stop_found      = stop_known && valid[stop_index];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stop_kill <= 1'b0;
      stop_miss <= 1'b0;
    end else if (port_reset) begin
      stop_kill <= 1'b0;
      stop_miss <= 1'b0;
    end else begin
      stop_kill <= stop_found;
      stop_miss <= stop_check && !stop_known;
    end

  always_ff @(posedge clk) begin
    stop_kill_index <= stop_index;
    stop_missed_ctx <= stop_check_ctx;
  end

  // ==========================================================================
  // QUEUES, RING AND ENTRIES
  // ==========================================================================

  (* ram_style = "distributed" *)
  frame_t      frame_memory [FRAMES];
  piece_t      piece_memory [QUEUE];
  logic [4:0]  request_memory [QUEUE];         // words minus 1
  entry_t      entry_memory [ENTRIES];
  logic [EW-1:0] entry_exchange [ENTRIES];     // read by the cancel sweep
  logic [FW-1:0] entry_frame [ENTRIES];       // frame of each entry, in flip-flops for the head test

  logic [FW:0] frame_tail, frame_head;
  logic [QW:0] piece_tail, piece_head;
  logic [QW:0] request_tail, request_head;
  logic [RW:0] ring_tail, ring_head;
  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0] entry_open;               // issued and not yet over

  logic        room;                            // registered: a whole frame fits
  logic [FW:0] frames_used;
  logic [QW:0] pieces_used, requests_used;
  logic [RW:0] ring_used;

  assign frames_used   = frame_tail - frame_head;
  assign pieces_used   = piece_tail - piece_head;
  assign requests_used = request_tail - request_head;
  assign ring_used     = ring_tail - ring_head;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      room <= 1'b0;
    else
      room <= 32'(frames_used) < FRAMES && 32'(pieces_used) + FRAME_PIECES <= QUEUE &&
              32'(requests_used) + FRAME_REQUESTS <= QUEUE && 32'(ring_used) + FRAME_BEATS <= RING &&
              !port_reset;

  // Free entry, searched a cycle ahead; no request is issued in the cycle
  // after another, while that search still sees the entry as free.
  logic          entry_found;
  logic [NW-1:0] entry_index;
  logic [3:0]    entry_group_any;
  logic [2:0]    entry_group_low [4];
  logic [1:0]    entry_group;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      entry_group_any[g] = !(&entry_busy[8*g +: 8]);
      entry_group_low[g] = 3'd0;
      for (int i = 7; i >= 0; i--)
        if (!entry_busy[8*g + i])
          entry_group_low[g] = 3'(i);
    end
    entry_group = 2'd0;
    for (int g = 3; g >= 0; g--)
      if (entry_group_any[g])
        entry_group = 2'(g);
  end

  always_ff @(posedge clk) begin
    entry_found <= |entry_group_any;
    entry_index <= {entry_group, entry_group_low[entry_group]};
  end

  // ==========================================================================
  // SCHEDULER
  // ==========================================================================

  typedef enum logic [3:0] {
    S_IDLE, S_START_READ, S_START_WAIT, S_START_ALLOC, S_PICK, S_LOAD, S_NEXT, S_DESC, S_DESC_USE,
    S_CUT, S_MERGE_NEXT, S_MERGE_DESC, S_MERGE_USE, S_CLOSE, S_FAIL
  } sched_state_t;

  sched_state_t  sched_state;
  logic [EW-1:0] exchange_index;
  exchange_t     entry;
  logic [EW-1:0] pick_index;
  logic          pick_found;
  logic [EW-1:0] alloc_index;
  logic          alloc_found;
  logic          just_allocated;
  logic          just_pushed;
  logic [EW-1:0] start_index;

  // Start fields
  logic [1:0]    start_lane;
  logic [7:0]    start_last_block;
  logic [23:0]   start_total;
  logic          start_cancel;
  logic          start_error;
  logic [2:0]    context_generation;
  logic          context_arrived;
  logic          desc_arrived;

  // Frame under construction
  logic [23:0]   frame_offset;
  logic [8:0]    frame_words;
  logic          frame_last;
  logic [4:0]    frame_pieces;
  logic [4:0]    frame_requests;
  logic [7:0]    frame_beats;
  logic [7:0]    chunk_next_block;
  logic [14:0]   chunk_position;
  logic          continue_after;               // fetch another block after this piece

  // Piece being cut into requests, and the open request
  logic [35:0]   cut_address;
  logic [8:0]    cut_left;
  logic [5:0]    cut_command;
  logic          open_valid;
  logic [35:0]   open_address;
  logic [35:0]   open_end;
  logic [5:0]    open_words;
  logic [5:0]    open_command;
  logic [RW-1:0] open_ring;

  logic [3:0]    sched_fail_status;
  logic [5:0]    sched_fail_command;
  logic          sched_fail_fire;
  logic          fail_from_start;
  logic          completion_kill;
  logic          start_fail_valid;

  // Fair choice of the next exchange after the last one served
  logic [EXCHANGES-1:0] candidates, upper, after_last;
  logic [6:0] pick_upper, pick_any, alloc_first;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      after_last <= '1;
    else if (port_reset)
      after_last <= '1;
    else if (sched_state == S_PICK)
      for (int e = 0; e < EXCHANGES; e++)
        after_last[e] <= e > 32'(exchange_index);

  always_comb begin
    candidates = valid & requesting;
    upper      = candidates & after_last;
    pick_upper = first_set(upper);
    pick_any   = first_set(candidates);
    pick_found = pick_any[6];
    pick_index = pick_upper[6] ? pick_upper[EW-1:0] : pick_any[EW-1:0];
  end

  // The picked entry is read from block RAM in the pick state and loaded in
  // the next. No table write is made in either.
  always_ff @(posedge clk)
    if (sched_state == S_PICK)
      table_read <= table_memory[exchange_index];

  // A table entry is free when no exchange holds it, none of its frames is
  // queued and no failure of it waits to be reported. The free entry is found
  // one cycle ahead; no start is taken in the cycle after an allocation or a
  // frame push, while that search still sees the entry as free.
  assign alloc_first = first_set(~(valid | referenced | fail_pending));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      alloc_found    <= 1'b0;
      just_allocated <= 1'b0;
    end else if (port_reset) begin
      alloc_found    <= 1'b0;
      just_allocated <= 1'b0;
    end else begin
      alloc_found    <= alloc_first[6];
      just_allocated <= valid_set != '0;
    end

  always_ff @(posedge clk)
    alloc_index <= alloc_first[EW-1:0];

  // Descriptor, taken into registers as it arrives
  logic [35:0] d_address;
  logic [14:0] d_block_words;
  logic [23:0] d_offset;
  logic [5:0]  d_command;
  logic        d_last;
  logic [1:0]  d_error;

  always_ff @(posedge clk)
    if (desc_valid && desc_ready) begin
      d_address     <= desc_address;
      d_block_words <= desc_block_words;
      d_offset      <= desc_offset[23:0];
      d_command     <= desc_command;
      d_last        <= desc_last;
      d_error       <= desc_error;
    end

  // First piece: the rest of the block, cut to fit the frame budget
  logic [14:0] block_remain;
  logic [8:0]  piece_take;
  logic        piece_ends;
  logic        piece_last;
  logic        total_ok;
  logic        last_ok;
  logic [24:0] block_end_offset;

  assign block_remain     = d_block_words - entry.position;
  assign piece_ends       = block_remain <= 15'd255;
  assign piece_take       = piece_ends ? block_remain[8:0] :
                            (block_remain == 15'd256) ? 9'd255 : 9'd256;
  assign piece_last       = piece_ends && chunk_next_block == entry.last_block;
  assign block_end_offset = {1'b0, d_offset} + 25'(d_block_words) + 25'd1;
  assign total_ok         = block_end_offset == {1'b0, entry.total_words};
  assign last_ok          = d_last == (chunk_next_block == entry.last_block);

  // Following whole block that fits with its trailer
  logic        merge_fits;
  logic        merge_ok;
  logic        merge_last;
  logic [15:0] merge_frame_words;
  assign merge_frame_words = 16'(frame_words) + 16'(d_block_words) + 16'd1;
  assign merge_fits = merge_frame_words <= 16'(BUDGET);
  assign merge_last = chunk_next_block == entry.last_block;
  assign merge_ok   = d_error == 2'd0 && merge_fits && d_last == merge_last && (!merge_last || total_ok);

  // The judgements are registered in the cycle the descriptor is waited for
  // and used in the next, so the adders and compares are not in front of the
  // queue writes.
  logic [8:0]  judged_take;
  logic        judged_ends, judged_last, judged_bad, judged_continue;
  logic        judged_merge, judged_merge_last, judged_merge_continue;
  logic [8:0]  judged_merge_words;
  logic        judged_first_joins, judged_merge_joins;   // the piece continues the open request
  logic        cut_joins;

  always_ff @(posedge clk) begin
    judged_take           <= piece_take;
    judged_ends           <= piece_ends;
    judged_last           <= piece_last;
    judged_bad            <= d_error != 2'd0 || !last_ok || (piece_last && !total_ok);
    judged_continue       <= piece_ends && !piece_last && 10'(piece_take) + 10'd18 <= 10'(BUDGET);
    judged_merge          <= merge_ok;
    judged_merge_last     <= merge_last;
    judged_merge_continue <= !merge_last && merge_frame_words + 16'd17 <= 16'(BUDGET);
    judged_merge_words    <= merge_frame_words[8:0];
    judged_first_joins    <= d_address + 36'(entry.position) == open_end;
    judged_merge_joins    <= d_address == open_end;
  end

  // Cutting: the open request closes when the piece does not continue it or
  // it is full, and otherwise takes as many words as fit.
  logic       cut_close;
  logic [5:0] open_space;
  logic [8:0] cut_take;
  logic       emit;
  logic       can_emit;
  logic       emitted;                          // a request was issued last cycle
  logic       issue_ready;

  assign cut_close  = open_valid && (!cut_joins || open_words == 6'(REQUEST));
  assign open_space = open_valid ? 6'(REQUEST) - open_words : 6'(REQUEST);
  assign cut_take   = cut_left < 9'(open_space) ? cut_left : 9'(open_space);
  assign can_emit   = entry_found && !emitted && issue_ready && !port_reset;
  assign emit       = can_emit && (sched_state == S_CUT && cut_close || sched_state == S_CLOSE && open_valid);

  assign start_take = sched_state == S_IDLE && start_valid && !port_reset && !just_pushed &&
                      (cancel_valid && start_in_ctx == cancel_ctx || alloc_found && !just_allocated);
  assign sched_fail_fire = sched_state == S_FAIL && !port_reset &&
                           (fail_from_start ? !start_fail_valid : !completion_kill);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sched_state  <= S_IDLE;
      cancel_valid <= 1'b0;
      start_cancel <= 1'b0;
    end else if (port_reset) begin
      sched_state  <= S_IDLE;
      cancel_valid <= 1'b0;
      start_cancel <= 1'b0;
    end else begin
      // A stop for an exchange that is not yet started cancels its start
      if (stop_miss && (sched_state == S_START_READ || sched_state == S_START_WAIT ||
                        sched_state == S_START_ALLOC) &&
          stop_missed_ctx == start_ctx)
        start_cancel <= 1'b1;
      else if (stop_miss && start_valid && !start_take && start_in_ctx == stop_missed_ctx)
        cancel_valid <= 1'b1;
      if (stop_miss)
        cancel_ctx <= stop_missed_ctx;

      case (sched_state)
        S_IDLE:
          if (start_take) begin
            if (cancel_valid && start_in_ctx == cancel_ctx) begin
              cancel_valid <= 1'b0;
            end else begin
              sched_state  <= S_START_READ;
              start_cancel <= stop_miss && stop_missed_ctx == start_in_ctx;
            end
          end else if (pick_found && room && !just_pushed) begin
            sched_state    <= S_PICK;
            exchange_index <= pick_index;
          end
        S_START_READ:
          if (!rctx_req_valid || rctx_req_ready)
            sched_state <= S_START_WAIT;
        S_START_WAIT:
          if (context_arrived)
            sched_state <= S_START_ALLOC;
        S_START_ALLOC:
          sched_state <= start_error ? S_FAIL : S_IDLE;
        S_PICK:
          sched_state <= S_LOAD;
        S_LOAD:
          sched_state <= S_NEXT;
        S_NEXT:
          if (!next_valid || next_ready)
            sched_state <= S_DESC;
        S_DESC:
          if (desc_arrived)
            sched_state <= S_DESC_USE;
        S_DESC_USE:
          if (judged_bad)
            sched_state <= S_FAIL;
          else
            sched_state <= S_CUT;
        S_CUT:
          if (!cut_close && cut_left == cut_take)
            sched_state <= continue_after ? S_MERGE_NEXT : S_CLOSE;
        S_MERGE_NEXT:
          if (!valid[exchange_index])
            sched_state <= S_CLOSE;
          else if (!next_valid || next_ready)
            sched_state <= S_MERGE_DESC;
        S_MERGE_DESC:
          if (desc_arrived)
            sched_state <= S_MERGE_USE;
        S_MERGE_USE:
          sched_state <= judged_merge ? S_CUT : S_CLOSE;
        S_CLOSE:
          if (!open_valid)
            sched_state <= S_IDLE;
        default:
          if (sched_fail_fire)
            sched_state <= S_IDLE;
      endcase
    end

  // Start: latch the request, then read context item 0 for the generation
  always_ff @(posedge clk)
    if (sched_state == S_IDLE && start_take) begin
      start_ctx        <= start_in_ctx;
      start_lane       <= start_in_lane;
      start_last_block <= start_in_descriptors;
      start_total      <= start_in_total;
      start_index      <= alloc_index;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      rctx_req_valid <= 1'b0;
    else if (port_reset)
      rctx_req_valid <= 1'b0;
    else if (sched_state == S_START_READ && (!rctx_req_valid || rctx_req_ready))
      rctx_req_valid <= 1'b1;
    else if (rctx_req_ready)
      rctx_req_valid <= 1'b0;

  always_ff @(posedge clk)
    if (sched_state == S_START_READ)
      rctx_req_ctx <= start_ctx;

  assign rctx_req_write     = 1'b0;
  assign rctx_req_item_mask = 8'h01;
  assign rctx_req_wdata     = '0;

  // Context and descriptor responses answer the one request outstanding, so
  // they are always taken into registers and flagged.
  always_ff @(posedge clk)
    if (rctx_rsp_valid && rctx_rsp_ready) begin
      context_generation <= rctx_rsp_rdata[4:2];
      start_error        <= rctx_rsp_error;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rctx_rsp_ready  <= 1'b0;
      desc_ready      <= 1'b0;
      context_arrived <= 1'b0;
      desc_arrived    <= 1'b0;
    end else if (port_reset) begin
      rctx_rsp_ready  <= 1'b0;
      desc_ready      <= 1'b0;
      context_arrived <= 1'b0;
      desc_arrived    <= 1'b0;
    end else begin
      rctx_rsp_ready <= 1'b1;
      desc_ready     <= 1'b1;
      if (rctx_rsp_valid && rctx_rsp_ready)
        context_arrived <= 1'b1;
      else if (sched_state == S_START_WAIT)
        context_arrived <= 1'b0;
      if (desc_valid && desc_ready)
        desc_arrived <= 1'b1;
      else if (sched_state == S_DESC || sched_state == S_MERGE_DESC)
        desc_arrived <= 1'b0;
    end

  // Walker requests
  always_ff @(posedge clk or posedge rst)
    if (rst)
      next_valid <= 1'b0;
    else if (port_reset)
      next_valid <= 1'b0;
    else if ((sched_state == S_NEXT || sched_state == S_MERGE_NEXT && valid[exchange_index]) &&
             (!next_valid || next_ready))
      next_valid <= 1'b1;
    else if (next_ready)
      next_valid <= 1'b0;

  always_ff @(posedge clk)
    if ((sched_state == S_NEXT || sched_state == S_MERGE_NEXT) && (!next_valid || next_ready)) begin
      next_ctx   <= {PORT, entry.tag};
      next_lane  <= entry.lane;
      next_block <= chunk_next_block;
    end

  // Frame construction
  always_ff @(posedge clk) begin
    if (sched_state == S_LOAD) begin
      entry            <= table_read;
      chunk_next_block <= table_read.next_block;
      chunk_position   <= table_read.position;
      frame_pieces     <= '0;
    end
    if (sched_state == S_DESC_USE) begin
      frame_offset   <= d_offset + 24'(entry.position);
      frame_words    <= judged_take + 9'(judged_ends);
      frame_last     <= judged_last;
      frame_pieces   <= 5'd1;
      cut_address    <= d_address + 36'(entry.position);
      cut_left       <= judged_take;
      cut_command    <= d_command;
      continue_after <= judged_continue;
      if (judged_ends) begin
        chunk_next_block <= chunk_next_block + 8'd1;
        chunk_position   <= 15'd0;
      end else begin
        chunk_position   <= entry.position + 15'(judged_take);
      end
      sched_fail_command <= d_command;
      sched_fail_status  <= (d_error == 2'd1 || d_error == 2'd3) ? ST_DESCRIPTOR_ECC : ST_COUNT_MISMATCH;
    end
    if (sched_state == S_MERGE_USE && judged_merge) begin
      frame_words      <= judged_merge_words;
      frame_last       <= judged_merge_last;
      frame_pieces     <= frame_pieces + 5'd1;
      cut_address      <= d_address;
      cut_left         <= d_block_words[8:0];
      cut_command      <= d_command;
      continue_after   <= judged_merge_continue;
      chunk_next_block <= chunk_next_block + 8'd1;
    end
    if (sched_state == S_CUT && !cut_close) begin
      cut_address <= cut_address + 36'(cut_take);
      cut_left    <= cut_left - cut_take;
    end

    // Whether the piece continues the open request is judged ahead; after a
    // cut the open request ends exactly where the piece goes on.
    if (sched_state == S_DESC_USE)
      cut_joins <= judged_first_joins;
    else if (sched_state == S_MERGE_USE)
      cut_joins <= judged_merge_joins;
    else if (sched_state == S_CUT && !cut_close)
      cut_joins <= 1'b1;
    if (sched_state == S_START_WAIT && context_arrived) begin
      sched_fail_status  <= ST_DESCRIPTOR_ECC;
      sched_fail_command <= '0;
    end
  end

  // Pieces, one per block of the frame
  always_ff @(posedge clk) begin
    if (sched_state == S_DESC_USE) begin
      piece_memory[piece_tail[QW-1:0]].words  <= judged_take;
      piece_memory[piece_tail[QW-1:0]].first  <= entry.position == 15'd0;
      piece_memory[piece_tail[QW-1:0]].finish <= judged_ends;
    end
    if (sched_state == S_MERGE_USE && judged_merge) begin
      piece_memory[piece_tail[QW-1:0]].words  <= d_block_words[8:0];
      piece_memory[piece_tail[QW-1:0]].first  <= 1'b1;
      piece_memory[piece_tail[QW-1:0]].finish <= 1'b1;
    end
  end

  // Open request
  always_ff @(posedge clk or posedge rst)
    if (rst)
      open_valid <= 1'b0;
    else if (port_reset)
      open_valid <= 1'b0;
    else if (emit)
      open_valid <= 1'b0;
    else if (sched_state == S_CUT && !cut_close)
      open_valid <= 1'b1;

  always_ff @(posedge clk)
    if (sched_state == S_CUT && !cut_close) begin
      if (!open_valid) begin
        open_address <= cut_address;
        open_words   <= 6'(cut_take);
        open_command <= cut_command;
        open_ring    <= ring_tail[RW-1:0];
      end else begin
        open_words   <= open_words + 6'(cut_take);
      end
      open_end <= cut_address + 36'(cut_take);
    end

  // Read request into a free entry
  logic [6:0]  open_rounded;
  logic [RW:0] emit_beats;
  assign open_rounded = 7'(open_words) + 7'd1;
  assign emit_beats   = (RW+1)'(open_rounded >> 1);

  // Requests leave through a two-register buffer, so the back-end's ready
  // reaches no logic of the scheduler.
  logic [69:0] request_out;

  stream_skid #(.WIDTH(70)) request_queue (
    .clk, .rst, .clear(port_reset),
    .in_valid(emit), .in_ready(issue_ready),
    .in_data({PORT, entry.tag, entry.generation, entry_index, open_address, 5'(open_words - 6'd1), open_ring}),
    .out_valid(rd_req_valid), .out_ready(rd_req_ready), .out_data(request_out)
  );
  assign {rd_req_tag, rd_req_address, rd_req_words_minus_1, rd_req_ring} = request_out;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      emitted <= 1'b0;
    else
      emitted <= emit && !port_reset;

  always_ff @(posedge clk)
    if (emit) begin
      entry_memory[entry_index].exchange <= exchange_index;
      entry_memory[entry_index].tag      <= entry.tag;
      entry_memory[entry_index].command  <= open_command;
      entry_exchange[entry_index]        <= exchange_index;
      request_memory[request_tail[QW-1:0]] <= 5'(open_words - 6'd1);
    end

  always_ff @(posedge clk)
    if (sched_state == S_PICK) begin
      frame_requests <= '0;
      frame_beats    <= '0;
    end else if (emit) begin
      frame_requests <= frame_requests + 5'd1;
      frame_beats    <= frame_beats + 8'(emit_beats);
    end

  // Frame push at the close, once the open request is issued
  logic frame_push;
  assign frame_push = sched_state == S_CLOSE && !open_valid;

  always_ff @(posedge clk)
    if (frame_push) begin
      frame_memory[frame_tail[FW-1:0]].exchange    <= exchange_index;
      frame_memory[frame_tail[FW-1:0]].tag         <= entry.tag;
      frame_memory[frame_tail[FW-1:0]].offset      <= frame_offset;
      frame_memory[frame_tail[FW-1:0]].frame_words <= frame_words;
      frame_memory[frame_tail[FW-1:0]].last        <= frame_last;
      frame_memory[frame_tail[FW-1:0]].pieces      <= frame_pieces;
      frame_memory[frame_tail[FW-1:0]].requests    <= frame_requests;
      frame_memory[frame_tail[FW-1:0]].beats       <= frame_beats;
      last_frame[exchange_index]                   <= frame_tail[FW-1:0];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      just_pushed <= 1'b0;
    else
      just_pushed <= frame_push;

  // Table writes: allocation on start, progress at the frame push
  always_comb begin
    table_write       = 1'b0;
    table_write_index = exchange_index;
    table_write_data  = entry;
    requesting_write  = 1'b0;
    requesting_value  = 1'b0;
    valid_set         = '0;
    if (sched_state == S_START_ALLOC && !start_error && !start_cancel &&
        !(stop_miss && miss_starts) && !(stop_pending && pending_starts) && !(stop_check && check_starts)) begin
      table_write                  = 1'b1;
      table_write_index            = start_index;
      table_write_data.tag         = start_ctx[10:0];
      table_write_data.generation  = context_generation;
      table_write_data.lane        = start_lane;
      table_write_data.last_block  = start_last_block;
      table_write_data.next_block  = 8'd0;
      table_write_data.position    = 15'd0;
      table_write_data.total_words = start_total;
      requesting_write             = 1'b1;
      requesting_value             = 1'b1;
      valid_set[start_index]       = 1'b1;
    end else if (frame_push) begin
      table_write                 = 1'b1;
      table_write_data.next_block = chunk_next_block;
      table_write_data.position   = chunk_position;
      requesting_write            = 1'b1;
      requesting_value            = !frame_last;
    end
  end

  always_ff @(posedge clk)
    if (valid_set != '0) begin
      owner[start_ctx[10:0]] <= start_index;
      tag_copy[start_index]  <= start_ctx[10:0];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      alloc_recent      <= 1'b0;
      alloc_recent_late <= 1'b0;
    end else begin
      alloc_recent      <= valid_set != '0 && !port_reset;
      alloc_recent_late <= alloc_recent && !port_reset;
    end

  always_ff @(posedge clk)
    if (valid_set != '0) begin
      alloc_recent_tag   <= start_ctx[10:0];
      alloc_recent_index <= start_index;
    end

  // A failed start has no table entry to clear
  always_ff @(posedge clk or posedge rst)
    if (rst)
      fail_from_start <= 1'b0;
    else if (port_reset)
      fail_from_start <= 1'b0;
    else if (sched_state == S_START_WAIT && context_arrived)
      fail_from_start <= 1'b1;
    else if (sched_state == S_DESC)
      fail_from_start <= 1'b0;

  // ==========================================================================
  // COMPLETIONS
  // ==========================================================================

  // The entry's record is read into a second register stage before use
  entry_t        done_info;
  logic          over_valid, over_error, over_timeout, freed;
  logic [NW-1:0] over_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      over_valid <= 1'b0;
      freed      <= 1'b0;
    end else begin
      over_valid <= done_valid && done_finished && !port_reset;
      freed      <= done_valid && done_free && !port_reset;
    end

  always_ff @(posedge clk) begin
    done_info    <= entry_memory[done_entry];
    over_entry   <= done_entry;
    over_error   <= done_error;
    over_timeout <= done_timeout;
  end

  // A failed request's exchange is killed a cycle later, from registers
  logic          kill_exchange_valid;
  logic [EW-1:0] kill_exchange;
  logic [20:0]   kill_info;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      kill_exchange_valid <= 1'b0;
    else
      kill_exchange_valid <= over_valid && (over_error || over_timeout) && valid[done_info.exchange] && !port_reset;

  always_ff @(posedge clk) begin
    kill_exchange <= done_info.exchange;
    kill_info     <= {done_info.tag, over_error ? ST_BLOCK_CRC : ST_GAP, done_info.command};
  end

  assign completion_kill = kill_exchange_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      count_read_timeout <= 1'b0;
    else
      count_read_timeout <= over_valid && over_timeout && !port_reset;

  // ==========================================================================
  // SENDER
  // ==========================================================================

  typedef enum logic [2:0] {T_IDLE, T_HEAD0, T_HEAD1, T_DATA, T_TRAILER, T_END, T_SKIP} send_state_t;

  send_state_t   send_state;
  frame_t        send;
  frame_t        head_frame;
  logic          head_ready;
  logic          head_alive;
  logic          head_blocked;
  logic          send_killed;
  logic          send_fire;
  logic          send_done;
  logic          sender_busy;
  logic          frame_pop;
  logic [ENTRIES-1:0] head_open;               // entries still open for the head frame

  // The head frame and its first piece are read into registers every cycle,
  // so the start of a frame does not wait on the queue memories.
  logic       head_piece_two, head_piece_closing;
  piece_t     head_piece;

  always_ff @(posedge clk) begin
    head_frame         <= frame_memory[frame_head[FW-1:0]];
    head_piece         <= piece_memory[piece_head[QW-1:0]];
    head_piece_two     <= piece_memory[piece_head[QW-1:0]].words >= 9'd2;
    head_piece_closing <= piece_memory[piece_head[QW-1:0]].words <= 9'd2;
  end

  // The head is sendable when all its requests are over; that never reverts
  // for a pushed frame, so the flag is registered.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      head_ready <= 1'b0;
    else
      head_ready <= frame_tail != frame_head && head_open == '0 && !frame_pop && !port_reset;

  // No frame starts while a stop is being matched, so none of a stopped
  // exchange starts after its answer was taken
  assign head_blocked = stop_pending || stop_check || stop_kill;
  assign head_alive   = valid[head_frame.exchange];
  assign send_fire    = send_state == T_IDLE && head_ready && !head_blocked && !port_reset;
  assign sender_busy  = send_state != T_IDLE && send_state != T_SKIP;

  // Ring read-out, at most eight beats in flight or buffered
  logic [7:0]    read_beat;
  logic [7:0]    response_beat;
  logic [4:0]    read_request;                  // requests of the frame started
  logic [4:0]    request_beat;                  // beat within the current request
  logic [4:0]    request_words_minus_1;
  logic [RW-1:0] read_address;
  logic          reading;
  logic [3:0]    read_credits;
  logic          read_issue;
  logic          response_pop;
  logic          response_valid;
  logic [64:0]   response_head;
  logic          response_in_ready;
  logic          read_finished;
  logic          response_arrived;
  logic [63:0]   response_data;
  logic          single_pending [8];            // single-word flags of the beats in flight
  logic [2:0]    single_write, single_read;
  logic          request_ends;

  assign request_words_minus_1 = request_memory[QW'(request_head[QW-1:0] + QW'(read_request))];
  assign request_ends  = request_beat == (request_words_minus_1 >> 1);
  assign read_issue    = reading && read_beat != send.beats && read_credits != 4'd0 &&
                         (!slot_rd_valid || slot_rd_ready) && !port_reset;
  assign read_finished = reading && read_beat == send.beats && response_beat == send.beats;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_rd_valid    <= 1'b0;
      response_arrived <= 1'b0;
    end else if (port_reset) begin
      slot_rd_valid    <= 1'b0;
      response_arrived <= 1'b0;
    end else begin
      slot_rd_valid    <= read_issue || slot_rd_valid && !slot_rd_ready;
      response_arrived <= slot_rd_data_valid;
    end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      slot_rd_address              <= read_address;
      single_pending[single_write] <= request_ends && !request_words_minus_1[0];
    end
    response_data <= slot_rd_data;
  end

  stream_fifo #(.WIDTH(65), .DEPTH(8)) response_queue (
    .clk, .rst, .clear(port_reset),
    .in_valid(response_arrived), .in_ready(response_in_ready),
    .in_data({single_pending[single_read], response_data}),
    .out_valid(response_valid), .out_ready(response_pop), .out_data(response_head),
    .spare()
  );

  logic [31:0] buffer_word0, buffer_word1;
  logic [2:0]  buffer_count;
  logic [1:0]  buffer_take;
  logic        buffer_ended;

  word_buffer buffer (
    .clk, .rst, .clear(port_reset || send_state == T_IDLE),
    .in_valid(response_valid), .in_ready(response_pop),
    .in_data(response_head[63:0]), .in_words(response_head[64] ? 2'd1 : 2'd2), .in_end(1'b0),
    .word0(buffer_word0), .word1(buffer_word1), .count(buffer_count),
    .ended(buffer_ended), .take(buffer_take)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reading      <= 1'b0;
      read_credits <= 4'd8;
      single_write <= '0;
      single_read  <= '0;
    end else if (port_reset) begin
      reading      <= 1'b0;
      read_credits <= 4'd8;
      single_write <= '0;
      single_read  <= '0;
    end else begin
      if (send_fire && head_alive)
        reading <= 1'b1;
      else if (read_finished)
        reading <= 1'b0;
      read_credits <= read_credits - 4'(read_issue) + 4'(response_valid && response_pop);
      single_write <= single_write + 3'(read_issue);
      single_read  <= single_read + 3'(response_arrived);
    end

  always_ff @(posedge clk)
    if (send_state == T_IDLE) begin
      read_beat     <= '0;
      response_beat <= '0;
      read_request  <= '0;
      request_beat  <= '0;
      read_address  <= ring_head[RW-1:0];
    end else begin
      if (read_issue) begin
        read_beat    <= read_beat + 8'd1;
        read_address <= read_address + 1'b1;
        if (request_ends) begin
          read_request <= read_request + 5'd1;
          request_beat <= '0;
        end else begin
          request_beat <= request_beat + 5'd1;
        end
      end
      if (response_arrived)
        response_beat <= response_beat + 8'd1;
    end

  // Frame assembly
  logic        pack_valid, pack_ready;
  logic [63:0] pack_data;
  logic [1:0]  pack_words;
  logic        pack_sof, pack_eof;
  logic        sof_moved, eof_moved;
  logic [8:0]  piece_remain;
  logic        piece_two;                  // at least two words left in the piece
  logic        piece_closing;              // at most two words left
  logic [8:0]  piece_after;
  logic        piece_first;
  logic        piece_finish;
  logic [4:0]  pieces_left;
  logic [4:0]  piece_number;               // next piece of the frame to load
  piece_t      piece_next;
  logic [1:0]  data_words_now;
  logic        data_move;
  logic        trailer_move;
  logic        trailer_valid;
  logic [31:0] trailer_word;
  logic        rc_in_ready;
  logic        frame_sent;
  logic [11:0] seq_captured;
  logic        seq_ready;
  logic        seq_waiting;
  logic [11:0] last_number;                // the link's number of our last frame

  // The packer and the CRC port feed two-entry queues, so that the sender
  // never waits on a ready from outside within the same cycle.
  logic        packed_valid, packed_ready;
  logic [77:0] packed_beat;
  logic [63:0] packed_data;
  logic [1:0]  packed_words;
  logic        packed_sof, packed_eof;
  logic [9:0]  packed_len;
  logic        packer_sof_unused, packer_eof_unused;

  frame_packer packer (
    .clk, .rst, .clear(port_reset),
    .in_valid(pack_valid), .in_ready(pack_ready), .in_data(pack_data), .in_words(pack_words),
    .in_sof(pack_sof), .in_eof(pack_eof), .in_len(10'(send.frame_words) + 10'd3),
    .tx_valid(packed_valid), .tx_ready(packed_ready), .tx_data(packed_data),
    .tx_words(packed_words), .tx_sof(packed_sof), .tx_eof(packed_eof), .tx_len(packed_len),
    .sof_moved(packer_sof_unused), .eof_moved(packer_eof_unused)
  );

  stream_skid #(.WIDTH(78)) tx_queue (
    .clk, .rst, .clear(port_reset),
    .in_valid(packed_valid), .in_ready(packed_ready),
    .in_data({packed_len, packed_sof, packed_eof, packed_words, packed_data}),
    .out_valid(tx_bulk_valid), .out_ready(tx_bulk_ready), .out_data(packed_beat)
  );
  assign {tx_bulk_len, tx_bulk_sof, tx_bulk_eof, tx_bulk_words, tx_bulk_data} = packed_beat;
  // The first beat's move and the link's number are registered before use
  logic        seq_valid_in;
  logic [11:0] seq_in;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sof_moved    <= 1'b0;
      seq_valid_in <= 1'b0;
    end else begin
      sof_moved    <= tx_bulk_valid && tx_bulk_ready && tx_bulk_sof && !port_reset;
      seq_valid_in <= tx_bulk_seq_valid && !port_reset;
    end

  always_ff @(posedge clk)
    seq_in <= tx_bulk_seq;
  assign eof_moved = tx_bulk_valid && tx_bulk_ready && tx_bulk_eof;

  // The next piece is read a cycle ahead; a trailer always follows at least
  // one data beat of the piece before it.
  always_ff @(posedge clk)
    piece_next <= piece_memory[QW'(piece_head[QW-1:0] + QW'(piece_number))];
  assign data_words_now = piece_two ? 2'd2 : 2'd1;
  assign data_move      = send_state == T_DATA && (buffer_count >= 3'd2 || buffer_count != 3'd0 && !piece_two) &&
                          pack_ready && rc_in_ready && !port_reset;
  assign trailer_move   = send_state == T_TRAILER && trailer_valid && pack_ready && !port_reset;
  assign piece_after    = piece_remain - 9'(data_words_now);
  assign buffer_take    = data_move ? data_words_now : 2'd0;

  // Trailers are held one at a time; one arrives per block at most.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trailer_valid    <= 1'b0;
      rc_trailer_ready <= 1'b0;
    end else if (port_reset) begin
      trailer_valid    <= 1'b0;
      rc_trailer_ready <= 1'b0;
    end else begin
      trailer_valid    <= trailer_valid && !trailer_move || rc_trailer_valid && rc_trailer_ready;
      rc_trailer_ready <= !(trailer_valid && !trailer_move || rc_trailer_valid && rc_trailer_ready);
    end

  always_ff @(posedge clk)
    if (rc_trailer_valid && rc_trailer_ready)
      trailer_word <= rc_trailer;

  always_comb begin
    pack_valid = 1'b0;
    pack_data  = {buffer_word1, buffer_word0};
    pack_words = 2'd2;
    pack_sof   = 1'b0;
    pack_eof   = 1'b0;
    case (send_state)
      T_HEAD0: begin
        pack_valid = !port_reset;
        pack_data  = {6'd0, send.offset, 2'b00, KIND_DATA, send.last, 16'd0, send.tag};
        pack_sof   = 1'b1;
      end
      T_HEAD1: begin
        pack_valid = !port_reset;
        pack_data  = {32'h0, 21'd0, send.frame_words, 2'b00};
        pack_words = 2'd1;
      end
      T_DATA: begin
        pack_valid = data_move;
        pack_words = data_words_now;
        if (data_words_now == 2'd1)
          pack_data[63:32] = 32'h0;
        pack_eof   = piece_closing && !piece_finish;
      end
      T_TRAILER: begin
        pack_valid = trailer_move;
        pack_data  = {32'h0, trailer_word};
        pack_words = 2'd1;
        pack_eof   = pieces_left == 5'd0;
      end
      default: ;
    endcase
  end

  logic [73:0] rc_beat;

  stream_skid #(.WIDTH(74)) rc_queue (
    .clk, .rst, .clear(port_reset),
    .in_valid(data_move), .in_ready(rc_in_ready),
    .in_data({send.exchange, pack_data, data_words_now, piece_first, piece_closing && piece_finish}),
    .out_valid(rc_valid), .out_ready(rc_ready), .out_data(rc_beat)
  );
  assign {rc_exchange, rc_data, rc_words, rc_first, rc_last} = rc_beat;

  assign send_done = send_state == T_END && frame_sent && !reading &&
                     (send_killed || !send.last || !read_done_valid && seq_ready);
  assign frame_pop = send_done || send_state == T_SKIP;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      send_state  <= T_IDLE;
      send_killed <= 1'b0;
      frame_sent  <= 1'b0;
    end else if (port_reset) begin
      send_state  <= T_IDLE;
      send_killed <= 1'b0;
      frame_sent  <= 1'b0;
    end else begin
      if (sender_busy && (stop_kill && stop_kill_index == send.exchange ||
                          completion_kill && kill_exchange == send.exchange ||
                          sched_fail_fire && !fail_from_start && exchange_index == send.exchange))
        send_killed <= 1'b1;
      if (eof_moved)
        frame_sent <= 1'b1;
      case (send_state)
        T_IDLE:
          if (send_fire) begin
            send_state  <= head_alive ? T_HEAD0 : T_SKIP;
            send_killed <= 1'b0;
            frame_sent  <= 1'b0;
          end
        T_HEAD0:
          if (pack_ready)
            send_state <= T_HEAD1;
        T_HEAD1:
          if (pack_ready)
            send_state <= T_DATA;
        T_DATA:
          if (data_move && piece_closing)
            send_state <= piece_finish ? T_TRAILER : T_END;
        T_TRAILER:
          if (trailer_move)
            send_state <= pieces_left == 5'd0 ? T_END : T_DATA;
        T_END:
          if (send_done)
            send_state <= T_IDLE;
        default:
          send_state <= T_IDLE;
      endcase
    end

  // Pieces are loaded from the queue as the frame reaches them
  always_ff @(posedge clk)
    if (send_fire) begin
      send          <= head_frame;
      piece_number  <= 5'd1;
      piece_remain  <= head_piece.words;
      piece_two     <= head_piece_two;
      piece_closing <= head_piece_closing;
      piece_first   <= head_piece.first;
      piece_finish  <= head_piece.finish;
      pieces_left   <= head_frame.pieces - 5'd1;
    end else if (data_move) begin
      piece_remain  <= piece_after;
      piece_two     <= piece_after >= 9'd2;
      piece_closing <= piece_after <= 9'd2;
      piece_first   <= 1'b0;
    end else if (trailer_move && pieces_left != 5'd0) begin
      piece_number  <= piece_number + 5'd1;
      piece_remain  <= piece_next.words;
      piece_two     <= piece_next.words >= 9'd2;
      piece_closing <= piece_next.words <= 9'd2;
      piece_first   <= piece_next.first;
      piece_finish  <= piece_next.finish;
      pieces_left   <= pieces_left - 5'd1;
    end

  // Bulk sequence number of the frame in flight
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seq_ready   <= 1'b0;
      seq_waiting <= 1'b0;
      last_number <= 12'hFFF;
    end else if (port_reset) begin
      seq_ready   <= 1'b0;
      seq_waiting <= 1'b0;
      last_number <= 12'hFFF;
    end else begin
      if (seq_valid_in)
        last_number <= seq_in;
      if (send_state == T_IDLE) begin
        seq_ready   <= 1'b0;
        seq_waiting <= 1'b0;
      end else if (sof_moved && seq_valid_in) begin
        seq_ready   <= 1'b1;
      end else if (sof_moved) begin
        seq_waiting <= 1'b1;
      end else if (seq_waiting && seq_valid_in) begin
        seq_ready   <= 1'b1;
        seq_waiting <= 1'b0;
      end
    end

  logic seq_capture;
  assign seq_capture = (sof_moved || seq_waiting) && seq_valid_in && sender_busy;

  always_ff @(posedge clk)
    if (seq_capture) begin
      seq_captured                <= seq_in;
      seq_for_stop[send.exchange] <= seq_in;
      seq_for_fail[send.exchange] <= seq_in;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      sent_any <= '0;
    else if (port_reset)
      sent_any <= '0;
    else
      sent_any <= (sent_any & ~valid_set) | ({{(EXCHANGES-1){1'b0}}, seq_capture} << send.exchange);

  // ==========================================================================
  // QUEUE POINTERS, PENDING COUNTS AND ENTRIES
  // ==========================================================================

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_tail   <= '0;
      frame_head   <= '0;
      piece_tail   <= '0;
      piece_head   <= '0;
      request_tail <= '0;
      request_head <= '0;
      ring_tail    <= '0;
      ring_head    <= '0;
    end else if (port_reset) begin
      frame_tail   <= '0;
      frame_head   <= '0;
      piece_tail   <= '0;
      piece_head   <= '0;
      request_tail <= '0;
      request_head <= '0;
      ring_tail    <= '0;
      ring_head    <= '0;
    end else begin
      if (frame_push)
        frame_tail <= frame_tail + 1'b1;
      if (sched_state == S_DESC_USE && !judged_bad || sched_state == S_MERGE_USE && judged_merge)
        piece_tail <= piece_tail + 1'b1;
      if (emit) begin
        request_tail <= request_tail + 1'b1;
        ring_tail    <= ring_tail + emit_beats;
      end
      if (frame_pop) begin
        frame_head   <= frame_head + 1'b1;
        piece_head   <= piece_head + (QW+1)'(send_state == T_SKIP ? head_frame.pieces : send.pieces);
        request_head <= request_head + (QW+1)'(send_state == T_SKIP ? head_frame.requests : send.requests);
        ring_head    <= ring_head + (RW+1)'(send_state == T_SKIP ? head_frame.beats : send.beats);
      end
    end

  // Entries whose requests are not yet over, by frame
  always_ff @(posedge clk)
    if (emit)
      entry_frame[entry_index] <= frame_tail[FW-1:0];

  always_comb
    for (int n = 0; n < ENTRIES; n++)
      head_open[n] = entry_open[n] && entry_frame[n] == frame_head[FW-1:0];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      entry_busy <= '0;
    else if (port_reset)
      entry_busy <= '0;
    else
      for (int n = 0; n < ENTRIES; n++)
        if (emit && entry_index == NW'(n))
          entry_busy[n] <= 1'b1;
        else if (freed && over_entry == NW'(n))
          entry_busy[n] <= 1'b0;

  // Requests of an exchange that has ended are cancelled, so that their
  // responses, when they come, are stale. A sweep reads one entry's exchange
  // a cycle into a register and judges it in the next; an entry issued again
  // in between is left for the next lap.
  logic [ENTRIES-1:0] cancel_asked;
  logic [NW-1:0]      cancel_sweep;
  logic [NW-1:0]      sweep_entry;
  logic [EW-1:0]      sweep_exchange;
  logic               sweep_ask;
  logic [NW-1:0]      emitted_entry;

  always_ff @(posedge clk) begin
    sweep_entry    <= cancel_sweep;
    sweep_exchange <= entry_exchange[cancel_sweep];
    if (emit)
      emitted_entry <= entry_index;
  end

  assign sweep_ask = entry_open[sweep_entry] && !cancel_asked[sweep_entry] && !valid[sweep_exchange] &&
                     !(over_valid && over_entry == sweep_entry) && !(emitted && emitted_entry == sweep_entry);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      entry_open      <= '0;
      cancel_asked    <= '0;
      cancel_sweep    <= '0;
      rd_cancel_valid <= 1'b0;
    end else if (port_reset) begin
      entry_open      <= '0;
      cancel_asked    <= '0;
      cancel_sweep    <= '0;
      rd_cancel_valid <= 1'b0;
    end else begin
      cancel_sweep    <= cancel_sweep + 1'b1;
      rd_cancel_valid <= sweep_ask;
      for (int n = 0; n < ENTRIES; n++)
        if (emit && entry_index == NW'(n)) begin
          entry_open[n]   <= 1'b1;
          cancel_asked[n] <= 1'b0;
        end else begin
          if (over_valid && over_entry == NW'(n))
            entry_open[n] <= 1'b0;
          if (sweep_ask && sweep_entry == NW'(n))
            cancel_asked[n] <= 1'b1;
        end
    end

  always_ff @(posedge clk)
    rd_cancel_entry <= sweep_entry;

  // An exchange stays referenced until the frame recorded as its last leaves
  // Whether the frame leaving is its exchange's last queued one is read a
  // cycle ahead; a frame of the exchange pushed in between keeps it referenced.
  logic [EW-1:0] pop_exchange;
  logic [EW-1:0] next_pop_exchange;
  logic          pop_last, pop_last_read;
  logic          pushed_last;
  logic [EW-1:0] pushed_exchange;

  assign pop_exchange      = send_state == T_SKIP ? head_frame.exchange : send.exchange;
  assign next_pop_exchange = send_state == T_IDLE ? head_frame.exchange : send.exchange;
  assign pop_last          = pop_last_read && !(pushed_last && pushed_exchange == pop_exchange);

  always_ff @(posedge clk) begin
    pop_last_read   <= last_frame[next_pop_exchange] == frame_head[FW-1:0];
    pushed_last     <= frame_push;
    pushed_exchange <= exchange_index;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      referenced <= '0;
    else if (port_reset)
      referenced <= '0;
    else
      for (int e = 0; e < EXCHANGES; e++)
        if (frame_push && exchange_index == EW'(e))
          referenced[e] <= 1'b1;
        else if (frame_pop && pop_exchange == EW'(e) && pop_last)
          referenced[e] <= 1'b0;

  // ==========================================================================
  // KILLS AND REPORTS
  // ==========================================================================

  logic send_report;
  assign send_report = send_done && send.last && !send_killed;

  always_comb begin
    valid_clear = '0;
    if (stop_kill)
      valid_clear[stop_kill_index] = 1'b1;
    if (sched_fail_fire && !fail_from_start)
      valid_clear[exchange_index] = 1'b1;
    if (completion_kill)
      valid_clear[kill_exchange] = 1'b1;
    if (send_report)
      valid_clear[send.exchange] = 1'b1;
    valid_clear = valid_clear & ~valid_set;
  end

  // Failures wait per exchange until the report register is free. The next
  // one is searched a cycle ahead, so no report is made in the cycle after
  // another, while that search still sees the one reported.
  logic [6:0]    report_first;
  logic          report_found;
  logic [EW-1:0] report_index;
  logic          report_fire;
  logic          just_reported;

  assign report_first = first_set(fail_pending);
  assign report_fire  = (!read_fail_valid || read_fail_ready) && !start_fail_valid && report_found &&
                        !just_reported && !port_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      just_reported <= 1'b0;
    else
      just_reported <= report_fire;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      report_found <= 1'b0;
    else
      report_found <= report_first[6] && !port_reset;

  always_ff @(posedge clk)
    report_index <= report_first[EW-1:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fail_pending     <= '0;
      start_fail_valid <= 1'b0;
    end else if (port_reset) begin
      fail_pending     <= '0;
      start_fail_valid <= 1'b0;
    end else begin
      if (report_fire)
        fail_pending[report_index] <= 1'b0;
      if (completion_kill)
        fail_pending[kill_exchange] <= 1'b1;
      if (sched_fail_fire && !fail_from_start && valid[exchange_index])
        fail_pending[exchange_index] <= 1'b1;
      if (sched_fail_fire && fail_from_start)
        start_fail_valid <= 1'b1;
      else if (!read_fail_valid || read_fail_ready)
        start_fail_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (completion_kill)
      fail_info[kill_exchange] <= kill_info;
    else if (sched_fail_fire && !fail_from_start)
      fail_info[exchange_index] <= {entry.tag, sched_fail_status, sched_fail_command};

  // The number of a frame in the sender whose number the link has not yet
  // returned is the link's last number plus one, because this stream is the
  // link's only source of bulk frames. A stop or a failure is therefore
  // answered at once and never waits for the link to take the frame.
  function automatic logic [12:0] number_of(input logic [EW-1:0] index, input logic [11:0] stored);
    if (sender_busy && send.exchange == index && !seq_ready)
      return {1'b1, last_number + 12'd1};
    return {sent_any[index], stored};
  endfunction

  logic [12:0] stop_number, fail_number;
  assign stop_number = number_of(stop_index, seq_for_stop[stop_index]);
  assign fail_number = number_of(report_index, seq_for_fail[report_index]);

  // Reports to the command unit
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_done_valid    <= 1'b0;
      read_fail_valid    <= 1'b0;
      read_stopped_valid <= 1'b0;
    end else if (port_reset) begin
      read_done_valid    <= 1'b0;
      read_fail_valid    <= 1'b0;
      read_stopped_valid <= 1'b0;
    end else begin
      if (send_report)
        read_done_valid <= 1'b1;
      else if (read_done_ready)
        read_done_valid <= 1'b0;
      if (start_fail_valid && (!read_fail_valid || read_fail_ready) || report_fire)
        read_fail_valid <= 1'b1;
      else if (read_fail_ready)
        read_fail_valid <= 1'b0;
      read_stopped_valid <= stop_check;
    end

  always_ff @(posedge clk) begin
    if (send_report) begin
      read_done_ctx <= {PORT, send.tag};
      read_done_seq <= seq_captured;
    end
    if (start_fail_valid && (!read_fail_valid || read_fail_ready)) begin
      read_fail_ctx       <= start_ctx;
      read_fail_status    <= ST_DESCRIPTOR_ECC;
      read_fail_command   <= '0;
      read_fail_seq       <= '0;
      read_fail_seq_valid <= 1'b0;
    end else if (report_fire) begin
      read_fail_ctx       <= {PORT, fail_info[report_index][20:10]};
      read_fail_status    <= fail_info[report_index][9:6];
      read_fail_command   <= fail_info[report_index][5:0];
      read_fail_seq       <= fail_number[11:0];
      read_fail_seq_valid <= fail_number[12];
    end
    read_stopped_seq       <= stop_number[11:0];
    read_stopped_seq_valid <= stop_known && stop_number[12];
  end

endmodule
