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
  logic [11:0] peer_bulk_ack;
  logic [7:0]  peer_prio_ack;
  logic [7:0]  credit_limit;
  logic        bulk_replay_pending, prio_replay_pending;

  // BULK REPLAY BUFFER
  logic [63:0] buffer_memory [BUFFER_BEATS];
  logic [27:0] table_memory [TABLE_FRAMES];      // {start beat, length, units through this frame}
  logic [10:0] start_memory [TABLE_FRAMES];

  logic [11:0] bulk_loaded;      // frames held, numbered in order
  logic [11:0] bulk_base;        // oldest unacknowledged
  logic [11:0] bulk_next;        // next to send in this pass
  logic [11:0] bulk_sent;        // highest sent plus one
  logic [10:0] load_pointer;     // beats, with wrap bit
  logic [10:0] base_pointer;
  logic [7:0]  load_units;
  logic        loading;

  wire [10:0] beats_used  = load_pointer - base_pointer;
  wire [9:0]  head_length = bulk_data[75:66];
  wire [10:0] head_beats  = ({1'b0, head_length} + 11'd1) >> 1;
  wire        table_room  = (bulk_loaded - bulk_base) < 12'(TABLE_FRAMES - 1);
  wire        load_start  = !loading && bulk_valid && bulk_data[64]
                            && head_beats <= 11'(BUFFER_BEATS) - beats_used && table_room;

  assign bulk_ready = loading || (bulk_valid && !bulk_data[64]);

  always_ff @(posedge clk) begin
    if (loading && bulk_valid)
      buffer_memory[load_pointer[9:0]] <= bulk_data[63:0];
    if (load_start) begin
      table_memory[bulk_loaded[7:0]] <= {load_pointer[9:0], head_length,
                                         load_units + {1'b0, frame_cost(head_length)}};
      start_memory[bulk_loaded[7:0]] <= load_pointer;
    end
  end

  // PRIORITY QUEUE
  logic [31:0] prio_memory [64];
  logic [3:0]  prio_length [8];
  logic [7:0]  prio_queued, prio_base, prio_next, prio_sent;
  logic [2:0]  prio_word;
  logic        prio_loading;

  wire prio_room  = prio_queued - prio_base < 8'(PRIORITY_WINDOW);
  wire prio_start = !prio_loading && prio_valid && prio_data[32] && prio_room;

  assign prio_ready = prio_loading || prio_start || (prio_valid && !prio_data[32]);

  always_ff @(posedge clk) begin
    if ((prio_loading || prio_start) && prio_valid)
      prio_memory[{prio_queued[2:0], prio_start ? 3'd0 : prio_word}] <= prio_data[31:0];
    if (prio_start)
      prio_length[prio_queued[2:0]] <= prio_data[37:34];
  end

  // EMITTER STATE
  link_state_t link_state;
  emit_t       emit_state;
  logic [1:0]  unit_type;
  logic [9:0]  unit_length;
  logic [11:0] unit_seq;
  logic [31:0] unit_h1;
  logic [9:0]  word_count;
  logic [31:0] frame_crc;
  logic [9:0]  unit_start;
  logic [2:0]  unit_slot;
  logic [3:0]  training_word;
  logic [1:0]  locked_sent;
  logic [8:0]  quiet_cycles;
  logic [13:0] bulk_timer, prio_timer;
  logic [27:0] table_entry;
  logic        table_fresh;
  logic [63:0] buffer_word;
  logic        half_select;
  logic [11:0] sent_h1_bulk_ack;
  logic [7:0]  sent_h1_prio_ack, sent_h1_credit;
  logic [7:0]  prio_acked;

  // table entry of bulk_next, one cycle after bulk_next settles
  always_ff @(posedge clk) table_entry <= table_memory[bulk_next[7:0]];

  function automatic logic [7:0] header_check(input logic [31:0] h0, input logic [31:0] h1);
    logic [63:0] bytes;
    logic [7:0]  crc;
    bytes = {h1, h0};
    crc = 8'h00;
    for (int i = 0; i < 8; i++)
      crc = crc8_byte(crc, bytes[8*i +: 8]);
    return crc;
  endfunction

  wire [7:0] credit_margin = credit_limit - table_entry[7:0];
  wire prio_sendable  = prio_next != prio_queued;
  wire bulk_sendable  = bulk_next != bulk_loaded && table_fresh && !credit_margin[7];
  wire h1_changed     = sent_h1_bulk_ack != own_bulk_ack || sent_h1_prio_ack != own_prio_ack
                        || sent_h1_credit != own_credit;
  wire control_needed = h1_changed || bulk_nak_pending || prio_nak_pending
                        || quiet_cycles == 9'(CONTROL_PERIOD - 1);
  wire [31:0] h1_word = {own_bulk_ack, own_prio_ack, own_credit, bulk_nak_pending,
                         prio_nak_pending, 2'b00};

  // ACKNOWLEDGEMENTS
  wire [11:0] bulk_step   = peer_bulk_ack - (bulk_base - 12'd1);
  wire        bulk_ack_ok = bulk_step <= bulk_sent - bulk_base;
  wire [7:0]  prio_step   = peer_prio_ack - (prio_base - 8'd1);
  wire        prio_ack_ok = prio_step <= prio_sent - prio_base;
  logic       acks_fresh;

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
      peer_bulk_ack       <= 12'hFFF;
      peer_prio_ack       <= 8'hFF;
      credit_limit        <= 8'(RX_CREDIT_UNITS);
      bulk_replay_pending <= 1'b0;
      prio_replay_pending <= 1'b0;
      acks_fresh          <= 1'b0;
      bulk_loaded         <= '0;
      bulk_base           <= '0;
      bulk_next           <= '0;
      bulk_sent           <= '0;
      load_pointer        <= '0;
      base_pointer        <= '0;
      load_units          <= '0;
      loading             <= 1'b0;
      prio_queued         <= '0;
      prio_base           <= '0;
      prio_next           <= '0;
      prio_sent           <= '0;
      prio_word           <= '0;
      prio_loading        <= 1'b0;
      link_state          <= DOWN;
      emit_state          <= TRAINING;
      unit_type           <= UNIT_FILL;
      unit_length         <= '0;
      unit_seq            <= '0;
      unit_h1             <= '0;
      word_count          <= '0;
      frame_crc           <= '0;
      unit_start          <= '0;
      unit_slot           <= '0;
      training_word       <= '0;
      locked_sent         <= '0;
      quiet_cycles        <= '0;
      bulk_timer          <= '0;
      prio_timer          <= '0;
      table_fresh         <= 1'b0;
      sent_h1_bulk_ack    <= 12'hFFF;
      sent_h1_prio_ack    <= 8'hFF;
      sent_h1_credit      <= 8'(RX_CREDIT_UNITS);
      prio_acked          <= '0;
      prio_acked_gray     <= '0;
      tx_word             <= WORD_NOLOCK;
      replay_started      <= 1'b0;
      protocol_error      <= 1'b0;
    end else begin
      replay_started <= 1'b0;
      protocol_error <= 1'b0;
      table_fresh    <= 1'b1;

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
          peer_bulk_ack <= status.peer_bulk_ack;
          peer_prio_ack <= status.peer_prio_ack;
          credit_limit  <= status.peer_credit;
          acks_fresh    <= 1'b1;
          if (status.peer_bulk_nak) bulk_replay_pending <= 1'b1;
          if (status.peer_prio_nak) prio_replay_pending <= 1'b1;
        end
      end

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

      // cumulative ACKs free the replay buffer and the priority queue
      if (acks_fresh && !status_valid) begin
        acks_fresh <= 1'b0;
        if (!bulk_ack_ok || !prio_ack_ok) begin
          protocol_error  <= 1'b1;
          retrain_pending <= 1'b1;
        end else begin
          if (bulk_step != 0) begin
            bulk_base    <= bulk_base + bulk_step;
            base_pointer <= bulk_base + bulk_step == bulk_loaded && !loading
                            ? load_pointer : start_memory[8'(bulk_base + bulk_step)];
            bulk_timer   <= '0;
            if (bulk_next - bulk_base < bulk_step) begin
              bulk_next   <= bulk_base + bulk_step;
              table_fresh <= 1'b0;
            end
          end
          if (prio_step != 0) begin
            prio_base  <= prio_base + prio_step;
            prio_timer <= '0;
            if (prio_next - prio_base < prio_step) prio_next <= prio_base + prio_step;
          end
        end
      end

      // BULK LOADER
      if (load_start) begin
        loading     <= 1'b1;
        load_units  <= load_units + {1'b0, frame_cost(head_length)};
      end
      if (loading && bulk_valid) begin
        load_pointer <= load_pointer + 1'b1;
        if (bulk_data[65]) begin
          loading     <= 1'b0;
          bulk_loaded <= bulk_loaded + 1'b1;
        end
      end

      // PRIORITY LOADER
      if (prio_start) begin
        prio_loading <= !prio_data[33];
        prio_word    <= 3'd1;
        if (prio_data[33]) prio_queued <= prio_queued + 1'b1;
      end else if (prio_loading && prio_valid) begin
        prio_word <= prio_word + 1'b1;
        if (prio_data[33]) begin
          prio_loading <= 1'b0;
          prio_queued  <= prio_queued + 1'b1;
        end
      end

      // acknowledged priority frames, one count per cycle for the gray crossing
      if (prio_acked != prio_base) begin
        prio_acked      <= prio_acked + 1'b1;
        prio_acked_gray <= (prio_acked + 1'b1) ^ ((prio_acked + 1'b1) >> 1);
      end

      if (quiet_cycles != 9'(CONTROL_PERIOD - 1)) quiet_cycles <= quiet_cycles + 1'b1;

      // EMITTER
      case (emit_state)
        TRAINING: begin
          training_word <= training_word + 1'b1;
          if (training_word == 4'd14)      tx_word <= WORD_MARK;
          else if (training_word == 4'd15) tx_word <= aligned ? WORD_LOCKED : WORD_NOLOCK;
          else                             tx_word <= WORD_EYE;
          if (training_word == 4'd15 && aligned && locked_sent != 2'd2)
            locked_sent <= locked_sent + 1'b1;
          if (link_state == DOWN) link_state <= TRAIN;
          // ACTIVE only after two LOCKED sent, this one included, so the peer can see them
          if (training_word == 4'd15 && link_state == TRAIN && aligned && peer_ready
              && locked_sent != 2'd0) begin
            link_state      <= ACTIVE;
            emit_state      <= CHOOSE;
            retrain_pending <= 1'b0;
          end
          if (!aligned) locked_sent <= '0;
        end

        CHOOSE: begin
          tx_word    <= WORD_IDLE;
          word_count <= '0;
          unit_h1    <= h1_word;
          if (retrain_pending || !aligned) begin
            link_state      <= TRAIN;
            emit_state      <= TRAINING;
            training_word   <= '0;
            locked_sent     <= '0;
            retrain_pending <= 1'b0;
          end else if (acks_fresh) begin
            // wait one cycle so that the sender never starts a frame just acknowledged
            emit_state <= CHOOSE;
          end else if (bulk_replay_pending) begin
            // go back N from the oldest unacknowledged frame
            bulk_replay_pending <= 1'b0;
            bulk_next           <= bulk_base;
            table_fresh         <= 1'b0;
            replay_started      <= 1'b1;
          end else if (prio_replay_pending) begin
            prio_replay_pending <= 1'b0;
            prio_next           <= prio_base;
          end else if (prio_sendable) begin
            unit_type   <= UNIT_PRIORITY;
            unit_length <= {6'd0, prio_length[prio_next[2:0]]};
            unit_seq    <= {4'd0, prio_next};
            unit_slot   <= prio_next[2:0];
            emit_state  <= HEAD;
            prio_next   <= prio_next + 1'b1;
            if (prio_next - prio_base >= prio_sent - prio_base) prio_sent <= prio_next + 1'b1;
          end else if (bulk_sendable) begin
            unit_type   <= UNIT_BULK;
            unit_length <= table_entry[17:8];
            unit_seq    <= bulk_next;
            unit_start  <= table_entry[27:18];
            emit_state  <= HEAD;
            bulk_next   <= bulk_next + 1'b1;
            table_fresh <= 1'b0;
            if (bulk_next - bulk_base >= bulk_sent - bulk_base) bulk_sent <= bulk_next + 1'b1;
          end else if (control_needed) begin
            unit_type   <= UNIT_CONTROL;
            unit_length <= '0;
            unit_seq    <= '0;
            emit_state  <= HEAD;
          end
        end

        // H1 was frozen in CHOOSE, so the header check covers what is sent
        HEAD: begin
          logic [31:0] head;
          head = {unit_type, unit_length, 8'h00, unit_seq};
          head[19:12] = header_check(head, unit_h1);
          tx_word          <= head;
          frame_crc        <= crc32c_word(32'hFFFF_FFFF, head);
          emit_state       <= H1;
          quiet_cycles     <= '0;
          sent_h1_bulk_ack <= unit_h1[31:20];
          sent_h1_prio_ack <= unit_h1[19:12];
          sent_h1_credit   <= unit_h1[11:4];
          if (unit_h1[3] && !(status_valid && status.bulk_nak_request)) bulk_nak_pending <= 1'b0;
          if (unit_h1[2] && !(status_valid && status.prio_nak_request)) prio_nak_pending <= 1'b0;
        end

        H1: begin
          tx_word    <= unit_h1;
          frame_crc  <= crc32c_word(frame_crc, unit_h1);
          emit_state <= unit_length != 0 ? PAYLOAD : CHECKSUM;
        end

        PAYLOAD: begin
          logic [31:0] word;
          word = unit_type == UNIT_PRIORITY ? prio_memory[{unit_slot, word_count[2:0]}]
               : half_select ? buffer_word[63:32] : buffer_word[31:0];
          tx_word    <= word;
          frame_crc  <= crc32c_word(frame_crc, word);
          word_count <= word_count + 1'b1;
          if (word_count == unit_length - 10'd1) emit_state <= CHECKSUM;
        end

        CHECKSUM: begin
          tx_word    <= ~frame_crc;
          emit_state <= CHOOSE;
        end

        default: emit_state <= CHOOSE;
      endcase
    end

  // payload fetch runs one word ahead of the emitter
  wire [9:0] fetch_word = emit_state == H1 ? 10'd0 : word_count + 10'd1;

  always_ff @(posedge clk) begin
    buffer_word <= buffer_memory[unit_start + fetch_word[9:1]];
    half_select <= fetch_word[0];
  end

  assign link_active = link_state == ACTIVE;

endmodule
