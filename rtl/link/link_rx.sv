// Link receiver: training monitor, unit parser, frame checks and receive-side channel state.
module link_rx
  import zhpf_pkg::*, link_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] rx_word,
  input  logic        rx_locked,
  input  logic        link_active,         // own transmitter is ACTIVE, synchronized

  // receive buffer, write side
  output logic        bulk_write_valid,
  output logic [67:0] bulk_write_data,     // {good, two words, eof, sof, word 1, word 0}
  input  logic [10:0] bulk_write_count,    // beats held

  // priority payload FIFO, write side
  output logic        prio_write_valid,
  output logic [33:0] prio_write_data,     // {eof, sof, word}
  input  logic [9:0]  prio_write_count,
  output logic        prio_commit,
  output logic        prio_discard,

  // state for the transmitter, one snapshot at a time
  input  logic        status_ready,
  output logic        status_valid,
  output link_status_t status,

  // frame events for the counters
  output logic        frame_good,
  output logic        frame_bad,

  output logic        realign             // to the word aligner: the word boundary is lost
);

  localparam int BUFFER_BEATS  = 1024;
  localparam int PRIO_WORDS    = 512;
  localparam int RECORDS       = 128;
  localparam int NAK_REPEAT    = 4096;
  localparam int BULK_PAYLOAD  = 643;    // words
  localparam int PRIO_PAYLOAD  = 8;      // words

  typedef enum logic [1:0] { SEEK, BODY, CHECK } parse_t;

  // WORD PRE-STAGES
  // Two register stages in front of the parser carry each word with its CRC-32C
  // term, its header-check terms and its fill-word decode. The header check of a
  // candidate H0 and the word after it is formed here as a registered flag, so the
  // parser sees it one level deep.
  logic [31:0] word_1, word_2;
  logic        locked_1, locked_2;
  logic [7:0]  h0_expect_1, h0_expect_2;   // check field of the word as H0, xor its H0 term
  logic [7:0]  h1_term_1;                  // H1 term of the word
  logic [31:0] crc_term_1, crc_term_2;     // crc32c_shift of the word
  logic        starts_2, idle_2, training_2, mark_2, locked_word_2, nolock_2;
  logic [10:0] needed_2;                   // receive buffer beats of the word as H0
  logic [6:0]  cost_2;                     // credit units of the word as H0
  logic        header_ok_2;                // word_1 passes as H1 behind word_2 as H0
  logic        legal_2;                    // length and number fields allowed for the type

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_1        <= '0;
      word_2        <= '0;
      locked_1      <= 1'b0;
      locked_2      <= 1'b0;
      h0_expect_1   <= '0;
      h0_expect_2   <= '0;
      h1_term_1     <= '0;
      crc_term_1    <= '0;
      crc_term_2    <= '0;
      starts_2      <= 1'b0;
      idle_2        <= 1'b0;
      training_2    <= 1'b0;
      mark_2        <= 1'b0;
      locked_word_2 <= 1'b0;
      nolock_2      <= 1'b0;
      needed_2      <= '0;
      cost_2        <= '0;
      header_ok_2   <= 1'b0;
      legal_2       <= 1'b0;
    end else begin
      word_1      <= rx_word;
      locked_1    <= rx_locked;
      h0_expect_1 <= header_check({rx_word[31:20], 8'h00, rx_word[11:0]}, 32'h0) ^ rx_word[19:12];
      h1_term_1   <= header_check(32'h0, rx_word);
      crc_term_1  <= crc32c_shift(rx_word);

      word_2        <= word_1;
      locked_2      <= locked_1;
      h0_expect_2   <= h0_expect_1;
      crc_term_2    <= crc_term_1;
      starts_2      <= word_1[31:30] != UNIT_FILL;
      idle_2        <= word_1 == WORD_IDLE;
      training_2    <= word_1 == WORD_EYE || word_1 == WORD_MARK || word_1 == WORD_LOCKED;
      mark_2        <= word_1 == WORD_MARK;
      locked_word_2 <= word_1 == WORD_LOCKED;
      nolock_2      <= word_1 == WORD_NOLOCK;
      needed_2      <= ({1'b0, word_1[29:20]} + 11'd1) >> 1;
      cost_2        <= 7'((11'(word_1[29:20]) + 11'd18) >> 4);
      header_ok_2   <= h0_expect_2 == h1_term_1;
      case (word_1[31:30])
        UNIT_BULK:     legal_2 <= word_1[29:20] <= 10'(BULK_PAYLOAD);
        UNIT_PRIORITY: legal_2 <= word_1[29:20] <= 10'(PRIO_PAYLOAD) && word_1[11:8] == 4'h0;
        default:       legal_2 <= word_1[29:20] == 10'd0 && word_1[11:0] == 12'h000;
      endcase
    end

  wire [31:0] word = word_2;
  wire        cut  = !locked_2;
  wire        fill = idle_2 || training_2;   // NOLOCK has the value of EYE

  parse_t parse_state;

  // TRAINING MONITOR
  // A status slot inside a unit body is only noted, and acted on at the unit's
  // verdict if the frame CRC fails, because payload words can take the values of a
  // training sequence and a unit that the peer cut never passes its CRC. While
  // hunting the words may be payload too, so only a whole sequence counts and IDLE
  // does not show the peer ready.
  logic [3:0] eye_run;            // EYE words in a row, up to 15
  logic       after_mark;         // MARK after EYE, so the next word is a status slot
  logic [1:0] locked_seen;
  logic       idle_seen;
  logic       unit_seen;
  logic       body_nolock;        // NOLOCK in a status slot of this unit's body
  logic [1:0] body_locked;        // LOCKED in the body since then, up to 2
  logic       peer_unaligned;
  logic       verdict;            // the cycle after CHECK
  logic       crc_ok;
  logic       hunting;
  logic       inner_header;       // a header with its channel's expected number inside a hunted unit

  wire in_body     = parse_state != SEEK;
  wire seek_slot   = after_mark && !in_body;
  wire unit_failed = verdict && !crc_ok;
  wire peer_nolock = (seek_slot && nolock_2) || (unit_failed && body_nolock);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      eye_run        <= '0;
      after_mark     <= 1'b0;
      locked_seen    <= '0;
      idle_seen      <= 1'b0;
      unit_seen      <= 1'b0;
      body_nolock    <= 1'b0;
      body_locked    <= '0;
      peer_unaligned <= 1'b0;
    end else begin
      peer_unaligned <= 1'b0;
      if (cut) begin
        eye_run     <= '0;
        after_mark  <= 1'b0;
        locked_seen <= '0;
        idle_seen   <= 1'b0;
        unit_seen   <= 1'b0;
        body_nolock <= 1'b0;
        body_locked <= '0;
      end else begin
        if (verdict && crc_ok) unit_seen <= 1'b1;
        eye_run    <= nolock_2 ? eye_run + 4'(!(&eye_run)) : 4'd0;
        after_mark <= mark_2 && (hunting ? &eye_run[3:1] : eye_run != 4'd0);

        // status slots in a body
        if (verdict || inner_header) begin
          body_nolock <= 1'b0;
          body_locked <= '0;
        end
        if (after_mark && in_body && nolock_2) begin
          body_nolock <= 1'b1;
          body_locked <= '0;
        end
        if (after_mark && in_body && locked_word_2 && body_locked != 2'd2)
          body_locked <= body_locked + 1'b1;

        if (seek_slot && locked_word_2 && locked_seen != 2'd2)
          locked_seen <= locked_seen + 1'b1;
        if (peer_nolock) begin
          locked_seen    <= '0;
          idle_seen      <= 1'b0;
          unit_seen      <= 1'b0;
          peer_unaligned <= 1'b1;
        end
        if (unit_failed && body_locked == 2'd2) locked_seen <= 2'd2;
        if (parse_state == SEEK && !hunting && idle_2) idle_seen <= 1'b1;
      end
    end

  // PEER ACTIVE
  // The peer sends IDLE and units only in ACTIVE, so either one seen since the own
  // transmitter entered ACTIVE shows that the peer takes units again.
  logic peer_active;

  always_ff @(posedge clk or posedge rst)
    if (rst)                                                peer_active <= 1'b0;
    else if (!link_active || cut)                           peer_active <= 1'b0;
    else if ((parse_state == SEEK && !hunting && idle_2) || (verdict && crc_ok))
                                                            peer_active <= 1'b1;

  // UNIT STATE
  logic [1:0]  candidate_type;
  logic [9:0]  candidate_length;
  logic [11:0] candidate_seq;
  logic        candidate_valid;
  logic [31:0] candidate_crc;      // frame CRC after H0, advanced over 32 more bits
  logic        candidate_fits;
  logic        candidate_prio_fits;
  logic [6:0]  candidate_cost;
  logic        candidate_after_fill;
  logic        candidate_legal;

  logic [1:0]  unit_type;
  logic [9:0]  unit_length;
  logic [31:2] unit_h1;
  logic        unit_ignored;       // received while the link is not ACTIVE
  logic        unit_hunted;        // header found by a hunt
  logic [9:0]  word_index;
  logic [9:0]  words_left;
  logic [31:0] frame_crc;

  // While hunting, a header must also carry a length and number that the
  // interface allows, which keeps payload words from passing for one.
  wire header_pass = parse_state == SEEK && candidate_valid && header_ok_2 && !cut
                     && (candidate_legal || !hunting);

  // In a unit found by a hunt that is neither written nor taken, a candidate is
  // valid only if it is legal and carries its channel's expected number, and its
  // pass ends that unit. A false length then cannot cover the replay's first frame.
  assign inner_header = parse_state != SEEK && candidate_valid && header_ok_2 && !cut;
  wire   unit_start   = header_pass || inner_header;

  // bulk channel
  logic [11:0] bulk_expected;
  logic        bulk_nak_out;
  logic        bulk_nak_event;
  logic [12:0] bulk_nak_timer;
  logic        bulk_writing;
  logic        beat_written;       // a beat of this frame is already in the buffer
  logic [31:0] beat_even;
  logic [6:0]  bulk_cost;
  logic [7:0]  bad_held;           // bad frames still occupying the buffer

  // priority channel
  logic [7:0]  prio_expected;
  logic        prio_nak_out;
  logic        prio_nak_event;
  logic [12:0] prio_nak_timer;
  logic        prio_taking;
  logic [7:0]  prio_acked;         // priority ACK sent, held while the store lacks room for a window
  logic        bulk_behind, prio_behind;   // sequence number in the half behind the expected one

  // peer's H1
  logic [11:0] peer_bulk_ack;
  logic [7:0]  peer_prio_ack;
  logic [7:0]  peer_credit;
  logic        peer_heard;
  logic        peer_bulk_nak, peer_prio_nak;

  // credits
  logic [7:0]  drained_units;
  logic        retrain_event;

  // ROOM
  // The room tests are registered from the FIFO counts and taken for each candidate
  // as it is loaded, so they miss up to three writes of the frame before, and three
  // beats are held back. No frame is written while a bad one is held, so the frames
  // then in the buffer are within the advertised 87 units (696 beats), and the
  // margin never refuses a frame that the credit admits.
  logic [10:0] beats_held;
  logic [11:0] buffer_room;        // signed, negative when the margin is eaten
  logic [9:0]  prio_held;
  logic [10:0] prio_room_words;    // signed
  logic        records_free;

  // RECORDS OF FRAMES IN THE BUFFER
  // One per written bulk frame, pushed at its verdict: end beat, cost, good.
  // The list is a block RAM whose output is registered once more in the fabric,
  // because the block RAM output is too slow in front of the credit adder.
  (* no_rw_check *) logic [18:0] record_memory [RECORDS];
  logic [7:0]  record_write, record_read, record_count;
  logic [10:0] beat_pointer;       // next beat the buffer takes
  logic [10:0] beat_after;         // beat_pointer + 1, kept so that no adder feeds the record RAM
  logic        record_push;
  logic [18:0] record_data;
  logic [18:0] record_read_data;
  logic [18:0] record_head;
  logic [10:0] head_behind;        // beats written after the head record's end
  logic        pop_ready;
  logic [2:0]  pop_hold;

  wire record_pop = pop_ready && pop_hold == 0;

  always_ff @(posedge clk)
    if (record_push) record_memory[record_write[6:0]] <= record_data;

  // The block RAM is addressed with the read pointer after this cycle's pop, so the
  // next head is on its way in the pop cycle.
  always_ff @(posedge clk)
    record_read_data <= record_memory[record_read[6:0] + 7'(record_pop)];

  // A record retires once the core side has read past its end beat. The head is read
  // into a register and the test takes two more stages, so after a pop pops wait three
  // cycles for the new head. A frame takes at least four cycles on the link, so pops
  // keep up with pushes. A record pushed into a list that is empty after this cycle is
  // read a cycle after its write, to avoid a collision in the block RAM, and waits four.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      record_write    <= '0;
      record_read     <= '0;
      record_count    <= '0;
      record_head     <= '0;
      head_behind     <= '0;
      drained_units   <= '0;
      pop_ready       <= 1'b0;
      pop_hold        <= '0;
      beats_held      <= '0;
      buffer_room     <= '0;
      prio_held       <= '0;
      prio_room_words <= '0;
      records_free    <= 1'b1;
      prio_acked      <= 8'hFF;
    end else begin
      beats_held      <= bulk_write_count + 11'(bulk_write_valid);
      buffer_room     <= 12'(BUFFER_BEATS - 3) - {1'b0, beats_held};
      prio_held       <= prio_write_count + 10'(prio_write_valid);
      prio_room_words <= 11'(PRIO_WORDS - 3) - {1'b0, prio_held};

      // A priority frame is acknowledged only while the store has room for a whole
      // window behind it, because the peer sends up to 32 frames past the last ACK.
      if (prio_held <= 10'(PRIO_WORDS - 3 - 32 * PRIO_PAYLOAD)) prio_acked <= prio_expected - 1'b1;
      records_free    <= record_count < 8'(RECORDS - 2);

      record_head <= record_read_data;
      head_behind <= beat_pointer - record_head[18:8];
      pop_ready   <= record_count != 0 && beats_held <= head_behind;
      if (pop_hold != 0) pop_hold <= pop_hold - 1'b1;
      if (record_push && (record_count == 0 || (record_pop && record_count == 1))) pop_hold <= 3'd4;
      else if (record_pop)                                                      pop_hold <= 3'd3;

      if (record_push) record_write <= record_write + 1'b1;
      if (record_push && !record_pop)      record_count <= record_count + 1'b1;
      else if (!record_push && record_pop) record_count <= record_count - 1'b1;
      if (record_pop) begin
        record_read <= record_read + 1'b1;
        if (record_head[0]) drained_units <= drained_units + {1'b0, record_head[7:1]};
      end
    end

  // BOUNDARY WATCH
  // With the word boundary intact a hunt ends at a good unit, at the latest the
  // first frame of the peer's replay, so its words stay below the limit. A word
  // after a fill word is a fill word or an H0, so any other word there, or an H0
  // that fails, is a damaged unit or a lost boundary. Both counts run up to a
  // good frame CRC.
  logic [11:0] hunt_words;         // non-fill words of the current hunt
  logic [3:0]  failed_starts;      // since the last good frame CRC
  logic        fill_before;        // the previous word was a fill word
  logic        idle_before;

  // While hunting, only IDLE can be taken as a fill word, because it is the only
  // one sent between units and the others are common payload values.
  wire start_before  = hunting ? idle_before : fill_before;
  wire boundary_seen = (seek_slot && (locked_word_2 || nolock_2))
                       || (unit_failed && (body_nolock || body_locked != 2'd0));
  // Both counts are cleared as they reach their limits, 3,072 hunted words (above
  // the 2,665 of the longest hunt that ends at a replay) and 8 failed starts, so
  // their top bits are the tests.
  wire boundary_lost = &hunt_words[11:10] || failed_starts[3];
  wire start_failed  = parse_state == SEEK && !cut
                       && ((start_before && !fill && !starts_2)
                           || (candidate_valid && candidate_after_fill && !header_pass));

  // Only a lost boundary sends the aligner back to its scan. The peer's NOLOCK
  // retrains the transmitter alone, so that two ends never send each other back.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hunt_words    <= '0;
      failed_starts <= '0;
      fill_before   <= 1'b0;
      idle_before   <= 1'b0;
      realign       <= 1'b0;
    end else begin
      fill_before <= fill;
      idle_before <= idle_2;
      realign     <= boundary_lost;
      if (cut || boundary_lost || boundary_seen) begin
        hunt_words    <= '0;
        failed_starts <= '0;
      end else begin
        if (verdict && crc_ok)  failed_starts <= '0;
        else if (start_failed)  failed_starts <= failed_starts + 1'b1;
        if ((verdict && crc_ok) || (header_pass && !hunting))
          hunt_words <= '0;
        else if (!fill && (parse_state == SEEK || unit_hunted))
          hunt_words <= hunt_words + 1'b1;
      end
    end

  // PARSER
  wire [9:0]  length_field = candidate_length;
  wire        bulk_room    = candidate_fits && records_free && bad_held == 0;
  wire        last_payload = words_left == 0;
  wire        number_expected = (word[31:30] == UNIT_BULK && word[11:0] == bulk_expected)
                                || (word[31:30] == UNIT_PRIORITY && word[11:0] == {4'h0, prio_expected});

  // record pushed in this cycle, by a verdict or a cut
  always_comb begin
    record_push = 1'b0;
    record_data = {unit_length != 0 ? beat_after : beat_pointer, bulk_cost, crc_ok};
    if (verdict && bulk_writing) record_push = 1'b1;
    if (parse_state == BODY && cut && bulk_writing) begin
      record_push = 1'b1;
      record_data = {beat_after, bulk_cost, 1'b0};
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      parse_state      <= SEEK;
      candidate_type   <= UNIT_FILL;
      candidate_length <= '0;
      candidate_seq    <= '0;
      candidate_valid  <= 1'b0;
      candidate_crc    <= '0;
      candidate_fits   <= 1'b0;
      candidate_prio_fits <= 1'b0;
      candidate_cost   <= '0;
      hunting          <= 1'b0;
      candidate_after_fill <= 1'b0;
      candidate_legal  <= 1'b0;
      unit_type        <= UNIT_FILL;
      unit_length      <= '0;
      unit_h1          <= '0;
      unit_ignored     <= 1'b0;
      unit_hunted      <= 1'b0;
      word_index       <= '0;
      words_left       <= '0;
      frame_crc        <= '0;
      verdict          <= 1'b0;
      crc_ok           <= 1'b0;
      bulk_expected    <= '0;
      bulk_nak_out     <= 1'b0;
      bulk_nak_event   <= 1'b0;
      bulk_nak_timer   <= '0;
      bulk_writing     <= 1'b0;
      beat_written     <= 1'b0;
      beat_even        <= '0;
      bulk_cost        <= '0;
      bad_held         <= '0;
      prio_expected    <= '0;
      prio_nak_out     <= 1'b0;
      prio_nak_event   <= 1'b0;
      prio_nak_timer   <= '0;
      prio_taking      <= 1'b0;
      bulk_behind      <= 1'b0;
      prio_behind      <= 1'b0;
      peer_bulk_ack    <= 12'hFFF;
      peer_prio_ack    <= 8'hFF;
      peer_credit      <= 8'(RX_CREDIT_UNITS);
      peer_heard       <= 1'b0;
      peer_bulk_nak    <= 1'b0;
      peer_prio_nak    <= 1'b0;
      retrain_event    <= 1'b0;
      beat_pointer     <= '0;
      beat_after       <= 11'd1;
      bulk_write_valid <= 1'b0;
      bulk_write_data  <= '0;
      prio_write_valid <= 1'b0;
      prio_write_data  <= '0;
      frame_good       <= 1'b0;
      frame_bad        <= 1'b0;
    end else begin
      bulk_write_valid <= 1'b0;
      prio_write_valid <= 1'b0;
      frame_good       <= 1'b0;
      frame_bad        <= 1'b0;
      verdict          <= 1'b0;

      // bad frames pushed and drained
      if (record_pop && !record_head[0] && !(record_push && !record_data[0]))
        bad_held <= bad_held - 1'b1;
      else if (!(record_pop && !record_head[0]) && record_push && !record_data[0])
        bad_held <= bad_held + 1'b1;

      // NAK repeat after a long wait without progress
      if (bulk_nak_out) bulk_nak_timer <= bulk_nak_timer + 1'b1;
      if (bulk_nak_timer == 13'(NAK_REPEAT - 1)) begin
        bulk_nak_event <= 1'b1;
        bulk_nak_timer <= '0;
      end
      if (prio_nak_out) prio_nak_timer <= prio_nak_timer + 1'b1;
      if (prio_nak_timer == 13'(NAK_REPEAT - 1)) begin
        prio_nak_event <= 1'b1;
        prio_nak_timer <= '0;
      end

      if (peer_unaligned || boundary_lost) retrain_event <= 1'b1;

      // events taken by the snapshot
      if (status_valid && status_ready) begin
        if (status.bulk_nak_request) bulk_nak_event <= 1'b0;
        if (status.prio_nak_request) prio_nak_event <= 1'b0;
        if (status.peer_bulk_nak)    peer_bulk_nak  <= 1'b0;
        if (status.peer_prio_nak)    peer_prio_nak  <= 1'b0;
        if (status.retrain)          retrain_event  <= 1'b0;
      end

      case (parse_state)
        SEEK: begin
          if (cut) begin
            candidate_valid <= 1'b0;
            hunting         <= 1'b0;
          end else if (!header_pass) begin
            if (candidate_valid && !hunting) begin
              // a failed header check: hunt, and ask for both replays
              hunting       <= 1'b1;
              frame_bad     <= 1'b1;
              if (!bulk_nak_out) begin
                bulk_nak_out   <= 1'b1;
                bulk_nak_event <= 1'b1;
                bulk_nak_timer <= '0;
              end
              if (!prio_nak_out) begin
                prio_nak_out   <= 1'b1;
                prio_nak_event <= 1'b1;
                prio_nak_timer <= '0;
              end
            end
            candidate_valid <= starts_2;
          end
        end

        BODY: begin
          candidate_valid <= unit_hunted && !bulk_writing && !prio_taking && !cut
                             && legal_2 && number_expected;
          frame_crc  <= crc32c_shift(frame_crc) ^ crc_term_2;
          word_index <= word_index + 1'b1;
          words_left <= words_left - 1'b1;
          if (last_payload) parse_state <= CHECK;

          if (bulk_writing) begin
            if (!word_index[0]) begin
              beat_even <= word;
            end else if (!last_payload) begin
              bulk_write_valid <= 1'b1;
              bulk_write_data  <= {1'b0, 1'b1, 1'b0, !beat_written, word, beat_even};
              beat_written     <= 1'b1;
              beat_pointer     <= beat_pointer + 1'b1;
              beat_after       <= beat_after + 1'b1;
            end
            // the last beat waits for the frame CRC so that it carries the verdict
            if (last_payload) begin
              bulk_write_data <= word_index[0] ? {1'b0, 1'b1, 1'b1, !beat_written, word, beat_even}
                                               : {1'b0, 1'b0, 1'b1, !beat_written, 32'h0, word};
            end
          end

          // a priority payload goes into its FIFO as it arrives and is published at the verdict
          if (prio_taking && unit_length <= 10'd8) begin
            prio_write_valid <= 1'b1;
            prio_write_data  <= {last_payload, word_index == 0, word};
          end

          if (cut) begin
            parse_state <= SEEK;
            if (bulk_writing) begin
              // frame cut short by a lost lock: close it with a bad verdict
              bulk_write_valid <= 1'b1;
              bulk_write_data  <= {1'b0, 1'b0, 1'b1, !beat_written, 32'h0, beat_even};
              beat_pointer     <= beat_pointer + 1'b1;
              beat_after       <= beat_after + 1'b1;
              bulk_writing     <= 1'b0;
            end
            prio_taking      <= 1'b0;
            prio_write_valid <= 1'b0;
          end
        end

        CHECK: begin
          // the comparison is registered and acted on in the verdict cycle
          parse_state     <= SEEK;
          crc_ok          <= ~frame_crc == word;
          verdict         <= 1'b1;
          candidate_valid <= 1'b0;
          // A unit found by a hunt that fails its frame CRC ended at no known
          // boundary, so the hunt goes on from here unless the verdict is good.
          hunting         <= unit_hunted && !cut;
        end

        default: parse_state <= SEEK;
      endcase

      // candidate H0, loaded in every state
      candidate_type       <= word[31:30];
      candidate_length     <= word[29:20];
      candidate_seq        <= word[11:0];
      candidate_crc        <= crc32c_shift(CRC32C_START ^ crc_term_2);
      candidate_fits       <= !buffer_room[11] && needed_2 <= buffer_room[10:0];
      candidate_prio_fits  <= !prio_room_words[10] && word[29:20] <= prio_room_words[9:0];
      candidate_cost       <= cost_2;
      candidate_after_fill <= start_before;
      candidate_legal      <= legal_2;

      // UNIT START
      // The candidate is H0 and this word H1.
      if (unit_start) begin
        parse_state      <= parse_t'(length_field != 0 ? BODY : CHECK);
        hunting          <= 1'b0;
        candidate_valid  <= 1'b0;
        verdict          <= 1'b0;
        unit_type        <= candidate_type;
        unit_length      <= length_field;
        unit_h1          <= word[31:2];
        unit_ignored     <= !link_active;
        unit_hunted      <= hunting || inner_header;
        word_index       <= '0;
        words_left       <= length_field - 10'd1;
        frame_crc        <= candidate_crc ^ crc_term_2;
        beat_written     <= 1'b0;
        bulk_cost        <= candidate_cost;
        bulk_behind      <= 12'(bulk_expected - candidate_seq - 12'd1) < 12'd2048;
        prio_behind      <= 8'(prio_expected - candidate_seq[7:0] - 8'd1) < 8'd128;
        bulk_writing     <= link_active && candidate_type == UNIT_BULK
                            && candidate_seq == bulk_expected && bulk_room;
        prio_taking      <= link_active && candidate_type == UNIT_PRIORITY
                            && candidate_seq == {4'h0, prio_expected}
                            && (length_field > 10'd8 || candidate_prio_fits);
      end

      // VERDICT
      // Runs beside the parser, which is in SEEK with no candidate yet, so no new
      // unit can start before these updates are visible.
      if (verdict) begin
        if (crc_ok) frame_good <= unit_type == UNIT_BULK && bulk_writing;
        else        frame_bad  <= 1'b1;

        if (bulk_writing && unit_length != 0) begin
          bulk_write_valid    <= 1'b1;
          bulk_write_data[67] <= crc_ok;
          beat_pointer        <= beat_pointer + 1'b1;
          beat_after          <= beat_after + 1'b1;
        end
        bulk_writing <= 1'b0;
        prio_taking  <= 1'b0;
        if (crc_ok) hunting <= 1'b0;

        // A frame behind the expected number is a replayed duplicate; the replay
        // brings the expected frame anyway, so it gets no NAK. A NAK there would
        // restart the replay and can keep the two ends replaying.
        if (unit_type == UNIT_BULK && !unit_ignored) begin
          if (bulk_writing && crc_ok) begin
            bulk_expected  <= bulk_expected + 1'b1;
            bulk_nak_out   <= 1'b0;
            bulk_nak_timer <= '0;
          end else if (!bulk_nak_out && !(crc_ok && bulk_behind)) begin
            bulk_nak_out   <= 1'b1;
            bulk_nak_event <= 1'b1;
            bulk_nak_timer <= '0;
          end
        end

        if (unit_type == UNIT_PRIORITY && !unit_ignored) begin
          if (prio_taking && crc_ok) begin
            prio_expected  <= prio_expected + 1'b1;
            prio_nak_out   <= 1'b0;
            prio_nak_timer <= '0;
          end else if (!prio_nak_out && !(crc_ok && prio_behind)) begin
            prio_nak_out   <= 1'b1;
            prio_nak_event <= 1'b1;
            prio_nak_timer <= '0;
          end
        end

        // H1 is trusted only when the whole unit checks
        if (crc_ok && !unit_ignored) begin
          peer_bulk_ack <= unit_h1[31:20];
          peer_prio_ack <= unit_h1[19:12];
          peer_credit   <= unit_h1[11:4];
          peer_heard    <= 1'b1;
          if (unit_h1[3]) peer_bulk_nak <= 1'b1;
          if (unit_h1[2]) peer_prio_nak <= 1'b1;
        end
      end
    end

  // PRIORITY VERDICT
  assign prio_commit  = verdict && prio_taking && crc_ok;
  assign prio_discard = (verdict && prio_taking && !crc_ok)
                        || (parse_state == BODY && prio_taking && cut);

  // STATUS SNAPSHOT
  assign status_valid = 1'b1;

  always_comb begin
    status = '0;
    status.bulk_ack         = bulk_expected - 1'b1;
    status.prio_ack         = prio_acked;
    status.credit_limit     = drained_units + 8'(RX_CREDIT_UNITS);
    status.bulk_nak_request = bulk_nak_event;
    status.prio_nak_request = prio_nak_event;
    status.peer_heard       = peer_heard;
    status.peer_bulk_ack    = peer_bulk_ack;
    status.peer_prio_ack    = peer_prio_ack;
    status.peer_credit      = peer_credit;
    status.peer_bulk_nak    = peer_bulk_nak;
    status.peer_prio_nak    = peer_prio_nak;
    status.aligned          = locked_2;
    status.peer_ready       = locked_seen == 2'd2 || idle_seen || unit_seen;
    status.peer_active      = peer_active;
    status.retrain          = retrain_event;
  end

endmodule
