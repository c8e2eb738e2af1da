// Read staging of one port: read entries, their reservations and timeouts, and the 4 KB staging ring.
module backend_read_slots
  import zhpf_pkg::*;
#(
  parameter int TICK   = 1024,                  // core cycles of unstopped output bus per tick
  parameter int EXPIRY = 5                      // ticks after which a live entry is cancelled
) (
  // CORE SIDE
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  // read stream
  input  logic        rd_req_valid,
  output logic        rd_req_ready,
  input  logic [19:0] rd_req_tag,               // {ctx, generation, entry}
  input  logic [35:0] rd_req_address,
  input  logic [4:0]  rd_req_words_minus_1,
  input  logic [8:0]  rd_req_ring,
  output logic        rd_done_valid,
  output logic [4:0]  rd_done_entry,
  output logic        rd_done_finished,
  output logic        rd_done_error,
  output logic        rd_done_timeout,
  output logic        rd_done_free,
  input  logic        rd_cancel_valid,
  input  logic [4:0]  rd_cancel_entry,
  input  logic        slot_rd_valid,
  output logic        slot_rd_ready,
  input  logic [8:0]  slot_rd_address,
  output logic        slot_rd_data_valid,
  output logic [63:0] slot_rd_data,

  // output bus stopped, in the core domain
  input  logic        bus_stopped,

  // toward the receiver: {kind, entry, ctx, generation, words_minus_1, ring}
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

  typedef enum logic [2:0] {
    ENTRY_FREE, ENTRY_RESERVING, ENTRY_LIVE, ENTRY_CANCELLING, ENTRY_CANCEL_DONE, ENTRY_QUARANTINE
  } entry_state_t;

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

  // CANCELS ASKED BY THE READ STREAM, registered
  logic       rd_cancel_q;
  logic [4:0] rd_cancel_entry_q;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      rd_cancel_q <= 1'b0;
    else
      rd_cancel_q <= rd_cancel_valid && !port_reset;

  always_ff @(posedge clk)
    rd_cancel_entry_q <= rd_cancel_entry;

  // REQUEST INTAKE
  // One request is held at a time. Its reservation goes to the receiver and its
  // header into the header queue; the header is released to the output order
  // only once the receiver has acknowledged the reservation, so no response
  // can arrive before the receiver knows its tag.
  logic        held_valid;
  logic [19:0] held_tag;
  logic [35:0] held_address;
  logic [4:0]  held_words_minus_1;
  logic [8:0]  held_ring;
  logic        held_take;

  logic [63:0] header_memory [8];
  logic [3:0]  header_tail, header_head;
  logic [3:0]  acked;                            // headers at the head already acknowledged
  logic [1:0]  flushes;                          // flushes not yet answered
  logic        flush_request;
  logic        header_room;

  assign header_room = 4'(header_tail - header_head) < 4'd8;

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
      held_ring          <= rd_req_ring;
    end

  // EVENTS
  // Events are registered before use. Until the flush after a port reset is
  // answered, every event of the port belongs to the old reservations.
  logic       event_valid_q;
  logic [2:0] event_kind_q;
  logic [4:0] event_entry_q;
  logic       event_flag_q;
  logic       live_events;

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

  // ENTRY STATES
  entry_state_t state [32];
  (* ram_style = "distributed" *)
  logic [2:0]   stamp [32];
  logic [2:0]   now;
  logic [$clog2(TICK)-1:0] tick_count;

  // Time runs only while the output bus moves, so that a cache holding the
  // bus stopped does not time out the reads queued behind the stop.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tick_count <= '0;
      now        <= '0;
    end else if (!bus_stopped) begin
      tick_count <= tick_count + 1'b1;
      if (tick_count == '1)
        now <= now + 3'd1;
    end

  // Sweep: one entry a cycle is read, judged and, if expired or if the read
  // stream has asked for it, cancelled. An asked cancel is not a timeout.
  logic [4:0]  sweep;
  logic        expire_valid;
  logic        expire_timed;
  logic [4:0]  expire_entry;
  logic        cancel_request;
  logic        cancel_request_timed;
  logic [4:0]  cancel_entry;
  logic [31:0] cancel_wanted;
  (* ram_style = "distributed" *)
  logic        cancel_timed [32];
  logic        cancel_hit, cancel_hit_last;        // an event names the cancel's entry
  logic        expire_hit, expire_hit_last;
  logic        cancel_sent;                        // a cancel left last cycle
  logic [4:0]  cancel_sent_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep        <= '0;
      expire_valid <= 1'b0;
    end else begin
      sweep        <= sweep + 5'd1;
      expire_valid <= state[sweep] == ENTRY_LIVE && !port_reset &&
                      (3'(now - stamp[sweep]) >= 3'(EXPIRY) || cancel_wanted[sweep]);
    end

  always_ff @(posedge clk) begin
    expire_entry <= sweep;
    expire_timed <= !cancel_wanted[sweep];
  end

  // Reservation output: a flush first, then a cancel, then the held request
  logic send_flush, send_cancel, send_reserve;

  assign send_flush   = (!reserve_valid || reserve_ready) && flush_request;
  assign cancel_hit   = live_events && event_entry_q == cancel_entry;
  assign expire_hit   = live_events && event_entry_q == expire_entry;
  assign send_cancel  = (!reserve_valid || reserve_ready) && !flush_request && cancel_request &&
                        !cancel_hit && !cancel_hit_last;
  assign send_reserve = (!reserve_valid || reserve_ready) && !flush_request && !cancel_request &&
                        held_valid && header_room && !port_reset && flushes == '0;
  assign held_take    = send_reserve;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      reserve_valid <= 1'b0;
    else if (send_flush || send_cancel || send_reserve)
      reserve_valid <= 1'b1;
    else if (reserve_ready)
      reserve_valid <= 1'b0;

  always_ff @(posedge clk)
    if (send_flush)
      reserve_data <= {FLUSH, 34'd0};
    else if (send_cancel)
      reserve_data <= {CANCEL, cancel_entry, 29'd0};
    else if (send_reserve)
      reserve_data <= {RESERVE, held_tag[4:0], held_tag[19:5], held_words_minus_1, held_ring};

  // A flush follows every port reset; the port takes no request until the
  // receiver has answered it, so no response of before the reset can be
  // written into the ring once it is used again.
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

  assign request_valid  = acked != '0;
  assign request_header = header_memory[header_head[2:0]];

  assign live_events = event_valid_q && flushes == '0 && !flush_request && !port_reset;

  // The named entry's state is read as the event enters, with this cycle's
  // writes applied in their order, so that the decision below starts from a
  // register.
  entry_state_t event_state;
  entry_state_t event_next;
  logic         event_moves;

  always_ff @(posedge clk)
    if (port_reset)
      event_state <= ENTRY_FREE;
    else if (event_moves && event_entry_q == event_entry)
      event_state <= event_next;
    else if (send_cancel && cancel_entry == event_entry)
      event_state <= ENTRY_CANCELLING;
    else if (send_reserve && held_tag[4:0] == event_entry)
      event_state <= ENTRY_RESERVING;
    else
      event_state <= state[event_entry];

  // The event's next state is worked out once, on the named entry's state
  always_comb begin
    event_next = event_state;
    case (event_kind_q)
      EVENT_ACK:
        if (event_state == ENTRY_RESERVING)
          event_next = ENTRY_LIVE;
      EVENT_FULL:
        if (event_state == ENTRY_LIVE)
          event_next = ENTRY_FREE;
        else if (event_state == ENTRY_CANCELLING)
          event_next = ENTRY_CANCEL_DONE;
      EVENT_CANCELLED:
        if (event_state == ENTRY_CANCELLING && event_flag_q)
          event_next = ENTRY_FREE;
        else if (event_state == ENTRY_CANCELLING)
          event_next = ENTRY_QUARANTINE;
        else if (event_state == ENTRY_CANCEL_DONE)
          event_next = ENTRY_FREE;
      EVENT_RELEASED:
        if (event_state == ENTRY_QUARANTINE)
          event_next = ENTRY_FREE;
      default: ;
    endcase
  end

  assign event_moves = live_events && event_next != event_state;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      header_tail    <= '0;
      header_head    <= '0;
      acked          <= '0;
      cancel_request <= 1'b0;
      cancel_wanted  <= '0;
      for (int n = 0; n < 32; n++)
        state[n] <= ENTRY_FREE;
    end else if (port_reset) begin
      header_tail    <= '0;
      header_head    <= '0;
      acked          <= '0;
      cancel_request <= 1'b0;
      cancel_wanted  <= '0;
      for (int n = 0; n < 32; n++)
        state[n] <= ENTRY_FREE;
    end else begin
      // An asked cancel waits until its entry is live, or ends with it
      for (int n = 0; n < 32; n++)
        if (rd_cancel_q && rd_cancel_entry_q == 5'(n))
          cancel_wanted[n] <= 1'b1;
        else if (state[n] == ENTRY_FREE || state[n] == ENTRY_CANCELLING)
          cancel_wanted[n] <= 1'b0;

      if (send_reserve) begin
        header_tail              <= header_tail + 4'd1;
        state[held_tag[4:0]]     <= ENTRY_RESERVING;
      end
      if (request_valid && request_take)
        header_head <= header_head + 4'd1;
      acked <= acked + 4'(live_events && event_kind_q == EVENT_ACK) - 4'(request_valid && request_take);

      // The sweep judged its entry live a cycle ago. Only a full event can end
      // a live entry, so a cancel is dropped when an event names its entry.
      if (send_cancel) begin
        cancel_request      <= 1'b0;
        state[cancel_entry] <= ENTRY_CANCELLING;
      end else if (cancel_request && (cancel_hit || cancel_hit_last)) begin
        cancel_request <= 1'b0;
      end else if (!cancel_request && expire_valid && !expire_hit && !expire_hit_last &&
                   !(cancel_sent && cancel_sent_entry == expire_entry)) begin
        cancel_request       <= 1'b1;
        cancel_request_timed <= expire_timed;
        cancel_entry         <= expire_entry;
      end

      if (event_moves)
        state[event_entry_q] <= event_next;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cancel_hit_last <= 1'b0;
      expire_hit_last <= 1'b0;
      cancel_sent     <= 1'b0;
    end else begin
      cancel_hit_last <= cancel_hit;
      expire_hit_last <= live_events && event_entry_q == sweep;
      cancel_sent     <= send_cancel;
    end

  always_ff @(posedge clk)
    cancel_sent_entry <= cancel_entry;

  always_ff @(posedge clk)
    if (live_events && event_kind_q == EVENT_ACK)
      stamp[event_entry_q] <= now;

  always_ff @(posedge clk)
    if (send_cancel && !port_reset)
      cancel_timed[cancel_entry] <= cancel_request_timed;

  // A response completed between a port reset and the receiver's flush is
  // dropped here, and counted as the receiver counts the ones after it.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      count_stale <= 1'b0;
    else
      count_stale <= event_valid_q && event_kind_q == EVENT_FULL && !live_events;

  // Completions to the read stream
  always_ff @(posedge clk or posedge rst)
    if (rst)
      rd_done_valid <= 1'b0;
    else
      rd_done_valid <= live_events && (
                         event_kind_q == EVENT_FULL && (event_state == ENTRY_LIVE || event_state == ENTRY_CANCELLING) ||
                         event_kind_q == EVENT_CANCELLED &&
                           (event_state == ENTRY_CANCELLING || event_state == ENTRY_CANCEL_DONE) ||
                         event_kind_q == EVENT_RELEASED && event_state == ENTRY_QUARANTINE);

  always_ff @(posedge clk) begin
    rd_done_entry    <= event_entry_q;
    rd_done_finished <= event_kind_q == EVENT_FULL ||
                        event_kind_q == EVENT_CANCELLED && event_state == ENTRY_CANCELLING;
    rd_done_error    <= event_kind_q == EVENT_FULL && event_flag_q;
    rd_done_timeout  <= event_kind_q == EVENT_CANCELLED && event_state == ENTRY_CANCELLING &&
                        cancel_timed[event_entry_q];
    rd_done_free     <= event_kind_q == EVENT_FULL && event_state == ENTRY_LIVE ||
                        event_kind_q == EVENT_CANCELLED && (event_flag_q || event_state == ENTRY_CANCEL_DONE) ||
                        event_kind_q == EVENT_RELEASED;
  end

  // STAGING RING
  // Written by the receiver in the bei domain. A beat is read only after the
  // completion of its request has crossed, well after it was written.
  logic [63:0] memory [512];
  logic [63:0] read_word;
  logic        read_pending;

  always_ff @(posedge clk_bei)
    if (slot_write)
      memory[slot_write_address] <= slot_write_data;

  always_ff @(posedge clk)
    if (slot_rd_valid && slot_rd_ready)
      read_word <= memory[slot_rd_address];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_rd_ready      <= 1'b0;
      read_pending       <= 1'b0;
      slot_rd_data_valid <= 1'b0;
    end else begin
      slot_rd_ready      <= !port_reset;
      read_pending       <= slot_rd_valid && slot_rd_ready;
      slot_rd_data_valid <= read_pending && !port_reset;
    end

  always_ff @(posedge clk)
    slot_rd_data <= read_word;
endmodule
