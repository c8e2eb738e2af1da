// Input bus receiver in the bei domain: parity check, response routing into slots, register accesses.
module backend_receiver
  import zhpf_pkg::*;
#(
  parameter int REGISTER_STOP = 21,             // stop at this many free register entries or fewer
  parameter int EVENT_STOP    = 8
) (
  input  logic        clk_bei,
  input  logic        rst_bei,

  // BUS, after the I/O cells
  input  logic [63:0] bei_data,
  input  logic [7:0]  bei_parity,
  input  logic        bei_valid,
  input  logic        bei_header,
  output logic        bei_stop,

  // RESERVATIONS: {port, kind, entry, ctx, generation, words_minus_1, ring}
  input  logic        reserve_valid,
  output logic        reserve_ready,
  input  logic [36:0] reserve_data,

  // EVENTS TO THE CORE: {kind, port, entry, flag}
  output logic        event_valid,
  output logic [9:0]  event_data,
  input  logic [4:0]  event_space,

  // REGISTER ACCESSES: {write, address, value}
  output logic        register_valid,
  output logic [48:0] register_data,
  input  logic [5:0]  register_space,

  // STAGING RINGS
  output logic [1:0]  slot_write,
  output logic [8:0]  slot_write_address,
  output logic [63:0] slot_write_data,

  // COUNTERS, gray coded
  output logic [3:0]  stale_gray,
  output logic [3:0]  bad_gray
);
  localparam logic [1:0] RESERVE = 2'd0;
  localparam logic [1:0] CANCEL  = 2'd1;

  localparam logic [2:0] EVENT_ACK       = 3'd0;
  localparam logic [2:0] EVENT_FULL      = 3'd1;
  localparam logic [2:0] EVENT_CANCELLED = 3'd2;
  localparam logic [2:0] EVENT_RELEASED  = 3'd3;
  localparam logic [2:0] EVENT_FLUSHED   = 3'd4;

  // RESERVATION TABLE
  // Tag, length and ring address per {port, entry} in LUT RAM; the live and
  // quarantine bits in flip-flops, read at the decode so that a cancel or a
  // completion a cycle earlier is seen.
  typedef struct packed {
    logic [11:0] ctx;
    logic [2:0]  generation;
    logic [4:0]  words_minus_1;
    logic [8:0]  ring;
  } entry_t;

  (* ram_style = "distributed" *)
  entry_t      table_entry [64];
  logic [63:0] live;
  logic [63:0] quarantine;

  // UPDATES OF THE LIVE AND QUARANTINE BITS
  // The bits are read for a beat as it enters, two cycles before its decode.
  // The updates of those two cycles are applied to the copy on the way, so
  // the decode sees the bits as they stand.
  typedef struct packed {
    logic       full;
    logic [5:0] full_index;
    logic       apply;
    logic [1:0] kind;
    logic [5:0] index;
    logic       quarantine;                      // value a cancel leaves
    logic       release_valid;
    logic [5:0] release_index;
  } update_t;

  update_t now_update, last_update;

  function automatic logic [1:0] updated(input logic [1:0] bits, input update_t u, input logic [5:0] index);
    logic live_bit, quarantine_bit;
    {live_bit, quarantine_bit} = bits;
    if (u.full && u.full_index == index)
      live_bit = 1'b0;
    if (u.release_valid && u.release_index == index)
      quarantine_bit = 1'b0;
    if (u.apply && u.kind == RESERVE && u.index == index) begin
      live_bit       = 1'b1;
      quarantine_bit = 1'b0;
    end else if (u.apply && u.kind == CANCEL && u.index == index) begin
      live_bit       = 1'b0;
      quarantine_bit = u.quarantine;
    end else if (u.apply && u.kind != RESERVE && u.kind != CANCEL && u.index[5] == index[5]) begin
      live_bit       = 1'b0;
      quarantine_bit = 1'b0;
    end
    return {live_bit, quarantine_bit};
  endfunction

  // The same for the completions and releases of the current cycle, with the
  // index compares registered a stage earlier. A reservation, cancel or flush
  // is never applied while a header it names is in the compare stage.
  function automatic logic [1:0] updated_now(input logic [1:0] bits, input logic full, input logic release_now,
                                             input logic names_current, input logic names_release);
    logic live_bit, quarantine_bit;
    {live_bit, quarantine_bit} = bits;
    if (full && names_current)
      live_bit = 1'b0;
    if (release_now && names_release)
      quarantine_bit = 1'b0;
    return {live_bit, quarantine_bit};
  endfunction

  // The reservation, cancel or flush waiting to be applied
  logic [36:0] held;
  logic [5:0]  header_index;                     // {port, entry} of the header in decode
  logic [63:0] header_mask;                      // the same, one-hot

  // PARITY AND LOOKUP STAGE
  logic        beat_valid, beat_header;
  logic [63:0] beat_data;
  logic [7:0]  beat_bad;
  entry_t      beat_entry;
  logic [1:0]  beat_bits;                        // {live, quarantine} as read
  logic        beat_names_current, beat_names_held, beat_names_port;

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      beat_valid <= 1'b0;
    else
      beat_valid <= bei_valid;

  always_ff @(posedge clk_bei) begin
    beat_header <= bei_header;
    beat_data   <= bei_data;
    beat_entry  <= table_entry[{bei_data[55], bei_data[40:36]}];
    beat_bits   <= {live[{bei_data[55], bei_data[40:36]}], quarantine[{bei_data[55], bei_data[40:36]}]};
    beat_names_held    <= {bei_data[55], bei_data[40:36]} == {held[36], held[33:29]};
    beat_names_port    <= bei_data[55] == held[36];
    for (int i = 0; i < 8; i++)
      beat_bad[i] <= !(^{bei_parity[i], bei_data[8*i +: 8]});
  end

  // COMPARE STAGE
  logic        check_valid, check_header, check_match, check_length_ok;
  logic [63:0] check_data;
  logic [7:0]  check_bad;
  logic [8:0]  check_ring;
  logic [3:0]  check_last_beat;                   // last beat of the reservation
  logic        check_live, check_quarantine;

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      check_valid <= 1'b0;
    else
      check_valid <= beat_valid;

  always_ff @(posedge clk_bei) begin
    header_mask     <= 64'(1) << {beat_data[55], beat_data[40:36]};
    check_header    <= beat_header;
    check_data      <= beat_data;
    check_bad       <= beat_bad;
    check_match     <= beat_entry.ctx == beat_data[55:44] && beat_entry.generation == beat_data[43:41];
    check_length_ok <= beat_entry.words_minus_1 == beat_data[60:56];
    check_ring      <= beat_entry.ring;
    check_last_beat <= beat_entry.words_minus_1[4:1];
    {check_live, check_quarantine} <=
      updated_now(updated(beat_bits, last_update, {beat_data[55], beat_data[40:36]}), now_update.full,
                  now_update.release_valid, beat_names_current, {beat_data[55], beat_data[40:36]} == header_index);
  end

  // HEADER DECODE
  typedef enum logic [1:0] {M_NONE, M_SLOT, M_DISCARD} mode_t;

  logic [2:0]  class_code;
  logic        tag_bad;

  assign class_code   = check_data[63:61];
  assign header_index = {check_data[55], check_data[40:36]};
  assign tag_bad      = |check_bad[7:4];

  // RESPONSE STATE
  mode_t       mode;
  logic [5:0]  current;                          // {port, entry}
  logic [8:0]  ring_base;
  logic [3:0]  beat_index, last_beat, room_beat;
  logic        at_last;                          // the next data beat ends the response
  logic        response_bad;

  // EVENT AND RESERVATION
  // A reservation, cancel or flush is taken from its queue into a holding
  // register, so that the queue's read side does not wait on the decode.
  logic        header_beat, data_beat, last_data, cut_short;
  logic        full_push, apply, kill;
  logic        held_valid;
  logic [1:0]  held_kind;
  logic        held_port;
  logic [5:0]  held_index;
  logic        release_valid;
  logic [5:0]  release_index;
  logic        held_fresh;                         // taken from the queue last cycle
  logic [63:0] held_mask, current_mask;
  logic        cancel_quarantine;                  // a cancel now leaves its entry quarantined
  logic        header_stale, header_slot, header_release, header_register, header_other;

  assign reserve_ready = !held_valid;
  assign held_port     = held[36];
  assign held_kind     = held[35:34];
  assign held_index    = {held[36], held[33:29]};

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei) begin
      held_valid <= 1'b0;
      held_fresh <= 1'b0;
    end else begin
      held_fresh <= reserve_valid && reserve_ready;
      if (reserve_valid && reserve_ready)
        held_valid <= 1'b1;
      else if (apply)
        held_valid <= 1'b0;
    end

  always_ff @(posedge clk_bei)
    if (reserve_valid && reserve_ready)
      held <= reserve_data;

  assign header_beat     = check_valid && check_header;
  assign data_beat       = check_valid && !check_header;
  assign last_data       = data_beat && mode == M_SLOT && at_last;
  assign cut_short       = header_beat && mode == M_SLOT;
  assign full_push       = last_data || cut_short;
  // A reservation, cancel or flush is not applied while a header it names is
  // in the compare or decode stage, so the live bits need no bypass for it
  // and a cancel cuts the response after its header. The test is made a cycle
  // ahead from the beats entering those stages; a reservation just taken
  // waits a cycle for it.
  logic apply_blocked;

  always_ff @(posedge clk_bei)
    apply_blocked <= (held_kind == RESERVE || held_kind == CANCEL) ?
                       bei_valid && bei_header && {bei_data[55], bei_data[40:36]} == held_index ||
                       beat_valid && beat_header && beat_names_held :
                       bei_valid && bei_header && bei_data[55] == held_port ||
                       beat_valid && beat_header && beat_names_port;

  assign apply           = held_valid && !held_fresh && !full_push && !release_valid && !apply_blocked;

  // A cancel or flush that meets the response being written cuts it
  assign kill = apply && mode == M_SLOT && !header_beat &&
                (held_kind == CANCEL && current == held_index || held_kind != RESERVE && held_kind != CANCEL &&
                 current[5] == held_port);

  assign header_slot     = header_beat && class_code == MSG_READ_RESPONSE && !tag_bad && check_match &&
                           check_live;
  assign header_release  = header_beat && class_code == MSG_READ_RESPONSE && !tag_bad && check_match &&
                           !check_live && check_quarantine;
  assign header_stale    = header_beat && class_code == MSG_READ_RESPONSE && !tag_bad && !header_slot;
  assign header_register = header_beat && (class_code == MSG_REGISTER_WRITE || class_code == MSG_REGISTER_READ);
  assign header_other    = header_beat && !header_register && class_code != MSG_READ_RESPONSE;

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei) begin
      mode         <= M_NONE;
      current      <= '0;
      ring_base    <= '0;
      beat_index   <= '0;
      last_beat    <= '0;
      room_beat    <= '0;
      at_last      <= 1'b0;
      response_bad <= 1'b0;
      live         <= '0;
      quarantine   <= '0;
    end else begin
      if (header_beat) begin
        if (header_slot)
          mode <= M_SLOT;
        else if (header_register)
          mode <= M_NONE;
        else
          mode <= M_DISCARD;
        current      <= header_index;
        ring_base    <= check_ring;
        beat_index   <= '0;
        last_beat    <= check_data[60:57];
        room_beat    <= check_last_beat;
        at_last      <= check_data[60:57] == '0;
        response_bad <= |check_bad[3:0] || !check_length_ok;
      end else if (data_beat && mode == M_SLOT) begin
        beat_index   <= beat_index + 1'b1;
        at_last      <= beat_index + 4'd1 == last_beat;
        response_bad <= response_bad || |check_bad;
        if (last_data)
          mode <= M_NONE;
      end
      if (kill)
        mode <= M_DISCARD;

      // A completed response frees its entry; a late one releases it from
      // quarantine. The entries are one-hot masks registered ahead.
      for (int n = 0; n < 64; n++) begin
        if (full_push && current_mask[n])
          live[n] <= 1'b0;
        if (header_release && header_mask[n])
          quarantine[n] <= 1'b0;
        if (apply && held_mask[n] && held_kind == RESERVE) begin
          live[n]       <= 1'b1;
          quarantine[n] <= 1'b0;
        end else if (apply && held_mask[n] && held_kind == CANCEL) begin
          live[n]       <= 1'b0;
          quarantine[n] <= cancel_quarantine;
        end else if (apply && held_kind != RESERVE && held_kind != CANCEL && held_port == n[5]) begin
          live[n]       <= 1'b0;
          quarantine[n] <= 1'b0;
        end
      end
    end

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      current_mask <= '0;
    else if (header_beat)
      current_mask <= header_mask;

  always_ff @(posedge clk_bei)
    if (reserve_valid && reserve_ready)
      held_mask <= 64'(1) << {reserve_data[36], reserve_data[33:29]};

  // The held entry's live bit is read a cycle ahead. The only update it can
  // miss is a completion of that entry in the cycle before, because a held
  // entry is never applied in the cycle after it was taken.
  logic held_live;

  always_ff @(posedge clk_bei)
    held_live <= |(live & held_mask);

  assign cancel_quarantine = held_live && !(last_update.full && last_update.full_index == held_index) &&
                             !(mode == M_SLOT && current == held_index);

  // The table is written a cycle after the reservation is applied. No response
  // for it can come that early, because its request is sent only after the
  // acknowledgement.
  logic        table_write;
  logic [5:0]  table_write_index;
  entry_t      table_write_data;

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      table_write <= 1'b0;
    else
      table_write <= apply && held_kind == RESERVE;

  always_ff @(posedge clk_bei) begin
    table_write_index <= held_index;
    table_write_data  <= {held[28:14], held[13:9], held[8:0]};
    if (table_write)
      table_entry[table_write_index] <= table_write_data;
  end

  // The entry that will be the current one in the beat's compare stage
  always_ff @(posedge clk_bei)
    beat_names_current <= {bei_data[55], bei_data[40:36]} == (header_beat ? header_index : current);

  always_comb begin
    now_update.full          = full_push;
    now_update.full_index    = current;
    now_update.apply         = apply;
    now_update.kind          = held_kind;
    now_update.index         = held_index;
    now_update.quarantine    = cancel_quarantine;
    now_update.release_valid = header_release;
    now_update.release_index = header_index;
  end

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      last_update <= '0;
    else
      last_update <= now_update;

  // EVENTS
  // The core takes one event a cycle at 90 MHz. Completions go first, then a
  // release held from a header beat, then the held reservation's answer.
  logic       cancel_released;

  assign cancel_released = !cancel_quarantine;

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei) begin
      release_valid <= 1'b0;
      release_index <= '0;
    end else if (header_release) begin
      release_valid <= 1'b1;
      release_index <= header_index;
    end else if (!full_push) begin
      release_valid <= 1'b0;
    end

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei) begin
      event_valid <= 1'b0;
      event_data  <= '0;
    end else begin
      event_valid <= full_push || release_valid || apply;
      if (full_push)
        event_data <= {EVENT_FULL, current, cut_short || response_bad || (data_beat && |check_bad) ||
                       beat_index > room_beat};
      else if (release_valid)
        event_data <= {EVENT_RELEASED, release_index, 1'b0};
      else
        case (held_kind)
          RESERVE: event_data <= {EVENT_ACK, held_index, 1'b0};
          CANCEL:  event_data <= {EVENT_CANCELLED, held_index, cancel_released};
          default: event_data <= {EVENT_FLUSHED, held_port, 5'd0, 1'b0};
        endcase
    end

  // RING WRITES
  // Beats past the reservation are not written, so a response longer than its
  // request can't reach the next one's ring space.
  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      slot_write <= '0;
    else
      slot_write <= {2{data_beat && mode == M_SLOT && !kill && beat_index <= room_beat}} &
                    {current[5], !current[5]};

  always_ff @(posedge clk_bei) begin
    slot_write_address <= ring_base + 9'(beat_index);
    slot_write_data    <= check_data;
  end

  // REGISTER ACCESSES
  // A register access with a parity error is dropped and counted, and a read
  // dropped so gets no reply.
  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      register_valid <= 1'b0;
    else
      register_valid <= header_register && !(|check_bad);

  always_ff @(posedge clk_bei)
    register_data <= {class_code == MSG_REGISTER_WRITE, check_data[47:32], check_data[31:0]};

  // FLOW CONTROL
  // Register accesses and events are the only beats that need space here,
  // because every response has ring space or is discarded. Five beats are in
  // the capture pipeline when stop is decided, so the threshold is 16 + 5.
  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      bei_stop <= 1'b1;
    else
      bei_stop <= 32'(register_space) <= REGISTER_STOP || 32'(event_space) <= EVENT_STOP;

  // COUNTERS
  logic [3:0] stale_count, bad_count;
  logic       stale_step, bad_step;

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei) begin
      stale_step  <= 1'b0;
      bad_step    <= 1'b0;
      stale_count <= '0;
      bad_count   <= '0;
      stale_gray  <= '0;
      bad_gray    <= '0;
    end else begin
      stale_step  <= header_stale || kill;
      bad_step    <= (header_beat && (tag_bad && class_code == MSG_READ_RESPONSE)) ||
                     (header_register && |check_bad) || header_other ||
                     (data_beat && mode == M_SLOT && |check_bad);
      stale_count <= stale_count + 4'(stale_step);
      bad_count   <= bad_count + 4'(bad_step);
      stale_gray  <= (stale_count + 4'(stale_step)) ^ ((stale_count + 4'(stale_step)) >> 1);
      bad_gray    <= (bad_count + 4'(bad_step)) ^ ((bad_count + 4'(bad_step)) >> 1);
    end
endmodule
