// Read staging of one port: read entries, their reservations and read timeout, and the staging memory.
module backend_read_slots
  import zhpf_pkg::*;
#(
  parameter int TICK   = 1024,                   // core cycles of unstopped output bus per tick
  parameter int EXPIRY = 5                       // ticks after which a live entry is cancelled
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
  output logic        rd_done_cancelled,         // the entry is quarantined until its late response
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
      port_reset_seen <= 1'b0;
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
  logic        header_room;

  assign header_room = !headers[3];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_valid   <= 1'b0;
      rd_req_ready <= 1'b0;
    end else if (port_reset) begin
      held_valid   <= 1'b0;
      rd_req_ready <= 1'b0;
    end else begin
      held_valid   <= held_valid && !held_take || rd_req_valid && rd_req_ready;
      rd_req_ready <= !(held_valid && !held_take || rd_req_valid && rd_req_ready) && flushes == '0 &&
                      !flush_request;
    end

  always_ff @(posedge clk)
    if (rd_req_valid && rd_req_ready) begin
      held_tag           <= rd_req_tag;
      held_address       <= rd_req_address;
      held_words_minus_1 <= rd_req_words_minus_1;
      held_beat          <= rd_req_beat;
    end

  // CANCELS
  // The read stream cancels the entries of an exchange that has ended, and
  // the timer those whose response is overdue. The receiver quarantines a
  // cancelled entry that is still live and answers either way; only a
  // quarantined entry is reported. Each entry is cancelled at most once.
  logic        cancel_held;                      // asked by the read stream
  logic [4:0]  cancel_held_entry;
  logic        timer_held;                       // asked by the timer
  logic [4:0]  timer_held_entry;
  logic        flags_busy;                       // an event writes the flags this cycle
  logic        flags_write;                      // any write of the flags this cycle
  logic        clearing;                         // the flags are cleared after a reset
  logic [4:0]  clear_step;
  logic [2:0]  flags [32];                       // {live, cancelling, timed}
  logic [2:1]  sweep_flags, timer_flags, cancel_flags;
  logic        timer_fresh, cancel_fresh;        // registered flags match the memory
  logic        event_timed;
  logic        send_cancel, send_timer;
  logic [4:0]  cancel_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cancel_held     <= 1'b0;
      rd_cancel_ready <= 1'b0;
    end else if (port_reset) begin
      cancel_held     <= 1'b0;
      rd_cancel_ready <= 1'b0;
    end else begin
      cancel_held     <= cancel_held && !send_cancel || rd_cancel_valid && rd_cancel_ready;
      rd_cancel_ready <= !(cancel_held && !send_cancel || rd_cancel_valid && rd_cancel_ready);
    end

  always_ff @(posedge clk)
    if (rd_cancel_valid && rd_cancel_ready)
      cancel_held_entry <= rd_cancel_entry;

  // Time runs only while the output bus moves, so that a cache holding the
  // bus stopped does not time out the reads queued behind the stop.
  logic [$clog2(TICK)-1:0] tick_count;
  logic [2:0]  now;
  logic [2:0]  stamp [32];
  logic [4:0]  sweep;
  logic        expired;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tick_count <= '0;
      now        <= '0;
    end else if (!bus_stopped) begin
      tick_count <= tick_count + 1'b1;
      if (tick_count == '1)
        now <= now + 3'd1;
    end

  // One entry a cycle is judged; an overdue one waits in the timer register
  // until the reservation output takes it.
  assign expired = sweep_flags[2] && !sweep_flags[1] && 3'(now - stamp[sweep]) >= 3'(EXPIRY);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep      <= '0;
      timer_held <= 1'b0;
    end else if (port_reset) begin
      sweep      <= '0;
      timer_held <= 1'b0;
    end else begin
      if (!timer_held)
        sweep <= sweep + 5'd1;
      if (send_timer || timer_fresh && (timer_flags[1] || !timer_flags[2]))
        timer_held <= 1'b0;
      else if (!timer_held && expired && !(send_cancel && cancel_held_entry == sweep))
        timer_held <= 1'b1;
    end

  always_ff @(posedge clk)
    if (!timer_held)
      timer_held_entry <= sweep;

  // Reservation output: a flush first, then a cancel, then the held request.
  // A cancel of an entry already cancelled or ended is dropped. The choice
  // takes only registers, and the flags of the timer and cancel registers
  // are read a cycle ahead. They are used once no flag write came between,
  // which costs a cancel one cycle.
  logic send_flush, send_reserve, drop_cancel, output_free, quiet;

  assign output_free  = !reserve_valid || reserve_ready;
  assign quiet        = !flush_request && !port_reset && flushes == '0;
  assign drop_cancel  = cancel_fresh && !flags_busy && (cancel_flags[1] || !cancel_flags[2]);
  assign send_flush   = output_free && flush_request;
  assign send_timer   = output_free && quiet && timer_fresh && !flags_busy && !timer_flags[1] && timer_flags[2];
  assign send_cancel  = drop_cancel || output_free && quiet && cancel_fresh && !flags_busy && !send_timer;
  assign send_reserve = output_free && quiet && !send_timer && !cancel_held && held_valid && header_room &&
                        !clearing;
  assign held_take    = send_reserve;
  assign cancel_entry = send_timer ? timer_held_entry : cancel_held_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      reserve_valid <= 1'b0;
    else if (send_flush || send_reserve || send_timer || send_cancel && !drop_cancel)
      reserve_valid <= 1'b1;
    else if (reserve_ready)
      reserve_valid <= 1'b0;

  // A dropped cancel must leave the data alone, because a reservation may
  // still wait in it for the receiver. The receiver reads the entry of a
  // cancel and the kind of a flush only, so the other fields load the held
  // request every time and the data needs no clear.
  logic send_any;

  assign send_any = send_flush || send_timer || send_cancel && !drop_cancel || send_reserve;

  always_ff @(posedge clk)
    if (send_any) begin
      reserve_data[35:34] <= send_flush ? FLUSH : send_reserve ? RESERVE : CANCEL;
      reserve_data[33:29] <= send_reserve ? held_tag[4:0] : cancel_entry;
      reserve_data[28:0]  <= {held_tag[19:5], held_words_minus_1, held_beat};
    end

  // A flush follows every port reset. The port takes no request until the
  // receiver has answered it, so no response of before the reset can be
  // written into the staging once it is used again.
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

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flush_request <= 1'b1;
      flushes       <= '0;
    end else begin
      if (port_reset && !port_reset_seen)
        flush_request <= 1'b1;
      else if (send_flush)
        flush_request <= 1'b0;
      flushes <= flushes + 2'(send_flush) - 2'(event_valid_q && event_kind_q == EVENT_FLUSHED);
    end

  // Header queue
  always_ff @(posedge clk)
    if (send_reserve)
      header_memory[header_tail[2:0]] <= {MSG_READ_REQUEST, held_words_minus_1, held_tag, held_address};

  logic take_header;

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
      if (take_header)
        header_head <= header_head + 4'd1;
      headers <= headers + 4'(send_reserve) - 4'(take_header);
      acked   <= acked + 4'(live_events && live_kind == EVENT_ACK) - 4'(take_header);
    end

  // EVENTS
  // Events are registered before use. Until the flush after a port reset is
  // answered, every event of the port belongs to the old reservations. An
  // event is judged live in the first stage and acts from the second, so
  // the reservation choice sees the flag write as a register.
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

  assign event_live = event_valid_q && flushes == '0 && !flush_request && !port_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      live_events     <= 1'b0;
      live_flag_write <= 1'b0;
    end else begin
      live_events     <= event_live;
      live_flag_write <= event_live && event_kind_q != EVENT_RELEASED && event_kind_q != EVENT_FLUSHED;
    end

  always_ff @(posedge clk) begin
    live_kind  <= event_kind_q;
    live_entry <= event_entry_q;
    live_flag  <= event_flag_q;
  end

  // A response completed between a port reset and the receiver's flush is
  // dropped here, and counted as the receiver counts the ones after it.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      count_stale <= 1'b0;
    else
      count_stale <= event_valid_q && event_kind_q == EVENT_FULL && !event_live;

  // ENTRY FLAGS
  // An entry is live from its acknowledgement until its response or a
  // cancel that quarantined it. A cancel the receiver found too late was
  // overtaken by the response, which has been reported already. The flags
  // {live, cancelling, timed} are in LUT RAM with one write a cycle: the
  // clearing after a reset, then an event, then a cancel sent, which waits
  // for a cycle without an event write.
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
  assign flags_write = flags_busy || send_timer || send_cancel && !drop_cancel;

  always_ff @(posedge clk)
    if (clearing)
      flags[clear_step] <= 3'b000;
    else if (flags_busy)
      flags[live_entry] <= {live_kind == EVENT_ACK, 2'b00};
    else if (send_timer || send_cancel && !drop_cancel)
      flags[cancel_entry] <= {1'b1, 1'b1, send_timer};

  assign sweep_flags = flags[sweep][2:1];
  assign event_timed = flags[live_entry][0];

  // Flags of the timer and cancel registers
  always_ff @(posedge clk) begin
    timer_flags  <= flags[timer_held_entry][2:1];
    cancel_flags <= flags[cancel_held_entry][2:1];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      timer_fresh  <= 1'b0;
      cancel_fresh <= 1'b0;
    end else if (port_reset) begin
      timer_fresh  <= 1'b0;
      cancel_fresh <= 1'b0;
    end else begin
      timer_fresh  <= timer_held && !send_timer && !(timer_fresh && (timer_flags[1] || !timer_flags[2])) &&
                      !flags_write;
      cancel_fresh <= cancel_held && !send_cancel && !flags_write;
    end

  always_ff @(posedge clk)
    if (live_events && live_kind == EVENT_ACK)
      stamp[live_entry] <= now;

  // Completions to the read stream
  always_ff @(posedge clk or posedge rst)
    if (rst)
      rd_done_valid <= 1'b0;
    else
      rd_done_valid <= live_events && !port_reset && (live_kind == EVENT_FULL || live_kind == EVENT_RELEASED ||
                                                      live_kind == EVENT_CANCELLED && live_flag);

  always_ff @(posedge clk) begin
    rd_done_entry     <= live_entry;
    rd_done_error     <= live_kind == EVENT_FULL && live_flag;
    rd_done_cancelled <= live_kind == EVENT_CANCELLED;
    rd_done_timeout   <= live_kind == EVENT_CANCELLED && event_timed;
    rd_done_release   <= live_kind == EVENT_RELEASED;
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
