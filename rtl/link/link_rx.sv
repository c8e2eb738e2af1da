// Link receiver: training monitor, unit parser, frame checks and receive-side channel state.
module link_rx
  import zhpf_pkg::*, link_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] rx_word,
  input  logic        rx_locked,

  // receive buffer, write side
  output logic        bulk_write_valid,
  output logic [67:0] bulk_write_data,     // {good, two words, eof, sof, word 1, word 0}
  input  logic [10:0] bulk_write_count,    // beats held

  // priority payload FIFO, write side
  output logic        prio_write_valid,
  output logic [33:0] prio_write_data,     // {eof, sof, word}
  input  logic [6:0]  prio_write_count,
  output logic        prio_commit,
  output logic        prio_discard,

  // state for the transmitter, one snapshot at a time
  input  logic        status_ready,
  output logic        status_valid,
  output link_status_t status,

  // frame events for the counters
  output logic        frame_good,
  output logic        frame_bad
);

  localparam int BUFFER_BEATS = 1024;
  localparam int PRIO_WORDS   = 64;
  localparam int RECORDS      = 128;
  localparam int NAK_REPEAT   = 4096;
  localparam int GARBAGE_LIMIT = 32;

  typedef enum logic [1:0] { SEEK, BODY, CHECK } parse_t;

  parse_t     parse_state;

  // TRAINING MONITOR
  logic       after_mark;
  logic [1:0] locked_seen;
  logic       idle_seen;
  logic       peer_unaligned;     // MARK followed by NOLOCK
  logic [5:0] garbage_run;

  wire is_idle     = rx_word == WORD_IDLE;
  wire is_training = rx_word == WORD_EYE || rx_word == WORD_MARK || rx_word == WORD_LOCKED;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      after_mark     <= 1'b0;
      locked_seen    <= '0;
      idle_seen      <= 1'b0;
      peer_unaligned <= 1'b0;
    end else begin
      peer_unaligned <= 1'b0;
      if (!rx_locked) begin
        after_mark  <= 1'b0;
        locked_seen <= '0;
        idle_seen   <= 1'b0;
      end else if (parse_state == SEEK) begin
        after_mark <= rx_word == WORD_MARK;
        if (after_mark && rx_word == WORD_LOCKED && locked_seen != 2'd2)
          locked_seen <= locked_seen + 1'b1;
        if (after_mark && rx_word == WORD_NOLOCK) begin
          locked_seen    <= '0;
          idle_seen      <= 1'b0;
          peer_unaligned <= 1'b1;
        end
        if (is_idle) idle_seen <= 1'b1;
      end
    end

  // HEADER CHECK
  logic [31:0] candidate;
  logic        candidate_valid;
  logic [31:0] candidate_crc;
  logic        hunting;

  function automatic logic [7:0] header_check(input logic [63:0] bytes);
    logic [7:0]  crc;
    crc = 8'h00;
    for (int i = 0; i < 8; i++)
      crc = crc8_byte(crc, bytes[8*i +: 8]);
    return crc;
  endfunction

  wire header_pass = candidate_valid && header_check({rx_word, candidate[31:20], 8'h00, candidate[11:0]}) == candidate[19:12];
  wire word_starts = rx_word[31:30] != UNIT_FILL;

  // UNIT STATE
  logic [1:0]  unit_type;
  logic [9:0]  unit_length;
  logic [31:2] unit_h1;
  logic [9:0]  word_index;
  logic [31:0] frame_crc;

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

  // RECORDS OF FRAMES IN THE BUFFER
  // One per written bulk frame, pushed at its verdict: end beat, cost, good.
  logic [18:0] record_memory [RECORDS];
  logic [7:0]  record_write, record_read;
  logic [10:0] beat_pointer;       // next beat the buffer takes
  logic        record_push;
  logic [18:0] record_data;

  // beat_pointer runs one write ahead of the FIFO's own count
  wire [10:0] beats_held   = bulk_write_count + 11'(bulk_write_valid);
  wire [7:0]  records_held = record_write - record_read;
  wire [18:0] record_head  = record_memory[record_read[6:0]];
  wire [10:0] unread_beats = beats_held;
  wire [10:0] head_behind  = beat_pointer - record_head[18:8];
  wire        record_pop   = records_held != 0 && unread_beats <= head_behind;

  always_ff @(posedge clk)
    if (record_push) record_memory[record_write[6:0]] <= record_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      record_write  <= '0;
      record_read   <= '0;
      drained_units <= '0;
    end else begin
      if (record_push) record_write <= record_write + 1'b1;
      if (record_pop) begin
        record_read <= record_read + 1'b1;
        if (record_head[0]) drained_units <= drained_units + {1'b0, record_head[7:1]};
      end
    end

  // PARSER
  wire [9:0]  length_field = candidate[29:20];
  wire [10:0] beats_needed = ({1'b0, length_field} + 11'd1) >> 1;
  wire [10:0] beats_free   = 11'(BUFFER_BEATS) - beats_held;
  wire [6:0]  cost_field   = 7'((11'(length_field) + 11'd18) >> 4);
  wire        bulk_room    = beats_needed <= beats_free && records_held < 8'(RECORDS - 1)
                             && bad_held == 0;
  wire [6:0]  prio_free    = 7'(PRIO_WORDS) - prio_write_count - 7'(prio_write_valid);
  wire        prio_room    = 7'(length_field) <= prio_free;

  wire last_payload = word_index == unit_length - 10'd1;
  wire crc_good     = ~frame_crc == rx_word;
  wire cut          = !rx_locked;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      parse_state      <= SEEK;
      candidate        <= '0;
      candidate_valid  <= 1'b0;
      candidate_crc    <= '0;
      hunting          <= 1'b0;
      unit_type        <= UNIT_FILL;
      unit_length      <= '0;
      unit_h1          <= '0;
      word_index       <= '0;
      frame_crc        <= '0;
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
      garbage_run      <= '0;
      beat_pointer     <= '0;
      bulk_write_valid <= 1'b0;
      bulk_write_data  <= '0;
      prio_write_valid <= 1'b0;
      prio_write_data  <= '0;
      record_push      <= 1'b0;
      record_data      <= '0;
      frame_good       <= 1'b0;
      frame_bad        <= 1'b0;
    end else begin
      bulk_write_valid <= 1'b0;
      prio_write_valid <= 1'b0;
      record_push      <= 1'b0;
      frame_good       <= 1'b0;
      frame_bad        <= 1'b0;

      // buffer records drained and bad frames released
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

      if (peer_unaligned || garbage_run == 6'(GARBAGE_LIMIT)) begin
        retrain_event <= 1'b1;
        garbage_run   <= '0;
      end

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
          end else if (header_pass) begin
            // unit start: candidate is H0, this word H1
            parse_state      <= candidate[29:20] != 0 ? BODY : CHECK;
            hunting          <= 1'b0;
            garbage_run      <= '0;
            candidate_valid  <= 1'b0;
            unit_type        <= candidate[31:30];
            unit_length      <= candidate[29:20];
            unit_h1          <= rx_word[31:2];
            word_index       <= '0;
            frame_crc        <= crc32c_word(candidate_crc, rx_word);
            beat_written     <= 1'b0;
            bulk_cost        <= cost_field;
            bulk_behind      <= 12'(bulk_expected - candidate[11:0] - 12'd1) < 12'd2048;
            prio_behind      <= 8'(prio_expected - candidate[7:0] - 8'd1) < 8'd128;
            bulk_writing     <= candidate[31:30] == UNIT_BULK && candidate[11:0] == bulk_expected
                                && bulk_room;
            prio_taking      <= candidate[31:30] == UNIT_PRIORITY
                                && candidate[11:0] == {4'h0, prio_expected}
                                && (length_field > 10'd8 || prio_room);
          end else begin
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
            candidate       <= rx_word;
            candidate_valid <= word_starts;
            candidate_crc   <= crc32c_word(32'hFFFF_FFFF, rx_word);
            if (is_idle || is_training) garbage_run <= '0;
            else if (garbage_run != 6'(GARBAGE_LIMIT)) garbage_run <= garbage_run + 1'b1;
          end
        end

        BODY: begin
          frame_crc  <= crc32c_word(frame_crc, rx_word);
          word_index <= word_index + 1'b1;
          if (last_payload) parse_state <= CHECK;

          if (bulk_writing) begin
            if (!word_index[0]) begin
              beat_even <= rx_word;
            end else if (!last_payload) begin
              bulk_write_valid <= 1'b1;
              bulk_write_data  <= {1'b0, 1'b1, 1'b0, !beat_written, rx_word, beat_even};
              beat_written     <= 1'b1;
              beat_pointer     <= beat_pointer + 1'b1;
            end
            // the last beat waits for the frame CRC so that it carries the verdict
            if (last_payload) begin
              bulk_write_data <= word_index[0] ? {1'b0, 1'b1, 1'b1, !beat_written, rx_word, beat_even}
                                               : {1'b0, 1'b0, 1'b1, !beat_written, 32'h0, rx_word};
            end
          end

          // a priority payload goes into its FIFO as it arrives and is published at the verdict
          if (prio_taking && unit_length <= 10'd8) begin
            prio_write_valid <= 1'b1;
            prio_write_data  <= {last_payload, word_index == 0, rx_word};
          end

          if (cut) begin
            parse_state <= SEEK;
            if (bulk_writing) begin
              // frame cut short by a lost lock: close it with a bad verdict
              bulk_write_valid <= 1'b1;
              bulk_write_data  <= {1'b0, 1'b0, 1'b1, !beat_written, 32'h0, beat_even};
              beat_pointer     <= beat_pointer + 1'b1;
              record_push      <= 1'b1;
              record_data      <= {beat_pointer + 11'd1, bulk_cost, 1'b0};
              bulk_writing     <= 1'b0;
            end
            prio_taking      <= 1'b0;
            prio_write_valid <= 1'b0;
          end
        end

        CHECK: begin
          parse_state <= SEEK;
          if (crc_good) frame_good <= unit_type == UNIT_BULK && bulk_writing;
          else          frame_bad  <= 1'b1;

          // bulk verdict
          if (bulk_writing) begin
            if (unit_length != 0) begin
              bulk_write_valid       <= 1'b1;
              bulk_write_data[67]    <= crc_good;
              beat_pointer           <= beat_pointer + 1'b1;
            end
            record_push <= 1'b1;
            record_data <= {beat_pointer + (unit_length != 0 ? 11'd1 : 11'd0), bulk_cost, crc_good};
          end
          // A frame behind the expected number is a replayed duplicate; the replay
          // brings the expected frame anyway, so it gets no NAK. A NAK there would
          // restart the replay and can keep the two ends replaying.
          if (unit_type == UNIT_BULK) begin
            if (bulk_writing && crc_good) begin
              bulk_expected  <= bulk_expected + 1'b1;
              bulk_nak_out   <= 1'b0;
              bulk_nak_timer <= '0;
            end else if (!bulk_nak_out && !(crc_good && bulk_behind)) begin
              bulk_nak_out   <= 1'b1;
              bulk_nak_event <= 1'b1;
              bulk_nak_timer <= '0;
            end
          end
          bulk_writing <= 1'b0;

          // priority verdict
          if (unit_type == UNIT_PRIORITY) begin
            if (prio_taking && crc_good) begin
              prio_expected  <= prio_expected + 1'b1;
              prio_nak_out   <= 1'b0;
              prio_nak_timer <= '0;
            end else if (!prio_nak_out && !(crc_good && prio_behind)) begin
              prio_nak_out   <= 1'b1;
              prio_nak_event <= 1'b1;
              prio_nak_timer <= '0;
            end
          end

          // H1 is trusted only when the whole unit checks
          if (crc_good) begin
            peer_bulk_ack <= unit_h1[31:20];
            peer_prio_ack <= unit_h1[19:12];
            peer_credit   <= unit_h1[11:4];
            peer_heard    <= 1'b1;
            if (unit_h1[3]) peer_bulk_nak <= 1'b1;
            if (unit_h1[2]) peer_prio_nak <= 1'b1;
          end
        end

        default: parse_state <= SEEK;
      endcase
    end

  // PRIORITY VERDICT
  assign prio_commit  = parse_state == CHECK && prio_taking && crc_good;
  assign prio_discard = (parse_state == CHECK && prio_taking && !crc_good)
                        || (parse_state == BODY && prio_taking && cut);

  // STATUS SNAPSHOT
  assign status_valid = 1'b1;

  always_comb begin
    status = '0;
    status.bulk_ack         = bulk_expected - 1'b1;
    status.prio_ack         = prio_expected - 1'b1;
    status.credit_limit     = drained_units + 8'(RX_CREDIT_UNITS);
    status.bulk_nak_request = bulk_nak_event;
    status.prio_nak_request = prio_nak_event;
    status.peer_heard       = peer_heard;
    status.peer_bulk_ack    = peer_bulk_ack;
    status.peer_prio_ack    = peer_prio_ack;
    status.peer_credit      = peer_credit;
    status.peer_bulk_nak    = peer_bulk_nak;
    status.peer_prio_nak    = peer_prio_nak;
    status.aligned          = rx_locked;
    status.peer_ready       = locked_seen == 2'd2 || idle_seen;
    status.retrain          = retrain_event;
  end

endmodule
