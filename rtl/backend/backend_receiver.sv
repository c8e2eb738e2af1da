// Input bus receiver in the bei domain: parity check, response routing into slots, register accesses.
module backend_receiver
  import zhpf_pkg::*;
#(
  parameter int REGISTER_STOP = 20,             // stop at this many free register entries or fewer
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

  // RESERVATIONS: {port, kind, entry, ctx, generation, words_minus_1, beat}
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

  // SLOT MEMORIES
  output logic [1:0]  slot_write,
  output logic [8:0]  slot_write_address,
  output logic [63:0] slot_write_data,

  // COUNTERS, gray coded
  output logic [3:0]  stale_gray,
  output logic [3:0]  bad_gray
);
  localparam logic [1:0] RESERVE = 2'd0;
  localparam logic [1:0] CANCEL  = 2'd1;
  localparam logic [1:0] FLUSH   = 2'd2;
  localparam logic [1:0] CLEAR   = 2'd3;           // bit 1 marks a flush or a clear, bit 0 a cancel or a clear

  localparam logic [2:0] EVENT_ACK       = 3'd0;
  localparam logic [2:0] EVENT_FULL      = 3'd1;
  localparam logic [2:0] EVENT_CANCELLED = 3'd2;
  localparam logic [2:0] EVENT_RELEASED  = 3'd3;
  localparam logic [2:0] EVENT_FLUSHED   = 3'd4;

  // RESERVATION TABLE
  // Tag, length and staging beat per {port, entry} in LUT RAM, read as a
  // beat enters. The entry states {live, quarantined} are in LUT RAM as well,
  // with one write a cycle: a completion first, then a release, then a step
  // of the held reservation, cancel or flush. A cancel quarantines a live
  // entry and frees a quarantined one. A flush after a port reset
  // quarantines its port's entries one a cycle, and a clear frees them. The
  // adapter reset is followed by a clear.
  typedef struct packed {
    logic [11:0] ctx;
    logic [2:0]  generation;
    logic [4:0]  words_minus_1;
    logic [8:0]  beat;
  } entry_t;

  (* ram_style = "distributed" *)
  entry_t      table_entry [64];
  (* ram_style = "distributed" *)
  logic [1:0]  entry_state [64];

  // PARITY AND LOOKUP STAGE
  logic        beat_valid, beat_header;
  logic [63:0] beat_data;
  logic [7:0]  beat_bad;
  entry_t      bei_entry;
  logic [8:0]  beat_staging;                     // the entry's staging beat
  logic [3:0]  beat_last;                        // the reservation's last data beat
  logic        beat_match, beat_length_ok;       // the tag and length compares, made at the lookup
  logic        beat_routable;                    // a read response whose tag bytes have good parity
  logic        beat_ended, beat_released;        // this cycle's completion or release names the entry
  logic        beat_names_current, beat_names_header, beat_names_release;
  logic        last_release;
  logic        beat_live, beat_quarantine;
  logic [5:0]  bei_index;

  assign bei_index = {bei_data[55], bei_data[40:36]};
  assign bei_entry = table_entry[bei_index];

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      beat_valid <= 1'b0;
    else
      beat_valid <= bei_valid;

  always_ff @(posedge clk_bei) begin
    beat_header     <= bei_header;
    beat_data       <= bei_data;
    beat_staging       <= bei_entry.beat;
    beat_last          <= bei_entry.words_minus_1[4:1];
    beat_match      <= bei_entry.ctx == bei_data[55:44] && bei_entry.generation == bei_data[43:41];
    beat_length_ok  <= bei_entry.words_minus_1 == bei_data[60:56];
    {beat_live, beat_quarantine} <= entry_state[bei_index];
    for (int i = 0; i < 8; i++)
      beat_bad[i] <= !(^{bei_parity[i], bei_data[8*i +: 8]});
    beat_routable <= bei_data[63:61] == MSG_READ_RESPONSE &&
                     &{^{bei_parity[7], bei_data[63:56]}, ^{bei_parity[6], bei_data[55:48]},
                       ^{bei_parity[5], bei_data[47:40]}, ^{bei_parity[4], bei_data[39:32]}};
  end

  // HEADER DECODE
  typedef enum logic [1:0] {M_NONE, M_SLOT, M_DISCARD} mode_t;

  logic [2:0]  class_code;
  logic [5:0]  header_index;                      // {port, entry}
  logic        tag_bad;
  logic        header_match, header_length_ok;

  assign class_code       = beat_data[63:61];
  assign header_index     = {beat_data[55], beat_data[40:36]};
  assign tag_bad          = |beat_bad[7:4];
  assign header_match     = beat_match;
  assign header_length_ok = beat_length_ok;

  // RESPONSE STATE
  // The beats written are those of the reservation, so a response longer
  // than its request can't reach the staging of another entry; its length
  // mismatch marks it bad.
  mode_t       mode;
  logic [5:0]  current;                          // {port, entry}
  logic [8:0]  staging_base;
  logic [3:0]  beat_index, last_beat;
  logic        at_last;                          // the next data beat ends the response
  logic        response_bad;

  // EVENT AND RESERVATION
  // A reservation, cancel or flush is taken from its queue into a holding
  // register, so that the queue's read side does not wait on the decode of
  // the current beat. It is applied only when no header is in the lookup or
  // decode stage, so the live bits read at the lookup need no bypass for it.
  // A flush or clear steps through its port's entries in the held entry
  // field. A cancel or clear that reaches the entry whose response is being
  // written first ends that response as cut short, because after a stop of
  // bei_clk no further header may come to end it. The cut is a step of its
  // own that writes the entry free and sends the completion, and the cancel
  // or clear step follows. The compare with the response's entry is
  // registered, so a cancel or clear step waits a cycle after the held
  // register changes.
  logic        header_beat, data_beat, last_data, cut_short, cut_now, cut_step;
  logic        full_push, apply;
  logic        held_valid, held_settled, held_names_current;
  logic [36:0] held;
  logic        held_port;
  logic [1:0]  held_kind;
  logic [5:0]  held_index;
  logic        release_pending;
  logic [5:0]  release_index;
  logic        apply_step;
  logic [4:0]  flush_step;
  logic [1:0]  held_state;
  logic        state_write;
  logic [5:0]  state_index;
  logic [1:0]  state_value;
  logic        header_live, header_quarantined;
  logic        header_stale, header_slot, header_release, header_register, header_other;

  assign reserve_ready = !held_valid;
  assign held_port     = held[36];
  assign held_kind     = held[35:34];
  assign held_index    = {held[36], held[33:29]};

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      held_valid <= 1'b0;
    else if (reserve_valid && reserve_ready)
      held_valid <= 1'b1;
    else if (apply)
      held_valid <= 1'b0;

  always_ff @(posedge clk_bei)
    if (reserve_valid && reserve_ready)
      held <= reserve_data;
    else if (apply_step && !cut_now && held_kind[1])
      held[33:29] <= held[33:29] + 5'd1;

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      held_settled <= 1'b0;
    else
      held_settled <= held_valid && !(apply_step && !cut_now && held_kind[1]);

  always_ff @(posedge clk_bei)
    held_names_current <= held_index == (header_beat ? header_index : current);

  assign header_beat = beat_valid && beat_header;
  assign data_beat   = beat_valid && !beat_header;
  assign last_data   = data_beat && mode == M_SLOT && at_last;
  assign cut_short   = header_beat && mode == M_SLOT;
  assign full_push   = last_data || cut_short;
  assign apply_step  = held_valid && (held_settled || !held_kind[0]) && !full_push && !release_pending &&
                       !header_beat && !(bei_valid && bei_header);
  assign cut_now     = held_kind[0] && mode == M_SLOT && held_names_current;
  assign cut_step    = apply_step && cut_now;
  assign apply       = apply_step && !cut_now && (!held_kind[1] || flush_step == 5'd31);
  assign held_state  = entry_state[held_index];

  // The index and value do not wait on apply_step, which only enables the write
  assign state_write = full_push || release_pending || apply_step;
  assign state_index = full_push ? current : release_pending ? release_index : held_index;
  assign state_value = (full_push || release_pending) ? 2'b00 :
                       held_kind == RESERVE ? 2'b10 : held_kind == CLEAR ? 2'b00 :
                       {1'b0, !cut_now && (held_state[1] || held_kind == FLUSH && held_state[0])};

  always_ff @(posedge clk_bei)
    if (state_write)
      entry_state[state_index] <= state_value;

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei) begin
      flush_step <= '0;
    end else begin
      if (apply_step && !cut_now && held_kind[1])
        flush_step <= flush_step + 5'd1;
    end

  // The compares with this cycle's completion and release, the response
  // being written and the release waiting are made as the beat enters. A
  // reservation, cancel or flush step is never written while a header
  // enters, so it needs no compare.
  always_ff @(posedge clk_bei) begin
    beat_ended         <= full_push && current == bei_index;
    beat_released      <= release_pending && !full_push && release_index == bei_index;
    beat_names_current <= bei_index == (header_beat ? header_index : current);
    beat_names_header  <= bei_index == header_index;
    beat_names_release <= bei_index == release_index;
  end

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      last_release <= 1'b0;
    else
      last_release <= header_release;

  // The state was read a cycle ago; a completion or release written in that
  // cycle is applied here. A header for the entry whose response ends in this very cycle is a
  // second response for one request, and so is one for the entry whose
  // release is still to be written.
  assign header_live        = beat_live && !beat_ended && !(mode == M_SLOT && beat_names_current);
  assign header_quarantined = beat_quarantine && !beat_released &&
                              !(release_pending && (last_release ? beat_names_header : beat_names_release));

  assign header_slot     = header_beat && beat_routable && header_match && header_live;
  assign header_release  = header_beat && beat_routable && header_match && !header_live && header_quarantined;
  assign header_stale    = header_beat && class_code == MSG_READ_RESPONSE && !tag_bad && !header_slot;
  assign header_register = header_beat && (class_code == MSG_REGISTER_WRITE || class_code == MSG_REGISTER_READ);
  assign header_other    = header_beat && !header_register && class_code != MSG_READ_RESPONSE;

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei) begin
      mode         <= M_NONE;
      current      <= '0;
      staging_base <= '0;
      beat_index   <= '0;
      last_beat    <= '0;
      at_last      <= 1'b0;
      response_bad <= 1'b0;
    end else begin
      if (header_beat) begin
        if (header_slot)
          mode <= M_SLOT;
        else if (header_register)
          mode <= M_NONE;
        else
          mode <= M_DISCARD;
        current      <= header_index;
        staging_base <= beat_staging;
        beat_index   <= '0;
        last_beat    <= beat_last;
        at_last      <= beat_last == '0;
        response_bad <= |beat_bad[3:0] || !header_length_ok;
      end else if (data_beat && mode == M_SLOT) begin
        beat_index   <= beat_index + 4'd1;
        at_last      <= beat_index + 4'd1 == last_beat;
        response_bad <= response_bad || |beat_bad;
        if (last_data)
          mode <= M_NONE;
      end
      if (cut_step)
        mode <= M_DISCARD;
    end

  // The table is written a cycle after the reservation is applied. No
  // response for it can come that early, because its request is sent only
  // after the acknowledgement.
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
    table_write_data  <= held[28:0];                 // ctx, generation, words_minus_1, beat
    if (table_write)
      table_entry[table_write_index] <= table_write_data;
  end

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      release_pending <= 1'b0;
    else begin
      if (header_release)
        release_pending <= 1'b1;
      else if (!full_push)
        release_pending <= 1'b0;
    end

  always_ff @(posedge clk_bei)
    if (header_release)
      release_index <= header_index;

  // EVENTS
  // The core takes one event a cycle at 90 MHz. A completion goes first, then
  // a release held from a header beat, then the held reservation's answer.
  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei) begin
      event_valid <= 1'b0;
      event_data  <= '0;
    end else begin
      event_valid <= full_push || release_pending || apply || cut_step;
      if (full_push)
        event_data <= {EVENT_FULL, current, cut_short || response_bad || (data_beat && |beat_bad)};
      else if (release_pending)
        event_data <= {EVENT_RELEASED, release_index, 1'b0};
      else if (cut_now)
        event_data <= {EVENT_FULL, current, 1'b1};
      else if (held_kind == RESERVE)
        event_data <= {EVENT_ACK, held_index, 1'b0};
      else if (held_kind == CANCEL && held_state == 2'b01)
        event_data <= {EVENT_RELEASED, held_index, 1'b0};
      else if (held_kind == CANCEL)
        event_data <= {EVENT_CANCELLED, held_index, held_state[1]};
      else
        event_data <= {EVENT_FLUSHED, held_port, 5'd0, 1'b0};
    end

  // STAGING WRITES
  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      slot_write <= '0;
    else
      slot_write <= {2{data_beat && mode == M_SLOT}} & {current[5], !current[5]};

  always_ff @(posedge clk_bei) begin
    slot_write_address <= staging_base + 9'(beat_index);
    slot_write_data    <= beat_data;
  end

  // REGISTER ACCESSES
  // A register access with a parity error is dropped and counted, and a read
  // dropped so gets no reply.
  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      register_valid <= 1'b0;
    else
      register_valid <= header_register && !(|beat_bad);

  always_ff @(posedge clk_bei)
    register_data <= {class_code == MSG_REGISTER_WRITE, beat_data[47:32], beat_data[31:0]};

  // FLOW CONTROL
  // Register accesses and events are the only beats that need space here,
  // because every response has a slot or is discarded. Four beats are in the
  // capture pipeline when stop is decided, so the threshold is 16 + 4.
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
      stale_step  <= header_stale;
      bad_step    <= (header_beat && (tag_bad && class_code == MSG_READ_RESPONSE)) ||
                     (header_register && |beat_bad) || header_other ||
                     (data_beat && mode == M_SLOT && |beat_bad);
      stale_count <= stale_count + 4'(stale_step);
      bad_count   <= bad_count + 4'(bad_step);
      stale_gray  <= (stale_count + 4'(stale_step)) ^ ((stale_count + 4'(stale_step)) >> 1);
      bad_gray    <= (bad_count + 4'(bad_step)) ^ ((bad_count + 4'(bad_step)) >> 1);
    end
endmodule
