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

  // RESERVATIONS: {port, slot, ctx, generation, words_minus_1}
  input  logic        reserve_valid,
  output logic        reserve_ready,
  input  logic [25:0] reserve_data,

  // EVENTS TO THE CORE: {full, port, slot, error}, full = 0 is an acknowledgement
  output logic        event_valid,
  output logic [4:0]  event_data,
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
  // RESERVATION TABLE
  typedef struct packed {
    logic        live;
    logic [11:0] ctx;
    logic [2:0]  generation;
    logic [7:0]  words_minus_1;
  } entry_t;

  entry_t table_entry [8];

  // PARITY AND LOOKUP STAGE
  // The tag is looked up here, a cycle before the decode, against the table
  // as it stood. A reservation written meanwhile is caught in the decode.
  logic        beat_valid, beat_header, beat_match, beat_length_ok;
  logic [63:0] beat_data;
  logic [7:0]  beat_bad;
  logic [7:0]  entry_match, entry_length, entry_select;

  // Every entry is compared before the tag selects one, and the select is
  // one-hot, to keep the table select out of the compare. Icarus can't
  // select a field of an unpacked array element, so the entries are sliced:
  // [23] live, [22:11] ctx, [10:8] generation, [7:0] words_minus_1.
  for (genvar e = 0; e < 8; e++) begin : tag_compare
    assign entry_match[e]  = table_entry[e][23:8] == {1'b1, bei_data[52:38]};
    assign entry_length[e] = table_entry[e][7:0] == bei_data[60:53];
    assign entry_select[e] = {bei_data[52], bei_data[37:36]} == 3'(e);
  end

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      beat_valid <= 1'b0;
    else
      beat_valid <= bei_valid;

  always_ff @(posedge clk_bei) begin
    beat_header    <= bei_header;
    beat_data      <= bei_data;
    beat_match     <= |(entry_match & entry_select);
    beat_length_ok <= |(entry_length & entry_select);
    for (int i = 0; i < 8; i++)
      beat_bad[i] <= !(^{bei_parity[i], bei_data[8*i +: 8]});
  end

  // HEADER DECODE
  typedef enum logic [1:0] {M_NONE, M_SLOT, M_DISCARD} mode_t;

  logic [2:0]  class_code;
  logic [2:0]  header_index;
  logic        tag_bad;

  assign class_code   = beat_data[63:61];
  assign header_index = {beat_data[52], beat_data[37:36]};
  assign tag_bad      = |beat_bad[7:4];

  // RESPONSE STATE
  mode_t       mode;
  logic [2:0]  current;                          // {port, slot}
  logic [6:0]  beat_index, beats_left;            // data beats after this one
  logic        at_last;                          // the next data beat ends the response
  logic        response_bad;

  // EVENT AND RESERVATION
  // A reservation is taken from its queue into a holding register, so that
  // the queue's read side does not wait on the decode of the current beat.
  logic        header_beat, data_beat, last_data, cut_short;
  logic        full_push, apply, kill;
  logic [2:0]  reserve_index;
  logic        held_valid;
  logic [25:0] held;

  assign reserve_ready = !held_valid;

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
  logic        header_stale, header_slot, header_register, header_other;

  assign header_beat     = beat_valid && beat_header;
  assign data_beat       = beat_valid && !beat_header;
  assign last_data       = data_beat && mode == M_SLOT && at_last;
  assign cut_short       = header_beat && mode == M_SLOT;
  assign full_push       = last_data || cut_short;
  assign reserve_index   = held[25:23];
  assign apply           = held_valid && !full_push;
  assign kill            = apply && mode == M_SLOT && current == reserve_index && !header_beat;

  // A response for a slot whose reservation is being written, or was written
  // a cycle ago, is an old one: its new request has not been sent yet.
  logic       applied;
  logic [2:0] applied_index;

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei) begin
      applied       <= 1'b0;
      applied_index <= '0;
    end else begin
      applied       <= apply;
      applied_index <= reserve_index;
    end

  assign header_slot     = header_beat && class_code == MSG_READ_RESPONSE && !tag_bad && beat_match &&
                           !(apply && reserve_index == header_index) &&
                           !(applied && applied_index == header_index);
  assign header_stale    = header_beat && class_code == MSG_READ_RESPONSE && !tag_bad && !header_slot;
  assign header_register = header_beat && (class_code == MSG_REGISTER_WRITE || class_code == MSG_REGISTER_READ);
  assign header_other    = header_beat && !header_register && class_code != MSG_READ_RESPONSE;

  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei) begin
      mode         <= M_NONE;
      current      <= '0;
      beat_index   <= '0;
      beats_left   <= '0;
      at_last      <= 1'b0;
      response_bad <= 1'b0;
      for (int i = 0; i < 8; i++)
        table_entry[i] <= '0;
    end else begin
      if (header_beat) begin
        if (header_slot)
          mode <= M_SLOT;
        else if (header_register)
          mode <= M_NONE;
        else
          mode <= M_DISCARD;
        current      <= header_index;
        beat_index   <= '0;
        beats_left   <= beat_data[60:54];
        at_last      <= beat_data[60:54] == '0;
        response_bad <= |beat_bad[3:0] || !beat_length_ok;
      end else if (data_beat && mode == M_SLOT) begin
        beat_index   <= beat_index + 1'b1;
        beats_left   <= beats_left - 1'b1;
        at_last      <= beats_left == 7'd1;
        response_bad <= response_bad || |beat_bad;
        if (last_data)
          mode <= M_NONE;
      end
      if (kill)
        mode <= M_DISCARD;

      if (apply)
        table_entry[reserve_index] <= {1'b1, held[22:0]};      // live, ctx, generation, words_minus_1
    end

  // EVENTS
  // The core takes one event a cycle at 90 MHz, faster than responses of two
  // beats or more can end at 133 MHz; the stop threshold covers the rest.
  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei) begin
      event_valid <= 1'b0;
      event_data  <= '0;
    end else begin
      event_valid <= full_push || apply;
      if (full_push)
        event_data <= {1'b1, current, cut_short || response_bad || (data_beat && |beat_bad)};
      else
        event_data <= {1'b0, reserve_index, 1'b0};
    end

  // SLOT WRITES
  always_ff @(posedge clk_bei or posedge rst_bei)
    if (rst_bei)
      slot_write <= '0;
    else
      slot_write <= {2{data_beat && mode == M_SLOT && !kill}} & {current[2], !current[2]};

  always_ff @(posedge clk_bei) begin
    slot_write_address <= {current[1:0], beat_index};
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
      stale_step  <= header_stale || kill;
      bad_step    <= (header_beat && (tag_bad && class_code == MSG_READ_RESPONSE)) ||
                     (header_register && |beat_bad) || header_other ||
                     (data_beat && mode == M_SLOT && |beat_bad);
      stale_count <= stale_count + 4'(stale_step);
      bad_count   <= bad_count + 4'(bad_step);
      stale_gray  <= (stale_count + 4'(stale_step)) ^ ((stale_count + 4'(stale_step)) >> 1);
      bad_gray    <= (bad_count + 4'(bad_step)) ^ ((bad_count + 4'(bad_step)) >> 1);
    end
endmodule
