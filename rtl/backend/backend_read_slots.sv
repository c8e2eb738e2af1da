// Read staging of one port: read entries, their reservations and read timeout, and the staging memory.
module backend_read_slots
  import zhpf_pkg::*;
#(
  parameter int TICK   = 512,                    // core cycles of unstopped output bus per tick
  parameter int EXPIRY = 9                       // ticks after which a read is timed out
) (
  // CORE SIDE
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  // read stream
  input  logic        rd_req_valid,
  output logic        rd_req_ready,
  input  logic [19:0] rd_req_tag,                // {ctx, generation, entry}
  input  logic [35:0] rd_req_address,
  input  logic [4:0]  rd_req_words_minus_1,
  input  logic [8:0]  rd_req_beat,
  output logic        rd_done_valid,
  output logic [4:0]  rd_done_entry,
  output logic        rd_done_error,
  output logic        rd_done_cancelled,         // the entry is held until its response is released
  output logic        rd_done_timeout,           // cancelled by the read timeout
  output logic        rd_done_release,
  input  logic        rd_cancel_valid,
  output logic        rd_cancel_ready,
  input  logic [4:0]  rd_cancel_entry,
  input  logic        slot_rd_valid,
  output logic        slot_rd_ready,
  input  logic [1:0]  slot_rd_slot,
  input  logic [6:0]  slot_rd_beat,
  output logic        slot_rd_data_valid,
  output logic [63:0] slot_rd_data,

  // output bus stopped, in the core domain
  input  logic        bus_stopped,

  // toward the receiver: {kind, entry, ctx, generation, words_minus_1, beat}
  output logic        reserve_valid,
  input  logic        reserve_ready,
  output logic [35:0] reserve_data,

  // receiver events of this port
  input  logic        event_valid,
  input  logic [2:0]  event_kind,
  input  logic [4:0]  event_entry,
  input  logic        event_flag,

  // read request toward the output order
  output logic        request_valid,
  output logic [63:0] request_header,
  input  logic        request_take,

  output logic        count_stale,

  // BEI SIDE
  input  logic        clk_bei,
  input  logic        slot_write,
  input  logic [8:0]  slot_write_address,
  input  logic [63:0] slot_write_data
);
  localparam logic [1:0] RESERVE = 2'd0;
  localparam logic [1:0] CANCEL  = 2'd1;
  localparam logic [1:0] FLUSH   = 2'd2;
  localparam logic [1:0] CLEAR   = 2'd3;

  localparam logic [2:0] EVENT_ACK       = 3'd0;
  localparam logic [2:0] EVENT_FULL      = 3'd1;
  localparam logic [2:0] EVENT_CANCELLED = 3'd2;
  localparam logic [2:0] EVENT_RELEASED  = 3'd3;
  localparam logic [2:0] EVENT_FLUSHED   = 3'd4;

  // PORT RESET
  logic port_reset, port_reset_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      port_reset      <= 1'b1;
      port_reset_seen <= 1'b1;
    end else begin
      port_reset      <= port_rst;
      port_reset_seen <= port_reset;
    end

  // REQUEST INTAKE
  // One request is held at a time. Its reservation goes to the receiver and
  // its header into the header queue. A header leaves for the output order
  // only once the receiver has acknowledged its reservation, so no response
  // can arrive before the receiver knows its tag. Acknowledgements come in
  // reservation order, and several reservations can be in flight, which
  // takes the round trip off the read stream's path.
  logic        held_valid;
  logic [19:0] held_tag;
  logic [35:0] held_address;
  logic [4:0]  held_words_minus_1;
  logic [8:0]  held_beat;
  logic        held_take;

  logic [63:0] header_memory [8];
  logic [3:0]  header_tail, header_head;
  logic [3:0]  acked;                            // headers at the head already acknowledged
  logic [3:0]  headers;                          // headers queued
  logic [1:0]  flushes;                          // flushes not yet answered
  logic        flush_request;
  logic        flush_clear;                      // the next flush frees every entry
  logic        fence;                            // entries of before a port reset may still be answered
  logic        header_room;
  logic        held_reported;                    // the held request was reported and is dropped unsent
  logic        held_drop;
  logic        intake_expired;                   // a held request timed out before its reservation left
  logic        release_pending;
  logic [4:0]  release_entry;
  logic        skip_header;                      // an owed entry's acknowledgement, its header at the head

  assign header_room = !headers[3];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_valid   <= 1'b0;
      rd_req_ready <= 1'b0;
    end else if (port_reset) begin
      held_valid   <= 1'b0;
      rd_req_ready <= 1'b0;
    end else begin
      held_valid   <= held_valid && !held_take && !held_drop || rd_req_valid && rd_req_ready;
      rd_req_ready <= !(held_valid && !held_take && !held_drop || rd_req_valid && rd_req_ready) && flushes == '0 &&
                      !flush_request && !fence;
    end

  always_ff @(posedge clk)
    if (rd_req_valid && rd_req_ready) begin
      held_tag           <= rd_req_tag;
      held_address       <= rd_req_address;
      held_words_minus_1 <= rd_req_words_minus_1;
      held_beat          <= rd_req_beat;
    end

  // TIME BASE
  // Time runs only while the output bus moves, so that a cache holding the
  // bus stopped does not time out the reads queued behind the stop. A read
  // placed in the output order is timed out after 8 to 9 ticks of 512
  // cycles, 45.5 to 51.2 us at 90 MHz.
  logic [$clog2(TICK)-1:0] tick_count;
  logic [3:0]  now;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tick_count <= '0;
      now        <= '0;
    end else if (!bus_stopped) begin
      tick_count <= tick_count + 1'b1;
      if (tick_count == '1)
        now <= now + 4'd1;
    end

  // ENTRY STATE
  // An entry is owed once a cancel or the read timeout has been reported
  // for it, and its response is then reported as a release and counted
  // stale. Reporting here rather than at the receiver's answer keeps cancels
  // and timeouts going while the cache chip's clock is stopped. An entry
  // waiting for its acknowledgement or its placement is found by searching
  // the header queue, which holds every such entry but the held one.
  localparam int LIVE = 2;
  localparam int OWED = 1;

  logic [2:0]  flags [32];                       // {live, owed, quarantining}, one write a cycle
  logic [3:0]  stamp [32];                       // tick of the placement in the output order
  logic [3:0]  accept_stamp [32];                // tick of the request's acceptance
  logic [4:0]  header_entry [8];                 // entries of the header queue
  logic [7:0]  header_unplaced;                  // acknowledged, not yet placed
  logic [7:0]  header_unacked;                   // not yet acknowledged
  logic [5:0]  in_flight;                        // placed, not yet answered
  logic        take_header;
  logic        placed;
  logic [4:0]  placed_entry;
  logic        flags_busy;                       // the clearing or an event writes the flags
  logic        flags_write;                      // any write of the flags this cycle
  logic        clearing;
  logic [4:0]  clear_step;
  logic [2:0]  sweep_flags, event_flags;
  logic [4:0]  sweep;

  // Placement is registered before it stamps the entry
  always_ff @(posedge clk or posedge rst)
    if (rst)
      placed <= 1'b0;
    else
      placed <= take_header;

  always_ff @(posedge clk)
    placed_entry <= request_header[40:36];

  always_ff @(posedge clk)
    if (rd_req_valid && rd_req_ready)
      accept_stamp[rd_req_tag[4:0]] <= now;

  always_comb
    for (int k = 0; k < 8; k++) begin
      header_unplaced[k] = {1'b0, 3'(3'(k) - header_head[2:0])} < acked;
      header_unacked[k]  = !header_unplaced[k] && {1'b0, 3'(3'(k) - header_head[2:0])} < headers;
    end

  // CANCELS AND READ TIMEOUT
  // Three registers take work from the flags, each reading its entry's
  // flags a cycle ahead and acting only when no flag write came between:
  // the timer report, the read stream's cancel and the quarantine sent to
  // the receiver. The sweep judges one entry a cycle. A quarantine goes out
  // only when the reservation output register is empty.
  logic        timer_held, timer_fresh, timer_kind_waiting;
  logic [4:0]  timer_held_entry;
  logic [2:0]  timer_flags;
  logic        cancel_held, cancel_fresh, cancel_unacked;
  logic [4:0]  cancel_held_entry;
  logic [2:0]  cancel_flags;
  logic        quarantine_held, quarantine_fresh;
  logic        quarantine_ending;                // the held quarantine frees its entry
  logic [4:0]  quarantine_entry;
  logic [2:0]  quarantine_flags;
  logic        sweep_unplaced, sweep_unacked, sweep_held, expired_live, expired_waiting, quarantine_due;
  logic        expired, expired_kind_waiting;     // the judgment of the previous sweep step
  logic [4:0]  expired_entry;
  logic        timer_live, timer_waiting, report_timer, timer_stale;
  logic        timer_waits, timer_unacked, timer_is_held, cancel_is_held;
  logic        cancel_live, cancel_waiting, report_cancel, drop_cancel;
  logic        send_quarantine, quarantine_stale, quarantine_pending, cancel_waits;

  // A quarantine sent restamps its entry, and a placement after it again
  always_ff @(posedge clk)
    if (placed)
      stamp[placed_entry] <= now;
    else if (send_quarantine)
      stamp[quarantine_entry] <= now;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cancel_held     <= 1'b0;
      rd_cancel_ready <= 1'b0;
    end else if (port_reset) begin
      cancel_held     <= 1'b0;
      rd_cancel_ready <= 1'b0;
    end else begin
      cancel_held     <= cancel_held && !report_cancel && !drop_cancel || rd_cancel_valid && rd_cancel_ready;
      rd_cancel_ready <= !(cancel_held && !report_cancel && !drop_cancel || rd_cancel_valid && rd_cancel_ready);
    end

  always_ff @(posedge clk)
    if (rd_cancel_valid && rd_cancel_ready)
      cancel_held_entry <= rd_cancel_entry;

  // Header queue search. An entry placed in the previous cycle is stamped
  // only now, so it still counts as unplaced.
  always_comb begin
    sweep_unplaced = placed && placed_entry == sweep;
    sweep_held     = held_valid && held_tag[4:0] == sweep;
    sweep_unacked  = sweep_held;
    for (int k = 0; k < 8; k++) begin
      sweep_unplaced = sweep_unplaced || header_unplaced[k] && header_entry[k] == sweep;
      sweep_unacked  = sweep_unacked || header_unacked[k] && header_entry[k] == sweep;
    end
  end

  // The sweep runs freely in three stages: the reads and the header queue
  // search, the judgment, and the timer register. Each stage is registered
  // because the stamp read and compare took the worst core path. An entry
  // that expires while the timer register is busy is judged again 32 cycles
  // later. A stamp written in the cycle of its read belongs to an entry that
  // the search finds unplaced or not yet taken, so the stale value is never
  // judged.
  logic [2:0] swept_flags;
  logic [3:0] swept_stamp, swept_accept_stamp;
  logic       swept_unplaced, swept_unacked, swept_held, swept_old;
  logic [4:0] swept_entry;

  assign sweep_flags = flags[sweep];

  always_ff @(posedge clk) begin
    swept_flags        <= sweep_flags;
    swept_stamp        <= stamp[sweep];
    swept_accept_stamp <= accept_stamp[sweep];
    swept_unplaced     <= sweep_unplaced;
    swept_unacked      <= sweep_unacked;
    swept_held         <= sweep_held;
    swept_entry        <= sweep;
  end

  assign swept_old       = 4'(now - swept_stamp) >= 4'(EXPIRY);
  assign expired_live    = swept_flags == 3'b100 && !swept_unplaced && swept_old;
  assign expired_waiting = swept_flags == 3'b000 && swept_unacked &&
                           (4'(now - swept_accept_stamp) >= 4'(EXPIRY) || swept_held && intake_expired);

  // A quarantine is sent for an owed live entry. Once it has lasted as long
  // as the read timeout, counted from the later of the quarantine and the
  // placement, a second cancel frees the entry at the receiver, and the
  // receiver's release frees it here. A response lost to a tag parity error
  // would otherwise hold the entry for good.
  assign quarantine_due  = swept_flags == 3'b110 || swept_flags == 3'b111 && !swept_unplaced && swept_old;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep           <= '0;
      expired         <= 1'b0;
      timer_held      <= 1'b0;
      quarantine_held <= 1'b0;
    end else if (port_reset) begin
      sweep           <= '0;
      expired         <= 1'b0;
      timer_held      <= 1'b0;
      quarantine_held <= 1'b0;
    end else begin
      sweep   <= sweep + 5'd1;
      expired <= expired_live || expired_waiting;
      if (report_timer || timer_stale)
        timer_held <= 1'b0;
      else if (!timer_held && expired)
        timer_held <= 1'b1;
      if (send_quarantine || quarantine_stale)
        quarantine_held <= 1'b0;
      else if (!quarantine_held && quarantine_due)
        quarantine_held <= 1'b1;
    end

  always_ff @(posedge clk) begin
    expired_entry        <= swept_entry;
    expired_kind_waiting <= !expired_live;
    if (!timer_held) begin
      timer_held_entry   <= expired_entry;
      timer_kind_waiting <= expired_kind_waiting;
    end
    if (!quarantine_held) begin
      quarantine_entry  <= swept_entry;
      quarantine_ending <= swept_flags[0];
    end
  end

  // Flags a cycle ahead
  always_ff @(posedge clk) begin
    timer_flags      <= flags[timer_held_entry];
    cancel_flags     <= flags[cancel_held_entry];
    quarantine_flags <= flags[quarantine_entry];
  end

  always_comb begin
    cancel_waits = held_valid && held_tag[4:0] == cancel_held_entry;
    timer_waits  = held_valid && held_tag[4:0] == timer_held_entry;
    for (int k = 0; k < 8; k++) begin
      cancel_waits = cancel_waits || header_unacked[k] && header_entry[k] == cancel_held_entry;
      timer_waits  = timer_waits || header_unacked[k] && header_entry[k] == timer_held_entry;
    end
  end

  always_ff @(posedge clk) begin
    cancel_unacked <= cancel_waits;
    timer_unacked  <= timer_waits;
    cancel_is_held <= held_valid && !held_take && held_tag[4:0] == cancel_held_entry;
    timer_is_held  <= held_valid && !held_take && held_tag[4:0] == timer_held_entry;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      timer_fresh      <= 1'b0;
      cancel_fresh     <= 1'b0;
      quarantine_fresh <= 1'b0;
    end else if (port_reset) begin
      timer_fresh      <= 1'b0;
      cancel_fresh     <= 1'b0;
      quarantine_fresh <= 1'b0;
    end else begin
      timer_fresh      <= timer_held && !report_timer && !timer_stale && !flags_write;
      cancel_fresh     <= cancel_held && !report_cancel && !drop_cancel && !flags_write;
      quarantine_fresh <= quarantine_held && !send_quarantine && !quarantine_stale && !flags_write;
    end

  // Decisions, from registers only. A live entry or one still waiting for
  // its acknowledgement is reported at once. Any other was answered or
  // reported already, and its cancel is dropped.
  assign timer_live     = timer_flags == 3'b100;
  assign timer_waiting  = timer_flags == 3'b000 && timer_kind_waiting && timer_unacked;
  assign report_timer   = timer_fresh && !flags_busy && !port_reset && (timer_live || timer_waiting);
  assign timer_stale    = timer_fresh && !(timer_live || timer_waiting);

  assign cancel_live    = cancel_flags == 3'b100;
  assign cancel_waiting = cancel_flags == 3'b000 && cancel_unacked;
  assign report_cancel  = cancel_fresh && !flags_busy && !port_reset && !report_timer && (cancel_live || cancel_waiting);
  assign drop_cancel    = cancel_fresh && !(cancel_live || cancel_waiting);

  // RESERVATION OUTPUT
  // A flush first, then a quarantine, then the held request.
  logic send_flush, send_reserve, output_free, quiet, send_any;

  assign output_free      = !reserve_valid || reserve_ready;
  assign quiet            = !flush_request && !port_reset && flushes == '0;
  assign send_flush       = output_free && flush_request;
  assign quarantine_pending = quarantine_fresh && quarantine_flags == {2'b11, quarantine_ending};
  assign send_quarantine    = !reserve_valid && quiet && quarantine_pending && !flags_busy && !report_timer &&
                              !report_cancel && !placed;
  assign quarantine_stale   = quarantine_fresh && quarantine_flags != {2'b11, quarantine_ending};
  assign send_reserve       = output_free && quiet && !quarantine_pending && held_valid && header_room && !clearing &&
                              !held_reported;
  assign held_take        = send_reserve;
  assign send_any         = send_flush || send_quarantine || send_reserve;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      reserve_valid <= 1'b0;
    else if (send_any)
      reserve_valid <= 1'b1;
    else if (reserve_ready)
      reserve_valid <= 1'b0;

  // The receiver reads the entry of a cancel and the kind of a flush only,
  // so the other fields load the held request every time and need no clear.
  always_ff @(posedge clk)
    if (send_any) begin
      reserve_data[35:34] <= send_flush ? (flush_clear ? CLEAR : FLUSH) : send_reserve ? RESERVE : CANCEL;
      reserve_data[33:29] <= send_reserve ? held_tag[4:0] : quarantine_entry;
      reserve_data[28:0]  <= {held_tag[19:5], held_words_minus_1, held_beat};
    end

  // FLUSHES AND THE FENCE
  // A port reset sends a flush that quarantines every entry at the
  // receiver, and the port takes no request while an entry placed before
  // the reset waits for its response. A header can still sit in the output
  // order behind a stopped bus, and its response would otherwise match a
  // new read of the same tag. The fence ends when those responses are in,
  // or after the read timeout counted from the reset. A second flush then
  // frees every entry of the port. The adapter reset sends that one only.
  logic       event_valid_q;
  logic [2:0] event_kind_q;
  logic [4:0] event_entry_q;
  logic       event_flag_q;
  logic       event_live;
  logic       live_events;                       // a live event in the second stage
  logic [2:0] live_kind;
  logic [4:0] live_entry;
  logic       live_flag;
  logic       live_flag_write;
  logic       live_stale;
  logic [3:0] fence_stamp;
  logic       fence_expired, fence_end;

  assign fence_end = fence && !port_reset && flushes == '0 && !flush_request && (in_flight == '0 || fence_expired);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flush_request <= 1'b1;
      flush_clear   <= 1'b1;
      flushes       <= '0;
      fence         <= 1'b0;
      fence_expired <= 1'b0;
    end else begin
      if (port_reset && !port_reset_seen) begin
        flush_request <= 1'b1;
        flush_clear   <= 1'b0;
      end else if (fence_end) begin
        flush_request <= 1'b1;
        flush_clear   <= 1'b1;
      end else if (send_flush)
        flush_request <= 1'b0;
      flushes <= flushes + 2'(send_flush) - 2'(event_valid_q && event_kind_q == EVENT_FLUSHED);

      if (port_reset && !port_reset_seen) begin
        fence         <= 1'b1;
        fence_expired <= 1'b0;
      end else if (fence_end)
        fence <= 1'b0;
      else if (4'(now - fence_stamp) >= 4'(EXPIRY))
        fence_expired <= 1'b1;
    end

  always_ff @(posedge clk)
    if (port_reset && !port_reset_seen)
      fence_stamp <= now;

  // Header queue
  always_ff @(posedge clk)
    if (send_reserve) begin
      header_memory[header_tail[2:0]] <= {MSG_READ_REQUEST, held_words_minus_1, held_tag, held_address};
      header_entry[header_tail[2:0]]  <= held_tag[4:0];
    end

  assign request_valid  = acked != '0;
  assign request_header = header_memory[header_head[2:0]];
  assign take_header    = request_valid && request_take;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      header_tail <= '0;
      header_head <= '0;
      headers     <= '0;
      acked       <= '0;
    end else if (port_reset) begin
      header_tail <= '0;
      header_head <= '0;
      headers     <= '0;
      acked       <= '0;
    end else begin
      if (send_reserve)
        header_tail <= header_tail + 4'd1;
      if (take_header || skip_header)
        header_head <= header_head + 4'd1;
      headers <= headers + 4'(send_reserve) - 4'(take_header || skip_header);
      acked   <= acked + 4'(live_events && live_kind == EVENT_ACK && !skip_header) - 4'(take_header);
    end

  // EVENTS
  // Events are registered before use. Until the fence and the flushes after
  // a port reset are over, every event of the port belongs to the old
  // reservations.
  // An event is judged live in the first stage and acts from the second,
  // so the choices above see the flag write as a register.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      event_valid_q <= 1'b0;
    else
      event_valid_q <= event_valid;

  always_ff @(posedge clk) begin
    event_kind_q  <= event_kind;
    event_entry_q <= event_entry;
    event_flag_q  <= event_flag;
  end

  assign event_live = event_valid_q && flushes == '0 && !flush_request && !port_reset && !fence;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      live_events     <= 1'b0;
      live_flag_write <= 1'b0;
      live_stale      <= 1'b0;
    end else begin
      live_events     <= event_live || release_pending && !event_valid_q;
      live_flag_write <= event_live && event_kind_q != EVENT_FLUSHED && event_kind_q != EVENT_CANCELLED ||
                         release_pending && !event_valid_q;
      live_stale      <= event_valid_q && event_kind_q == EVENT_FULL && !event_live;
    end

  // The release of a dropped request takes a cycle without an event
  always_ff @(posedge clk) begin
    live_kind  <= event_valid_q ? event_kind_q : EVENT_RELEASED;
    live_entry <= event_valid_q ? event_entry_q : release_entry;
    live_flag  <= event_flag_q;
  end

  // HELD REQUEST DROPPED
  // A held request that is reported timed out or cancelled before its
  // reservation leaves is dropped, and its entry is released at once,
  // because no response can come for it. This keeps the read stream's
  // requests moving while the cache chip's clock is stopped. The requests
  // that the read stream offers back to back after a timed-out one are
  // timed out as soon as the sweep finds them held, since they waited
  // behind the same stop. A reservation that leaves, or a cycle without a
  // request, ends this.
  assign held_drop = held_reported && !release_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_reported   <= 1'b0;
      intake_expired  <= 1'b0;
      release_pending <= 1'b0;
    end else if (port_reset) begin
      held_reported   <= 1'b0;
      intake_expired  <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      if (held_drop)
        held_reported <= 1'b0;
      else if (held_valid && !held_take && (report_timer && timer_is_held || report_cancel && cancel_is_held))
        held_reported <= 1'b1;
      if (send_reserve || !held_valid && !rd_req_valid)
        intake_expired <= 1'b0;
      else if (held_valid && report_timer && timer_is_held)
        intake_expired <= 1'b1;
      if (held_drop)
        release_pending <= 1'b1;
      else if (!event_valid_q)
        release_pending <= 1'b0;
    end

  always_ff @(posedge clk)
    if (held_drop)
      release_entry <= held_tag[4:0];

  // Entries placed and not yet answered, for the fence
  always_ff @(posedge clk or posedge rst)
    if (rst)
      in_flight <= '0;
    else if (fence_end)
      in_flight <= '0;
    else
      in_flight <= in_flight + 6'(placed) -
                   6'(event_valid_q && (event_kind_q == EVENT_FULL || event_kind_q == EVENT_RELEASED) && in_flight != '0);

  // A response completed between a port reset and the end of its fence,
  // and one that arrives for an owed entry, is counted here as the receiver
  // counts the ones it discards.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      count_stale <= 1'b0;
    else
      count_stale <= live_stale || live_events && live_kind == EVENT_FULL && event_flags[OWED];

  // Flag writes: the clearing after a reset, then an event, then a timer
  // report, a cancel report and a quarantine sent.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clear_step <= '0;
      clearing   <= 1'b1;
    end else if (port_reset) begin
      clear_step <= '0;
      clearing   <= 1'b1;
    end else if (clearing) begin
      clear_step <= clear_step + 5'd1;
      clearing   <= clear_step != 5'd31;
    end

  // An event of the second stage writes its flags even in the first cycle
  // of a port reset, because the clearing follows.
  assign flags_busy  = clearing || live_flag_write;
  assign flags_write = flags_busy || report_timer || report_cancel || send_quarantine;
  assign event_flags = flags[live_entry];

  // An entry reported before its acknowledgement is not sent when its
  // header is at the head, and the acknowledgement releases it instead.
  // Acknowledgements come in reservation order, so with no acknowledged
  // header waiting, the acknowledged one is at the head.
  assign skip_header = live_events && live_kind == EVENT_ACK && event_flags[OWED] && acked == '0;

  always_ff @(posedge clk)
    if (clearing)
      flags[clear_step] <= 3'b000;
    else if (flags_busy)
      flags[live_entry] <= {live_kind == EVENT_ACK && !skip_header, live_kind == EVENT_ACK && event_flags[OWED] && !skip_header,
                            1'b0};
    else if (report_timer)
      flags[timer_held_entry] <= {timer_flags[LIVE], 2'b10};
    else if (report_cancel)
      flags[cancel_held_entry] <= {cancel_flags[LIVE], 2'b10};
    else if (send_quarantine)
      flags[quarantine_entry] <= {!quarantine_ending, 2'b11};

  // Completions to the read stream. Every event that reports writes the
  // flags, so it never meets a report of the timer or a cancel.
  logic report_local;

  assign report_local = report_timer || report_cancel;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      rd_done_valid <= 1'b0;
    else
      rd_done_valid <= report_local ||
                       live_events && !port_reset && (live_kind == EVENT_FULL || live_kind == EVENT_RELEASED || skip_header);

  always_ff @(posedge clk) begin
    rd_done_entry     <= report_timer ? timer_held_entry : report_cancel ? cancel_held_entry : live_entry;
    rd_done_error     <= !report_local && live_kind == EVENT_FULL && live_flag && !event_flags[OWED];
    rd_done_cancelled <= report_local;
    rd_done_timeout   <= report_timer;
    rd_done_release   <= !report_local && (live_kind == EVENT_RELEASED || live_kind == EVENT_FULL && event_flags[OWED] ||
                                           skip_header);
  end

  // STAGING MEMORY
  // Written by the receiver in the bei domain. A beat is read only after the
  // completion of its request has crossed, well after it was written.
  logic [63:0] memory [512];
  logic [63:0] read_word;
  logic        read_pending;

  always_ff @(posedge clk_bei)
    if (slot_write)
      memory[slot_write_address] <= slot_write_data;

  assign slot_rd_ready = !port_rst;

  always_ff @(posedge clk)
    if (slot_rd_valid && slot_rd_ready)
      read_word <= memory[{slot_rd_slot, slot_rd_beat}];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_pending       <= 1'b0;
      slot_rd_data_valid <= 1'b0;
    end else begin
      read_pending       <= slot_rd_valid && slot_rd_ready;
      slot_rd_data_valid <= read_pending && !port_rst;
    end

  always_ff @(posedge clk)
    slot_rd_data <= read_word;
endmodule
