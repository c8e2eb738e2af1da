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
  output logic [11:0]  read_fail_seq,
  output logic         read_fail_seq_valid,
  output logic [22:0]  read_fail_sent,           // words sent in order from offset 0
  output logic         read_stopped_valid,       // one per stop taken, in order
  output logic [11:0]  read_stopped_seq,
  output logic         read_stopped_seq_valid,
  output logic [22:0]  read_stopped_sent,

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
  output logic [8:0]   rd_req_beat,              // {slot, beat}
  input  logic         rd_done_valid,
  input  logic [4:0]   rd_done_entry,
  input  logic         rd_done_error,
  input  logic         rd_done_cancelled,        // quarantined until its late response
  input  logic         rd_done_timeout,          // cancelled by the read timeout
  input  logic         rd_done_release,          // a late response freed a quarantined entry
  output logic         rd_cancel_valid,
  input  logic         rd_cancel_ready,
  output logic [4:0]   rd_cancel_entry,
  output logic         count_read_timeout,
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
  localparam int AHEAD  = 4;                   // walker lookups unanswered and answers held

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
  (* ram_style = "block" *)
  exchange_t            table_memory [EXCHANGES];
  exchange_t            table_read;

  logic [EXCHANGES-1:0] valid_set, valid_clear;
  logic                 sched_clear, send_clear, clear_busy;
  logic [EW-1:0]        sched_clear_index, send_clear_index;

  function automatic logic ending(input logic [EW-1:0] index, input logic sched_end, input logic [EW-1:0] sched_index,
                                  input logic send_end, input logic [EW-1:0] send_index);
    return sched_end && sched_index == index || send_end && send_index == index;
  endfunction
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
  (* ram_style = "distributed" *)
  slot_t       slot       [SLOTS];             // read only at the sender's choice
  logic [SLOTS-1:0] older [SLOTS];             // older[a][b]: slot a was issued before slot b
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] scrub;
  logic [4:0]       outstanding [SLOTS];       // requests whose response has not arrived
  logic [SLOTS-1:0] slot_bad;                  // a request failed
  logic [SLOTS-1:0] slot_gap;                  // the lowest failed request timed out
  logic [SLOTS-1:0] sendable;
  logic [SLOTS-1:0] sender_release;
  logic [SLOTS-1:0] slot_next;                 // a chunk issued while the slot is still read out

  // Whether each slot's exchange is still valid, registered
  logic [SLOTS-1:0] slot_alive;

  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = slot_state[s] != SLOT_FREE;
      // A waiting slot whose exchange has ended is released.
      scrub[s] = slot_state[s] == SLOT_WAIT && !slot_alive[s] && outstanding[s] == '0;
    end

  // The exchange of each slot is kept in flip-flops as well, because the
  // order and liveness checks read every slot at once and the records are
  // in LUT RAM with one read port.
  logic [EW-1:0] slot_exchange [SLOTS];

  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      sendable[s] = slot_state[s] == SLOT_WAIT && outstanding[s] == '0 && slot_alive[s];
      for (int t = 0; t < SLOTS; t++)
        if (t != s && slot_busy[t] && slot_exchange[t] == slot_exchange[s] && older[t][s])
          sendable[s] = 1'b0;
    end

  // ==========================================================================
  // STOP
  // ==========================================================================

  // The owner map gives the table index of a tag. It is read as the stop is
  // taken, and the tag copy is read with the index a cycle later. The tag
  // compare is registered out of the block RAM, the stop is checked against
  // the valid bit in the cycle after, and applied in the next. An allocation
  // made as the map is read is not in the map's output, so it is caught by
  // the recent-allocation registers, and an allocation of the index as the
  // tag copy is read means the tag is not there.
  (* ram_style = "block" *)
  logic [EW-1:0] owner [2048];
  (* ram_style = "block" *)
  logic [10:0]   tag_copy [EXCHANGES];
  logic [10:0]   tag_read;
  logic          tag_fresh;
  logic [EW-1:0] check_entry_next;
  logic          stop_known, lookup_known;
  logic          stop_pending, stop_lookup, stop_check;
  logic [11:0]   stop_held, stop_lookup_ctx;
  logic [EW-1:0] stop_entry, stop_lookup_entry, stop_check_entry;
  logic          alloc_recent;
  logic [10:0]   alloc_recent_tag;
  logic [EW-1:0] alloc_recent_index;
  logic          stop_found;
  logic          stop_kill;
  logic [EW-1:0] stop_kill_index;

  assign stop_ready = !port_rst;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stop_pending <= 1'b0;
      stop_lookup  <= 1'b0;
      stop_check   <= 1'b0;
      stop_kill    <= 1'b0;
    end else if (port_rst) begin
      stop_pending <= 1'b0;
      stop_lookup  <= 1'b0;
      stop_check   <= 1'b0;
      stop_kill    <= 1'b0;
    end else begin
      stop_pending <= stop_valid;
      stop_lookup  <= stop_pending;
      stop_check   <= stop_lookup;
      stop_kill    <= stop_found;
    end

  always_ff @(posedge clk)
    if (stop_valid) begin
      stop_held  <= stop_ctx;
      stop_entry <= owner[stop_ctx[10:0]];
    end

  assign check_entry_next = alloc_recent && alloc_recent_tag == stop_held[10:0] ? alloc_recent_index : stop_entry;

  always_ff @(posedge clk) begin
    stop_lookup_ctx   <= stop_held;
    stop_lookup_entry <= check_entry_next;
    tag_read          <= tag_copy[check_entry_next];
    lookup_known      <= stop_lookup_ctx[11] == PORT && !tag_fresh && tag_read == stop_lookup_ctx[10:0];
    stop_check_entry  <= stop_lookup_entry;
    stop_kill_index   <= stop_check_entry;
  end

  assign stop_known = lookup_known;
  assign stop_found = stop_check && stop_known && valid[stop_check_entry];

  // ==========================================================================
  // START QUEUE
  // ==========================================================================

  // A start is queued as its tag alone, deep enough for every tag of the port,
  // and the scheduler reads its fields from context item 0. Entries pass from
  // block RAM through a candidate register into the head register.
  //
  // Each tag has a pending bit, set by its start and cleared by a stop or by
  // the check that moves an entry of the tag to the head, so a stop never
  // searches the queue. An entry whose bit is clear is dropped at the check. A
  // tag reopened before the entry of its stopped exchange is checked has two
  // entries, and whichever is checked first takes the start.
  //
  // A start that finds the queue and the head register empty is loaded
  // straight into the head register and sets no pending bit, which saves the
  // six cycles of the path through block RAM.
  localparam logic [11:0] QUEUE_ROOM = 12'd2045;

  // Entries are placed in the order of an 11-bit LFSR, which needs no carry
  // chain and visits 2,047 of the 2,048 places.
  function automatic logic [10:0] step(input logic [10:0] place);
    return {place[9:0], place[10] ^ place[8]};
  endfunction

  (* ram_style = "block", no_rw_check *)
  logic [8:0]  queue_low [2048];               // tag bits 8:0 of each entry
  (* ram_style = "block", no_rw_check *)
  logic [1:0]  queue_side [4096];              // tag bits 10:9 of each entry, then each tag's pending bit

  logic        push_valid, push_marked;        // a start taken, its pending bit written
  logic [10:0] push_tag;
  logic [10:0] write_place, read_place;
  logic [11:0] queue_count;                    // entries in block RAM
  logic        queue_full;
  logic        entry_issued, check_issued;
  logic        candidate_valid;
  logic [10:0] candidate_tag;
  logic        head_valid, head_cancelled;
  logic [10:0] head_tag;
  logic        head_cancel;
  logic        queue_idle, bypass;

  logic        queue_push, queue_pop;
  logic        stop_clears, push_stopped;
  logic        check_read, entry_read;
  logic        mark_write, entry_write;
  logic        side_write;
  logic [11:0] side_write_address;
  logic [1:0]  side_write_data;
  logic [1:0]  side_read;
  logic [8:0]  low_read;

  assign queue_push   = read_start_valid && read_start_ready;
  assign stop_clears  = stop_lookup && stop_lookup_ctx[11] == PORT;
  assign push_stopped = stop_clears && stop_lookup_ctx[10:0] == push_tag;
  assign head_cancel  = head_cancelled || stop_pending && stop_held == {PORT, head_tag};
  assign queue_idle   = !push_valid && queue_count == '0 && !entry_issued && !candidate_valid && !head_valid;
  assign bypass       = queue_push && queue_idle;

  // Read port. A check is never made while a stop writes its bit, or in the
  // cycle before, because the check clears the bit in the following cycle.
  assign check_read = candidate_valid && !head_valid && !check_issued && !stop_pending && !stop_lookup
                   && !(push_valid && !push_marked);
  assign entry_read = !check_read && !entry_issued && (!candidate_valid || check_issued) && queue_count != '0;

  // Write port: stop, clear after a check, pending bit of a start, entry
  always_comb begin
    side_write         = 1'b1;
    side_write_address = {1'b1, push_tag};
    side_write_data    = 2'b01;
    mark_write         = 1'b0;
    entry_write        = 1'b0;
    if (stop_clears) begin
      side_write_address = {1'b1, stop_lookup_ctx[10:0]};
      side_write_data    = 2'b00;
    end else if (check_issued) begin
      side_write_address = {1'b1, candidate_tag};
      side_write_data    = 2'b00;
    end else if (push_valid && !push_marked) begin
      mark_write = 1'b1;
    end else if (push_valid) begin
      side_write_address = {1'b0, write_place};
      side_write_data    = push_tag[10:9];
      entry_write        = 1'b1;
    end else
      side_write = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (side_write)
      queue_side[side_write_address] <= side_write_data;
    if (entry_write)
      queue_low[write_place] <= push_tag[8:0];
    side_read <= queue_side[check_read ? {1'b1, candidate_tag} : {1'b0, read_place}];
    low_read  <= queue_low[read_place];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      push_valid       <= 1'b0;
      push_marked      <= 1'b0;
      write_place      <= 11'd1;
      read_place       <= 11'd1;
      queue_count      <= '0;
      queue_full       <= 1'b0;
      entry_issued     <= 1'b0;
      check_issued     <= 1'b0;
      candidate_valid  <= 1'b0;
      head_valid       <= 1'b0;
      read_start_ready <= 1'b0;
    end else if (port_rst) begin
      push_valid       <= 1'b0;
      push_marked      <= 1'b0;
      write_place      <= 11'd1;
      read_place       <= 11'd1;
      queue_count      <= '0;
      queue_full       <= 1'b0;
      entry_issued     <= 1'b0;
      check_issued     <= 1'b0;
      candidate_valid  <= 1'b0;
      head_valid       <= 1'b0;
      read_start_ready <= 1'b0;
    end else begin
      // A stop that reaches a start before its bit is written drops it.
      if (queue_push)
        push_valid <= !queue_idle;
      else if (entry_write || push_stopped && !push_marked)
        push_valid <= 1'b0;
      if (queue_push || entry_write)
        push_marked <= 1'b0;
      else if (mark_write)
        push_marked <= 1'b1;
      read_start_ready <= !queue_full && !(queue_push && !queue_idle) && (!push_valid || entry_write);

      if (entry_write)
        write_place <= step(write_place);
      if (entry_read)
        read_place <= step(read_place);
      queue_count <= queue_count + {{11{entry_read && !entry_write}}, entry_read ^ entry_write};
      queue_full  <= queue_count >= QUEUE_ROOM;

      entry_issued <= entry_read;
      check_issued <= check_read;
      if (entry_issued)
        candidate_valid <= 1'b1;
      else if (check_issued)
        candidate_valid <= 1'b0;

      if (bypass || check_issued && side_read[0])
        head_valid <= 1'b1;
      else if (queue_pop)
        head_valid <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (queue_push)
      push_tag <= read_start_ctx[10:0];
    if (entry_issued)
      candidate_tag <= {side_read, low_read};
    if (check_issued && !head_valid) begin
      head_tag       <= candidate_tag;
      head_cancelled <= stop_pending && stop_held == {PORT, candidate_tag};
    end else if (bypass) begin
      head_tag       <= read_start_ctx[10:0];
      head_cancelled <= stop_pending && stop_held == {PORT, read_start_ctx[10:0]};
    end else
      head_cancelled <= head_cancel;
  end

  // ==========================================================================
  // SCHEDULER
  // ==========================================================================

  typedef enum logic [3:0] {
    S_IDLE, S_START_READ, S_START_WAIT, S_START_ALLOC, S_PICK, S_NEXT, S_DESC, S_DESC_USE,
    S_MERGE_DESC, S_MERGE_USE, S_ISSUE, S_REQUEST, S_ISSUE_DONE, S_FAIL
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
  logic          start_go;                     // the start is allocated, decided a cycle ahead
  logic [2:0]    context_generation;

  // Chunk under construction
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

  // Requests of the chunk
  logic [35:0]   next_address;                 // run of a block that does not continue the last
  logic [8:0]    next_left;
  logic [6:0]    next_beat;
  logic [5:0]    next_command;
  logic          flush_final;                  // the run's requests end the chunk
  logic          flush_more;                   // merging goes on after them
  logic          chunk_requested;
  logic [35:0]   request_address;
  logic [8:0]    request_left;                 // words still to request
  logic [6:0]    request_beat;
  logic [5:0]    request_command;              // command of every block of the run
  logic          request_go;
  logic          request_last;
  logic          free_any;
  logic [4:0]    free_entry;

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

  // A slot being read out can take the next chunk, whose requests wait until
  // their beats have been read (see READ REQUESTS). An empty slot is preferred.
  always_comb begin
    free_slot_found = 1'b0;
    free_slot       = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (slot_state[s] == SLOT_SENDING && !slot_next[s] && outstanding[s] == '0) begin
        free_slot_found = 1'b1;
        free_slot       = 2'(s);
      end
    for (int s = SLOTS - 1; s >= 0; s--)
      if (!slot_busy[s] && outstanding[s] == '0) begin
        free_slot_found = 1'b1;
        free_slot       = 2'(s);
      end
  end

  // DESCRIPTOR PREFETCH
  // The walker is asked for the blocks of one exchange ahead of their use
  // and keeps the answers in request order until they are taken. The
  // descriptor register holds the next block the scheduler needs and is
  // released only when that block is used, so a probed block that did not
  // merge, or a block cut over several slots, starts the exchange's next
  // chunk. A chunk of another exchange, or the end of the stream's exchange
  // (stop, failure, last frame), drops the stream at once, and the answers
  // still due for it are counted, taken and discarded. The walker clears its
  // lookups with the same registered port reset.
  //
  // A walker's loop waits whenever it has an answer ready and its own answer
  // register is full, and its maps wait with it. The walker port holds two
  // answers outside the loops, one in the lane register and one in its
  // output buffer. The stream keeps lookups unanswered and answers held to
  // four, holds two answers itself (a spare in front of the descriptor
  // register) and refuses answers only when both are full, so no more than
  // two then wait in the walker port.
  //
  // A chunk of the stream's own exchange always starts at the stream's head
  // block, so the block is not compared. Its table entry is written with the
  // blocks its last chunk used.
  logic          fetch_active;
  logic [EW-1:0] fetch_exchange;
  logic [7:0]    fetch_block;                  // next block to look up
  logic          fetch_more;
  logic          held;                         // the descriptor register holds it
  logic          spare;                        // an answer waits in front of the descriptor register
  logic          spare_after, spare_move;
  logic          stale_walker, stale_mixed;    // walker of the answers still due, or both
  logic          stale_across;
  logic [2:0]    fetch_pending;                // lookups of the stream not yet answered
  logic [2:0]    fetch_stale;                  // answers still due for a dropped stream
  logic          fetch_hit, fetch_ready;
  logic          fetch_retarget, fetch_end, fetch_drop, fetch_issue, fetch_pop;
  logic          desc_take, desc_keep;
  logic          held_after;
  logic [2:0]    stale_after;
  logic [2:0]    fetch_load;
  logic          exchange_live, exchange_dead;

  // The chunk's exchange is valid and no end is applied to it in this cycle
  assign exchange_live = valid[exchange_index] &&
                         !ending(exchange_index, sched_clear, sched_clear_index, send_clear, send_clear_index) &&
                         !(stop_kill && stop_kill_index == exchange_index);

  always_ff @(posedge clk)
    exchange_dead <= !exchange_live;

  // The issue uses the chunk's entry, which is the stream's exchange
  // whenever no retarget is due.
  assign fetch_hit      = fetch_active && fetch_exchange == exchange_index;
  assign fetch_ready    = fetch_hit && held;
  assign fetch_retarget = sched_state == S_DESC && !fetch_hit;
  assign fetch_end      = fetch_active &&
                          (ending(fetch_exchange, sched_clear, sched_clear_index, send_clear, send_clear_index) ||
                           stop_kill && stop_kill_index == fetch_exchange ||
                           sched_state == S_START_ALLOC && start_index == fetch_exchange);
  assign fetch_drop     = fetch_retarget || fetch_end;
  assign fetch_load     = fetch_pending + fetch_stale + 3'(held) + 3'(spare);
  assign stale_across   = fetch_stale != 3'd0 && (stale_mixed || stale_walker != entry.lane[1]);
  assign fetch_issue    = fetch_active && fetch_more && fetch_load < 3'(AHEAD) && !fetch_drop &&
                          !(stale_across && fetch_pending != 3'd0) && (!next_valid || next_ready) && !port_rst;

  // Answers enter the spare and move on into the descriptor register when
  // it is free or used, so neither register has a data multiplexer.
  assign desc_take   = desc_valid && desc_ready && !port_rst;
  assign desc_keep   = desc_take && fetch_stale == 3'd0 && !fetch_drop;
  assign spare_move  = spare && (!held || fetch_pop);
  assign held_after  = !fetch_drop && (held && !fetch_pop || spare_move);
  assign spare_after = !fetch_drop && (spare && !spare_move || desc_keep);
  assign stale_after = fetch_stale - 3'(desc_take && fetch_stale != 3'd0) +
                       (fetch_drop ? fetch_pending - 3'(desc_take && fetch_stale == 3'd0) : 3'd0);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch_active  <= 1'b0;
      held          <= 1'b0;
      spare         <= 1'b0;
      fetch_pending <= '0;
      fetch_stale   <= '0;
      next_valid    <= 1'b0;
      desc_ready    <= 1'b0;
    end else if (port_rst) begin
      fetch_active  <= 1'b0;
      held          <= 1'b0;
      spare         <= 1'b0;
      fetch_pending <= '0;
      fetch_stale   <= '0;
      next_valid    <= 1'b0;
      desc_ready    <= 1'b0;
    end else begin
      if (fetch_issue)
        next_valid <= 1'b1;
      else if (next_ready)
        next_valid <= 1'b0;

      // A new exchange in the entry must not meet the old one's blocks. The
      // stream is dropped on any start at the entry, allocated or not, to
      // keep the stop compare of the allocation off this path. A retarget
      // onto an exchange that has ended starts no stream.
      if (fetch_retarget)
        fetch_active <= exchange_live;
      else if (fetch_end)
        fetch_active <= 1'b0;

      held          <= held_after;
      spare         <= spare_after;
      fetch_stale   <= stale_after;
      fetch_pending <= fetch_drop ? 3'd0 : fetch_pending + 3'(fetch_issue) - 3'(desc_take && fetch_stale == 3'd0);
      desc_ready    <= stale_after != 3'd0 || !spare_after || !held_after;
    end

  // Answers of a dropped stream on the other walker come first in the
  // walker port's order, so the new stream keeps one lookup unanswered
  // until they are in, and its own walker's loop never waits behind them.
  always_ff @(posedge clk)
    if (fetch_drop && fetch_pending != 3'd0) begin
      stale_walker <= next_lane[1];
      stale_mixed  <= fetch_stale != 3'd0 && (stale_mixed || stale_walker != next_lane[1]);
    end else if (fetch_stale == 3'd0)
      stale_mixed <= 1'b0;

  always_ff @(posedge clk) begin
    if (fetch_retarget) begin
      fetch_exchange <= exchange_index;
      fetch_block    <= chunk_next_block;
      fetch_more     <= 1'b1;
    end else if (fetch_issue) begin
      fetch_block <= fetch_block + 8'd1;
      fetch_more  <= fetch_block != entry.last_block;
    end
    if (fetch_issue) begin
      next_ctx   <= {PORT, entry.tag};
      next_lane  <= entry.lane;
      next_block <= fetch_block;
    end
  end

  // Descriptor, registered before use, and the spare in front of it
  logic [35:0] d_address,     s_address;
  logic [14:0] d_block_words, s_block_words;
  logic [23:0] d_offset,      s_offset;
  logic [5:0]  d_command,     s_command;
  logic        d_last,        s_last;
  logic [1:0]  d_error,       s_error;

  always_ff @(posedge clk) begin
    if (desc_keep) begin
      s_address     <= desc_address;
      s_block_words <= desc_block_words;
      s_offset      <= desc_offset[23:0];
      s_command     <= desc_command;
      s_last        <= desc_last;
      s_error       <= desc_error;
    end
    if (spare_move) begin
      d_address     <= s_address;
      d_block_words <= s_block_words;
      d_offset      <= s_offset;
      d_command     <= s_command;
      d_last        <= s_last;
      d_error       <= s_error;
    end
  end

  // Piece of the first block, cut to fit the frame budget
  logic [14:0] block_remain;
  logic [8:0]  piece_take;
  logic        piece_ends;
  logic        piece_last;
  logic        total_ok;
  logic        last_ok;
  logic [24:0] block_end_offset;

  // The rest of the block is registered, off the count checks' path. The
  // held descriptor and the table entry are loaded at least a cycle before
  // the descriptor is used, so the register is current by then.
  always_ff @(posedge clk)
    block_remain <= d_block_words - entry.position;

  assign piece_ends       = block_remain <= 15'd255;
  assign piece_take       = piece_ends ? block_remain[8:0] :
                            (block_remain == 15'd256) ? 9'd255 : 9'd256;
  assign piece_last       = piece_ends && chunk_next_block == entry.last_block;
  assign block_end_offset = {1'b0, d_offset} + 25'(d_block_words) + 25'd1;
  assign total_ok         = block_end_offset == {1'b0, entry.total_words};
  assign last_ok          = d_last == (chunk_next_block == entry.last_block);

  // Next block of the same length that fits. A block that does not continue
  // the cache address starts a new request at the next beat of the slot, so
  // the data so far must end on a beat boundary.
  logic        merge_fits;
  logic        merge_ok;
  logic        merge_last;
  logic        merge_contiguous;
  logic        merge_joins;                  // continues the run, which keeps one command
  logic        merge_more;
  logic [9:0]  merge_frame_words;
  assign merge_frame_words = 10'(chunk_frame_words) + 10'(d_block_words) + 10'd1;
  assign merge_fits       = d_block_words <= 15'd255 && merge_frame_words <= 10'(BUDGET);
  assign merge_last       = chunk_next_block == entry.last_block;
  assign merge_contiguous = d_address == chunk_end_address;
  assign merge_joins      = merge_contiguous && d_command == request_command;
  assign merge_ok         = d_error == 2'd0 && (merge_joins || !chunk_data_words[0]) && merge_fits &&
                            (chunk_merged == 4'd0 || d_block_words[7:0] == chunk_merged_words) &&
                            (d_last == merge_last) && (!merge_last || total_ok);
  assign merge_more       = merge_ok && !merge_last && merge_frame_words + 10'd17 <= 10'(BUDGET);

  // The merge is decided on the held descriptor as it waits and acted on in
  // the next state, which keeps the compares off the scheduler's controls.
  logic        merge_take;
  logic        merge_again;
  logic        merge_extends;

  always_ff @(posedge clk)
    if (sched_state == S_MERGE_DESC) begin
      merge_take    <= merge_ok;
      merge_again   <= merge_more;
      merge_extends <= merge_ok && merge_joins;
    end

  assign queue_pop = sched_state == S_IDLE && head_valid && (head_cancel || alloc_found && !just_allocated);
  assign rctx_rsp_ready   = sched_state == S_START_WAIT && !port_rst;
  assign fetch_pop        = sched_state == S_DESC_USE && piece_ends || sched_state == S_MERGE_USE && merge_take;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sched_state  <= S_IDLE;
      start_cancel <= 1'b0;
    end else if (port_rst) begin
      sched_state  <= S_IDLE;
      start_cancel <= 1'b0;
    end else begin
      // A stop for the start in progress cancels it. The table is not
      // written for it, so the stop also misses there.
      if (stop_pending && stop_held == start_ctx && sched_state != S_IDLE)
        start_cancel <= 1'b1;

      case (sched_state)
        S_IDLE:
          if (queue_pop) begin
            if (!head_cancel) begin
              sched_state  <= S_START_READ;
              start_cancel <= 1'b0;
            end
          end else if (pick_found && free_slot_found && !clear_busy) begin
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
          sched_state <= S_DESC;
        // An exchange that ends while its descriptor is awaited gets no
        // more lookups, so the wait ends with it.
        S_DESC:
          if (fetch_ready)
            sched_state <= S_DESC_USE;
          else if (exchange_dead)
            sched_state <= S_IDLE;
        S_DESC_USE:
          if (d_error != 2'd0 || !last_ok || (piece_last && !total_ok))
            sched_state <= S_FAIL;
          else if (piece_ends && !piece_last && 10'(piece_take) + 10'd18 <= 10'(BUDGET))
            sched_state <= S_MERGE_DESC;
          else
            sched_state <= S_ISSUE;
        S_MERGE_DESC:
          if (fetch_ready)
            sched_state <= S_MERGE_USE;
          else if (exchange_dead)
            sched_state <= S_ISSUE;
        S_MERGE_USE: begin
          flush_final <= 1'b0;
          flush_more  <= merge_again;
          if (merge_take && !merge_extends)
            sched_state <= S_REQUEST;
          else if (merge_again)
            sched_state <= S_MERGE_DESC;
          else
            sched_state <= S_ISSUE;
        end
        // A chunk that has sent requests is issued whatever becomes of its
        // exchange, so that its slot is released after the responses.
        S_ISSUE: begin
          flush_final <= 1'b1;
          sched_state <= sched_state_t'(sched_state_t'(chunk_requested || valid[exchange_index] &&
                                                       !ending(exchange_index, sched_clear, sched_clear_index,
                                                               send_clear, send_clear_index) ?
                                                       S_REQUEST : S_IDLE));
        end
        // An exchange that ends places no more requests. A chunk with none
        // placed is dropped, and one with some goes to its slot as it is.
        S_REQUEST:
          if (request_go && request_last)
            sched_state <= sched_state_t'(sched_state_t'(flush_final ? S_ISSUE_DONE :
                                                         flush_more ? S_MERGE_DESC : S_ISSUE));
          else if (exchange_dead && !request_go)
            sched_state <= sched_state_t'(sched_state_t'(chunk_requested ? S_ISSUE_DONE : S_IDLE));
        S_ISSUE_DONE:
          sched_state <= S_IDLE;
        default:
          if (sched_fail_fire)
            sched_state <= S_IDLE;
      endcase
    end

  // Start: latch the tag, then read context item 0 for the generation and the fields
  always_ff @(posedge clk)
    if (queue_pop) begin
      start_ctx   <= {PORT, head_tag};
      start_index <= alloc_index;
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

  // Chunk construction. The picked entry is read from block RAM in the pick
  // state and loaded in the next; no table write is made in either state.
  always_ff @(posedge clk)
    if (sched_state == S_PICK)
      table_read <= table_memory[exchange_index];

  always_ff @(posedge clk) begin
    if (sched_state == S_PICK)
      chunk_slot <= free_slot;
    if (sched_state == S_NEXT) begin
      entry            <= table_read;
      chunk_next_block <= table_read.next_block;
      chunk_position   <= table_read.position;
    end
    if (sched_state == S_DESC_USE) begin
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
    if (sched_state == S_MERGE_USE && merge_take) begin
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

  // READ REQUESTS
  // Each run of contiguous words is cut into requests of at most 32 words,
  // each into the next 16 beats of the slot and each with a read entry of
  // its own. Once the first request of a slot has gone, the slot is
  // released only after every response, even when its exchange ends and
  // the rest of the chunk is not requested.

  // A request into a slot that the sender is still reading waits until its
  // 16 beats have been read, so that its response can't overwrite them. The
  // compare is registered and made for the request that follows this cycle's.
  logic request_guarded;
  logic request_clear;

  assign request_last = request_left <= 9'd32;
  assign request_go   = sched_state == S_REQUEST && free_any && (!rd_req_valid || rd_req_ready) &&
                        (!request_guarded || request_clear) && !port_rst;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      rd_req_valid <= 1'b0;
    else if (port_rst)
      rd_req_valid <= 1'b0;
    else if (request_go)
      rd_req_valid <= 1'b1;
    else if (rd_req_ready)
      rd_req_valid <= 1'b0;

  // The run of contiguous words not yet requested
  always_ff @(posedge clk) begin
    if (sched_state == S_DESC_USE) begin
      request_address <= d_address + 36'(entry.position);
      request_left    <= piece_take;
      request_beat    <= '0;
    end else if (sched_state == S_MERGE_USE && merge_extends) begin
      request_left    <= request_left + 9'(d_block_words);
    end else if (request_go && request_last) begin
      request_address <= next_address;
      request_left    <= next_left;
      request_beat    <= next_beat;
    end else if (request_go) begin
      request_address <= request_address + 36'd32;
      request_left    <= request_left - 9'd32;
      request_beat    <= request_beat + 7'd16;
    end
    if (sched_state == S_DESC_USE)
      request_command <= d_command;
    else if (request_go && request_last)
      request_command <= next_command;
    if (sched_state == S_MERGE_USE) begin
      next_address <= d_address;
      next_left    <= 9'(d_block_words);
      next_beat    <= chunk_data_words[7:1];
      next_command <= d_command;
    end
    if (sched_state == S_DESC_USE)
      chunk_requested <= 1'b0;
    else if (request_go)
      chunk_requested <= 1'b1;
    if (request_go) begin
      rd_req_tag           <= {PORT, entry.tag, entry.generation, free_entry};
      rd_req_address       <= request_address;
      rd_req_words_minus_1 <= request_last ? 5'(request_left - 9'd1) : 5'd31;
      rd_req_beat          <= {chunk_slot, request_beat};
    end
  end

  // READ ENTRIES
  // The free entries are kept in a queue, filled with all 32 after a reset.
  // Completions are registered before use; a completion frees its entry and
  // counts down its slot's outstanding requests. Completions are ignored
  // while the queue fills, because the back-end drops the port's events until
  // its flush after a port reset is answered.
  logic [4:0]  free_memory [32];
  logic [5:0]  free_head, free_tail;
  logic [5:0]  fill;
  logic        filling;
  logic        free_push;
  logic [4:0]  free_push_entry;
  logic [1:0]  entry_slot [32];
  logic [5:0]  entry_command [32];             // command of the request's blocks
  logic [6:0]  entry_beat    [32];             // first beat of the request in its slot
  logic        done_valid, done_error, done_cancelled, done_timeout, done_release;
  logic [4:0]  done_entry;
  logic        done_finished;
  logic [1:0]  done_slot;

  assign filling    = fill != 6'd32;
  assign free_any   = free_tail != free_head && !filling;
  assign free_entry = free_memory[free_head[4:0]];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      done_valid <= 1'b0;
    else
      done_valid <= rd_done_valid && !port_rst;

  always_ff @(posedge clk) begin
    done_entry     <= rd_done_entry;
    done_error     <= rd_done_error;
    done_cancelled <= rd_done_cancelled;
    done_timeout   <= rd_done_timeout;
    done_release   <= rd_done_release;
  end

  // A cancelled entry counts down its slot but stays out of the queue
  assign done_finished   = done_valid && !done_release && !filling;
  assign done_slot       = entry_slot[done_entry];
  assign free_push       = filling || done_valid && !done_cancelled && !filling;
  assign free_push_entry = filling ? fill[4:0] : done_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill      <= '0;
      free_head <= '0;
      free_tail <= '0;
    end else if (port_rst) begin
      fill      <= '0;
      free_head <= '0;
      free_tail <= '0;
    end else begin
      if (filling)
        fill <= fill + 6'd1;
      if (free_push)
        free_tail <= free_tail + 6'd1;
      if (request_go)
        free_head <= free_head + 6'd1;
    end

  always_ff @(posedge clk) begin
    if (free_push)
      free_memory[free_tail[4:0]] <= free_push_entry;
    if (request_go) begin
      entry_slot[free_entry]    <= chunk_slot;
      entry_command[free_entry] <= request_command;
      entry_beat[free_entry]    <= request_beat;
    end
  end

  // Requests outstanding per slot, and whether a request failed
  logic done_failed;

  assign done_failed = done_finished && (done_error || done_cancelled && done_timeout);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int s = 0; s < SLOTS; s++)
        outstanding[s] <= '0;
      slot_bad           <= '0;
      count_read_timeout <= 1'b0;
    end else if (port_rst) begin
      for (int s = 0; s < SLOTS; s++)
        outstanding[s] <= '0;
      slot_bad           <= '0;
      count_read_timeout <= 1'b0;
    end else begin
      count_read_timeout <= done_finished && done_cancelled && done_timeout;
      for (int s = 0; s < SLOTS; s++) begin
        outstanding[s] <= outstanding[s] + 5'(request_go && chunk_slot == 2'(s)) -
                          5'(done_finished && done_slot == 2'(s));
        if (sched_state == S_DESC_USE && chunk_slot == 2'(s))
          slot_bad[s] <= 1'b0;
        else if (done_failed && done_slot == 2'(s))
          slot_bad[s] <= 1'b1;
      end
    end

  // FAILURE RECORD
  // The failed request with the lowest offset names the status and the
  // command. Requests of a slot are made in offset order, so their beat in
  // the slot decides. The record is kept a cycle behind the completion,
  // which is still ahead of the sender's take.
  logic [6:0]       failure_beat [SLOTS];
  logic [5:0]       failure_command [SLOTS];
  logic [SLOTS-1:0] failure_held;
  logic             failed_valid;
  logic [1:0]       failed_slot;
  logic [5:0]       failed_command;
  logic [6:0]       failed_beat;
  logic             failed_timeout;
  logic             failure_lower;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      failed_valid <= 1'b0;
    else
      failed_valid <= done_failed && !port_rst;

  always_ff @(posedge clk) begin
    failed_slot    <= done_slot;
    failed_command <= entry_command[done_entry];
    failed_beat    <= entry_beat[done_entry];
    failed_timeout <= done_cancelled && done_timeout;
  end

  assign failure_lower = failed_valid && (!failure_held[failed_slot] || failed_beat < failure_beat[failed_slot]);

  always_ff @(posedge clk)
    if (failure_lower) begin
      failure_beat[failed_slot]    <= failed_beat;
      failure_command[failed_slot] <= failed_command;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      failure_held <= '0;
      slot_gap     <= '0;
    end else if (port_rst) begin
      failure_held <= '0;
      slot_gap     <= '0;
    end else
      for (int s = 0; s < SLOTS; s++)
        if (sched_state == S_DESC_USE && chunk_slot == 2'(s)) begin
          failure_held[s] <= 1'b0;
          slot_gap[s]     <= 1'b0;
        end else if (failure_lower && failed_slot == 2'(s)) begin
          failure_held[s] <= 1'b1;
          slot_gap[s]     <= failed_timeout;
        end

  // CANCELS
  // The entries still outstanding for a slot whose exchange has ended are
  // cancelled, one sweep step a cycle, so that their responses arrive as
  // stale. Each entry is cancelled once.
  logic [31:0] entry_out;                      // request made, not yet ended
  logic [31:0] cancel_sent;
  (* ram_style = "distributed" *)
  logic [1:0]  sweep_slot [32];                // copy of the entry's slot for the sweep
  logic [4:0]  cancel_sweep;
  logic [SLOTS-1:0] slot_dead;
  logic        cancel_step, cancel_due;

  always_comb
    for (int s = 0; s < SLOTS; s++)
      slot_dead[s] = slot_state[s] == SLOT_WAIT && !slot_alive[s];

  always_ff @(posedge clk)
    if (request_go)
      sweep_slot[free_entry] <= chunk_slot;

  assign cancel_step = !rd_cancel_valid || rd_cancel_ready;
  assign cancel_due  = entry_out[cancel_sweep] && slot_dead[sweep_slot[cancel_sweep]];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      entry_out       <= '0;
      cancel_sent     <= '0;
      cancel_sweep    <= '0;
      rd_cancel_valid <= 1'b0;
    end else if (port_rst) begin
      entry_out       <= '0;
      cancel_sent     <= '0;
      cancel_sweep    <= '0;
      rd_cancel_valid <= 1'b0;
    end else begin
      if (cancel_step)
        cancel_sweep <= cancel_sweep + 5'd1;
      if (cancel_step)
        rd_cancel_valid <= cancel_due && !cancel_sent[cancel_sweep];
      for (int n = 0; n < 32; n++) begin
        if (request_go && free_entry == 5'(n))
          entry_out[n] <= 1'b1;
        else if (done_finished && done_entry == 5'(n))
          entry_out[n] <= 1'b0;
        if (request_go && free_entry == 5'(n))
          cancel_sent[n] <= 1'b0;
        else if (cancel_step && cancel_sweep == 5'(n) && cancel_due)
          cancel_sent[n] <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (cancel_step)
      rd_cancel_entry <= cancel_sweep;

  logic issue_fire;
  assign issue_fire = sched_state == S_ISSUE_DONE;

  // Table writes: allocation on start, progress on issue
  always_ff @(posedge clk)
    if (sched_state == S_START_WAIT && rctx_rsp_valid) begin
      context_generation <= rctx_rsp_rdata[4:2];
      start_lane         <= rctx_rsp_rdata[20:19];
      start_last_block   <= rctx_rsp_rdata[18:11];
      start_total        <= {1'b0, rctx_rsp_rdata[49:27]};
      start_error        <= rctx_rsp_error;
      start_go           <= !rctx_rsp_error && !start_cancel && !(stop_pending && stop_held == start_ctx);
    end

  // A stop taken as the start is allocated is compared a cycle ahead, to keep
  // the compare off the table's write enables. The start does not change
  // between the wait for its context and the allocation.
  logic stop_hits_start;

  always_ff @(posedge clk)
    stop_hits_start <= stop_valid && stop_ctx == start_ctx;

  always_comb begin
    table_write       = 1'b0;
    table_write_index = exchange_index;
    table_write_data  = entry;
    requesting_write  = 1'b0;
    requesting_value  = 1'b0;
    valid_set         = '0;
    if (sched_state == S_START_ALLOC && start_go && !stop_hits_start) begin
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

  always_ff @(posedge clk) begin
    if (table_write && sched_state == S_START_ALLOC) begin
      tag_copy[start_index]   <= start_ctx[10:0];
      owner[start_ctx[10:0]] <= start_index;
    end
    tag_fresh <= table_write && sched_state == S_START_ALLOC && start_index == check_entry_next;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      alloc_recent <= 1'b0;
    else if (port_rst)
      alloc_recent <= 1'b0;
    else
      alloc_recent <= table_write && sched_state == S_START_ALLOC;

  always_ff @(posedge clk) begin
    alloc_recent_tag   <= start_ctx[10:0];
    alloc_recent_index <= start_index;
  end

  // ==========================================================================
  // SENDER
  // ==========================================================================

  typedef enum logic [2:0] {T_IDLE, T_HEAD0, T_HEAD1, T_DATA, T_TRAILER, T_END, T_FAIL} send_state_t;

  send_state_t   send_state;
  logic [1:0]    send_slot;
  logic          send_gap;                     // the slot's lowest failed request timed out
  logic [EW-1:0] seq_index;                    // exchange whose frame number was read last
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
  // between is no longer waiting and is not taken. No slot is taken while a
  // stop is checked or applied, so that its answer names the last frame.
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

  // The slot's liveness is registered, and no slot is taken in a cycle in
  // which an end is applied, because that end is not in it yet.
  assign chosen_ok = chosen_valid && slot_state[chosen_slot] == SLOT_WAIT && slot_alive[chosen_slot] &&
                     !clear_busy && !stop_check && !stop_kill;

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
  assign request_guarded = reading && send_slot == chunk_slot;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      request_clear <= 1'b0;
    else if (request_go && request_last)
      request_clear <= 1'b0;
    else if (request_go)
      request_clear <= 8'(request_beat) + 8'd16 >= read_beats || 8'(request_beat) + 8'd32 <= read_beat;
    else
      request_clear <= 8'(request_beat) >= read_beats || 8'(request_beat) + 8'd16 <= read_beat;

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
      if (send_state == T_IDLE && chosen_ok && !slot_bad[chosen_slot])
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

  assign send_fire = send_state == T_IDLE && chosen_ok && !port_rst && !slot_bad[chosen_slot];
  assign sender_take_fail = send_state == T_IDLE && chosen_ok && !port_rst && slot_bad[chosen_slot];
  // A failure is reported once the frame number memory has been read for
  // its exchange, and not while a stop is answered, which reads the same
  // memory.
  assign sender_fail_fire = send_state == T_FAIL && !read_fail_valid && !stop_check && seq_index == send.exchange &&
                            !port_rst;
  assign sched_fail_fire  = sched_state == S_FAIL && !read_fail_valid && !stop_check &&
                            seq_index == exchange_index && !sender_fail_fire && !port_rst;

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
            send_state <= send_state_t'(send_state_t'(slot_bad[chosen_slot] ? T_FAIL : T_HEAD0));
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
      send_gap      <= slot_gap[chosen_slot];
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

  // FRAME NUMBERS
  // This stream is the link's only source of bulk frames, so the frame in
  // the sender whose number has not come back is the link's last number plus
  // one. A stop or a failure is then answered at once and never waits for
  // the link. Each exchange keeps the number of its last frame and the
  // stream offset where that frame ends, which is what the exchange has sent
  // in order, because its frames leave in offset order.
  logic [11:0]          last_number;
  logic [EXCHANGES-1:0] sent_any;
  (* ram_style = "block" *)
  logic [34:0]          last_frame [EXCHANGES];  // {end offset in words, number}
  logic [11:0]          stored_seq;
  logic [22:0]          stored_sent;
  logic [22:0]          send_end;
  logic [EW-1:0]        seq_address;
  logic                 number_write;
  logic                 sender_numbering;

  assign number_write     = (sof_moved || seq_waiting) && tx_bulk_seq_valid;
  assign sender_numbering = send_state != T_IDLE && send_state != T_FAIL;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_number <= 12'hFFF;
      sent_any    <= '0;
    end else if (port_rst) begin
      last_number <= 12'hFFF;
      sent_any    <= '0;
    end else begin
      if (tx_bulk_seq_valid)
        last_number <= tx_bulk_seq;
      for (int e = 0; e < EXCHANGES; e++)
        if (valid_set[e])
          sent_any[e] <= 1'b0;
        else if (number_write && send.exchange == EW'(e))
          sent_any[e] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (number_write)
      last_frame[send.exchange] <= {send_end, tx_bulk_seq};

  always_ff @(posedge clk)
    if (send_state == T_IDLE && chosen_ok)
      send_end <= chosen_record.offset[22:0] + 23'(chosen_record.frame_words);

  // Every answer and failure is given for the exchange whose number was read
  // last (seq_index), so one choice serves them all.
  logic        number_sender, number_any;
  logic [11:0] number_now;
  logic [22:0] sent_now;

  assign number_sender = sender_numbering && send.exchange == seq_index;
  assign number_any    = number_sender || sent_any[seq_index];
  assign number_now    = !number_sender ? stored_seq : seq_ready ? seq_captured : last_number + 12'd1;
  assign sent_now      = number_sender ? send_end : sent_any[seq_index] ? stored_sent : '0;

  assign done_pending = send.last && !send_killed;

  // ==========================================================================
  // SLOT STATE, KILLS AND REPORTS
  // ==========================================================================

  logic send_done;
  assign send_done = send_state == T_END && frame_sent && !reading &&
                     (send_killed || !send.last || !read_done_valid && seq_ready);

  // Ends decided by the scheduler and the sender are registered and applied
  // a cycle later, to keep the fail and done decisions off the table's
  // paths. The scheduler picks nothing in that cycle, and neither side takes
  // an exchange whose end is on its way.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sched_clear <= 1'b0;
      send_clear  <= 1'b0;
    end else if (port_rst) begin
      sched_clear <= 1'b0;
      send_clear  <= 1'b0;
    end else begin
      sched_clear <= sched_fail_fire && exchange_valid_for_fail;
      send_clear  <= sender_fail_fire && !send_killed || send_done && send.last && !send_killed;
    end

  always_ff @(posedge clk) begin
    sched_clear_index <= exchange_index;
    send_clear_index  <= send.exchange;
  end

  assign clear_busy = sched_clear || send_clear;

  always_comb begin
    valid_clear = '0;
    if (stop_kill)
      valid_clear[stop_kill_index] = 1'b1;
    if (sched_clear)
      valid_clear[sched_clear_index] = 1'b1;
    if (send_clear)
      valid_clear[send_clear_index] = 1'b1;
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
    end else if (port_rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= SLOT_FREE;
        older[s]      <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (sender_release[s] && slot_next[s])
          slot_state[s] <= SLOT_WAIT;
        else if (scrub[s] || sender_release[s])
          slot_state[s] <= SLOT_FREE;
      end
      if (send_fire)
        slot_state[chosen_slot] <= SLOT_SENDING;
      if (issue_fire) begin
        if (slot_state[chunk_slot] != SLOT_SENDING || sender_release[chunk_slot])
          slot_state[chunk_slot] <= SLOT_WAIT;
        for (int t = 0; t < SLOTS; t++) begin
          older[t][chunk_slot] <= slot_busy[t] && t != 32'(chunk_slot);
          older[chunk_slot][t] <= 1'b0;
        end
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      slot_next <= '0;
    else if (port_rst)
      slot_next <= '0;
    else
      for (int s = 0; s < SLOTS; s++)
        if (sender_release[s])
          slot_next[s] <= 1'b0;
        else if (issue_fire && chunk_slot == 2'(s) && slot_state[s] == SLOT_SENDING)
          slot_next[s] <= 1'b1;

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
    if (issue_fire) begin
      slot[chunk_slot]          <= slot_in;
      slot_exchange[chunk_slot] <= exchange_index;
    end

  // Slot liveness, registered. An exchange whose end is applied in this
  // cycle is dead from the next, as its valid bit will be. A dead slot stays
  // dead until it is issued again, because a new exchange can take the same
  // table index while the slot still waits for its responses.
  always_ff @(posedge clk)
    for (int s = 0; s < SLOTS; s++)
      if (issue_fire && chunk_slot == 2'(s))
        slot_alive[s] <= valid[exchange_index] &&
                         !ending(exchange_index, sched_clear, sched_clear_index, send_clear, send_clear_index) &&
                         !(stop_kill && stop_kill_index == exchange_index);
      else
        slot_alive[s] <= slot_alive[s] && valid[slot_exchange[s]] &&
                         !ending(slot_exchange[s], sched_clear, sched_clear_index, send_clear, send_clear_index) &&
                         !(stop_kill && stop_kill_index == slot_exchange[s]);

  // Reports to the command unit
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_done_valid    <= 1'b0;
      read_fail_valid    <= 1'b0;
      read_stopped_valid <= 1'b0;
    end else if (port_rst) begin
      read_done_valid    <= 1'b0;
      read_fail_valid    <= 1'b0;
      read_stopped_valid <= 1'b0;
    end else begin
      read_stopped_valid <= stop_check;
      if (send_done && send.last && !send_killed)
        read_done_valid <= 1'b1;
      else if (read_done_ready)
        read_done_valid <= 1'b0;
      if (sender_fail_fire || sched_fail_fire)
        read_fail_valid <= 1'b1;
      else if (read_fail_ready)
        read_fail_valid <= 1'b0;
    end

  assign seq_address = stop_lookup ? stop_lookup_entry : send_state == T_FAIL ? send.exchange : exchange_index;

  // The memory is read a cycle ahead, for the stop being looked up or the
  // failure being reported. A frame number written in the same cycle is
  // that of the frame in the sender, which number_now takes instead.
  always_ff @(posedge clk) begin
    {stored_sent, stored_seq} <= last_frame[seq_address];
    seq_index  <= seq_address;
  end

  always_ff @(posedge clk) begin
    if (send_done && send.last && !send_killed) begin
      read_done_ctx <= send.ctx;
      read_done_seq <= seq_captured;
    end
    if (sender_fail_fire) begin
      read_fail_ctx       <= send.ctx;
      read_fail_status    <= send_gap ? ST_GAP : ST_BLOCK_CRC;
      read_fail_command   <= failure_command[send_slot];
      read_fail_seq       <= number_now;
      read_fail_seq_valid <= number_any;
      read_fail_sent      <= sent_now;
    end else if (sched_fail_fire) begin
      read_fail_ctx       <= fail_from_start ? start_ctx : {PORT, entry.tag};
      read_fail_status    <= sched_fail_status;
      read_fail_command   <= sched_fail_command;
      read_fail_seq       <= number_now;
      read_fail_seq_valid <= !fail_from_start && number_any;
      read_fail_sent      <= fail_from_start ? '0 : sent_now;
    end
    read_stopped_seq       <= number_now;
    read_stopped_seq_valid <= stop_known && number_any;
    read_stopped_sent      <= stop_known ? sent_now : '0;
  end

endmodule
