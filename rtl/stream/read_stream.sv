// Read stream of one port: chunk scheduler, staging slots and in-order frame send.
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
  output logic         read_done_valid,
  input  logic         read_done_ready,
  output logic [11:0]  read_done_ctx,
  output logic [11:0]  read_done_seq,
  output logic         read_fail_valid,
  input  logic         read_fail_ready,
  output logic [11:0]  read_fail_ctx,
  output logic [3:0]   read_fail_status,
  output logic [5:0]   read_fail_command,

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
  output logic [16:0]  rd_req_tag,
  output logic [35:0]  rd_req_address,
  output logic [7:0]   rd_req_words_minus_1,
  input  logic [3:0]   slot_full,
  input  logic [3:0]   slot_error,
  output logic [3:0]   slot_release,
  output logic         slot_rd_valid,
  input  logic         slot_rd_ready,
  output logic [1:0]   slot_rd_slot,
  output logic [6:0]   slot_rd_beat,
  input  logic         slot_rd_data_valid,
  input  logic [63:0]  slot_rd_data,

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

  localparam int EW     = $clog2(EXCHANGES);
  localparam int SLOTS  = 4;
  localparam int BUDGET = 256;                 // frame payload words, trailers included

  typedef struct packed {
    logic [10:0] tag;
    logic [2:0]  generation;
    logic [1:0]  lane;
    logic [7:0]  last_block;
    logic [7:0]  next_block;
    logic [14:0] position;                     // words of the next block already requested
    logic [23:0] total_words;
  } exchange_t;

  typedef enum logic [1:0] {SLOT_FREE, SLOT_WAIT, SLOT_SENDING} slot_state_t;

  typedef struct packed {
    logic [EW-1:0] exchange;
    logic [11:0]   ctx;
    logic [5:0]    command;
    logic [23:0]   offset;                     // stream offset in words
    logic [8:0]    first_words;
    logic          first_start;
    logic          first_end;
    logic [3:0]    merged;
    logic [7:0]    merged_words;
    logic [8:0]    data_words;
    logic [8:0]    frame_words;
    logic          last;
  } slot_t;

  // ==========================================================================
  // EXCHANGE TABLE
  // ==========================================================================

  logic [EXCHANGES-1:0] valid;
  logic [EXCHANGES-1:0] requesting;
  logic [10:0]          tags [EXCHANGES];
  (* ram_style = "distributed" *)
  exchange_t            table_memory [EXCHANGES];  // kept out of block RAM, which the walker lanes need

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
    end else if (port_rst) begin
      valid      <= '0;
      requesting <= '0;
    end else begin
      valid <= (valid | valid_set) & ~valid_clear;
      if (requesting_write)
        requesting[table_write_index] <= requesting_value;
    end

  // ==========================================================================
  // SLOTS
  // ==========================================================================

  slot_state_t slot_state [SLOTS];
  slot_t       slot       [SLOTS];
  logic [SLOTS-1:0] older [SLOTS];             // older[a][b]: slot a was issued before slot b
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] scrub;
  logic [SLOTS-1:0] sendable;
  logic [SLOTS-1:0] sender_release;

  // Whether each slot's exchange is still valid, registered; the sender checks
  // the table directly before it takes a slot.
  logic [SLOTS-1:0] slot_alive;

  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = slot_state[s] != SLOT_FREE;
      // A waiting slot whose exchange has ended is released.
      scrub[s] = slot_state[s] == SLOT_WAIT && !slot_alive[s];
    end

  // Icarus can't select a field of an unpacked array element, so each record is viewed whole.
  logic [EW-1:0] slot_exchange [SLOTS];

  for (genvar v = 0; v < SLOTS; v++) begin : slot_views
    slot_t view;
    assign view             = slot[v];
    assign slot_exchange[v] = view.exchange;
  end

  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      sendable[s] = slot_state[s] == SLOT_WAIT && slot_full[s] && slot_alive[s];
      for (int t = 0; t < SLOTS; t++)
        if (t != s && slot_busy[t] && slot_exchange[t] == slot_exchange[s] && older[t][s])
          sendable[s] = 1'b0;
    end

  // ==========================================================================
  // STOP
  // ==========================================================================

  logic          stop_pending;
  logic [11:0]   stop_held;
  logic [EXCHANGES-1:0] stop_hit;
  logic [EXCHANGES-1:0] stop_kill;
  logic          stop_miss;
  logic [11:0]   stop_missed_ctx;
  logic          cancel_valid;
  logic [11:0]   cancel_ctx;

  assign stop_ready = !port_rst;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      stop_pending <= 1'b0;
    else if (port_rst)
      stop_pending <= 1'b0;
    else
      stop_pending <= stop_valid;

  always_ff @(posedge clk)
    if (stop_valid)
      stop_held <= stop_ctx;

  // The stop is matched against the table in one cycle and applied in the next
  always_comb
    for (int e = 0; e < EXCHANGES; e++)
      stop_hit[e] = stop_pending && valid[e] && tags[e] == stop_held[10:0] && stop_held[11] == PORT;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stop_kill <= '0;
      stop_miss <= 1'b0;
    end else if (port_rst) begin
      stop_kill <= '0;
      stop_miss <= 1'b0;
    end else begin
      stop_kill <= stop_hit;
      stop_miss <= stop_pending && stop_hit == '0;
    end

  always_ff @(posedge clk)
    stop_missed_ctx <= stop_held;

  // ==========================================================================
  // SCHEDULER
  // ==========================================================================

  typedef enum logic [3:0] {
    S_IDLE, S_START_READ, S_START_WAIT, S_START_ALLOC, S_PICK, S_NEXT, S_DESC, S_DESC_USE,
    S_MERGE_NEXT, S_MERGE_DESC, S_MERGE_USE, S_ISSUE, S_ISSUE_WAIT, S_ISSUE_DONE, S_FAIL
  } sched_state_t;

  sched_state_t  sched_state;
  logic [EW-1:0] exchange_index;
  exchange_t     entry;
  logic [1:0]    free_slot;
  logic          free_slot_found;
  logic [EW-1:0] pick_index;
  logic          pick_found;
  logic [EW-1:0] alloc_index;
  logic          alloc_found;
  logic          just_allocated;
  logic [EW-1:0] start_index;

  // Start fields
  logic [11:0]   start_ctx;
  logic [1:0]    start_lane;
  logic [7:0]    start_last_block;
  logic [23:0]   start_total;
  logic          start_cancel;
  logic          start_error;
  logic [2:0]    context_generation;

  // Chunk under construction
  logic [35:0]   chunk_address;
  logic [35:0]   chunk_end_address;
  logic [23:0]   chunk_offset;
  logic [5:0]    chunk_command;
  logic [8:0]    chunk_first_words;
  logic          chunk_first_start;
  logic          chunk_first_end;
  logic [3:0]    chunk_merged;
  logic [7:0]    chunk_merged_words;
  logic [8:0]    chunk_data_words;
  logic [8:0]    chunk_frame_words;
  logic          chunk_last;
  logic [7:0]    chunk_next_block;
  logic [14:0]   chunk_position;
  logic [1:0]    chunk_slot;

  logic [3:0]    sched_fail_status;
  logic [5:0]    sched_fail_command;
  logic          sched_fail_fire;
  logic          sender_fail_fire;
  logic          exchange_valid_for_fail;
  logic          fail_from_start;

  logic          sender_active;

  // Lowest set bit of 64, as a two-level tree so that it does not become a chain
  function automatic logic [EW:0] first_set(input logic [EXCHANGES-1:0] bits);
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

  // Fair choice of the next exchange after the last one served
  logic [EXCHANGES-1:0] candidates, upper, after_last;
  logic [EW:0] pick_upper, pick_any, alloc_first;

  // Entries after the one served last, kept as a mask
  always_ff @(posedge clk or posedge rst)
    if (rst)
      after_last <= '1;
    else if (port_rst)
      after_last <= '1;
    else if (sched_state == S_PICK)
      for (int e = 0; e < EXCHANGES; e++)
        after_last[e] <= e > 32'(exchange_index);

  always_comb begin
    candidates = valid & requesting;
    upper      = candidates & after_last;
    pick_upper = first_set(upper);
    pick_any   = first_set(candidates);
    pick_found = pick_any[EW];
    pick_index = pick_upper[EW] ? pick_upper[EW-1:0] : pick_any[EW-1:0];
  end

  // The free entry is found one cycle ahead; no start is taken in the cycle
  // after an allocation, while that search still sees the entry as free.
  assign alloc_first = first_set(~valid);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      alloc_found    <= 1'b0;
      just_allocated <= 1'b0;
    end else if (port_rst) begin
      alloc_found    <= 1'b0;
      just_allocated <= 1'b0;
    end else begin
      alloc_found    <= alloc_first[EW];
      just_allocated <= valid_set != '0;
    end

  always_ff @(posedge clk)
    alloc_index <= alloc_first[EW-1:0];

  always_comb begin
    free_slot_found = 1'b0;
    free_slot       = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (!slot_busy[s]) begin
        free_slot_found = 1'b1;
        free_slot       = 2'(s);
      end
  end

  // Descriptor, registered before use
  logic [35:0] d_address;
  logic [14:0] d_block_words;
  logic [23:0] d_offset;
  logic [5:0]  d_command;
  logic        d_last;
  logic [1:0]  d_error;

  always_ff @(posedge clk)
    if ((sched_state == S_DESC || sched_state == S_MERGE_DESC) && desc_valid) begin
      d_address     <= desc_address;
      d_block_words <= desc_block_words;
      d_offset      <= desc_offset[23:0];
      d_command     <= desc_command;
      d_last        <= desc_last;
      d_error       <= desc_error;
    end

  // Piece of the first block, cut to fit the frame budget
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

  // Contiguous block of the same length that fits
  logic        merge_fits;
  logic        merge_ok;
  logic        merge_last;
  logic [9:0]  merge_frame_words;
  assign merge_frame_words = 10'(chunk_frame_words) + 10'(d_block_words) + 10'd1;
  assign merge_fits = d_block_words <= 15'd255 && merge_frame_words <= 10'(BUDGET);
  assign merge_last = chunk_next_block == entry.last_block;
  assign merge_ok   = d_error == 2'd0 && d_address == chunk_end_address && merge_fits &&
                      (chunk_merged == 4'd0 || d_block_words[7:0] == chunk_merged_words) &&
                      (d_last == merge_last) && (!merge_last || total_ok);

  assign read_start_ready = sched_state == S_IDLE && read_start_valid && !port_rst &&
                            (cancel_valid && read_start_ctx == cancel_ctx || alloc_found && !just_allocated);
  assign rctx_rsp_ready   = sched_state == S_START_WAIT && !port_rst;
  assign desc_ready       = (sched_state == S_DESC || sched_state == S_MERGE_DESC) && !port_rst;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sched_state  <= S_IDLE;
      cancel_valid <= 1'b0;
      start_cancel <= 1'b0;
    end else if (port_rst) begin
      sched_state  <= S_IDLE;
      cancel_valid <= 1'b0;
      start_cancel <= 1'b0;
    end else begin
      // A stop for an exchange that is not yet started cancels its start
      if (stop_miss && (sched_state == S_START_READ || sched_state == S_START_WAIT ||
                        sched_state == S_START_ALLOC) &&
          stop_missed_ctx == start_ctx)
        start_cancel <= 1'b1;
      else if (stop_miss && read_start_valid && read_start_ctx == stop_missed_ctx)
        cancel_valid <= 1'b1;
      if (stop_miss)
        cancel_ctx <= stop_missed_ctx;

      case (sched_state)
        S_IDLE:
          if (read_start_ready) begin
            if (cancel_valid && read_start_ctx == cancel_ctx) begin
              cancel_valid <= 1'b0;
            end else begin
              sched_state  <= S_START_READ;
              start_cancel <= 1'b0;
            end
          end else if (pick_found && free_slot_found) begin
            sched_state    <= S_PICK;
            exchange_index <= pick_index;
          end
        S_START_READ:
          if (!rctx_req_valid || rctx_req_ready)
            sched_state <= S_START_WAIT;
        S_START_WAIT:
          if (rctx_rsp_valid)
            sched_state <= S_START_ALLOC;
        S_START_ALLOC:
          sched_state <= sched_state_t'(sched_state_t'(start_error ? S_FAIL : S_IDLE));
        S_PICK:
          sched_state <= S_NEXT;
        S_NEXT:
          if (!next_valid || next_ready)
            sched_state <= S_DESC;
        S_DESC:
          if (desc_valid)
            sched_state <= S_DESC_USE;
        S_DESC_USE:
          if (d_error != 2'd0 || !last_ok || (piece_last && !total_ok))
            sched_state <= S_FAIL;
          else if (piece_ends && !piece_last && 10'(piece_take) + 10'd18 <= 10'(BUDGET))
            sched_state <= S_MERGE_NEXT;
          else
            sched_state <= S_ISSUE;
        S_MERGE_NEXT:
          if (!next_valid || next_ready)
            sched_state <= S_MERGE_DESC;
        S_MERGE_DESC:
          if (desc_valid)
            sched_state <= S_MERGE_USE;
        S_MERGE_USE:
          if (merge_ok && !merge_last && merge_frame_words + 10'd17 <= 10'(BUDGET))
            sched_state <= S_MERGE_NEXT;
          else
            sched_state <= S_ISSUE;
        S_ISSUE:
          sched_state <= sched_state_t'(sched_state_t'(valid[exchange_index] ? S_ISSUE_WAIT : S_IDLE));
        S_ISSUE_WAIT:
          if (rd_req_ready)
            sched_state <= S_ISSUE_DONE;
        S_ISSUE_DONE:
          sched_state <= S_IDLE;
        default:
          if (sched_fail_fire)
            sched_state <= S_IDLE;
      endcase
    end

  // Start: latch the request, then read context item 0 for the generation
  always_ff @(posedge clk)
    if (sched_state == S_IDLE && read_start_ready) begin
      start_ctx        <= read_start_ctx;
      start_lane       <= read_start_lane;
      start_last_block <= read_start_descriptors;
      start_total      <= read_start_bytes[25:2];
      start_index      <= alloc_index;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      rctx_req_valid <= 1'b0;
    else if (port_rst)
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

  // Walker requests
  always_ff @(posedge clk or posedge rst)
    if (rst)
      next_valid <= 1'b0;
    else if (port_rst)
      next_valid <= 1'b0;
    else if ((sched_state == S_NEXT || sched_state == S_MERGE_NEXT) && (!next_valid || next_ready))
      next_valid <= 1'b1;
    else if (next_ready)
      next_valid <= 1'b0;

  always_ff @(posedge clk)
    if ((sched_state == S_NEXT || sched_state == S_MERGE_NEXT) && (!next_valid || next_ready)) begin
      next_ctx   <= {PORT, entry.tag};
      next_lane  <= entry.lane;
      next_block <= chunk_next_block;
    end

  // Chunk construction
  exchange_t picked_entry;
  assign picked_entry = table_memory[exchange_index];

  always_ff @(posedge clk) begin
    if (sched_state == S_PICK) begin
      entry            <= picked_entry;
      chunk_next_block <= picked_entry.next_block;
      chunk_position   <= picked_entry.position;
      chunk_slot       <= free_slot;
    end
    if (sched_state == S_DESC_USE) begin
      chunk_address      <= d_address + 36'(entry.position);
      chunk_end_address  <= d_address + 36'(d_block_words);
      chunk_offset       <= d_offset + 24'(entry.position);
      chunk_command      <= d_command;
      chunk_first_words  <= piece_take;
      chunk_first_start  <= entry.position == 15'd0;
      chunk_first_end    <= piece_ends;
      chunk_merged       <= 4'd0;
      chunk_merged_words <= 8'd0;
      chunk_data_words   <= piece_take;
      chunk_frame_words  <= piece_take + 9'(piece_ends);
      chunk_last         <= piece_last;
      if (piece_ends) begin
        chunk_next_block <= chunk_next_block + 8'd1;
        chunk_position   <= 15'd0;
      end else begin
        chunk_position   <= entry.position + 15'(piece_take);
      end
      sched_fail_command <= d_command;
      sched_fail_status  <= (d_error == 2'd1 || d_error == 2'd3) ? ST_DESCRIPTOR_ECC : ST_COUNT_MISMATCH;
    end
    if (sched_state == S_MERGE_USE && merge_ok) begin
      chunk_end_address  <= d_address + 36'(d_block_words);
      chunk_merged       <= chunk_merged + 4'd1;
      chunk_merged_words <= d_block_words[7:0];
      chunk_data_words   <= chunk_data_words + 9'(d_block_words);
      chunk_frame_words  <= merge_frame_words[8:0];
      chunk_last         <= merge_last;
      chunk_next_block   <= chunk_next_block + 8'd1;
    end
    if (sched_state == S_START_WAIT && rctx_rsp_valid) begin
      sched_fail_status  <= ST_DESCRIPTOR_ECC;
      sched_fail_command <= '0;
    end
  end

  // Read request into the reserved slot
  always_ff @(posedge clk or posedge rst)
    if (rst)
      rd_req_valid <= 1'b0;
    else if (port_rst)
      rd_req_valid <= 1'b0;
    else if (sched_state == S_ISSUE && valid[exchange_index])
      rd_req_valid <= 1'b1;
    else if (rd_req_ready)
      rd_req_valid <= 1'b0;

  always_ff @(posedge clk)
    if (sched_state == S_ISSUE) begin
      rd_req_tag           <= {PORT, entry.tag, entry.generation, chunk_slot};
      rd_req_address       <= chunk_address;
      rd_req_words_minus_1 <= 8'(chunk_data_words - 9'd1);
    end

  logic issue_fire;
  assign issue_fire = sched_state == S_ISSUE_DONE;

  // Table writes: allocation on start, progress on issue
  always_ff @(posedge clk)
    if (sched_state == S_START_WAIT && rctx_rsp_valid) begin
      context_generation <= rctx_rsp_rdata[4:2];
      start_error        <= rctx_rsp_error;
    end

  always_comb begin
    table_write       = 1'b0;
    table_write_index = exchange_index;
    table_write_data  = entry;
    requesting_write  = 1'b0;
    requesting_value  = 1'b0;
    valid_set         = '0;
    if (sched_state == S_START_ALLOC && !start_error && !start_cancel &&
        !(stop_miss && stop_missed_ctx == start_ctx)) begin
      table_write       = 1'b1;
      table_write_index = start_index;
      table_write_data.tag         = start_ctx[10:0];
      table_write_data.generation  = context_generation;
      table_write_data.lane        = start_lane;
      table_write_data.last_block  = start_last_block;
      table_write_data.next_block  = 8'd0;
      table_write_data.position    = 15'd0;
      table_write_data.total_words = start_total;
      requesting_write  = 1'b1;
      requesting_value  = 1'b1;
      valid_set[start_index] = 1'b1;
    end else if (issue_fire) begin
      table_write                 = 1'b1;
      table_write_data.next_block = chunk_next_block;
      table_write_data.position   = chunk_position;
      requesting_write            = 1'b1;
      requesting_value            = !chunk_last;
    end
  end

  always_ff @(posedge clk)
    if (table_write && sched_state == S_START_ALLOC)
      tags[start_index] <= start_ctx[10:0];

  // ==========================================================================
  // SENDER
  // ==========================================================================

  typedef enum logic [2:0] {T_IDLE, T_HEAD0, T_HEAD1, T_DATA, T_TRAILER, T_END, T_FAIL} send_state_t;

  send_state_t   send_state;
  logic [1:0]    send_slot;
  slot_t         send;
  logic          send_killed;
  logic [1:0]    slot_round_robin;
  logic [1:0]    pick_slot;
  logic          pick_slot_found;

  always_comb begin
    pick_slot_found = sendable != '0;
    pick_slot       = '0;
    for (int i = SLOTS; i >= 1; i--) begin
      logic [1:0] s;
      s = slot_round_robin + 2'(i);
      if (sendable[s])
        pick_slot = s;
    end
  end

  // The choice is registered and used in the next cycle; a slot released in
  // between is no longer waiting and is not taken.
  logic [1:0] chosen_slot;
  logic       chosen_valid;
  logic       chosen_ok;
  logic       send_fire;
  logic       sender_take_fail;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      chosen_valid <= 1'b0;
    else if (port_rst)
      chosen_valid <= 1'b0;
    else
      chosen_valid <= pick_slot_found && !send_fire && !sender_take_fail;

  always_ff @(posedge clk)
    chosen_slot <= pick_slot;

  slot_t chosen_record;
  assign chosen_record = slot[chosen_slot];

  assign chosen_ok = chosen_valid && slot_state[chosen_slot] == SLOT_WAIT &&
                     valid[slot_exchange[chosen_slot]];

  assign sender_active   = send_state != T_IDLE;

  // Slot read-out, at most four beats in flight or buffered
  logic [7:0]  read_beat;
  logic [7:0]  read_beats;
  logic [7:0]  response_beat;
  logic        reading;
  logic [2:0]  read_credits;
  logic        read_issue;
  logic        response_pop;
  logic        response_valid;
  logic [64:0] response_head;
  logic        response_in_ready;
  logic        read_finished;

  assign read_beats    = 8'((10'(send.data_words) + 10'd1) >> 1);
  assign read_issue    = reading && read_beat != read_beats && read_credits != 3'd0 && !port_rst;
  assign slot_rd_valid = read_issue;
  assign slot_rd_slot  = send_slot;
  assign slot_rd_beat  = read_beat[6:0];
  assign read_finished = reading && read_beat == read_beats && response_beat == read_beats;

  stream_fifo #(.WIDTH(65), .DEPTH(4)) response_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(slot_rd_data_valid && !port_rst), .in_ready(response_in_ready),
    .in_data({response_beat == read_beats - 8'd1 && send.data_words[0], slot_rd_data}),
    .out_valid(response_valid), .out_ready(response_pop), .out_data(response_head),
    .spare()
  );

  logic [31:0] buffer_word0, buffer_word1;
  logic [2:0]  buffer_count;
  logic [1:0]  buffer_take;
  logic        buffer_ended;

  word_buffer buffer (
    .clk, .rst, .clear(port_rst || send_state == T_IDLE),
    .in_valid(response_valid), .in_ready(response_pop),
    .in_data(response_head[63:0]), .in_words(response_head[64] ? 2'd1 : 2'd2), .in_end(1'b0),
    .word0(buffer_word0), .word1(buffer_word1), .count(buffer_count),
    .ended(buffer_ended), .take(buffer_take)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reading       <= 1'b0;
      read_credits  <= 3'd4;
    end else if (port_rst) begin
      reading       <= 1'b0;
      read_credits  <= 3'd4;
    end else begin
      if (send_state == T_IDLE && chosen_ok && !slot_error[chosen_slot])
        reading <= 1'b1;
      else if (read_finished)
        reading <= 1'b0;
      read_credits <= read_credits - 3'(read_issue && slot_rd_ready) + 3'(response_valid && response_pop);
    end

  always_ff @(posedge clk)
    if (send_state == T_IDLE) begin
      read_beat     <= '0;
      response_beat <= '0;
    end else begin
      if (read_issue && slot_rd_ready)
        read_beat <= read_beat + 8'd1;
      if (slot_rd_data_valid)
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
  logic        piece_closes;
  logic [3:0]  pieces_left;
  logic [1:0]  data_words_now;
  logic        rc_free;
  logic        rc_in_ready;
  logic        data_move;
  logic        trailer_move;
  logic        frame_sent;
  logic        done_pending;
  logic [11:0] seq_captured;
  logic        seq_ready;
  logic        seq_waiting;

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
    .clk, .rst, .clear(port_rst),
    .in_valid(pack_valid), .in_ready(pack_ready), .in_data(pack_data), .in_words(pack_words),
    .in_sof(pack_sof), .in_eof(pack_eof), .in_len(10'(send.frame_words) + 10'd3),
    .tx_valid(packed_valid), .tx_ready(packed_ready), .tx_data(packed_data),
    .tx_words(packed_words), .tx_sof(packed_sof), .tx_eof(packed_eof), .tx_len(packed_len),
    .sof_moved(packer_sof_unused), .eof_moved(packer_eof_unused)
  );

  stream_skid #(.WIDTH(78)) tx_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(packed_valid), .in_ready(packed_ready),
    .in_data({packed_len, packed_sof, packed_eof, packed_words, packed_data}),
    .out_valid(tx_bulk_valid), .out_ready(tx_bulk_ready), .out_data(packed_beat)
  );
  assign {tx_bulk_len, tx_bulk_sof, tx_bulk_eof, tx_bulk_words, tx_bulk_data} = packed_beat;
  assign sof_moved = tx_bulk_valid && tx_bulk_ready && tx_bulk_sof;
  assign eof_moved = tx_bulk_valid && tx_bulk_ready && tx_bulk_eof;

  assign rc_free        = rc_in_ready;
  assign data_words_now = piece_two ? 2'd2 : 2'd1;
  assign data_move      = send_state == T_DATA && (buffer_count >= 3'd2 || buffer_count != 3'd0 && !piece_two) &&
                          pack_ready && rc_free && !port_rst;
  assign trailer_move   = send_state == T_TRAILER && rc_trailer_valid && pack_ready && !port_rst;
  assign piece_closes   = piece_closing;
  assign piece_after    = piece_remain - 9'(data_words_now);
  assign buffer_take    = data_move ? data_words_now : 2'd0;
  assign rc_trailer_ready = trailer_move;

  always_comb begin
    pack_valid = 1'b0;
    pack_data  = {buffer_word1, buffer_word0};
    pack_words = 2'd2;
    pack_sof   = 1'b0;
    pack_eof   = 1'b0;
    case (send_state)
      T_HEAD0: begin
        pack_valid = !port_rst;
        pack_data  = {6'd0, send.offset, 2'b00, KIND_DATA, send.last, 16'd0, send.ctx[10:0]};
        pack_sof   = 1'b1;
      end
      T_HEAD1: begin
        pack_valid = !port_rst;
        pack_data  = {32'h0, 21'd0, send.frame_words, 2'b00};
        pack_words = 2'd1;
      end
      T_DATA: begin
        pack_valid = data_move;
        pack_words = data_words_now;
        if (data_words_now == 2'd1)
          pack_data[63:32] = 32'h0;
        pack_eof   = piece_closes && !send.first_end;
      end
      T_TRAILER: begin
        pack_valid = trailer_move;
        pack_data  = {32'h0, rc_trailer};
        pack_words = 2'd1;
        pack_eof   = pieces_left == 4'd0;
      end
      default: ;
    endcase
  end

  logic [73:0] rc_beat;

  stream_skid #(.WIDTH(74)) rc_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(data_move), .in_ready(rc_in_ready),
    .in_data({send.exchange, pack_data, data_words_now,
              piece_first, piece_closes && (send.first_end || pieces_left != send.merged)}),
    .out_valid(rc_valid), .out_ready(rc_ready), .out_data(rc_beat)
  );
  assign {rc_exchange, rc_data, rc_words, rc_first, rc_last} = rc_beat;

  assign send_fire = send_state == T_IDLE && chosen_ok && !port_rst && !slot_error[chosen_slot];
  assign sender_take_fail = send_state == T_IDLE && chosen_ok && !port_rst && slot_error[chosen_slot];
  assign sender_fail_fire = send_state == T_FAIL && !read_fail_valid && !port_rst;
  assign sched_fail_fire  = sched_state == S_FAIL && !read_fail_valid &&
                            !sender_fail_fire && !port_rst;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      send_state       <= T_IDLE;
      slot_round_robin <= '0;
      send_killed      <= 1'b0;
      frame_sent       <= 1'b0;
    end else if (port_rst) begin
      send_state       <= T_IDLE;
      slot_round_robin <= '0;
      send_killed      <= 1'b0;
      frame_sent       <= 1'b0;
    end else begin
      if (sender_active && valid_clear[send.exchange] && !(send_state == T_END && done_pending))
        send_killed <= 1'b1;
      if (eof_moved)
        frame_sent <= 1'b1;
      case (send_state)
        T_IDLE:
          if (chosen_ok) begin
            slot_round_robin <= chosen_slot;
            send_state <= send_state_t'(send_state_t'(slot_error[chosen_slot] ? T_FAIL : T_HEAD0));
            send_killed      <= 1'b0;
            frame_sent       <= 1'b0;
          end
        T_HEAD0:
          if (pack_ready)
            send_state <= T_HEAD1;
        T_HEAD1:
          if (pack_ready)
            send_state <= T_DATA;
        T_DATA:
          if (data_move && piece_closes)
            send_state <= send_state_t'(send_state_t'(send.first_end || pieces_left != send.merged ? T_TRAILER : T_END));
        T_TRAILER:
          if (trailer_move)
            send_state <= send_state_t'(send_state_t'(pieces_left == 4'd0 ? T_END : T_DATA));
        T_END:
          if (frame_sent && !reading && (send_killed || !send.last || !read_done_valid && seq_ready))
            send_state <= T_IDLE;
        default:
          if (sender_fail_fire)
            send_state <= T_IDLE;
      endcase
    end

  // The first piece is the slot's head block; merged blocks follow whole.
  always_ff @(posedge clk)
    if (send_state == T_IDLE && chosen_ok) begin
      send_slot     <= chosen_slot;
      send          <= chosen_record;
      piece_remain  <= chosen_record.first_words;
      piece_two     <= chosen_record.first_words >= 9'd2;
      piece_closing <= chosen_record.first_words <= 9'd2;
      piece_first   <= chosen_record.first_start;
      pieces_left   <= chosen_record.merged;
    end else if (data_move) begin
      piece_remain  <= piece_after;
      piece_two     <= piece_after >= 9'd2;
      piece_closing <= piece_after <= 9'd2;
      piece_first   <= 1'b0;
    end else if (trailer_move && pieces_left != 4'd0) begin
      piece_remain  <= 9'(send.merged_words);
      piece_two     <= send.merged_words >= 8'd2;
      piece_closing <= send.merged_words <= 8'd2;
      piece_first   <= 1'b1;
      pieces_left   <= pieces_left - 4'd1;
    end

  // Bulk sequence number of the frame in flight
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seq_ready   <= 1'b0;
      seq_waiting <= 1'b0;
    end else if (port_rst) begin
      seq_ready   <= 1'b0;
      seq_waiting <= 1'b0;
    end else if (send_state == T_IDLE) begin
      seq_ready   <= 1'b0;
      seq_waiting <= 1'b0;
    end else if (sof_moved && tx_bulk_seq_valid) begin
      seq_ready   <= 1'b1;
    end else if (sof_moved) begin
      seq_waiting <= 1'b1;
    end else if (seq_waiting && tx_bulk_seq_valid) begin
      seq_ready   <= 1'b1;
      seq_waiting <= 1'b0;
    end

  always_ff @(posedge clk)
    if ((sof_moved || seq_waiting) && tx_bulk_seq_valid)
      seq_captured <= tx_bulk_seq;

  assign done_pending = send.last && !send_killed;

  // ==========================================================================
  // SLOT STATE, KILLS AND REPORTS
  // ==========================================================================

  logic send_done;
  assign send_done = send_state == T_END && frame_sent && !reading &&
                     (send_killed || !send.last || !read_done_valid && seq_ready);

  always_comb begin
    valid_clear = stop_kill & ~valid_set;
    if (sched_fail_fire && sched_state == S_FAIL && exchange_valid_for_fail)
      valid_clear[exchange_index] = 1'b1;
    if (sender_fail_fire && !send_killed)
      valid_clear[send.exchange] = 1'b1;
    if (send_done && send.last && !send_killed)
      valid_clear[send.exchange] = 1'b1;
  end

  // A failed start has no table entry to clear
  always_ff @(posedge clk or posedge rst)
    if (rst)
      fail_from_start <= 1'b0;
    else if (port_rst)
      fail_from_start <= 1'b0;
    else if (sched_state == S_START_WAIT && rctx_rsp_valid)
      fail_from_start <= 1'b1;
    else if (sched_state == S_DESC)
      fail_from_start <= 1'b0;
  assign exchange_valid_for_fail = !fail_from_start;

  always_comb begin
    sender_release = '0;
    if (read_finished)
      sender_release[send_slot] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= SLOT_FREE;
        older[s]      <= '0;
      end
      slot_release <= '0;
    end else if (port_rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= SLOT_FREE;
        older[s]      <= '0;
      end
      slot_release <= '0;
    end else begin
      slot_release <= scrub | sender_release;
      for (int s = 0; s < SLOTS; s++) begin
        if (scrub[s] || sender_release[s])
          slot_state[s] <= SLOT_FREE;
      end
      if (send_fire)
        slot_state[chosen_slot] <= SLOT_SENDING;
      if (issue_fire) begin
        slot_state[chunk_slot] <= SLOT_WAIT;
        for (int t = 0; t < SLOTS; t++) begin
          older[t][chunk_slot] <= slot_busy[t] && t != 32'(chunk_slot);
          older[chunk_slot][t] <= 1'b0;
        end
      end
    end

  slot_t slot_in;

  always_comb begin
    slot_in.exchange     = exchange_index;
    slot_in.ctx          = {PORT, entry.tag};
    slot_in.command      = chunk_command;
    slot_in.offset       = chunk_offset;
    slot_in.first_words  = chunk_first_words;
    slot_in.first_start  = chunk_first_start;
    slot_in.first_end    = chunk_first_end;
    slot_in.merged       = chunk_merged;
    slot_in.merged_words = chunk_merged_words;
    slot_in.data_words   = chunk_data_words;
    slot_in.frame_words  = chunk_frame_words;
    slot_in.last         = chunk_last;
  end

  always_ff @(posedge clk)
    if (issue_fire)
      slot[chunk_slot] <= slot_in;

  // Slot liveness, registered
  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++)
      if (issue_fire && chunk_slot == 2'(s))
        slot_alive[s] <= valid[exchange_index];
      else
        slot_alive[s] <= valid[slot_exchange[s]];

  // Reports to the command unit
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_done_valid <= 1'b0;
      read_fail_valid <= 1'b0;
    end else if (port_rst) begin
      read_done_valid <= 1'b0;
      read_fail_valid <= 1'b0;
    end else begin
      if (send_done && send.last && !send_killed)
        read_done_valid <= 1'b1;
      else if (read_done_ready)
        read_done_valid <= 1'b0;
      if (sender_fail_fire || sched_fail_fire)
        read_fail_valid <= 1'b1;
      else if (read_fail_ready)
        read_fail_valid <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (send_done && send.last && !send_killed) begin
      read_done_ctx <= send.ctx;
      read_done_seq <= seq_captured;
    end
    if (sender_fail_fire) begin
      read_fail_ctx     <= send.ctx;
      read_fail_status  <= ST_BLOCK_CRC;
      read_fail_command <= send.command;
    end else if (sched_fail_fire) begin
      read_fail_ctx     <= fail_from_start ? start_ctx : {PORT, entry.tag};
      read_fail_status  <= sched_fail_status;
      read_fail_command <= sched_fail_command;
    end
  end

endmodule
