// One walker: the chunk stores of its lanes and the loop that maps stream offsets onto them.
module walker_lane
  import secded72_pkg::*;
#(
  parameter int SET_BITS = 4     // 16 sets of four ways, one lane's store
)(
  input  logic        clk,
  input  logic        rst,

  // MAP REQUEST
  input  logic        map_valid,
  output logic        map_ready,
  input  logic [11:0] map_ctx,
  input  logic [31:0] map_offset,
  input  logic [11:0] map_bytes,
  input  logic [7:0]  map_hint_desc,
  input  logic [29:0] map_hint_offset,

  // SEGMENTS
  output logic        seg_valid,
  input  logic        seg_ready,
  output logic [11:0] seg_ctx,
  output logic [7:0]  seg_block,
  output logic [5:0]  seg_command,
  output logic [37:2] seg_address,
  output logic [14:0] seg_block_words,
  output logic [14:0] seg_start,
  output logic [9:0]  seg_words,
  output logic        seg_trailer,
  output logic        seg_last,
  output logic        seg_command_end,
  output logic [1:0]  seg_error,
  output logic [7:0]  seg_hint_desc,
  output logic [29:0] seg_hint_offset,

  // NEXT REQUEST AND DESCRIPTOR
  input  logic        next_valid,
  output logic        next_ready,
  input  logic [11:0] next_ctx,
  input  logic [7:0]  next_block,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [11:0] desc_ctx,
  output logic [7:0]  desc_block,
  output logic [37:2] desc_address,
  output logic [14:0] desc_block_words,
  output logic        desc_first,
  output logic        desc_last,
  output logic [29:0] desc_start,
  output logic [5:0]  desc_command,
  output logic [1:0]  desc_error,

  // LANE FILL
  output logic        lane_room,
  input  logic        lane_fill_valid,
  output logic        lane_fill_ready,
  input  logic [11:0] lane_fill_ctx,
  input  logic [3:0]  lane_fill_entry,
  input  logic [71:0] lane_fill_item,
  input  logic [7:0]  lane_fill_syndrome,  // of lane_fill_item, worked out once for the port
  input  logic        lane_fill_last,

  // LANE DROP
  input  logic        lane_drop_valid,
  output logic        lane_drop_ready,
  input  logic [11:0] lane_drop_ctx,

  // CHUNK READ
  output logic        chunk_read_valid,
  input  logic        chunk_read_ready,
  output logic [11:0] chunk_read_ctx,
  output logic [3:0]  chunk_read_entry,
  input  logic        chunk_data_valid,
  output logic        chunk_data_ready,
  input  logic [63:0] chunk_data,
  input  logic [7:0]  chunk_data_check,    // check bits of chunk_data, worked out once for the port
  input  logic        chunk_data_error,
  input  logic        chunk_data_last,

  // ECC EVENTS
  output logic        ecc_corrected,
  output logic        ecc_uncorrectable
);

  // SIZES
  localparam int SETS  = 1 << SET_BITS;
  localparam int WAYS  = 4;
  localparam int LINES = 32;

  localparam int AW    = SET_BITS + 6;  // store address

  typedef logic [SET_BITS+1:0] slot_t;  // {set, way}
  typedef logic [SET_BITS-1:0] set_t;
  typedef logic [AW-1:0]       store_address_t;
  typedef logic [4:0] line_t;

  // ITEM FIELDS
  // Descriptor: address [35:0], length in words minus 1 [49:36], first of command [50], last [51].
  // Index entry: command [20:15], stream offset [50:21], descriptors minus 1 [54:51].
  // Start pair: two 26-bit records {poison, command[5:0], start[18:0]}, even descriptor low,
  // and at [52] and [53] their command-end bits, even first.

  // A chunk of line l and entry e lives in set l + e, so one list spreads over all sets.
  function automatic set_t set_of(input line_t line, input logic [3:0] entry);
    return set_t'(line) + set_t'(entry);
  endfunction

  // Index entries sit in the upper half of the search store.
  function automatic store_address_t entry_address(input line_t line, input logic [3:0] entry);
    return store_address_t'(1 << (AW - 1)) | store_address_t'({line, entry});
  endfunction

  function automatic line_t first_one(input logic [LINES-1:0] bits);
    first_one = '0;
    for (int l = LINES - 1; l >= 0; l--)
      if (bits[l]) first_one = line_t'(l);
  endfunction

  // STORE
  // The descriptor store holds 16 items per slot at {slot, index}. The search
  // store holds start pairs at {0, slot, pair} and index entries at {1, line, entry}.
  // A store address is never read and written in the same cycle (the testbench
  // checks this), so synthesis adds no collision logic around the block RAM.
  (* no_rw_check *) logic [71:0] descriptor_store [1 << AW];
  (* no_rw_check *) logic [71:0] search_store     [1 << AW];

  logic        descriptor_read, search_read, descriptor_read_other, search_read_other;
  store_address_t descriptor_address_other, search_address_other;
  store_address_t descriptor_read_address, search_read_address;
  logic [71:0] descriptor_read_item, search_read_item;
  logic [71:0] descriptor_q, search_q;
  logic        descriptor_write, search_write;
  store_address_t descriptor_write_address, search_write_address;
  logic [71:0] descriptor_write_item, search_write_item;

  always_ff @(posedge clk)
    if (descriptor_write)
      descriptor_store[descriptor_write_address] <= descriptor_write_item;

  // Both stores read in every cycle, so that no read enable waits for the
  // loop's decisions. descriptor_read and search_read only mark the reads whose
  // data an evaluation takes, and only those must not meet a write.
  always_ff @(posedge clk)
    descriptor_read_item <= descriptor_store[descriptor_read_address];

  always_ff @(posedge clk)
    if (search_write)
      search_store[search_write_address] <= search_write_item;

  always_ff @(posedge clk)
    search_read_item <= search_store[search_read_address];

  // CHUNK AND LINE TABLES
  // Every table with a single writer is an unpacked array and maps to LUT RAM.
  // The slot records are kept per way, so that a line clear can write the four
  // ways of a set in one cycle. The rest have several writers and stay registers.
  typedef struct packed {
    logic       valid;
    logic       last;                 // holds the list's last descriptor, or a bad one
    logic       head;                 // descriptor 0 starts a command
    line_t      line;
    logic [3:0] count;                // descriptors minus 1
  } slot_record_t;

  slot_record_t [WAYS-1:0] way_lookup;   // the ways of the lookup set
  slot_record_t [WAYS-1:0] way_manager;  // the ways of the manager's set
  logic        [WAYS-1:0] slot_write;
  set_t                   slot_write_set;
  slot_record_t           slot_write_record;
  logic  [SETS-1:0] [1:0] set_hand;

  logic        [LINES-1:0] line_valid;
  logic [11:0]             line_ctx [LINES];
  logic [4:0]              line_known [LINES];  // index entries 0 to known-1 are stored
  logic                    known_write;
  line_t                   known_write_line;
  logic [4:0]              known_write_value;
  logic [4:0]              line_last [LINES];  // {seen, entry of the list's last chunk}
  logic                    last_write;
  logic [4:0]              last_write_value;
  logic        [LINES-1:0] line_pin_valid;
  logic [15:0]             line_entries [LINES];  // entries that may have a chunk stored
  logic [15:0]             entries_read;
  slot_t                   line_pin [LINES];
  line_t                   line_hand;

  // LOOP DECLARATIONS
  typedef enum logic [4:0] {
    L_IDLE, L_LINE, L_ROUTE,
    L_HINT_LOOK, L_HINT_USE,
    L_DIR_START, L_CHUNK, L_CHUNK_LOOK, L_CHUNK_USE,
    L_PAIR_START, L_PAIR_END, L_PAIR_GO,
    L_WAIT, L_EVAL,
    L_CROSS, L_CROSS_LOOK, L_CROSS_USE,
    L_NEXT_WAIT, L_NEXT_USE,
    L_MISS, L_MISS_WAIT,
    L_SCRUB, L_SCRUB_SYNDROME, L_SCRUB_FIX, L_SCRUB_WRITE, L_RESTART,
    L_ERROR, L_PREFETCH
  } loop_state_t;

  typedef enum logic [2:0] {E_STEP, E_DIR, E_PAIR, E_PAIR0, E_NEXT_A, E_NEXT_B} eval_t;
  typedef enum logic [2:0] {R_START, R_HINT, R_DIR, R_CHUNK, R_CROSS, R_NEXT} resume_t;

  (* fsm_encoding = "one-hot" *) loop_state_t state;
  loop_state_t state_n;
  eval_t       eval, eval_n;
  resume_t     resume, resume_n;
  logic        accept_map, accept_next, pick_next, loop_busy;

  // request
  logic        rq_next, rq_next_n;
  logic [11:0] rq_ctx, rq_ctx_n;
  logic [29:0] rq_offset, rq_offset_n;
  logic [16:0] rq_end2, rq_end2_n;             // offset + words - 2, low bits, as only a chunk-relative difference is used
  logic [9:0]  rq_words, rq_words_n;
  logic [7:0]  rq_hint_desc, rq_hint_desc_n;
  logic [29:0] rq_hint_offset, rq_hint_offset_n;
  logic [7:0]  rq_block, rq_block_n;
  logic        rq_hint_ok, rq_hint_ok_n;       // offset can lie in the hint descriptor
  logic        rq_hint_tried, rq_hint_tried_n;
  logic [14:0] rq_hint_inblk, rq_hint_inblk_n;
  line_t       rq_line, rq_line_n;
  line_t       line_match, line_match_n;       // the context table's line, checked in L_ROUTE
  logic [4:0]  known_q;                        // known entries of the request's line, one cycle old
  logic [4:0]  last_q;                         // last chunk of the request's line, one cycle old

  // chunk in use
  logic [3:0]  ch_entry, ch_entry_n;
  slot_t       ch_slot, ch_slot_n;
  logic [3:0]  ch_count, ch_count_n;
  logic        ch_end, ch_end_n;
  logic [29:0] ch_base, ch_base_n;

  // search
  logic [1:0]  dir_bit, dir_bit_n;
  logic [29:0] rel, rel_n;                     // offset from the chunk's first descriptor
  logic [16:0] rel_end2, rel_end2_n;           // rel + words - 2, low bits
  logic [2:0]  pair_k, pair_k_n;
  logic [1:0]  pair_bit, pair_bit_n;
  logic        pair_have, pair_have_n;
  logic [51:0] pair_saved, pair_saved_n;
  logic        pair_odd_ge, pair_odd_ge_n;   // rel is at or past the saved pair's odd start
  logic [24:0] chosen_q;                       // start record of the descriptor found

  // step
  logic [3:0]  st_index, st_index_n;
  logic [29:0] st_start, st_start_n;
  logic [14:0] st_inblk, st_inblk_n;           // position inside the descriptor
  logic        st_inblk_big, st_inblk_big_n;
  logic [9:0]  st_remain, st_remain_n;
  logic [16:0] st_u2, st_u2_n;                 // remain + inblk - 2, two's complement
  logic [5:0]  st_cmd, st_cmd_n;
  logic        st_first, st_first_n;
  logic        st_from_hint, st_from_hint_n;
  // derived in the wait cycle of every iteration, so the evaluation needs one carry chain each
  logic [14:0] st_inblk_m1, st_inblk_m1_n;     // inblk - 1, set with inblk
  logic        st_inblk_zero, st_inblk_zero_n;
  logic [14:0] rel_m1, rel_m1_n;               // rel - 1, low bits
  logic [14:0] rq_hint_inblk_m1, rq_hint_inblk_m1_n;
  // The compares of an iteration are made in its wait cycle, straight on the
  // block RAM output, so the evaluation cycle only acts on their results. Each
  // is written as a subtraction whose borrow is the answer, so that it maps to
  // one carry chain.
  // Only the borrows are registered, straight from the carry chains, and the
  // evaluation combines them with the other registered terms.
  logic        wait_inside_borrow, wait_cont_borrow, wait_trailer_borrow;
  logic        wait_dir_borrow, wait_pair_borrow, wait_rel_far, wait_at_end;
  logic        wait_sending;                   // emitted >= skip, the step's record goes out
  logic [15:0] inside_borrow;                  // length - 1 - (inblk - 1)
  logic [17:0] cont_borrow, trailer_borrow;    // u2 - length - 1, u2 - length, signed
  logic [30:0] dir_borrow;                     // offset - index entry offset
  logic [19:0] pair_borrow;                    // rel - even start
  logic [19:0] odd_borrow;                     // rel - odd start
  logic        wait_odd_borrow;
  logic [29:0] st_start_p2;
  logic [16:0] st_u2_m2;
  logic [5:0]  emitted, emitted_n;             // records made for this request
  logic [5:0]  skip, skip_n;                   // records already sent before a restart

  // next request
  logic [29:0] nx_base, nx_base_n;
  logic [51:0] nx_desc, nx_desc_n;

  // A request that misses at its start is parked while its chunk is read, and
  // the loop serves the other kind meanwhile.
  typedef enum logic [1:0] {P_NONE, P_MAP, P_NEXT} park_t;
  park_t       park;
  logic        parked, park_now, unpark, map_blocked, next_blocked;
  logic [11:0] park_ctx;
  resume_t     park_resume;
  logic [5:0]  park_skip;
  logic        park_hint_tried;

  // miss, error, scrub
  logic [3:0]  miss_entry, miss_entry_n;
  logic [1:0]  err_code, err_code_n;
  logic        scrub_descriptor, scrub_descriptor_n;
  logic [71:0] scrub_item;
  logic        scrub_double;
  logic        scrub_write_descriptor, scrub_write_search;

  // reads: issued, and the ones whose data is being evaluated
  logic        rd_descriptor, rd_search, ev_descriptor, ev_search;
  store_address_t rd_descriptor_address, rd_search_address, ev_descriptor_address, ev_search_address;

  // lookup of one chunk: key registered, result registered
  line_t       lookup_line, lookup_line_n;
  logic [3:0]  lookup_entry, lookup_entry_n;
  set_t        lookup_set, lookup_set_n;
  logic        found_hit;
  slot_t       found_slot;
  logic [3:0]  found_count;
  logic        found_end;
  logic        found_head;

  // chunk read, shared with the store manager
  logic        fill_for_request;               // the request's own list is being written through
  logic        cr_busy, cr_cancel, cr_fresh_valid;
  logic [11:0] cr_ctx;
  logic [3:0]  cr_entry;
  slot_t       cr_fresh_slot;
  logic        cr_issue, cr_done;

  // table requests from the loop
  logic        pin_set, pin_pending;
  line_t       pin_line;
  slot_t       pin_slot;
  logic        known_advance;

  // record and response queues
  logic         record_push, record_room;
  logic [146:0] record_in;
  logic         response_push, response_room;
  logic [110:0] response_in;

  // manager writes, which a scrub gives way to
  logic        manager_descriptor_write, manager_search_write;

  // The block RAM has no output register here, so the loop registers its data
  // in the fabric, in the wait cycle only, and keeps it while an evaluation stalls.
  always_ff @(posedge clk)
    if (state == L_WAIT) begin
      descriptor_q <= descriptor_read_item;
      search_q     <= search_read_item;
    end

  // MEMORY CHECK
  // The loop acts on raw data and checks it alongside. The check of an
  // evaluation is registered and acts in the cycle after it, which is why
  // records and responses are taken a cycle after they are written. An error
  // stops the request, the item is corrected in the store, and the request
  // starts again.
  logic        late_descriptor_bad, late_error;
  logic [7:0]  late_descriptor_syndrome, late_search_syndrome;
  logic [71:0] scrub_raw;
  logic [7:0]  scrub_syndrome;
  store_address_t scrub_address;
  logic [5:0]  eval_emitted;                   // records made before the checked evaluation

  always_ff @(posedge clk) begin
    late_descriptor_syndrome <= syndrome_of(descriptor_q);
    late_search_syndrome     <= syndrome_of(search_q);
  end

  // late_error is a flop of its own, because it gates every request accept.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      late_descriptor_bad <= 1'b0;
      late_error <= 1'b0;
    end else begin
      late_descriptor_bad <= state == L_EVAL && ev_descriptor && syndrome_of(descriptor_q) != 8'h00;
      late_error          <= state == L_EVAL && ((ev_descriptor && syndrome_of(descriptor_q) != 8'h00)
                                              || (ev_search && syndrome_of(search_q) != 8'h00));
    end

  // REQUEST ACCEPT
  assign loop_busy = state != L_IDLE;

  logic rr_next;    // alternate between the two request kinds
  always_ff @(posedge clk or posedge rst)
    if (rst)
      rr_next <= 1'b0;
    else if (accept_map || accept_next)
      rr_next <= accept_map;

  // A next request is taken while the previous response still waits, and its
  // own response waits for room where it is made.
  assign parked       = park != P_NONE;
  assign map_blocked  = park == P_MAP;
  assign next_blocked = park == P_NEXT;
  assign pick_next    = next_valid && !next_blocked && (!map_valid || map_blocked || rr_next);

  // No request is taken in the cycle the store manager retires a line, so the
  // manager need only compare against the context of a request in progress.
  // Nor is one taken while the manager holds the line compare. A request is
  // taken only when the compare key registered in the cycle before is its own.
  logic line_retiring, manager_compare, key_next, key_map;
  assign unpark      = state == L_IDLE && parked && !cr_busy && !late_error;
  assign accept_next = state == L_IDLE && !late_error && !line_retiring && !manager_compare && key_next
                    && !next_blocked && !unpark;
  assign accept_map  = state == L_IDLE && !late_error && !line_retiring && !manager_compare && key_map
                    && !map_blocked && !unpark;
  assign map_ready   = accept_map;
  assign next_ready  = accept_next;

  logic [30:0] hint_delta;
  logic [3:0]  route_entry;
  assign route_entry = rq_next ? rq_block[7:4] : rq_hint_desc[7:4];
  assign hint_delta = {1'b0, map_offset[31:2]} - {1'b0, map_hint_offset};

  // CONTEXT TABLE
  // A block RAM indexed by context gives the line a context was last given.
  // One read serves the loop and the store manager. The manager has it in the
  // cycles it looks a context up, and the loop waits. The key is chosen a
  // cycle ahead: the manager's context when it starts a lookup, the request's
  // own context while the loop returns from a miss or a restart, and otherwise
  // the request the loop would take next. A waiting request leaves only when
  // its walker takes it, so a key chosen for one is still right a cycle later.
  //
  // Entries are never cleared, not even by a reset, so a line read here is a
  // hit only if it is valid and holds the context. That check is made a cycle
  // later, on registers, with the line's context read along with the line.
  // The same check makes a read that meets the write of its own address
  // harmless: only the line just written can pass it, so undefined data gives
  // a hit that is right or a miss that reads again.
  logic [11:0]      compare_key;
  line_t            compare_line;
  logic [11:0]      compare_line_ctx;  // line_ctx of compare_line, a cycle later
  logic             compare_line_new;  // compare_line was given a new context in that cycle
  logic             manager_start, loop_own_key;
  logic [11:0]      manager_start_ctx;
  logic             context_write;

  (* no_rw_check *) line_t context_line [4096];

  // zero on configuration, which keeps four-state simulation free of unknowns
  for (genvar c = 0; c < 4096; c++) begin : context_zero
    initial context_line[c] = '0;
  end

  assign loop_own_key = state == L_MISS_WAIT || state == L_RESTART || state == L_LINE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      key_next <= 1'b0;
      key_map <= 1'b0;
    end else begin
      key_next <= !manager_start && !loop_own_key && pick_next;
      key_map  <= !manager_start && !loop_own_key && map_valid && !map_blocked && !pick_next;
    end

  assign compare_key = manager_start ? manager_start_ctx : loop_own_key ? rq_ctx : pick_next ? next_ctx : map_ctx;

  always_ff @(posedge clk)
    compare_line <= context_line[compare_key];

  logic route_hit;

  assign inside_borrow  = {2'b00, descriptor_read_item[49:36]} - {1'b0, st_inblk_m1};
  assign trailer_borrow = {st_u2[16], st_u2} - {4'b0000, descriptor_read_item[49:36]};
  assign cont_borrow    = {st_u2[16], st_u2} + {4'b1111, ~descriptor_read_item[49:36]};
  assign dir_borrow     = {1'b0, rq_offset} - {1'b0, search_read_item[50:21]};
  assign pair_borrow    = {1'b0, rel[18:0]} - {1'b0, search_read_item[18:0]};
  assign odd_borrow     = {1'b0, rel[18:0]} - {1'b0, search_read_item[44:26]};

  // CHUNK LOOKUP
  logic       lookup_hit;
  logic [1:0] lookup_way;

  always_comb begin
    lookup_hit = 1'b0;
    lookup_way = '0;
    for (int w = 0; w < WAYS; w++)
      if (way_lookup[w].valid && way_lookup[w].line == lookup_line) begin
        lookup_hit = 1'b1;
        lookup_way = 2'(w);
      end
  end

  logic [3:0] way_count [WAYS];
  logic       way_end   [WAYS];
  logic       way_head  [WAYS];
  always_comb
    for (int w = 0; w < WAYS; w++) begin
      way_count[w] = way_lookup[w].count;
      way_end[w]   = way_lookup[w].last;
      way_head[w]  = way_lookup[w].head;
    end

  always_ff @(posedge clk) begin
    found_hit   <= lookup_hit;
    found_slot  <= {lookup_set, lookup_way};
    found_count <= way_count[lookup_way];
    found_end   <= way_end[lookup_way];
    found_head  <= way_head[lookup_way];
  end


  // STEP EVALUATION
  logic [13:0] d_length;
  logic        d_first, d_last;
  assign d_length = descriptor_q[49:36];
  assign d_first  = descriptor_q[50];
  assign d_last   = descriptor_q[51];

  logic [25:19] hint_pair;
  logic [25:0]  next_pair;
  assign hint_pair = st_index[0] ? search_q[51:45] : search_q[25:19];
  assign next_pair = rq_block[0] ? search_q[51:26] : search_q[25:0];

  logic        ev_inside, ev_cont, ev_trailer, ev_exact, ev_at_end, ev_next_known, ev_command_end, ev_need_next;
  logic [5:0]  ev_cmd;
  logic [14:0] ev_room;
  logic [9:0]  ev_data_words;
  logic [29:0] ev_next_start;
  logic [7:0]  ev_block;

  assign ev_inside     = !st_first || (!st_inblk_big && (st_inblk_zero || !wait_inside_borrow));
  assign ev_cont       = !wait_cont_borrow;
  assign ev_trailer    = !wait_trailer_borrow;
  assign ev_exact      = ev_trailer && !ev_cont;
  assign ev_at_end     = wait_at_end;
  // The wait cycle before every evaluation leaves the lookup key alone, so the
  // registered result always answers the present key here.
  assign ev_next_known = found_hit;
  assign ev_cmd        = !st_first ? st_cmd + 6'(d_first) : st_from_hint ? hint_pair[24:19] : st_cmd;
  assign ev_room       = {1'b0, d_length} - st_inblk_m1;
  assign ev_data_words = ev_trailer ? ev_room[9:0] : st_remain;
  assign ev_next_start = st_start_p2 + 30'(d_length);
  assign ev_block      = {ch_entry, st_index};

  // COMMAND END
  // The start pair read with every step holds whether the descriptor ends its
  // command within the chunk. At the chunk's end the next chunk's slot record
  // tells, and if that chunk is absent it is read and the request starts again.
  assign ev_command_end = (st_index[0] ? search_q[53] : search_q[52]) || (ev_at_end && ev_next_known && found_head);
  assign ev_need_next   = ev_trailer && ev_at_end && !d_last && !ev_next_known && ch_entry != 4'd15
                       && wait_sending;

  // RECORD FIELDS
  // {error, code, ctx, block, command, address, block words, inblk, data words,
  //  has data, has trailer, final, command end, hint desc, hint offset}
  function automatic logic [146:0] make_record(
      input logic is_error, input logic [1:0] code, input logic [11:0] ctx, input logic [7:0] block,
      input logic [5:0] command, input logic [35:0] address, input logic [14:0] block_words,
      input logic [14:0] inblk, input logic [9:0] data_words, input logic has_data, input logic has_trailer,
      input logic final_record, input logic command_end, input logic [7:0] hint_desc,
      input logic [29:0] hint_offset);
    return {is_error, code, ctx, block, command, address, block_words, inblk, data_words,
            has_data, has_trailer, final_record, command_end, hint_desc, hint_offset};
  endfunction

  logic [146:0] step_record, error_record;
  assign step_record  = make_record(1'b0, 2'd0, rq_ctx, ev_block, ev_cmd, descriptor_q[35:0],
                                    {1'b0, d_length} + 15'd1, st_inblk, ev_data_words, ev_room != 15'd0,
                                    ev_trailer, !ev_cont, ev_trailer && ev_command_end,
                                    (ev_exact && !d_last) ? ev_block + 8'd1 : ev_block,
                                    (ev_exact && !d_last) ? ev_next_start : st_start);
  assign error_record = make_record(1'b1, err_code, rq_ctx, 8'd0, 6'd0, 36'd0, 15'd0, 15'd0,
                                    st_remain, 1'b0, 1'b0, 1'b1, 1'b0, rq_hint_desc, rq_hint_offset);

  // SEARCH PROBES
  // The next probe is worked out for both outcomes of the compare, which then only selects.
  function automatic logic [2:0] dir_probe(input logic [3:0] entry, input logic [1:0] below, input logic [4:0] known);
    dir_probe = 3'b100;
    for (int b = 0; b < 4; b++)
      if (b < below && {1'b0, entry | 4'(1 << b)} < known)
        dir_probe = 3'(b);
  endfunction

  function automatic logic [2:0] pair_probe(input logic [2:0] k, input logic [1:0] below, input logic [3:0] count);
    pair_probe = 3'b100;
    for (int b = 0; b < 3; b++)
      if (b < below && {k | 3'(1 << b), 1'b0} <= count)
        pair_probe = 3'(b);
  endfunction

  logic [3:0]  dir_candidate, dir_taken;
  logic [29:0] dir_offset;
  logic        dir_take;
  logic [2:0]  dir_first_probe, dir_probe_take, dir_probe_keep, dir_probe_next;

  assign dir_candidate   = ch_entry | 4'(1 << dir_bit);
  assign dir_offset      = search_q[50:21];
  assign dir_take        = !wait_dir_borrow;
  assign dir_taken       = dir_take ? dir_candidate : ch_entry;
  assign dir_first_probe = (known_q > 5'd8) ? 3'd3 : (known_q > 5'd4) ? 3'd2 : (known_q > 5'd2) ? 3'd1
                         : (known_q > 5'd1) ? 3'd0 : 3'b100;
  // Both outcomes of the next probe are registered in the wait cycle.
  logic [2:0] dir_probe_take_q, dir_probe_keep_q;
  store_address_t dir_address_take, dir_address_keep, dir_address_next;
  store_address_t dir_address_take_q, dir_address_keep_q;
  set_t       dir_set_take_q, dir_set_keep_q;
  assign dir_probe_take   = dir_probe(dir_candidate, dir_bit, known_q);
  assign dir_probe_keep   = dir_probe(ch_entry, dir_bit, known_q);
  assign dir_probe_next   = dir_take ? dir_probe_take_q : dir_probe_keep_q;
  assign dir_address_take = entry_address(rq_line, dir_candidate | 4'(1 << dir_probe_take[1:0]));
  assign dir_address_keep = entry_address(rq_line, ch_entry | 4'(1 << dir_probe_keep[1:0]));
  assign dir_address_next = dir_take ? dir_address_take_q : dir_address_keep_q;

  logic [2:0]  pair_candidate, pair_taken;
  logic        pair_take;
  logic [2:0]  pair_first_probe, pair_probe_take, pair_probe_keep, pair_probe_next;

  assign pair_candidate   = pair_k | 3'(1 << pair_bit);
  assign pair_take        = wait_rel_far || !wait_pair_borrow;
  assign pair_taken       = pair_take ? pair_candidate : pair_k;
  assign pair_first_probe = (ch_count >= 4'd8) ? 3'd2 : (ch_count >= 4'd4) ? 3'd1 : (ch_count >= 4'd2) ? 3'd0 : 3'b100;
  // next pair read: the next probe, else pair 0 when no probe was taken
  logic [2:0] pair_probe_take_q, pair_probe_keep_q;
  store_address_t pair_address_take, pair_address_keep, pair_address_next;
  store_address_t pair_address_take_q, pair_address_keep_q;
  assign pair_probe_take   = pair_probe(pair_candidate, pair_bit, ch_count);
  assign pair_probe_keep   = pair_probe(pair_k, pair_bit, ch_count);
  assign pair_probe_next   = pair_take ? pair_probe_take_q : pair_probe_keep_q;
  assign pair_address_take = {1'b0, ch_slot, pair_probe_take[2] ? 3'd0 : pair_candidate | 3'(1 << pair_probe_take[1:0])};
  assign pair_address_keep = {1'b0, ch_slot, pair_probe_keep[2] ? 3'd0 : pair_k | 3'(1 << pair_probe_keep[1:0])};
  assign pair_address_next = pair_take ? pair_address_take_q : pair_address_keep_q;

  // chosen descriptor at the end of the chunk search
  logic        odd_take;
  logic [25:0] chosen;
  assign odd_take = {pair_k, 1'b1} <= ch_count && (rel[29:19] != '0 || pair_odd_ge);
  assign chosen   = odd_take ? pair_saved[51:26] : pair_saved[25:0];

  localparam logic [110:0] ECC_RESPONSE    = 111'd1;

  // LOOP
  always_comb begin
    state_n = state;
    eval_n = eval;
    resume_n = resume;
    rq_next_n = rq_next;
    rq_ctx_n = rq_ctx;
    rq_offset_n = rq_offset;
    rq_end2_n = rq_end2;
    rq_words_n = rq_words;
    rq_hint_desc_n = rq_hint_desc;
    rq_hint_offset_n = rq_hint_offset;
    rq_block_n = rq_block;
    rq_hint_ok_n = rq_hint_ok;
    rq_hint_tried_n = rq_hint_tried;
    rq_hint_inblk_n = rq_hint_inblk;
    rq_line_n = rq_line;
    line_match_n = line_match;
    ch_entry_n = ch_entry;
    ch_slot_n = ch_slot;
    ch_count_n = ch_count;
    ch_end_n = ch_end;
    ch_base_n = ch_base;
    dir_bit_n = dir_bit;
    rel_n = rel;
    rel_end2_n = rel_end2;
    pair_k_n = pair_k;
    pair_bit_n = pair_bit;
    pair_have_n = pair_have;
    pair_saved_n = pair_saved;
    pair_odd_ge_n = pair_odd_ge;
    st_index_n = st_index;
    st_start_n = st_start;
    st_inblk_n = st_inblk;
    st_inblk_m1_n = st_inblk_m1;
    st_inblk_zero_n = st_inblk_zero;
    rel_m1_n = rel_m1;
    rq_hint_inblk_m1_n = rq_hint_inblk_m1;
    st_inblk_big_n = st_inblk_big;
    st_remain_n = st_remain;
    st_u2_n = st_u2;
    st_cmd_n = st_cmd;
    st_first_n = st_first;
    st_from_hint_n = st_from_hint;
    emitted_n = emitted;
    skip_n = skip;
    nx_base_n = nx_base;
    nx_desc_n = nx_desc;
    miss_entry_n = miss_entry;
    err_code_n = err_code;
    scrub_descriptor_n = scrub_descriptor;
    lookup_line_n = lookup_line;
    lookup_entry_n = lookup_entry;
    lookup_set_n = lookup_set;

    descriptor_read_other = 1'b0;
    descriptor_address_other = {ch_slot, st_index};
    search_read_other = 1'b0;
    search_address_other = {1'b0, ch_slot, st_index[3:1]};
    scrub_write_descriptor = 1'b0;
    scrub_write_search = 1'b0;
    record_push = 1'b0;
    record_in = (state == L_ERROR) ? error_record : step_record;
    response_push = 1'b0;
    response_in = {rq_ctx, rq_block, 91'd0};
    pin_set = 1'b0;
    known_advance = 1'b0;
    ecc_corrected = 1'b0;
    ecc_uncorrectable = 1'b0;

    unique case (state)
      L_IDLE: begin
        line_match_n = compare_line;
        emitted_n = '0;
        skip_n = '0;
        // The parked request returns as from a miss, so the context table
        // is read for it in L_MISS_WAIT.
        if (unpark) begin
          rq_next_n = park == P_NEXT;
          rq_ctx_n = park_ctx;
          resume_n = park_resume;
          skip_n = park_skip;
          rq_hint_tried_n = park_hint_tried;
          state_n = L_MISS_WAIT;
        end else if (accept_map) begin
          rq_next_n = 1'b0;
          rq_ctx_n = map_ctx;
          rq_offset_n = map_offset[31:2];
          rq_end2_n = map_offset[18:2] + 17'(map_bytes[11:2]) - 17'd2;
          rq_words_n = map_bytes[11:2];
          rq_hint_desc_n = map_hint_desc;
          rq_hint_offset_n = map_hint_offset;
          rq_hint_ok_n = !hint_delta[30] && hint_delta[29:15] == '0;
          rq_hint_inblk_n = hint_delta[14:0];
          rq_hint_inblk_m1_n = 15'(map_offset[31:2] + ~map_hint_offset);
          rq_hint_tried_n = 1'b0;
          st_remain_n = map_bytes[11:2];
          resume_n = R_START;
          state_n = L_ROUTE;
        end else if (accept_next) begin
          rq_next_n = 1'b1;
          rq_ctx_n = next_ctx;
          rq_block_n = next_block;
          resume_n = R_START;
          state_n = L_ROUTE;
        end
      end

      L_LINE: begin
        line_match_n = compare_line;
        if (!manager_compare)
          state_n = L_ROUTE;
      end

      // The lookup of the hint's chunk, or of a next request's, starts here.
      L_ROUTE: begin
        rq_line_n = line_match;
        lookup_line_n = line_match;
        lookup_entry_n = route_entry;
        lookup_set_n = set_of(line_match, route_entry);
        // set on a hit too, which keeps the compare out of the register's enable
        miss_entry_n = (rq_next || (rq_hint_ok && !rq_hint_tried)) ? route_entry : 4'd0;
        if (!route_hit) begin
          if (rq_next)
            resume_n = R_NEXT;
          else if (rq_hint_ok && !rq_hint_tried) begin
            rq_hint_tried_n = 1'b1;
            resume_n = R_HINT;
          end else
            resume_n = R_DIR;
          state_n = L_MISS;
        end else begin
          unique case (resume)
            R_START:
              if (rq_next)
                state_n = L_NEXT_WAIT;
              else if (rq_hint_ok)
                state_n = L_HINT_LOOK;
              else
                state_n = L_DIR_START;
            R_HINT:   state_n = L_HINT_LOOK;
            R_DIR:    state_n = L_DIR_START;
            R_CHUNK:  state_n = L_CHUNK;
            R_CROSS:  state_n = L_CROSS;
            R_NEXT:   state_n = L_NEXT_WAIT;
            default:  state_n = L_DIR_START;
          endcase
        end
      end

      // HINT PATH
      L_HINT_LOOK: state_n = L_HINT_USE;

      L_HINT_USE: begin
        descriptor_address_other = {found_slot, rq_hint_desc[3:0]};
        search_address_other = {1'b0, found_slot, rq_hint_desc[3:1]};
        if (found_hit && rq_hint_desc[3:0] <= found_count) begin
          ch_entry_n = rq_hint_desc[7:4];
          ch_slot_n = found_slot;
          ch_count_n = found_count;
          ch_end_n = found_end;
          st_index_n = rq_hint_desc[3:0];
          st_start_n = rq_hint_offset;
          st_inblk_n = rq_hint_inblk;
          st_inblk_m1_n = rq_hint_inblk_m1;
          st_inblk_zero_n = rq_hint_inblk == 15'd0;
          st_inblk_big_n = 1'b0;
          st_u2_n = 17'(rq_words) + 17'(rq_hint_inblk) - 17'd2;
          st_first_n = 1'b1;
          st_from_hint_n = 1'b1;
          lookup_entry_n = rq_hint_desc[7:4] + 4'd1;
          lookup_set_n = set_of(rq_line, rq_hint_desc[7:4] + 4'd1);
          descriptor_read_other = 1'b1;
          search_read_other = 1'b1;
          eval_n = E_STEP;
          state_n = L_WAIT;
        end else if (!found_hit && !rq_hint_tried) begin
          miss_entry_n = rq_hint_desc[7:4];
          rq_hint_tried_n = 1'b1;
          resume_n = R_HINT;
          state_n = L_MISS;
        end else
          state_n = L_DIR_START;
      end

      // DIRECTORY SEARCH
      L_DIR_START: begin
        search_address_other = entry_address(rq_line, 4'(1 << dir_first_probe[1:0]));
        ch_entry_n = 4'd0;
        ch_base_n = '0;
        if (known_q == 5'd0) begin
          miss_entry_n = 4'd0;
          resume_n = R_DIR;
          state_n = L_MISS;
        end else if (dir_first_probe[2]) begin
          lookup_line_n = rq_line;
          lookup_entry_n = 4'd0;
          lookup_set_n = set_of(rq_line, 4'd0);
          state_n = L_CHUNK_LOOK;
        end else begin
          dir_bit_n = dir_first_probe[1:0];
          search_read_other = 1'b1;
          eval_n = E_DIR;
          state_n = L_WAIT;
        end
      end

      L_CHUNK: begin
        lookup_line_n = rq_line;
        lookup_entry_n = ch_entry;
        lookup_set_n = set_of(rq_line, ch_entry);
        state_n = L_CHUNK_LOOK;
      end

      L_CHUNK_LOOK: state_n = L_CHUNK_USE;

      L_CHUNK_USE: begin
        if (found_hit) begin
          ch_slot_n = found_slot;
          ch_count_n = found_count;
          ch_end_n = found_end;
          rel_n = rq_offset - ch_base;
          rel_m1_n = rq_offset[14:0] + ~ch_base[14:0];
          rel_end2_n = rq_end2 - ch_base[16:0];
          known_advance = 1'b1;
          lookup_entry_n = ch_entry + 4'd1;
          lookup_set_n = set_of(rq_line, ch_entry + 4'd1);
          state_n = L_PAIR_START;
        end else begin
          miss_entry_n = ch_entry;
          resume_n = R_CHUNK;
          state_n = L_MISS;
        end
      end

      // CHUNK SEARCH
      L_PAIR_START: begin
        pair_k_n = 3'd0;
        pair_have_n = 1'b0;
        search_read_other = 1'b1;
        search_address_other = {1'b0, ch_slot, pair_first_probe[2] ? 3'd0 : 3'(1 << pair_first_probe[1:0])};
        if (pair_first_probe[2])
          eval_n = E_PAIR0;
        else begin
          pair_bit_n = pair_first_probe[1:0];
          eval_n = E_PAIR;
        end
        state_n = L_WAIT;
      end

      L_PAIR_END: begin
        st_index_n = {pair_k, odd_take};
        if (chosen[25]) begin
          err_code_n = 2'd1;
          state_n = L_ERROR;
        end else
          state_n = L_PAIR_GO;
      end

      L_PAIR_GO: begin
        st_start_n = ch_base + 30'(chosen_q[18:0]);
        {st_inblk_big_n, st_inblk_n} = (rel - 30'(chosen_q[18:0])) > 30'h7FFF ? {1'b1, 15'h7FFF}
                                                                               : {1'b0, 15'(rel - 30'(chosen_q[18:0]))};
        st_inblk_m1_n = rel_m1 - chosen_q[14:0];
        st_inblk_zero_n = rel == 30'(chosen_q[18:0]);
        st_u2_n = rel_end2 - chosen_q[16:0];
        st_cmd_n = chosen_q[24:19];
        st_first_n = 1'b1;
        st_from_hint_n = 1'b0;
        descriptor_read_other = 1'b1;
        descriptor_address_other = {ch_slot, st_index};
        search_read_other = 1'b1;
        search_address_other = {1'b0, ch_slot, st_index[3:1]};
        eval_n = E_STEP;
        state_n = L_WAIT;
      end

      // NEXT REQUEST
      L_NEXT_WAIT:
        if (last_q[4] && rq_block[7:4] > last_q[3:0]) begin
          err_code_n = 2'd2;
          state_n = L_ERROR;
        end else
          state_n = L_NEXT_USE;

      L_NEXT_USE: begin
        descriptor_address_other = {found_slot, rq_block[3:0]};
        search_address_other = entry_address(rq_line, rq_block[7:4]);
        if (!found_hit) begin
          miss_entry_n = rq_block[7:4];
          resume_n = R_NEXT;
          state_n = L_MISS;
        end else if (rq_block[3:0] > found_count) begin
          err_code_n = 2'd2;
          state_n = L_ERROR;
        end else begin
          ch_entry_n = rq_block[7:4];
          ch_slot_n = found_slot;
          ch_count_n = found_count;
          ch_end_n = found_end;
          descriptor_read_other = 1'b1;
          search_read_other = 1'b1;
          eval_n = E_NEXT_A;
          state_n = L_WAIT;
        end
      end

      // LOOP
      L_WAIT: state_n = L_EVAL;

      L_EVAL: begin
        unique case (eval)
          E_DIR: begin
            ch_entry_n = dir_taken;
            if (dir_take)
              ch_base_n = dir_offset;
            lookup_line_n = rq_line;
            lookup_entry_n = dir_taken;
            lookup_set_n = dir_take ? dir_set_take_q : dir_set_keep_q;
            if (dir_probe_next[2])
              state_n = L_CHUNK_LOOK;
            else begin
              dir_bit_n = dir_probe_next[1:0];
              state_n = L_WAIT;
            end
          end

          E_PAIR: begin
            pair_k_n = pair_taken;
            pair_have_n = pair_have || pair_take;
            if (pair_take) begin
              pair_saved_n = search_q[51:0];
              pair_odd_ge_n = !wait_odd_borrow;
            end
            if (!pair_probe_next[2]) begin
              pair_bit_n = pair_probe_next[1:0];
              state_n = L_WAIT;
            end else if (!(pair_have || pair_take)) begin
              eval_n = E_PAIR0;
              state_n = L_WAIT;
            end else
              state_n = L_PAIR_END;
          end

          E_PAIR0: begin
            pair_k_n = 3'd0;
            pair_saved_n = search_q[51:0];
            pair_odd_ge_n = !wait_odd_borrow;
            state_n = L_PAIR_END;
          end

          E_NEXT_A: begin
            nx_desc_n = descriptor_q[51:0];
            nx_base_n = search_q[50:21];
            search_read_other = 1'b1;
            search_address_other = {1'b0, ch_slot, rq_block[3:1]};
            eval_n = E_NEXT_B;
            state_n = L_WAIT;
          end

          E_NEXT_B: if (response_room) begin
            response_push = 1'b1;
            if (next_pair[25])
              response_in = {rq_ctx, rq_block, 91'd0} | ECC_RESPONSE;
            else
              response_in = {rq_ctx, rq_block, nx_desc[35:0], 15'(nx_desc[49:36]) + 15'd1,
                             nx_desc[50], nx_desc[51], nx_base + 30'(next_pair[18:0]), next_pair[24:19], 2'd0};
            state_n = L_IDLE;
          end

          default: begin  // E_STEP
            if (record_room) begin
              if (st_first && st_from_hint && hint_pair[25]) begin
                err_code_n = 2'd1;
                state_n = L_ERROR;
              end else if (!ev_inside) begin
                if (st_from_hint)
                  state_n = L_DIR_START;
                else if (d_last) begin
                  err_code_n = 2'd2;
                  state_n = L_ERROR;
                end else if (!ev_at_end) begin
                  // the next start lies past the offset yet this block ends before it,
                  // which only a poisoned start record can cause
                  err_code_n = 2'd1;
                  state_n = L_ERROR;
                end else if (ch_entry == 4'd15) begin
                  err_code_n = 2'd2;
                  state_n = L_ERROR;
                end else begin
                  // the offset lies past this chunk: move to the next one
                  ch_entry_n = ch_entry + 4'd1;
                  ch_base_n = ev_next_start;
                  state_n = L_CHUNK;
                end
              end else if (ev_need_next) begin
                miss_entry_n = ch_entry + 4'd1;
                skip_n = (emitted > skip) ? emitted : skip;
                emitted_n = '0;
                st_remain_n = rq_words;
                rq_hint_tried_n = 1'b0;
                resume_n = R_START;
                state_n = L_MISS;
              end else begin
                record_push = wait_sending;
                emitted_n = emitted + 6'd1;
                st_cmd_n = ev_cmd;
                st_first_n = 1'b0;
                st_inblk_n = '0;
                st_inblk_m1_n = 15'h7FFF;
                st_inblk_zero_n = 1'b1;
                st_inblk_big_n = 1'b0;
                st_start_n = ev_next_start;
                // remain + inblk is u2 + 2, so what remains after this block is u2 minus its length
                st_remain_n = 10'(st_u2 - 17'(d_length));
                st_u2_n = st_u2_m2 - 17'(d_length);
                if (!ev_cont) begin
                  pin_set = 1'b1;
                  if (!ch_end && !found_hit && !cr_busy)
                    state_n = L_PREFETCH;
                  else
                    state_n = L_IDLE;
                end else if (d_last) begin
                  err_code_n = 2'd2;
                  state_n = L_ERROR;
                end else if (!ev_at_end) begin
                  st_index_n = st_index + 4'd1;
                  state_n = L_WAIT;
                end else if (found_hit) begin
                  ch_entry_n = ch_entry + 4'd1;
                  ch_slot_n = found_slot;
                  ch_count_n = found_count;
                  ch_end_n = found_end;
                  st_index_n = 4'd0;
                  lookup_entry_n = ch_entry + 4'd2;
                  lookup_set_n = set_of(rq_line, ch_entry + 4'd2);
                  state_n = L_WAIT;
                end else begin
                  ch_entry_n = ch_entry + 4'd1;
                  st_index_n = 4'd0;
                  state_n = L_CROSS;
                end
              end
            end
          end
        endcase

      end

      // CHUNK CROSSING
      L_CROSS: begin
        lookup_line_n = rq_line;
        lookup_entry_n = ch_entry;
        lookup_set_n = set_of(rq_line, ch_entry);
        state_n = L_CROSS_LOOK;
      end

      L_CROSS_LOOK: state_n = L_CROSS_USE;

      L_CROSS_USE: begin
        descriptor_address_other = {found_slot, 4'd0};
        search_address_other = {1'b0, found_slot, 3'd0};
        if (found_hit) begin
          ch_slot_n = found_slot;
          ch_count_n = found_count;
          ch_end_n = found_end;
          lookup_entry_n = ch_entry + 4'd1;
          lookup_set_n = set_of(rq_line, ch_entry + 4'd1);
          descriptor_read_other = 1'b1;
          search_read_other = 1'b1;
          eval_n = E_STEP;
          state_n = L_WAIT;
        end else begin
          miss_entry_n = ch_entry;
          resume_n = R_CROSS;
          state_n = L_MISS;
        end
      end

      // MISS
      L_MISS:
        if (fill_for_request)
          state_n = L_MISS_WAIT;
        else if (cr_issue && park_now)
          state_n = L_IDLE;
        else if (cr_issue)
          state_n = L_MISS_WAIT;

      L_MISS_WAIT: if (!cr_busy && !fill_for_request) state_n = L_LINE;

      // SCRUB
      L_SCRUB: state_n = L_SCRUB_SYNDROME;

      L_SCRUB_SYNDROME: state_n = L_SCRUB_FIX;

      L_SCRUB_FIX: state_n = L_SCRUB_WRITE;

      L_SCRUB_WRITE: begin
        if (scrub_double) begin
          ecc_uncorrectable = 1'b1;
          err_code_n = 2'd1;
          state_n = L_ERROR;
        end else begin
          scrub_write_descriptor = scrub_descriptor && !manager_descriptor_write;
          scrub_write_search = !scrub_descriptor && !manager_search_write;
          if (scrub_write_descriptor || scrub_write_search) begin
            ecc_corrected = 1'b1;
            state_n = L_RESTART;
          end
        end
      end

      // The request starts again, and records sent before the error are skipped.
      L_RESTART: begin
        skip_n = (emitted > skip) ? emitted : skip;
        emitted_n = '0;
        st_remain_n = rq_words;
        rq_hint_tried_n = 1'b0;
        resume_n = R_START;
        state_n = L_LINE;
      end

      // END OF A MAP OR A NEXT WITH AN ERROR
      L_ERROR: begin
        if (rq_next) begin
          if (response_room) begin
            response_push = 1'b1;
            response_in = {rq_ctx, rq_block, 89'd0, err_code};
            state_n = L_IDLE;
          end
        end else if (record_room) begin
          record_push = 1'b1;
          state_n = L_IDLE;
        end
      end

      // fetch the chunk after the pinned one
      L_PREFETCH: if (cr_issue) state_n = L_IDLE;

      default: state_n = L_IDLE;
    endcase

    // An error in the last evaluation overrides whatever the loop went on to.
    // The records and responses of that evaluation are not taken.
    if (late_error) begin
      scrub_descriptor_n = late_descriptor_bad;
      emitted_n = eval_emitted;
      skip_n = skip;
      record_push = 1'b0;
      response_push = 1'b0;
      pin_set = 1'b0;
      known_advance = 1'b0;
      descriptor_read_other = 1'b0;
      search_read_other = 1'b0;
      state_n = L_SCRUB;
    end
  end

  // READ ISSUE
  // In an evaluation the compare only picks between addresses made from
  // registers, in the last level before the block RAM.
  logic       eval_dir, eval_pair, eval_step, step_read_ok;
  store_address_t step_address, step_pair_address;

  assign eval_dir     = state == L_EVAL && eval == E_DIR;
  assign eval_pair    = state == L_EVAL && eval == E_PAIR;
  assign eval_step    = state == L_EVAL && eval == E_STEP;
  assign step_address = ev_at_end ? {found_slot, 4'd0} : {ch_slot, st_index + 4'd1};
  assign step_pair_address = ev_at_end ? {1'b0, found_slot, 3'd0} : {1'b0, ch_slot, 3'((st_index + 4'd1) >> 1)};
  assign step_read_ok = record_room && (!ev_at_end || found_hit);

  assign descriptor_read         = eval_step ? ev_cont && step_read_ok : descriptor_read_other;
  assign descriptor_read_address = eval_step ? step_address : descriptor_address_other;
  assign search_read             = eval_dir ? !dir_probe_next[2]
                                 : eval_pair ? !pair_probe_next[2] || !(pair_have || pair_take)
                                 : eval_step ? ev_cont && step_read_ok
                                 : search_read_other;
  assign search_read_address     = eval_dir ? dir_address_next : eval_pair ? pair_address_next
                                 : eval_step ? step_pair_address : search_address_other;

  // CHUNK READ REQUEST
  assign chunk_read_valid = !late_error && ((state == L_MISS && !cr_busy && !fill_for_request) || state == L_PREFETCH);
  assign chunk_read_ctx   = rq_ctx;
  assign chunk_read_entry = (state == L_PREFETCH) ? ch_entry + 4'd1 : miss_entry;
  assign cr_issue         = chunk_read_valid && chunk_read_ready;

  // PARKED REQUEST
  // Only a request that starts again from its line is parked, so that its
  // request fields and hint are all it needs, and its words still to map are
  // all of them. The other kind leaves those alone, and a restart of the other
  // kind sets the words back to the map's own.
  assign park_now = state == L_MISS && !parked
                 && (resume == R_START || resume == R_HINT || resume == R_DIR || resume == R_NEXT);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      park <= P_NONE;
    else if (cr_issue && park_now && rq_next)
      park <= P_NEXT;
    else if (cr_issue && park_now)
      park <= P_MAP;
    else if (unpark)
      park <= P_NONE;

  always_ff @(posedge clk)
    if (cr_issue && park_now) begin
      park_ctx <= rq_ctx;
      park_resume <= resume;
      park_skip <= skip;
      park_hint_tried <= rq_hint_tried;
    end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= L_IDLE;
      eval <= E_STEP;
      resume <= R_START;
      rd_descriptor <= 1'b0;
      rd_search <= 1'b0;
      ev_descriptor <= 1'b0;
      ev_search <= 1'b0;
    end else begin
      state <= state_n;
      eval <= eval_n;
      resume <= resume_n;
      if (descriptor_read || search_read) begin
        rd_descriptor <= descriptor_read;
        rd_search <= search_read;
      end
      if (state == L_WAIT) begin
        ev_descriptor <= rd_descriptor;
        ev_search <= rd_search;
      end
    end
  end

  always_ff @(posedge clk) begin
    rq_next <= rq_next_n;
    rq_ctx <= rq_ctx_n;
    rq_offset <= rq_offset_n;
    rq_end2 <= rq_end2_n;
    rq_words <= rq_words_n;
    rq_hint_desc <= rq_hint_desc_n;
    rq_hint_offset <= rq_hint_offset_n;
    rq_block <= rq_block_n;
    rq_hint_ok <= rq_hint_ok_n;
    rq_hint_tried <= rq_hint_tried_n;
    rq_hint_inblk <= rq_hint_inblk_n;
    rq_line <= rq_line_n;
    line_match <= line_match_n;
    known_q <= line_known[(state == L_ROUTE) ? line_match : rq_line];
    last_q <= line_last[(state == L_ROUTE) ? line_match : rq_line];
    ch_entry <= ch_entry_n;
    ch_slot <= ch_slot_n;
    ch_count <= ch_count_n;
    ch_end <= ch_end_n;
    ch_base <= ch_base_n;
    dir_bit <= dir_bit_n;
    rel <= rel_n;
    rel_end2 <= rel_end2_n;
    pair_k <= pair_k_n;
    pair_bit <= pair_bit_n;
    pair_have <= pair_have_n;
    pair_saved <= pair_saved_n;
    pair_odd_ge <= pair_odd_ge_n;
    st_index <= st_index_n;
    st_start <= st_start_n;
    st_inblk <= st_inblk_n;
    st_inblk_m1 <= st_inblk_m1_n;
    st_inblk_zero <= st_inblk_zero_n;
    rel_m1 <= rel_m1_n;
    rq_hint_inblk_m1 <= rq_hint_inblk_m1_n;
    st_inblk_big <= st_inblk_big_n;
    st_remain <= st_remain_n;
    st_u2 <= st_u2_n;
    st_cmd <= st_cmd_n;
    st_first <= st_first_n;
    st_from_hint <= st_from_hint_n;
    emitted <= emitted_n;
    skip <= skip_n;
    nx_base <= nx_base_n;
    nx_desc <= nx_desc_n;
    miss_entry <= miss_entry_n;
    err_code <= err_code_n;
    scrub_descriptor <= scrub_descriptor_n;
    lookup_line <= lookup_line_n;
    lookup_entry <= lookup_entry_n;
    lookup_set <= lookup_set_n;
    if (descriptor_read)
      rd_descriptor_address <= descriptor_read_address;
    if (search_read)
      rd_search_address <= search_read_address;
    if (state == L_WAIT) begin
      ev_descriptor_address <= rd_descriptor_address;
      ev_search_address <= rd_search_address;
      wait_inside_borrow <= inside_borrow[15];
      wait_cont_borrow <= cont_borrow[17];
      wait_trailer_borrow <= trailer_borrow[17];
      wait_dir_borrow <= dir_borrow[30];
      dir_probe_take_q <= dir_probe_take;
      dir_probe_keep_q <= dir_probe_keep;
      dir_address_take_q <= dir_address_take;
      dir_address_keep_q <= dir_address_keep;
      dir_set_take_q <= set_of(rq_line, dir_candidate);
      dir_set_keep_q <= set_of(rq_line, ch_entry);
      pair_probe_take_q <= pair_probe_take;
      pair_probe_keep_q <= pair_probe_keep;
      pair_address_take_q <= pair_address_take;
      pair_address_keep_q <= pair_address_keep;
      wait_pair_borrow <= pair_borrow[19];
      wait_odd_borrow <= odd_borrow[19];
      wait_at_end <= st_index == ch_count;
      wait_sending <= emitted >= skip;
      wait_rel_far <= rel[29:19] != '0;
      st_start_p2 <= st_start + 30'd2;
      st_u2_m2 <= st_u2 - 17'd2;
    end
    chosen_q <= chosen[24:0];
    if (state == L_EVAL)
      eval_emitted <= emitted;
    // The item and its address are taken before the loop's next read replaces them.
    if (late_error) begin
      scrub_raw <= late_descriptor_bad ? descriptor_q : search_q;
      scrub_syndrome <= late_descriptor_bad ? late_descriptor_syndrome : late_search_syndrome;
      scrub_address <= late_descriptor_bad ? ev_descriptor_address : ev_search_address;
    end
    if (state == L_SCRUB_FIX) begin
      scrub_item <= corrected_of(scrub_raw, scrub_syndrome);
      scrub_double <= double_of(scrub_syndrome);
    end
  end

  // STORE MANAGER
  // Takes chunk fills from either source and lane drops, and keeps the tables.
  typedef enum logic [4:0] {
    M_IDLE, M_LINE, M_LINE_USE, M_CLEAR, M_SET, M_VICTIM, M_EVICT, M_BEATS, M_DRAIN, M_DONE,
    M_DROP, M_DROP_USE, M_DROP_DONE, M_SWEEP, M_PIN, M_SETUP, M_PICK
  } manager_state_t;

  manager_state_t m_state;
  logic        m_from_read;      // source is the chunk read, not the lane fill
  logic        m_drop;           // clearing for a drop, not for a new line
  logic [11:0] m_ctx;
  logic [3:0]  m_entry;
  line_t       m_line;
  logic        m_line_hit;
  line_t       m_match;          // the context table's line, checked in the cycle after
  logic        m_discard;
  set_t        m_set;
  slot_t       m_slot;
  set_t        m_clear_set;
  logic [15:0] m_clear_entries;  // entries of the line still to clear
  logic [3:0]  m_clear_entry;
  logic [4:0]  m_beat;           // beats taken, the index entry first
  logic [WAYS-1:0] m_way_valid, m_way_pinned;
  line_t [WAYS-1:0] m_way_line;
  logic [1:0]  m_way_q;
  logic [1:0]  m_pin_way;
  logic [1:0]  m_hand;           // the set's hand, which only the manager moves
  logic        m_compare, m_retiring;  // the manager holds the line compare, and acts on it
  line_t       m_chosen_line;    // the chosen way's line, valid and pinned bits
  logic        m_chosen_valid, m_chosen_pinned;
  logic        m_entry_new;      // the index entry is not stored yet
  logic        m_entry_next;     // the chunk extends the stored index entries

  always_comb begin
    m_clear_entry = '0;
    for (int e = 15; e >= 0; e--)
      if (m_clear_entries[e]) m_clear_entry = 4'(e);
  end

  // free line and the hand's context, registered for the victim choice
  logic        free_found_q;
  line_t       free_line_q;
  logic [11:0] hand_ctx_q;
  logic [LINES-1:0] line_free;

  always_comb
    for (int l = 0; l < LINES; l++)
      line_free[l] = !line_valid[l];

  always_ff @(posedge clk) begin
    free_found_q <= line_free != '0;
    free_line_q  <= first_one(line_free);
    hand_ctx_q   <= line_ctx[line_hand];
  end

  assign line_retiring   = m_retiring;
  assign manager_compare = m_compare;

  // The context of the context table's line is read in the cycle the line
  // leaves the block RAM. L_ROUTE, M_LINE_USE and M_DROP_USE each follow the
  // cycle that took the line, so their checks compare registers. A context
  // written in that cycle (M_SET) is flagged, and only the route check can
  // meet the flag, because the manager's checks follow M_LINE and M_DROP; m_ctx
  // still holds the written context then. The flops have a reset only so that
  // synthesis keeps them at the read data and does not register the LUT RAM's
  // read address in their place.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      compare_line_ctx <= '0;
      compare_line_new <= 1'b0;
    end else begin
      compare_line_ctx <= line_ctx[compare_line];
      compare_line_new <= context_write && m_line == compare_line;
    end

  assign route_hit = line_valid[line_match] && (compare_line_new ? m_ctx == rq_ctx : compare_line_ctx == rq_ctx);

  logic  m_hit_now;
  line_t m_found_line, victim_line, victim_q;
  assign m_hit_now    = line_valid[m_match] && compare_line_ctx == m_ctx;
  assign m_found_line = m_match;
  assign victim_line  = free_found_q ? free_line_q
                      : (loop_busy && hand_ctx_q == rq_ctx) ? line_hand + 5'd1 : line_hand;

  // A drop waits for a request of its own context, in the loop or parked.
  // Drops of other contexts go ahead of a parked miss, because a close held
  // behind one also holds the lane's room for new lists. The check that lets
  // a waiting drop start is registered and may be a cycle late, because
  // M_DROP_USE checks again on the drop's own context before the line goes.
  logic drop_waits, drop_blocked;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      drop_waits <= 1'b0;
    else
      drop_waits <= (loop_busy && rq_ctx == lane_drop_ctx) || (parked && park_ctx == lane_drop_ctx);

  assign drop_blocked = (loop_busy && rq_ctx == m_ctx) || (parked && park_ctx == m_ctx);

  // victim way: a free one, else the first unpinned from the hand on, else the
  // hand's. Whether the loop holds it is checked in the cycle that evicts; after
  // a refusal the hand alone chooses, so every way is tried.
  logic [1:0] m_way;
  logic       m_dup, m_retry;

  always_comb begin
    m_dup = 1'b0;
    for (int w = 0; w < WAYS; w++)
      if (m_way_valid[w] && m_way_line[w] == m_line)
        m_dup = 1'b1;
    m_way = m_hand;
    if (!m_retry)
      for (int k = WAYS - 1; k >= 0; k--)
        if (!m_way_pinned[2'(m_hand + 2'(k))]) m_way = m_hand + 2'(k);
    for (int k = WAYS - 1; k >= 0; k--)
      if (!m_way_valid[k]) m_way = 2'(k);
  end

  // The loop holds its current chunk, named by ch_slot, and the chunk of its
  // lookup. A stale ch_slot only refuses a way that needed no protection.
  // The check feeds a slot record's write enable, so the loop's busy flag is
  // taken from a copy of its own, and the way to evict is armed in M_VICTIM.
  logic evict_held, loop_busy_copy;
  logic [WAYS-1:0] evict_armed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      loop_busy_copy <= 1'b0;
      evict_armed <= '0;
    end else begin
      loop_busy_copy <= state_n != L_IDLE;
      for (int w = 0; w < WAYS; w++)
        evict_armed[w] <= m_state == M_VICTIM && m_way == 2'(w) && !m_dup && !m_discard;
    end

  assign evict_held = m_chosen_valid
                   && ((loop_busy_copy && (m_slot == ch_slot || (m_chosen_line == lookup_line && m_set == lookup_set)))
                    || (cr_fresh_valid && m_slot == cr_fresh_slot));

  // beats
  logic beat_valid, beat_last, beat_take;
  assign beat_valid = m_from_read ? chunk_data_valid : lane_fill_valid;
  assign beat_last  = m_from_read ? chunk_data_last : lane_fill_last;
  assign beat_take  = m_state == M_BEATS && beat_valid;

  assign lane_fill_ready  = !m_from_read && beat_take;
  assign chunk_data_ready = m_from_read && beat_take;
  assign lane_room        = !lane_drop_valid && m_state != M_SWEEP
                         && (m_state == M_IDLE || !(m_from_read || m_drop));
  assign lane_drop_ready  = m_state == M_DROP_DONE;

  logic loop_scrubbing;
  assign loop_scrubbing = state == L_SCRUB || state == L_SCRUB_SYNDROME || state == L_SCRUB_FIX
                       || state == L_SCRUB_WRITE;

  // the start of a manager lookup, as M_IDLE below takes it
  always_comb begin
    manager_start = 1'b0;
    manager_start_ctx = lane_fill_ctx;
    if (m_state == M_IDLE && !loop_scrubbing) begin
      if (lane_drop_valid && !drop_waits) begin
        manager_start = 1'b1;
        manager_start_ctx = lane_drop_ctx;
      end else if (lane_fill_valid)
        manager_start = 1'b1;
      else if (chunk_data_valid) begin
        manager_start = 1'b1;
        manager_start_ctx = cr_ctx;
      end
    end
  end

  // FILL PIPELINE
  // The beat is registered, then decoded or encoded, then its start record is
  // built and the item written, then the start pair is encoded and written.
  logic        f0_valid, f0_entry, f0_last, f0_error;
  logic [4:0]  f0_index;
  logic [71:0] f0_item;
  logic [7:0]  f0_syndrome;

  logic        f1_valid, f1_entry, f1_last, f1_bad, f1_first, f1_final;
  logic [4:0]  f1_index;
  logic [71:0] f1_item;
  logic [13:0] f1_length;
  logic [5:0]  f1_command;
  logic [3:0]  f1_count;

  logic        f2_valid;
  logic [2:0]  f2_pair_index;
  logic [53:0] f2_pair;

  // A start record is held until the next descriptor shows whether it ends a command.
  logic        held_valid, held_flush, held_final;
  logic [25:0] held_record;
  logic [3:0]  held_index;
  logic        emit, emit_end, emit_pair;
  logic [26:0] emit_record;
  logic        m_head;

  logic [3:0]  m_limit;          // descriptors minus 1 from the index entry
  logic        m_poison;
  logic [18:0] m_start;
  logic [5:0]  m_cmd;
  logic [26:0] m_even;
  logic        m_seen_last, m_seen_bad;
  logic [4:0]  m_used;           // descriptors stored

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      f0_valid <= 1'b0;
    else
      f0_valid <= beat_take;
  end

  // An item read with an uncorrectable error is stored with two check bits
  // flipped, so every later read of it reports it uncorrectable as well.
  always_ff @(posedge clk)
    if (beat_take) begin
      f0_item     <= m_from_read ? {chunk_data_check ^ (chunk_data_error ? 8'h03 : 8'h00), chunk_data}
                                 : lane_fill_item;
      f0_syndrome <= m_from_read ? 8'h00 : lane_fill_syndrome;
      f0_error    <= m_from_read && chunk_data_error;
      f0_entry <= m_beat == 5'd0;
      f0_index <= m_beat - 5'd1;
      f0_last  <= beat_last;
    end

  logic [63:0] f0_data;
  assign f0_data = f0_item[63:0] ^ flip_of(f0_syndrome);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      f1_valid <= 1'b0;
    else
      f1_valid <= f0_valid;
  end

  always_ff @(posedge clk)
    if (f0_valid) begin
      f1_item    <= f0_item;
      f1_bad     <= f0_error || double_of(f0_syndrome);
      f1_length  <= f0_data[49:36];
      f1_first   <= f0_data[50];
      f1_final   <= f0_data[51];
      f1_command <= f0_data[20:15];
      f1_count   <= f0_data[54:51];
      f1_entry   <= f0_entry;
      f1_index   <= f0_index;
      f1_last    <= f0_last;
    end

  // start record of the descriptor in stage 2
  logic        f1_use;
  logic        f1_poison;
  logic [5:0]  f1_cmd_now;
  logic [25:0] f1_record;
  logic        f1_pair;

  assign f1_use     = f1_valid && !f1_entry && !m_discard && !f1_index[4] && f1_index[3:0] <= m_limit;
  assign f1_poison  = m_poison || f1_bad;
  assign f1_cmd_now = (f1_index == 5'd0) ? m_cmd : m_cmd + 6'(f1_first);
  assign f1_record  = {f1_poison, f1_cmd_now, f1_poison ? 19'h7FFFF : m_start};
  assign f1_pair    = f1_use && (f1_index[0] || f1_index[3:0] == m_limit || f1_last);

  assign emit        = (f1_use && held_valid) || held_flush;
  // An uncorrectable descriptor counts as a command start, because its flag cannot be trusted.
  assign emit_end    = held_flush ? held_final : f1_first || f1_bad;
  assign emit_record = {emit_end, held_record};
  assign emit_pair   = emit && (held_index[0] || held_flush);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      f2_valid <= 1'b0;
      held_valid <= 1'b0;
      held_flush <= 1'b0;
    end else begin
      f2_valid <= emit_pair;
      if (f1_valid && f1_entry)
        held_valid <= 1'b0;
      else if (f1_use)
        held_valid <= 1'b1;
      else if (held_flush)
        held_valid <= 1'b0;
      held_flush <= f1_pair && (f1_index[3:0] == m_limit || f1_last);
    end
  end

  always_ff @(posedge clk) begin
    if (f1_valid && f1_entry) begin
      m_cmd <= f1_command;
      m_limit <= f1_bad ? 4'd15 : f1_count;
      m_poison <= f1_bad;
      m_seen_bad <= f1_bad;
      m_seen_last <= 1'b0;
      m_start <= '0;
      m_used <= '0;
    end else if (f1_use) begin
      m_start <= m_start + 19'(f1_length) + 19'd2;
      m_cmd <= f1_cmd_now;
      m_poison <= f1_poison;
      m_used <= f1_index + 5'd1;
      held_record <= f1_record;
      held_index <= f1_index[3:0];
      held_final <= f1_final && !f1_bad;
      if (f1_index == 5'd0)
        m_head <= f1_first || f1_bad;
      if (f1_final && !f1_bad)
        m_seen_last <= 1'b1;
      if (f1_bad)
        m_seen_bad <= 1'b1;
    end
    if (emit && !held_index[0])
      m_even <= emit_record;
    if (emit_pair) begin
      f2_pair_index <= held_index[3:1];
      f2_pair <= held_index[0] ? {emit_record[26], m_even[26], emit_record[25:0], m_even[25:0]}
                               : {1'b0, emit_record[26], 26'd0, emit_record[25:0]};
    end
  end

  // An index entry already stored is not written again, because the loop may be reading it.
  logic f1_entry_write;
  assign f1_entry_write = f1_valid && f1_entry && !m_discard && m_entry_new;

  assign manager_descriptor_write = f1_use;
  assign manager_search_write     = f1_entry_write || f2_valid;

  always_comb begin
    descriptor_write = f1_use || scrub_write_descriptor;
    descriptor_write_address = scrub_write_descriptor ? scrub_address : {m_slot, f1_index[3:0]};
    descriptor_write_item = scrub_write_descriptor ? scrub_item : f1_item;

    search_write = f1_entry_write || f2_valid || scrub_write_search;
    if (scrub_write_search) begin
      search_write_address = scrub_address;
      search_write_item = scrub_item;
    end else if (f1_entry_write) begin
      search_write_address = entry_address(m_line, m_entry);
      search_write_item = f1_item;
    end else begin
      search_write_address = {1'b0, m_slot, f2_pair_index};
      search_write_item = {check_of({10'd0, f2_pair}), 10'd0, f2_pair};
    end
  end

  // manager sequence
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      m_state <= M_SWEEP;
      m_clear_set <= '0;
      m_from_read <= 1'b0;
      m_drop <= 1'b0;
      m_discard <= 1'b0;
      m_retry <= 1'b0;
      m_compare <= 1'b0;
      m_retiring <= 1'b0;
    end else begin
      m_compare <= 1'b0;
      m_retiring <= m_compare;
      unique case (m_state)
        M_IDLE: begin
          m_discard <= 1'b0;
          m_retry <= 1'b0;
          m_clear_set <= '0;
          m_beat <= 5'd0;
          // Drops and lane fills go ahead of chunk data, which waits in the
          // chunk reader, so that the lane keeps its room for new lists.
          if (loop_scrubbing) begin
            // the scrub takes the write ports first
          end else if (lane_drop_valid && !drop_waits) begin
            m_drop <= 1'b1;
            m_ctx <= lane_drop_ctx;
            m_compare <= 1'b1;
            m_state <= M_DROP;
          end else if (lane_fill_valid) begin
            m_from_read <= 1'b0;
            m_drop <= 1'b0;
            m_ctx <= lane_fill_ctx;
            m_entry <= lane_fill_entry;
            m_compare <= 1'b1;
            m_state <= M_LINE;
          end else if (chunk_data_valid) begin
            m_from_read <= 1'b1;
            m_drop <= 1'b0;
            m_ctx <= cr_ctx;
            m_entry <= cr_entry;
            m_discard <= cr_cancel;
            m_compare <= 1'b1;
            m_state <= M_LINE;
          end
        end

        // The loop takes no request in this cycle or the next, so the victim
        // chosen here still skips the line of a request in progress.
        M_LINE: begin
          m_match <= compare_line;
          victim_q <= victim_line;
          m_state <= M_LINE_USE;
        end

        // A new line leaves the loop's view in this cycle, before its chunks are cleared.
        M_LINE_USE: begin
          m_line_hit <= m_hit_now;
          m_line <= m_hit_now ? m_found_line : victim_q;
          m_clear_entries <= entries_read;
          if (!m_hit_now && !free_found_q && !m_discard)
            m_state <= M_PICK;
          else
            m_state <= M_SETUP;
        end

        // Only the sets that can hold one of the line's chunks are cleared, one
        // per cycle, each chosen a cycle ahead of its write.
        M_PICK, M_CLEAR: begin
          m_clear_set <= set_of(m_line, m_clear_entry);
          m_clear_entries <= m_clear_entries & (m_clear_entries - 16'd1);
          if (m_clear_entries != '0)
            m_state <= M_CLEAR;
          else if (m_drop)
            m_state <= M_IDLE;
          else
            m_state <= M_SETUP;
        end

        // The set is worked out a cycle after the line, off the compare's path.
        M_SETUP: begin
          m_set <= set_of(m_line, m_entry);
          m_state <= M_SET;
        end

        M_SET: begin
          for (int w = 0; w < WAYS; w++) begin
            m_way_valid[w] <= way_manager[w].valid;
            m_way_line[w] <= way_manager[w].line;
          end
          m_pin_way <= '0;
          m_state <= M_PIN;
        end

        // A way is pinned when its line's pin names it, one way per cycle so
        // that the pins need one read port. Pins only steer the choice, so a
        // pin that moves meanwhile does no harm. A set with a free way takes
        // it, so its pins are not read past the first.
        M_PIN: begin
          m_hand <= set_hand[m_set];
          m_way_pinned[m_pin_way] <= line_pin_valid[m_way_line[m_pin_way]]
                                  && line_pin[m_way_line[m_pin_way]] == {m_set, m_pin_way};
          m_pin_way <= m_pin_way + 2'd1;
          if (m_pin_way == 2'(WAYS - 1) || !(&m_way_valid))
            m_state <= M_VICTIM;
        end

        M_VICTIM: begin
          m_way_q <= m_way;
          m_chosen_line <= m_way_line[m_way];
          m_chosen_valid <= m_way_valid[m_way];
          m_chosen_pinned <= m_way_pinned[m_way];
          m_slot <= {m_set, m_way};
          m_entry_new <= {1'b0, m_entry} >= line_known[m_line];
          if (m_dup)
            m_discard <= 1'b1;
          m_state <= M_EVICT;
        end

        // The loop may have moved onto the chosen way since; then choose again.
        M_EVICT: begin
          m_retry <= evict_held;
          if (evict_held && !m_discard)
            m_state <= M_SET;
          else
            m_state <= M_BEATS;
        end

        M_BEATS: if (beat_take) begin
          m_beat <= m_beat + 5'd1;
          if (beat_last)
            m_state <= M_DRAIN;
        end

        // The chunk is not present until it completes, so no other request can
        // move the line's known count while the manager drains.
        M_DRAIN: begin
          m_entry_next <= {1'b0, m_entry} == line_known[m_line];
          if (!f0_valid && !f1_valid && !held_flush && !f2_valid)
            m_state <= M_DONE;
        end

        M_DONE: m_state <= M_IDLE;

        M_DROP: begin
          m_match <= compare_line;
          m_state <= M_DROP_USE;
        end

        // A request for the context taken this very cycle defers the drop.
        M_DROP_USE: begin
          m_line <= m_found_line;
          m_line_hit <= m_hit_now;
          if (drop_blocked)
            m_state <= M_IDLE;
          else
            m_state <= M_DROP_DONE;
        end

        // The drop is answered before the line's chunks are cleared. The line
        // is already invalid, so no lookup can reach them, and the clear ends
        // before the manager takes a fill that could reuse the line.
        M_DROP_DONE: begin
          m_clear_entries <= entries_read;
          if (m_line_hit)
            m_state <= M_PICK;
          else
            m_state <= M_IDLE;
        end

        M_SWEEP: begin
          m_clear_set <= m_clear_set + set_t'(1);
          if (m_clear_set == set_t'(SETS - 1))
            m_state <= M_IDLE;
        end

        default: m_state <= M_IDLE;
      endcase
    end
  end

  // DELAYED TABLE REQUESTS
  // A pin waits for the check of the evaluation that set it.
  logic pin_checked;
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pin_checked <= 1'b0;
      pin_pending <= 1'b0;
    end else begin
      pin_checked <= pin_set;
      pin_pending <= pin_checked && !late_error;
    end

  always_ff @(posedge clk)
    if (pin_set) begin
      pin_line <= rq_line;
      pin_slot <= ch_slot;
    end

  // known advance, checked a cycle later and applied the cycle after; a count
  // that moved in between can only have reached the same value
  logic        advance_pending, advance_apply;
  line_t       advance_line;
  logic [3:0]  advance_entry;
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      advance_pending <= 1'b0;
      advance_apply <= 1'b0;
    end else begin
      advance_pending <= known_advance;
      advance_apply <= advance_pending && line_known[advance_line] == {1'b0, advance_entry};
    end

  always_ff @(posedge clk)
    if (known_advance) begin
      advance_line <= rq_line;
      advance_entry <= ch_entry;
    end

  // SLOT RECORDS
  // The manager alone writes them. After a reset it clears every set before it
  // takes anything, because LUT RAM has no reset.
  //
  // A line clear compares the ways of a set in M_CLEAR and writes them in the
  // cycle after, so that the record read stays out of the write enables. The
  // sets of one clear differ, and the last write lands in M_SETUP or M_IDLE,
  // before M_SET reads a set and before the line can be valid again.
  logic [WAYS-1:0] clear_ways;
  logic            clear_pending;
  set_t            clear_set;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clear_ways <= '0;
      clear_pending <= 1'b0;
    end else begin
      for (int w = 0; w < WAYS; w++)
        clear_ways[w] <= m_state == M_CLEAR && way_manager[w].line == m_line;
      clear_pending <= m_state == M_CLEAR;
    end

  always_ff @(posedge clk)
    clear_set <= m_clear_set;

  always_comb begin
    slot_write = clear_ways | (evict_armed & {WAYS{!evict_held}});
    slot_write_set = clear_pending ? clear_set : m_set;
    slot_write_record = '0;
    unique case (m_state)
      M_SWEEP: begin
        slot_write = '1;
        slot_write_set = m_clear_set;
      end
      M_DONE: begin
        slot_write[m_way_q] = !m_discard && m_used != 5'd0;
        // A chunk with an uncorrectable item counts as the end, so nothing past it is prefetched.
        slot_write_record.valid = 1'b1;
        slot_write_record.last  = m_seen_last || m_seen_bad;
        slot_write_record.head  = m_head;
        slot_write_record.line  = m_line;
        slot_write_record.count = 4'(m_used - 5'd1);
      end
      default: ;
    endcase
  end

  // The set multiplexer is steered by a flop that follows M_SWEEP and M_CLEAR,
  // so that the state decode stays out of the slot records' write enables.
  set_t manager_set;
  logic m_clearing;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      m_clearing <= 1'b1;
    else
      m_clearing <= (m_state == M_SWEEP && m_clear_set != set_t'(SETS - 1))
                 || ((m_state == M_PICK || m_state == M_CLEAR) && m_clear_entries != '0);

  assign manager_set = m_clearing ? m_clear_set : m_set;

  for (genvar w = 0; w < WAYS; w++) begin : way
    slot_record_t record [SETS];

    always_ff @(posedge clk)
      if (slot_write[w])
        record[slot_write_set] <= slot_write_record;

    assign way_lookup[w]  = record[lookup_set];
    assign way_manager[w] = record[manager_set];
  end

  // LINE KNOWN COUNTS
  // One write port, so that the table maps to LUT RAM. A new line and a
  // completed chunk go first. An advance that loses to them is dropped, which
  // is harmless: a short count only makes a search walk further.
  always_comb begin
    known_write = 1'b1;
    known_write_line = m_line;
    known_write_value = m_entry + 5'd1;
    if (m_state == M_SET && !m_line_hit && !m_discard)
      known_write_value = 5'd0;
    else if (m_state == M_DONE && !m_discard && m_used != 5'd0)
      known_write = m_entry_next;
    else begin
      known_write = advance_apply;
      known_write_line = advance_line;
      known_write_value = advance_entry + 5'd1;
    end
  end

  always_ff @(posedge clk)
    if (known_write)
      line_known[known_write_line] <= known_write_value;

  always_ff @(posedge clk)
    if (pin_pending)
      line_pin[pin_line] <= pin_slot;

  // A new line takes its context here and in the context table.
  assign context_write = m_state == M_SET && !m_line_hit && !m_discard;

  always_ff @(posedge clk)
    if (context_write) begin
      line_ctx[m_line] <= m_ctx;
      context_line[m_ctx] <= m_line;
    end

  // LINE ENTRIES
  // A bit per index entry that may have a chunk stored, so that a line clear
  // visits only those sets. A bit is not removed when its chunk is evicted,
  // which costs at most a clear cycle that finds nothing.
  logic entries_write;
  logic [15:0] entries_write_value;
  assign entries_read = line_entries[(m_state == M_LINE_USE) ? victim_q : m_line];

  always_comb begin
    entries_write = m_state == M_SET && !m_line_hit && !m_discard;
    entries_write_value = '0;
    if (m_state == M_DONE && !m_discard && m_used != 5'd0) begin
      entries_write = 1'b1;
      entries_write_value = entries_read | (16'd1 << m_entry);
    end
  end

  always_ff @(posedge clk)
    if (entries_write)
      line_entries[m_line] <= entries_write_value;

  // LINE LAST CHUNKS
  // A new line forgets its list's end, and a chunk holding the last descriptor
  // records it. Both write at the manager's line, so the table is LUT RAM.
  always_comb begin
    last_write = m_state == M_SET && !m_line_hit && !m_discard;
    last_write_value = '0;
    if (m_state == M_DONE && !m_discard && m_used != 5'd0 && m_seen_last) begin
      last_write = 1'b1;
      last_write_value = {1'b1, m_entry};
    end
  end

  always_ff @(posedge clk)
    if (last_write)
      line_last[m_line] <= last_write_value;

  // SHARED TABLES
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      line_valid <= '0;
      line_pin_valid <= '0;
      set_hand <= '0;
      line_hand <= '0;
      cr_busy <= 1'b0;
      cr_cancel <= 1'b0;
      cr_fresh_valid <= 1'b0;
    end else begin
      // lines leaving; the hand passes a line it evicts
      if (m_state == M_LINE_USE && !m_hit_now && !m_discard)
        line_valid[victim_q] <= 1'b0;
      if (m_state == M_LINE_USE && !m_hit_now && !free_found_q && !m_discard)
        line_hand <= victim_q + 5'd1;
      if (m_state == M_DROP_USE && m_hit_now && !drop_blocked)
        line_valid[m_found_line] <= 1'b0;

      // line clear
      if (m_state == M_PICK)
        line_pin_valid[m_line] <= 1'b0;

      // new line
      if (m_state == M_SET && !m_line_hit && !m_discard) begin
        line_valid[m_line] <= 1'b1;
        line_pin_valid[m_line] <= 1'b0;
      end

      // victim way; a way the loop holds is passed over by moving the hand
      if (m_state == M_EVICT && !m_discard) begin
        if (!evict_held) begin
          if (m_chosen_valid && m_chosen_pinned)
            line_pin_valid[m_chosen_line] <= 1'b0;
        end
        set_hand[m_set] <= m_way_q + 2'd1;
      end


      // pin of the loop's chunk, a cycle after the step that ends the map
      if (pin_pending)
        line_pin_valid[pin_line] <= 1'b1;

      // chunk read bookkeeping
      if (cr_issue) begin
        cr_busy <= 1'b1;
        cr_cancel <= 1'b0;
        cr_ctx <= rq_ctx;
        cr_entry <= chunk_read_entry;
      end else if (cr_done)
        cr_busy <= 1'b0;
      if (m_state == M_DROP_USE && !drop_blocked && cr_busy && cr_ctx == m_ctx)
        cr_cancel <= 1'b1;

      if (cr_done && !m_discard) begin
        cr_fresh_valid <= 1'b1;
        cr_fresh_slot <= m_slot;
      end else if (state == L_IDLE && !parked)
        cr_fresh_valid <= 1'b0;
    end
  end

  assign cr_done = m_state == M_DONE && m_from_read;

  // A request that misses while the command unit writes its list through
  // waits for that fill and looks again. Reading the chunk from the SRAM
  // instead costs about 75 cycles, and the read's data is then discarded as a
  // duplicate. The flag is a cycle late, which at worst costs a wait cycle or
  // a read that is not needed.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      fill_for_request <= 1'b0;
    else
      fill_for_request <= (m_state != M_IDLE && m_state != M_SWEEP && !m_from_read && !m_drop && m_ctx == rq_ctx)
                       || (lane_fill_valid && lane_fill_ctx == rq_ctx);


  // RECORD QUEUE AND SEGMENT OUTPUT
  (* ram_style = "logic" *) logic [146:0] record_q [2];  // two entries, cheaper in flip-flops than in LUT RAM
  logic         record_full [2];
  logic         record_wr, record_rd;
  logic         record_pop;
  logic         record_check, record_check_slot;   // written last cycle, full unless the check failed

  assign record_room = !record_full[record_wr];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      record_full[0] <= 1'b0;
      record_full[1] <= 1'b0;
      record_wr <= 1'b0;
      record_rd <= 1'b0;
      record_check <= 1'b0;
    end else begin
      record_check <= record_push;
      if (record_push)
        record_wr <= !record_wr;
      if (record_check && !late_error)
        record_full[record_check_slot] <= 1'b1;
      if (record_check && late_error)
        record_wr <= record_check_slot;
      if (record_pop) begin
        record_full[record_rd] <= 1'b0;
        record_rd <= !record_rd;
      end
    end
  end

  // The free entry is written in every cycle that can make a record, so that
  // the wide enable does not wait for the evaluation's decision.
  logic record_write;
  assign record_write = (state == L_EVAL || state == L_ERROR) && record_room;

  always_ff @(posedge clk) begin
    if (record_write)
      record_q[record_wr] <= record_in;
    if (record_push)
      record_check_slot <= record_wr;
  end

  // head record
  logic        h_error;
  logic [1:0]  h_code;
  logic [11:0] h_ctx;
  logic [7:0]  h_block;
  logic [5:0]  h_command;
  logic [35:0] h_address;
  logic [14:0] h_block_words;
  logic [14:0] h_inblk;
  logic [9:0]  h_data_words;
  logic        h_has_data, h_has_trailer, h_final, h_command_end;
  logic [7:0]  h_hint_desc;
  logic [29:0] h_hint_offset;

  assign {h_error, h_code, h_ctx, h_block, h_command, h_address, h_block_words, h_inblk, h_data_words,
          h_has_data, h_has_trailer, h_final, h_command_end, h_hint_desc, h_hint_offset} = record_q[record_rd];

  logic phase;      // 1: the data segment of the head record has gone out
  logic out_load, out_trailer;

  assign out_load    = record_full[record_rd] && (!seg_valid || seg_ready);
  assign out_trailer = phase || !h_has_data;
  assign record_pop  = out_load && (h_error || out_trailer || !h_has_trailer);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      seg_valid <= 1'b0;
      phase <= 1'b0;
    end else begin
      if (out_load)
        seg_valid <= 1'b1;
      else if (seg_ready)
        seg_valid <= 1'b0;
      if (out_load)
        phase <= !record_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      seg_ctx <= h_ctx;
      seg_block <= h_block;
      seg_command <= h_command;
      seg_block_words <= h_block_words;
      seg_error <= h_code;
      seg_hint_desc <= h_hint_desc;
      seg_hint_offset <= h_hint_offset;
      seg_address <= h_address + 36'(out_trailer ? h_block_words : h_inblk);
      seg_start <= out_trailer ? h_block_words : h_inblk;
      seg_words <= (h_error || !out_trailer) ? h_data_words : 10'd1;
      seg_trailer <= !h_error && out_trailer;
      seg_last <= h_final && (h_error || out_trailer || !h_has_trailer);
      seg_command_end <= h_command_end && out_trailer;
    end
  end

  // DESCRIPTOR RESPONSE
  logic [110:0] response_q;

  logic response_check;

  assign response_room = !desc_valid && !response_check;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      response_check <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      response_check <= response_push;
      if (response_check && !late_error)
        desc_valid <= 1'b1;
      else if (desc_ready)
        desc_valid <= 1'b0;
    end
  end

  logic response_write;
  assign response_write = (state == L_EVAL || state == L_ERROR) && response_room;

  always_ff @(posedge clk)
    if (response_write)
      response_q <= response_in;

  assign {desc_ctx, desc_block, desc_address, desc_block_words, desc_first, desc_last,
          desc_start, desc_command, desc_error} = response_q;

endmodule
