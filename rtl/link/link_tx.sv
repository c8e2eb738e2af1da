// Link transmitter: training, unit framing, bulk replay buffer, priority queue and credits.
module link_tx
  import zhpf_pkg::*, link_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  output logic [31:0]  tx_word,

  // outbound bulk payloads from the core
  input  logic         bulk_valid,
  output logic         bulk_ready,
  input  logic [75:0]  bulk_data,          // {len, eof, sof, word 1, word 0}

  // outbound priority payloads from the core
  input  logic         prio_valid,
  output logic         prio_ready,
  input  logic [37:0]  prio_data,          // {len, eof, sof, word}

  // receiver state
  input  logic         status_valid,
  input  link_status_t status,

  output logic [7:0]   prio_acked_gray,    // priority frames acknowledged, gray-coded
  output logic         link_active,
  output logic         replay_started,
  output logic         protocol_error
);

  localparam int BUFFER_BEATS   = 1024;
  localparam int TABLE_FRAMES   = 256;
  localparam int PRIO_SLOTS     = PRIORITY_WINDOW;
  localparam int REPLAY_TIMEOUT = 8192;
  localparam int CONTROL_PERIOD = 256;

  typedef enum logic [1:0] { DOWN, TRAIN, ACTIVE } link_state_t;
  typedef enum logic [2:0] { CHOOSE, HEAD, H1, PAYLOAD, CHECKSUM, TRAINING } emit_t;

  function automatic logic [6:0] frame_cost(input logic [9:0] words);
    return 7'((11'(words) + 11'd18) >> 4);
  endfunction

  // RECEIVER STATE
  logic [11:0] own_bulk_ack;
  logic [7:0]  own_prio_ack;
  logic [7:0]  own_credit;
  logic        bulk_nak_pending, prio_nak_pending;
  logic        aligned, peer_ready, retrain_pending;
  logic [11:0] peer_bulk_next;   // peer's bulk ACK plus one: the base it implies
  logic [7:0]  peer_prio_next;
  logic [7:0]  credit_limit;
  logic        bulk_replay_pending, prio_replay_pending;
  logic        replay_after_train;   // replay both channels once the peer shows it is ACTIVE

  // BULK REPLAY BUFFER
  // A frame is read only after it is stored whole, and a table entry only two
  // cycles after it is written, so these block RAMs need no read-first logic.
  (* no_rw_check *) logic [63:0] buffer_memory [BUFFER_BEATS];
  (* no_rw_check *) logic [27:0] table_memory [TABLE_FRAMES];      // {start beat, length, units through this frame}
  (* no_rw_check *) logic [10:0] start_memory [TABLE_FRAMES];
  logic [10:0] start_at_ack;     // start beat of the frame the checked ACK makes the base

  logic [11:0] bulk_loaded;      // frames held, numbered in order
  logic [11:0] bulk_base;        // oldest unacknowledged
  logic [11:0] bulk_next;        // next to send in this pass
  logic [11:0] bulk_sent;        // highest sent plus one
  logic [10:0] load_pointer;     // beats, with wrap bit
  logic [10:0] base_pointer;
  logic [7:0]  load_units;
  logic        loading;
  logic [1:0]  load_hold;        // cycles after a frame's last beat
  logic [10:0] buffer_free;
  logic        table_room;
  logic        start_ok;

  // The FIFO head's length, beats and credit cost are registered first, and the
  // start test is registered from them. It is taken only when the head did not
  // move in the cycle before, so it always describes the head that starts. The
  // head changes only while loading or when a stray beat is dropped, and a start
  // waits two cycles after the last beat so that the free space and table room seen
  // include that frame.
  logic [9:0]  head_length;
  logic [10:0] head_beats;
  logic [6:0]  head_cost;
  logic        head_steady;
  wire         load_start = !loading && load_hold == 0 && start_ok;

  assign bulk_ready = loading || (bulk_valid && !bulk_data[64]);

  always_ff @(posedge clk) begin
    head_length <= bulk_data[75:66];
    head_beats  <= ({1'b0, bulk_data[75:66]} + 11'd1) >> 1;
    head_cost   <= frame_cost(bulk_data[75:66]);
  end

  always_ff @(posedge clk) begin
    if (loading && bulk_valid)
      buffer_memory[load_pointer[9:0]] <= bulk_data[63:0];
    if (load_start) begin
      table_memory[bulk_loaded[7:0]] <= {load_pointer[9:0], head_length, load_units + {1'b0, head_cost}};
      start_memory[bulk_loaded[7:0]] <= load_pointer;
    end
  end

  // PRIORITY QUEUE
  // One slot of 8 words per frame of the window. The slot being written is never
  // one of the unacknowledged frames that are read, so no read-first logic is needed.
  (* no_rw_check *) logic [31:0] prio_memory [PRIO_SLOTS * 8];
  logic [3:0]  prio_length [PRIO_SLOTS];
  logic [7:0]  prio_queued, prio_base, prio_next, prio_sent;
  logic [2:0]  prio_word;
  logic        prio_loading;
  logic        prio_ended;       // a frame was queued in the previous cycle
  logic        prio_room;

  wire prio_start = !prio_loading && !prio_ended && prio_valid && prio_data[32] && prio_room;

  assign prio_ready = prio_loading || prio_start || (prio_valid && !prio_data[32]);

  always_ff @(posedge clk) begin
    if ((prio_loading || prio_start) && prio_valid)
      prio_memory[{prio_queued[4:0], prio_start ? 3'd0 : prio_word}] <= prio_data[31:0];
    if (prio_start)
      prio_length[prio_queued[4:0]] <= prio_data[37:34];
  end

  // PAYLOAD FETCH
  // Both payload memories are read two cycles ahead of the emitter, through the
  // block RAM's own register and one more, so that no logic follows the RAM output.
  logic [9:0]  fetch_beat;
  logic [7:0]  prio_fetch;
  logic [63:0] buffer_read, buffer_word;
  logic [31:0] prio_read, prio_payload;
  logic [27:0] table_read, table_entry;

  always_ff @(posedge clk) begin
    buffer_read  <= buffer_memory[fetch_beat];
    buffer_word  <= buffer_read;
    prio_read    <= prio_memory[prio_fetch];
    prio_payload <= prio_read;
    table_read   <= table_memory[bulk_next[7:0]];
    table_entry  <= table_read;
  end

  // EMITTER STATE
  link_state_t link_state;
  emit_t       emit_state;
  logic [1:0]  unit_type;
  logic [9:0]  unit_length;
  logic [11:0] unit_seq;
  logic [31:0] unit_h1;
  logic [9:0]  word_count;
  logic [3:0]  training_word;
  logic [1:0]  locked_sent;
  logic [8:0]  quiet_cycles;
  logic [13:0] bulk_timer, prio_timer;
  logic [1:0]  table_wait;       // cycles until table_entry holds bulk_next's entry
  logic        settle;           // flags below are one cycle behind a pointer change
  logic [11:0] sent_h1_bulk_ack;
  logic [7:0]  sent_h1_prio_ack, sent_h1_credit;
  logic [7:0]  prio_acked;
  logic [31:0] out_word;
  logic        out_first, out_body, out_checksum;

  // CHOICE FLAGS
  // Registered from state that the emitter changes only in CHOOSE or in the ACK
  // apply cycle. At least three cycles separate two choices, and CHOOSE waits a
  // cycle after a replay start or an ACK apply, so the flags are never stale when used.
  logic        prio_sendable, bulk_ready_to_send, control_needed;
  logic        prio_first_pass, bulk_first_pass;

  wire [7:0]  credit_margin = credit_limit - table_entry[7:0];
  wire        bulk_sendable = bulk_ready_to_send && table_wait == 0;
  wire        h1_changed    = sent_h1_bulk_ack != own_bulk_ack || sent_h1_prio_ack != own_prio_ack
                              || sent_h1_credit != own_credit;
  wire [31:0] h1_word       = {own_bulk_ack, own_prio_ack, own_credit, bulk_nak_pending,
                               prio_nak_pending, 2'b00};
  wire [31:0] head_word     = {unit_type, unit_length, 8'h00, unit_seq};

  // ACKNOWLEDGEMENTS
  // A fresh snapshot is checked in one cycle and applied in the next. The check uses
  // the ACK step, the sent span and the send position, all relative to the base and
  // registered the cycle before. It waits a cycle after the snapshot, and waits out an
  // apply and the settle cycle after it, so the step and the base are current. A frame
  // sent in the cycle before cannot have been acknowledged yet. It also waits while a
  // replay is about to start, because with the replay in the same cycle the jump test
  // would use the old send position, the apply would leave the base ahead of the new
  // one, and the frames behind the base would count as sent anew.
  logic        acks_fresh, acks_aged, ack_apply;
  logic [11:0] ack_bulk_base;
  logic [7:0]  ack_prio_base;
  logic        ack_valid, ack_bulk_moves, ack_prio_moves, ack_bulk_jump, ack_prio_jump;
  logic        ack_at_load;
  logic [11:0] bulk_step, bulk_span, bulk_position;   // new base, sent and next, relative to the base
  logic [7:0]  prio_step, prio_span, prio_position;
  wire         ack_check = acks_aged && !ack_apply && !settle
                           && !(emit_state == CHOOSE && (bulk_replay_pending || prio_replay_pending));

  // The start table is read in the check cycle, so it maps to a block RAM with its
  // output used a cycle later. A write in that cycle can only be to the frame being
  // loaded, and then ack_at_load is set and the read value is not used.
  always_ff @(posedge clk)
    if (ack_check)
      start_at_ack <= start_memory[peer_bulk_next[7:0]];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      own_bulk_ack        <= 12'hFFF;
      own_prio_ack        <= 8'hFF;
      own_credit          <= 8'(RX_CREDIT_UNITS);
      bulk_nak_pending    <= 1'b0;
      prio_nak_pending    <= 1'b0;
      aligned             <= 1'b0;
      peer_ready          <= 1'b0;
      retrain_pending     <= 1'b0;
      peer_bulk_next      <= '0;
      peer_prio_next      <= '0;
      acks_aged           <= 1'b0;
      bulk_step           <= '0;
      prio_step           <= '0;
      bulk_span           <= '0;
      bulk_position       <= '0;
      prio_span           <= '0;
      prio_position       <= '0;
      credit_limit        <= 8'(RX_CREDIT_UNITS);
      bulk_replay_pending <= 1'b0;
      prio_replay_pending <= 1'b0;
      replay_after_train  <= 1'b0;
      acks_fresh          <= 1'b0;
      ack_apply           <= 1'b0;
      ack_bulk_base       <= '0;
      ack_prio_base       <= '0;
      ack_valid           <= 1'b0;
      ack_bulk_moves      <= 1'b0;
      ack_prio_moves      <= 1'b0;
      ack_bulk_jump       <= 1'b0;
      ack_prio_jump       <= 1'b0;
      ack_at_load         <= 1'b0;
      bulk_loaded         <= '0;
      bulk_base           <= '0;
      bulk_next           <= '0;
      bulk_sent           <= '0;
      load_pointer        <= '0;
      base_pointer        <= '0;
      load_units          <= '0;
      loading             <= 1'b0;
      load_hold           <= '0;
      buffer_free         <= 11'(BUFFER_BEATS);
      table_room          <= 1'b1;
      start_ok            <= 1'b0;
      head_steady         <= 1'b0;
      prio_queued         <= '0;
      prio_base           <= '0;
      prio_next           <= '0;
      prio_sent           <= '0;
      prio_word           <= '0;
      prio_loading        <= 1'b0;
      prio_ended          <= 1'b0;
      prio_room           <= 1'b1;
      fetch_beat          <= '0;
      prio_fetch          <= '0;
      link_state          <= DOWN;
      emit_state          <= TRAINING;
      unit_type           <= UNIT_FILL;
      unit_length         <= '0;
      unit_seq            <= '0;
      unit_h1             <= '0;
      word_count          <= '0;
      training_word       <= '0;
      locked_sent         <= '0;
      quiet_cycles        <= '0;
      bulk_timer          <= '0;
      prio_timer          <= '0;
      table_wait          <= 2'd2;
      settle              <= 1'b0;
      prio_sendable       <= 1'b0;
      bulk_ready_to_send  <= 1'b0;
      control_needed      <= 1'b0;
      prio_first_pass     <= 1'b0;
      bulk_first_pass     <= 1'b0;
      sent_h1_bulk_ack    <= 12'hFFF;
      sent_h1_prio_ack    <= 8'hFF;
      sent_h1_credit      <= 8'(RX_CREDIT_UNITS);
      prio_acked          <= '0;
      prio_acked_gray     <= '0;
      out_word            <= WORD_NOLOCK;
      out_first           <= 1'b0;
      out_body            <= 1'b0;
      out_checksum        <= 1'b0;
      replay_started      <= 1'b0;
      protocol_error      <= 1'b0;
    end else begin
      replay_started <= 1'b0;
      protocol_error <= 1'b0;
      settle         <= 1'b0;
      out_first      <= 1'b0;
      out_body       <= 1'b0;
      out_checksum   <= 1'b0;
      if (table_wait != 0) table_wait <= table_wait - 1'b1;

      // CHOICE FLAGS
      prio_sendable      <= prio_next != prio_queued;
      bulk_ready_to_send <= bulk_next != bulk_loaded && table_wait == 0 && !credit_margin[7];
      control_needed     <= h1_changed || bulk_nak_pending || prio_nak_pending
                            || quiet_cycles == 9'(CONTROL_PERIOD - 1);
      prio_first_pass    <= prio_next - prio_base >= prio_sent - prio_base;
      bulk_first_pass    <= bulk_next - bulk_base >= bulk_sent - bulk_base;

      // replay timers, restarted below by any ACK progress
      if (bulk_sent != bulk_base && link_state == ACTIVE) bulk_timer <= bulk_timer + 1'b1;
      else                                                 bulk_timer <= '0;
      if (bulk_timer == 14'(REPLAY_TIMEOUT - 1)) begin
        bulk_replay_pending <= 1'b1;
        bulk_timer          <= '0;
      end
      if (prio_sent != prio_base && link_state == ACTIVE) prio_timer <= prio_timer + 1'b1;
      else                                                 prio_timer <= '0;
      if (prio_timer == 14'(REPLAY_TIMEOUT - 1)) begin
        prio_replay_pending <= 1'b1;
        prio_timer          <= '0;
      end

      // ACKNOWLEDGEMENT CHECK
      acks_aged <= acks_fresh && !status_valid;
      bulk_step <= peer_bulk_next - bulk_base;
      prio_step <= peer_prio_next - prio_base;
      bulk_span <= bulk_sent - bulk_base;
      bulk_position <= bulk_next - bulk_base;
      prio_span <= prio_sent - prio_base;
      prio_position <= prio_next - prio_base;
      if (ack_check) begin
        acks_fresh     <= 1'b0;
        acks_aged      <= 1'b0;
        ack_apply      <= 1'b1;
        ack_bulk_base  <= peer_bulk_next;
        ack_prio_base  <= peer_prio_next;
        ack_valid      <= bulk_step <= bulk_span && prio_step <= prio_span;
        ack_bulk_moves <= bulk_step != 0;
        ack_prio_moves <= prio_step != 0;
        ack_bulk_jump  <= bulk_position < bulk_step;
        ack_prio_jump  <= prio_position < prio_step;
        ack_at_load    <= peer_bulk_next == bulk_loaded && !loading;
      end

      // ACKNOWLEDGEMENT APPLY
      // Cumulative ACKs free the replay buffer and the priority queue. A frame chosen
      // in the check cycle is at most one behind the new base, so the jump still holds.
      if (ack_apply) begin
        ack_apply <= 1'b0;
        settle    <= 1'b1;
        if (!ack_valid) begin
          protocol_error  <= 1'b1;
          retrain_pending <= 1'b1;
        end else begin
          if (ack_bulk_moves) begin
            bulk_base    <= ack_bulk_base;
            base_pointer <= ack_at_load ? load_pointer : start_at_ack;
            bulk_timer   <= '0;
            if (ack_bulk_jump) begin
              bulk_next  <= ack_bulk_base;
              table_wait <= 2'd2;
            end
          end
          if (ack_prio_moves) begin
            prio_base  <= ack_prio_base;
            prio_timer <= '0;
            if (ack_prio_jump) prio_next <= ack_prio_base;
          end
        end
      end

      // SNAPSHOT FROM THE RECEIVER
      if (status_valid) begin
        own_bulk_ack <= status.bulk_ack;
        own_prio_ack <= status.prio_ack;
        own_credit   <= status.credit_limit;
        aligned      <= status.aligned;
        peer_ready   <= status.peer_ready;
        if (status.bulk_nak_request) bulk_nak_pending <= 1'b1;
        if (status.prio_nak_request) prio_nak_pending <= 1'b1;
        if (status.retrain)          retrain_pending  <= 1'b1;
        if (status.peer_heard) begin
          peer_bulk_next <= status.peer_bulk_ack + 12'd1;
          peer_prio_next <= status.peer_prio_ack + 8'd1;
          credit_limit  <= status.peer_credit;
          acks_fresh    <= 1'b1;
          if (status.peer_bulk_nak) bulk_replay_pending <= 1'b1;
          if (status.peer_prio_nak) prio_replay_pending <= 1'b1;
        end

        // The peer discards without a NAK whatever reaches it before its own ACTIVE,
        // so every unacknowledged frame is sent again once it takes units.
        if (status.peer_active && replay_after_train && link_state == ACTIVE) begin
          replay_after_train <= 1'b0;
          if (bulk_sent != bulk_base) bulk_replay_pending <= 1'b1;
          if (prio_sent != prio_base) prio_replay_pending <= 1'b1;
        end
      end

      // BULK LOADER
      buffer_free <= 11'(BUFFER_BEATS) - (load_pointer - base_pointer);
      table_room  <= (bulk_loaded - bulk_base) < 12'(TABLE_FRAMES - 1);
      head_steady <= bulk_valid && !bulk_ready;
      start_ok    <= bulk_valid && bulk_data[64] && head_steady && head_beats <= buffer_free && table_room;
      if (load_hold != 0) load_hold <= load_hold - 1'b1;
      if (load_start) begin
        loading    <= 1'b1;
        load_units <= load_units + {1'b0, head_cost};
        table_wait <= 2'd2;
      end
      if (loading && bulk_valid) begin
        load_pointer <= load_pointer + 1'b1;
        if (bulk_data[65]) begin
          loading     <= 1'b0;
          load_hold   <= 2'd2;
          bulk_loaded <= bulk_loaded + 1'b1;
        end
      end

      // PRIORITY LOADER
      prio_room  <= prio_queued - prio_base < 8'(PRIORITY_WINDOW);
      prio_ended <= 1'b0;
      if (prio_start) begin
        prio_loading <= !prio_data[33];
        prio_word    <= 3'd1;
        if (prio_data[33]) begin
          prio_queued <= prio_queued + 1'b1;
          prio_ended  <= 1'b1;
        end
      end else if (prio_loading && prio_valid) begin
        prio_word <= prio_word + 1'b1;
        if (prio_data[33]) begin
          prio_loading <= 1'b0;
          prio_queued  <= prio_queued + 1'b1;
          prio_ended   <= 1'b1;
        end
      end

      // acknowledged priority frames, one count per cycle for the gray crossing
      if (prio_acked != prio_base) begin
        prio_acked      <= prio_acked + 1'b1;
        prio_acked_gray <= (prio_acked + 1'b1) ^ ((prio_acked + 1'b1) >> 1);
      end

      if (quiet_cycles != 9'(CONTROL_PERIOD - 1)) quiet_cycles <= quiet_cycles + 1'b1;

      // payload fetch addresses, moved on by the emitter below
      prio_fetch <= prio_fetch + 1'b1;
      if (emit_state == H1 || (emit_state == PAYLOAD && word_count[0])) fetch_beat <= fetch_beat + 1'b1;

      // EMITTER
      case (emit_state)
        TRAINING: begin
          training_word <= training_word + 1'b1;
          if (training_word == 4'd14)      out_word <= WORD_MARK;
          else if (training_word == 4'd15) out_word <= aligned ? WORD_LOCKED : WORD_NOLOCK;
          else                             out_word <= WORD_EYE;
          if (training_word == 4'd15 && aligned && locked_sent != 2'd2)
            locked_sent <= locked_sent + 1'b1;
          if (link_state == DOWN) link_state <= TRAIN;
          // ACTIVE only after two LOCKED sent, this one included, so the peer can see them
          if (training_word == 4'd15 && link_state == TRAIN && aligned && peer_ready
              && locked_sent != 2'd0) begin
            link_state         <= ACTIVE;
            emit_state         <= CHOOSE;
            retrain_pending    <= 1'b0;
            replay_after_train <= 1'b1;
          end
          if (!aligned) locked_sent <= '0;
        end

        CHOOSE: begin
          out_word   <= WORD_IDLE;
          word_count <= '0;
          unit_h1    <= h1_word;
          if (retrain_pending || !aligned) begin
            link_state      <= TRAIN;
            emit_state      <= TRAINING;
            training_word   <= '0;
            locked_sent     <= '0;
            retrain_pending <= 1'b0;
          end else if (ack_apply || settle) begin
            emit_state <= CHOOSE;
          end else if (bulk_replay_pending) begin
            // go back N from the oldest unacknowledged frame
            bulk_replay_pending <= 1'b0;
            bulk_next           <= bulk_base;
            table_wait          <= 2'd2;
            settle              <= 1'b1;
            replay_started      <= 1'b1;
          end else if (prio_replay_pending) begin
            prio_replay_pending <= 1'b0;
            prio_next           <= prio_base;
            settle              <= 1'b1;
          end else if (prio_sendable) begin
            unit_type   <= UNIT_PRIORITY;
            unit_length <= {6'd0, prio_length[prio_next[4:0]]};
            unit_seq    <= {4'd0, prio_next};
            prio_fetch  <= {prio_next[4:0], 3'd0};
            emit_state  <= HEAD;
            prio_next   <= prio_next + 1'b1;
            if (prio_first_pass) prio_sent <= prio_next + 1'b1;
          end else if (bulk_sendable) begin
            unit_type   <= UNIT_BULK;
            unit_length <= table_entry[17:8];
            unit_seq    <= bulk_next;
            fetch_beat  <= table_entry[27:18];
            emit_state  <= HEAD;
            bulk_next   <= bulk_next + 1'b1;
            table_wait  <= 2'd2;
            if (bulk_first_pass) bulk_sent <= bulk_next + 1'b1;
          end else if (control_needed) begin
            unit_type   <= UNIT_CONTROL;
            unit_length <= '0;
            unit_seq    <= '0;
            emit_state  <= HEAD;
          end
        end

        // H1 was frozen in CHOOSE, so the header check covers what is sent
        HEAD: begin
          out_word         <= head_word | {12'h000, header_check(head_word, unit_h1), 12'h000};
          out_first        <= 1'b1;
          emit_state       <= H1;
          quiet_cycles     <= '0;
          sent_h1_bulk_ack <= unit_h1[31:20];
          sent_h1_prio_ack <= unit_h1[19:12];
          sent_h1_credit   <= unit_h1[11:4];
          if (unit_h1[3] && !(status_valid && status.bulk_nak_request)) bulk_nak_pending <= 1'b0;
          if (unit_h1[2] && !(status_valid && status.prio_nak_request)) prio_nak_pending <= 1'b0;
        end

        H1: begin
          out_word   <= unit_h1;
          out_body   <= 1'b1;
          emit_state <= emit_t'(unit_length != 0 ? PAYLOAD : CHECKSUM);
        end

        PAYLOAD: begin
          out_word   <= unit_type == UNIT_PRIORITY ? prio_payload
                      : word_count[0] ? buffer_word[63:32] : buffer_word[31:0];
          out_body   <= 1'b1;
          word_count <= word_count + 1'b1;
          if (word_count == unit_length - 10'd1) emit_state <= CHECKSUM;
        end

        CHECKSUM: begin
          out_word     <= '0;
          out_checksum <= 1'b1;
          emit_state   <= CHOOSE;
        end

        default: emit_state <= CHOOSE;
      endcase
    end

  // FRAME CRC AND OUTPUT
  // The CRC runs two stages behind the emitter: the first forms each word's own
  // term, the second folds it into the running value and puts the inverted CRC
  // into the checksum slot.
  logic [31:0] crc_word, crc_term, frame_crc;
  logic        crc_first, crc_body, crc_slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc_word  <= WORD_NOLOCK;
      crc_term  <= '0;
      crc_first <= 1'b0;
      crc_body  <= 1'b0;
      crc_slot  <= 1'b0;
      frame_crc <= '0;
      tx_word   <= WORD_NOLOCK;
    end else begin
      crc_word  <= out_word;
      crc_term  <= crc32c_shift(out_word);
      crc_first <= out_first;
      crc_body  <= out_body;
      crc_slot  <= out_checksum;
      if (crc_first)     frame_crc <= CRC32C_START ^ crc_term;
      else if (crc_body) frame_crc <= crc32c_shift(frame_crc) ^ crc_term;
      tx_word <= crc_slot ? ~frame_crc : crc_word;
    end

  assign link_active = link_state == ACTIVE;

endmodule
