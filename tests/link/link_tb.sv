// Two link ports back to back through corrupting channels, with scoreboards on both ends.
`timescale 1ns/1ps
module link_tb;

  // TEST SELECTION
  // +test=random (default), bad_frame_held, credit_replay, priority_replay, priority_window,
  // port_reset, realign, header_hunt, peer_retrain_cut, payload_training_words,
  // payload_training_hunt, hunt_false_length, realign_under_load, plant_data_error
  string test_name;
  int    bulk_frames;
  int    prio_frames;
  int    seed;

  // CLOCKS
  // The two transmit clocks differ by 1,000 ppm; each receive clock is the peer's.
  logic clk_a = 0, clk_b = 0, tx_clk_a = 0, tx_clk_b = 0;
  always #5.555 clk_a = ~clk_a;
  always #5.600 clk_b = ~clk_b;
  always #4.000 tx_clk_a = ~tx_clk_a;
  always #4.004 tx_clk_b = ~tx_clk_b;

  logic rst_core = 1, rst_rx = 1, rst_tx = 1;

  // PORTS
  typedef struct packed {
    logic        rx_bulk_valid;
    logic [63:0] rx_bulk_data;
    logic [1:0]  rx_bulk_words;
    logic        rx_bulk_sof, rx_bulk_eof;
    logic        rx_verdict_valid, rx_verdict_good;
    logic        rx_prio_valid;
    logic [31:0] rx_prio_data;
    logic        rx_prio_sof, rx_prio_eof;
    logic        tx_bulk_ready, tx_bulk_seq_valid;
    logic [11:0] tx_bulk_seq;
    logic        tx_prio_ready, tx_prio_acked, link_up;
  } port_out_t;

  port_out_t   out [2];
  logic        rx_bulk_ready [2], rx_verdict_ready [2], rx_prio_ready [2];
  logic        tx_bulk_valid [2], tx_bulk_sof [2], tx_bulk_eof [2];
  logic [63:0] tx_bulk_data [2];
  logic [9:0]  tx_bulk_len [2];
  logic        tx_prio_valid [2], tx_prio_sof [2], tx_prio_eof [2];
  logic [31:0] tx_prio_data [2];
  logic [3:0]  tx_prio_len [2];
  logic [31:0] tx_word [2], rx_word [2];
  logic        replay [2], protocol_error [2], frame_good [2], frame_bad [2];
  logic        realign [2], rx_locked [2];
  wire         core_clk [2] = '{clk_a, clk_b};

  link_port a (
    .clk(clk_a), .rst_core,
    .rx_bulk_valid(out[0].rx_bulk_valid), .rx_bulk_ready(rx_bulk_ready[0]),
    .rx_bulk_data(out[0].rx_bulk_data), .rx_bulk_words(out[0].rx_bulk_words),
    .rx_bulk_sof(out[0].rx_bulk_sof), .rx_bulk_eof(out[0].rx_bulk_eof),
    .rx_verdict_valid(out[0].rx_verdict_valid), .rx_verdict_ready(rx_verdict_ready[0]),
    .rx_verdict_good(out[0].rx_verdict_good),
    .rx_prio_valid(out[0].rx_prio_valid), .rx_prio_ready(rx_prio_ready[0]),
    .rx_prio_data(out[0].rx_prio_data), .rx_prio_sof(out[0].rx_prio_sof),
    .rx_prio_eof(out[0].rx_prio_eof),
    .tx_bulk_valid(tx_bulk_valid[0]), .tx_bulk_ready(out[0].tx_bulk_ready),
    .tx_bulk_data(tx_bulk_data[0]), .tx_bulk_sof(tx_bulk_sof[0]), .tx_bulk_eof(tx_bulk_eof[0]),
    .tx_bulk_len(tx_bulk_len[0]),
    .tx_bulk_seq_valid(out[0].tx_bulk_seq_valid), .tx_bulk_seq(out[0].tx_bulk_seq),
    .tx_prio_valid(tx_prio_valid[0]), .tx_prio_ready(out[0].tx_prio_ready),
    .tx_prio_data(tx_prio_data[0]), .tx_prio_sof(tx_prio_sof[0]), .tx_prio_eof(tx_prio_eof[0]),
    .tx_prio_len(tx_prio_len[0]), .tx_prio_acked(out[0].tx_prio_acked),
    .link_up(out[0].link_up),
    .rx_clk(tx_clk_b), .rst_rx, .rx_word(rx_word[0]), .rx_locked(rx_locked[0]),
    .rx_frame_good(frame_good[0]), .rx_frame_bad(frame_bad[0]), .rx_realign(realign[0]),
    .tx_clk(tx_clk_a), .rst_tx, .tx_word(tx_word[0]),
    .tx_replay_started(replay[0]), .tx_protocol_error(protocol_error[0]));

  link_port b (
    .clk(clk_b), .rst_core,
    .rx_bulk_valid(out[1].rx_bulk_valid), .rx_bulk_ready(rx_bulk_ready[1]),
    .rx_bulk_data(out[1].rx_bulk_data), .rx_bulk_words(out[1].rx_bulk_words),
    .rx_bulk_sof(out[1].rx_bulk_sof), .rx_bulk_eof(out[1].rx_bulk_eof),
    .rx_verdict_valid(out[1].rx_verdict_valid), .rx_verdict_ready(rx_verdict_ready[1]),
    .rx_verdict_good(out[1].rx_verdict_good),
    .rx_prio_valid(out[1].rx_prio_valid), .rx_prio_ready(rx_prio_ready[1]),
    .rx_prio_data(out[1].rx_prio_data), .rx_prio_sof(out[1].rx_prio_sof),
    .rx_prio_eof(out[1].rx_prio_eof),
    .tx_bulk_valid(tx_bulk_valid[1]), .tx_bulk_ready(out[1].tx_bulk_ready),
    .tx_bulk_data(tx_bulk_data[1]), .tx_bulk_sof(tx_bulk_sof[1]), .tx_bulk_eof(tx_bulk_eof[1]),
    .tx_bulk_len(tx_bulk_len[1]),
    .tx_bulk_seq_valid(out[1].tx_bulk_seq_valid), .tx_bulk_seq(out[1].tx_bulk_seq),
    .tx_prio_valid(tx_prio_valid[1]), .tx_prio_ready(out[1].tx_prio_ready),
    .tx_prio_data(tx_prio_data[1]), .tx_prio_sof(tx_prio_sof[1]), .tx_prio_eof(tx_prio_eof[1]),
    .tx_prio_len(tx_prio_len[1]), .tx_prio_acked(out[1].tx_prio_acked),
    .link_up(out[1].link_up),
    .rx_clk(tx_clk_a), .rst_rx, .rx_word(rx_word[1]), .rx_locked(rx_locked[1]),
    .rx_frame_good(frame_good[1]), .rx_frame_bad(frame_bad[1]), .rx_realign(realign[1]),
    .tx_clk(tx_clk_b), .rst_tx, .tx_word(tx_word[1]),
    .tx_replay_started(replay[1]), .tx_protocol_error(protocol_error[1]));

  // PAYLOAD PATTERNS
  // Every frame's length and words follow from its end and index, so receivers check
  // without a copy of what was sent. Indexes restart after a port reset in a new
  // epoch with different patterns, so a frame from before the reset cannot pass.
  int epoch = 0;

  function automatic int frame_id(input int index);
    return epoch * 100000 + index;
  endfunction

  function automatic int unsigned mix(input int unsigned x);
    x = x ^ (x >> 16); x = x * 32'h7feb352d;
    x = x ^ (x >> 15); x = x * 32'h846ca68b;
    return x ^ (x >> 16);
  endfunction

  // Payloads that hold EYE, MARK and NOLOCK in a row: once from word 3 (or word 0 in a frame of
  // under 8 words), or repeated over the whole payload.
  localparam logic [31:0] TRAINING_WORDS [3] = '{32'h00FF_00FF, 32'h0000_00FF, 32'h00FF_00FF};
  localparam int PATTERN_ONCE = 1, PATTERN_REPEATED = 2;
  int training_payload = 0;          // 1: frames of any length, 2: end 0's HUNTED_FRAMES
  localparam int HUNTED_FRAMES [4] = '{120, 180, 240, 300};

  // End 0's frame PLANTED_FRAME holds a word pair at payload word FALSE_AT that passes as a legal
  // bulk header whose length runs past the frame's end and over the header of the next copy.
  localparam int PLANTED_FRAME  = 147;
  localparam int PLANTED_LENGTH = 514;
  localparam int FALSE_AT       = 300;
  localparam int FALSE_LENGTH   = 500;
  bit planted = 0;
  bit long_frames = 0;               // every frame of end 0 has 512 words

  function automatic int bulk_length(input int sender, input int index);
    int unsigned r = mix(32'(seed) * 977 + 32'(sender) * 65537 + 32'(index));
    if (planted && sender == 0 && index == PLANTED_FRAME) return PLANTED_LENGTH;
    if (long_frames && sender == 0) return 512;
    if (training_payload == 2 && sender == 0 && index inside {HUNTED_FRAMES}) return 33 + int'(r / 100 % 24);
    if (r % 100 < 70)      return 1 + int'(r / 100 % 32);
    else if (r % 100 < 93) return 33 + int'(r / 100 % 224);
    else if (r % 100 < 98) return 257 + int'(r / 100 % 386);
    else                   return 643;     // the largest bulk frame, 41 credit units
  endfunction

  function automatic int training_pattern(input int sender, input int index);
    if (training_payload == 0 || bulk_length(sender, index) < 3) return 0;
    if (training_payload == 1) return index % 4 == 1 ? PATTERN_ONCE : index % 4 == 3 ? PATTERN_REPEATED : 0;
    for (int i = 0; i < 4; i++)
      if (sender == 0 && index == HUNTED_FRAMES[i]) return i % 2 == 0 ? PATTERN_ONCE : PATTERN_REPEATED;
    return 0;
  endfunction

  function automatic logic [31:0] bulk_word(input int sender, input int index, input int word);
    automatic int pattern = training_pattern(sender, index);
    automatic int first = bulk_length(sender, index) >= 8 ? 3 : 0;
    if (pattern == PATTERN_REPEATED) return TRAINING_WORDS[word % 3];
    if (pattern == PATTERN_ONCE && word >= first && word < first + 3) return TRAINING_WORDS[word - first];
    if (planted && sender == 0 && index == PLANTED_FRAME && word == FALSE_AT) return false_header(index);
    if (long_frames && sender == 0 && (word == FALSE_AT - 1 || word == FALSE_AT))
      return rotated_header_words(index, word);
    return random_word(sender, index, word);
  endfunction

  function automatic logic [31:0] random_word(input int sender, input int index, input int word);
    return mix(32'(sender) * 32'h9E3779B9 + 32'(index) * 1031 + 32'(word));
  endfunction

  // With long frames, words FALSE_AT - 1 and FALSE_AT of every frame of end 0 are set so that,
  // seen a byte late as {word[23:0], previous word[31:24]}, words FALSE_AT and FALSE_AT + 1 give
  // a legal bulk header of FALSE_LENGTH words.
  function automatic logic [31:0] rotated_header_words(input int index, input int word);
    automatic logic [31:0] earlier = random_word(0, index, FALSE_AT - 1);
    automatic logic [31:0] here    = random_word(0, index, FALSE_AT);
    automatic logic [31:0] later   = random_word(0, index, FALSE_AT + 1);
    automatic logic [31:0] h1 = {later[23:0], here[31:24]};
    automatic logic [31:0] h0 = {2'b01, 10'(FALSE_LENGTH), 8'h00, 12'(index + 1000)};
    h0[19:12] = link_pkg::header_check(h0, h1);
    return word == FALSE_AT ? {here[31:24], h0[31:8]} : {h0[7:0], earlier[23:0]};
  endfunction

  // H0 of the planted pair, numbered away from the frame's own number, with the check taken over
  // the word that follows it
  function automatic logic [31:0] false_header(input int index);
    automatic logic [31:0] h1 = bulk_word(0, index, FALSE_AT + 1);
    automatic logic [31:0] h0 = {2'b01, 10'(FALSE_LENGTH), 8'h00, 12'(index + 100)};
    h0[19:12] = link_pkg::header_check(h0, h1);
    return h0;
  endfunction

  bit prio_longest = 0;             // every priority frame of 8 words

  function automatic int prio_length(input int sender, input int index);
    if (prio_longest) return 8;
    return 1 + int'(mix(32'(seed) + 32'(sender) * 7919 + 32'(index) * 3) % 8);
  endfunction

  function automatic logic [31:0] prio_word(input int sender, input int index, input int word);
    return mix(32'hABCD0000 + 32'(sender) * 32'h85EBCA6B + 32'(index) * 37 + 32'(word));
  endfunction

  // TEST CONTROLS
  int  errors = 0;
  bit  consumer_stall [2] = '{0, 0};
  int  ready_percent = 80;
  int  flip_per_million = 0;
  int  slip_per_million = 0;
  bit  corrupt_next_bulk [2] = '{0, 0};
  bit  corrupt_next_header [2] = '{0, 0};   // flip an H0 bit of the next bulk frame of 33 to 56 words
  bit  flip_hunted = 0;                     // flip an H0 bit of end 0's HUNTED_FRAMES, once each
  bit  cut_next_frame [2] = '{0, 0};        // put training into the next bulk frame of over 400 words
  bit  skip_content_check = 0;
  int  plant_beat = -1;             // corrupt this delivered beat of end 1, to prove the check
  int  bulk_gap = 0;
  bit  bulk_hold [2] = '{0, 0};     // offer no further bulk frame
  bit  flip_planted = 0;            // bad header check on the first copy of the planted frame
  bit  prio_hold [2] = '{0, 0};
  bit  prio_burst = 0;              // offer priority frames back to back
  bit  prio_stall [2] = '{0, 0};    // core side stops reading priority frames
  bit  offer_in_reset = 0;          // present the first frame while rst_core is still high

  // BULK SENDERS
  int bulk_sent [2] = '{0, 0};

  for (genvar e = 0; e < 2; e++) begin : senders
    int word_index;
    int length;
    int gap;

    always @(posedge core_clk[e]) begin
      if (rst_core) begin
        automatic int first_length = bulk_length(e, frame_id(0));
        word_index = 0;
        gap = 0;
        bulk_sent[e] <= 0;
        tx_bulk_valid[e] <= offer_in_reset;
        tx_bulk_sof[e]   <= 1;
        tx_bulk_eof[e]   <= first_length <= 2;
        tx_bulk_len[e]   <= 10'(first_length);
        tx_bulk_data[e]  <= {first_length > 1 ? bulk_word(e, frame_id(0), 1) : 32'h0,
                             bulk_word(e, frame_id(0), 0)};
      end else begin
        if (tx_bulk_valid[e] && out[e].tx_bulk_ready) begin
          word_index += 2;
          if (tx_bulk_eof[e]) begin
            bulk_sent[e] <= bulk_sent[e] + 1;
            word_index = 0;
            gap = bulk_gap;
          end
        end
        if (gap > 0) begin
          gap--;
          tx_bulk_valid[e] <= 0;
        end else if (bulk_hold[e] && word_index == 0) begin
          tx_bulk_valid[e] <= 0;
        end else if (bulk_sent[e] + (tx_bulk_valid[e] && out[e].tx_bulk_ready && tx_bulk_eof[e])
                     < bulk_frames) begin
          automatic int index = frame_id(bulk_sent[e] + int'(tx_bulk_valid[e] && out[e].tx_bulk_ready
                                                             && tx_bulk_eof[e]));
          length = bulk_length(e, index);
          tx_bulk_valid[e] <= 1;
          tx_bulk_sof[e]   <= word_index == 0;
          tx_bulk_eof[e]   <= word_index + 2 >= length;
          tx_bulk_len[e]   <= 10'(length);
          tx_bulk_data[e]  <= {word_index + 1 < length ? bulk_word(e, index, word_index + 1) : 32'h0,
                               bulk_word(e, index, word_index)};
        end else begin
          tx_bulk_valid[e] <= 0;
        end
      end
    end

    // sequence numbers follow the frame order
    int seq_seen = 0;
    always @(posedge core_clk[e])
      if (rst_core) seq_seen = 0;
      else if (out[e].tx_bulk_seq_valid) begin
        if (out[e].tx_bulk_seq != 12'(seq_seen)) begin
          $display("ERROR end %0d: frame %0d numbered %0d", e, seq_seen, out[e].tx_bulk_seq);
          errors++;
        end
        seq_seen++;
      end
  end

  // PRIORITY SENDERS
  int prio_sent [2] = '{0, 0};
  int prio_acked [2] = '{0, 0};
  realtime prio_started [2][$];

  for (genvar e = 0; e < 2; e++) begin : prio_senders
    int word_index;

    always @(posedge core_clk[e]) begin
      if (rst_core) begin
        tx_prio_valid[e] <= 0;
        word_index = 0;
        prio_sent[e] <= 0;
        prio_acked[e] <= 0;
        prio_started[e].delete();
      end else begin
        automatic bit moved = tx_prio_valid[e] && out[e].tx_prio_ready;
        automatic int index = prio_sent[e];
        if (moved) begin
          if (word_index == 0) prio_started[e].push_back($realtime);
          word_index++;
          if (tx_prio_eof[e]) begin
            prio_sent[e] <= prio_sent[e] + 1;
            index++;
            word_index = 0;
          end
        end
        if (index < prio_frames && (word_index != 0
                                    || (!prio_hold[e] && (prio_burst || $urandom % 64 == 0)))) begin
          tx_prio_valid[e] <= 1;
          tx_prio_sof[e]   <= word_index == 0;
          tx_prio_eof[e]   <= word_index + 1 == prio_length(e, frame_id(index));
          tx_prio_len[e]   <= 4'(prio_length(e, frame_id(index)));
          tx_prio_data[e]  <= prio_word(e, frame_id(index), word_index);
        end else begin
          tx_prio_valid[e] <= 0;
        end
        if (out[e].tx_prio_acked) begin
          prio_acked[e] <= prio_acked[e] + 1;
          if (prio_acked[e] >= prio_sent[e]) begin
            $display("ERROR end %0d: priority frame %0d acknowledged before it was sent", e, prio_acked[e]);
            errors++;
          end
        end
      end
    end
  end

  // CHANNELS
  // Each direction delays words in its transmit clock, with bit flips and slips
  // (a word lost, or an IDLE inserted). A stray byte rotates every later word
  // of the direction by a byte until the receiver's aligner finds the boundary.
  // A cut puts four training sequences with NOLOCK after payload word 94 of a
  // long frame, as a peer sends when it returns to TRAIN in mid-frame, and the
  // sender's own receiver loses lock until its transmitter trains.
  int flips [2] = '{0, 0};
  int slips [2] = '{0, 0};
  int header_flips [2] = '{0, 0};
  int pattern_flips [3] = '{0, 0, 0};   // end 0's header flips by training pattern of the frame
  bit hunted_flipped [4] = '{0, 0, 0, 0};
  int cuts [2] = '{0, 0};
  bit stray_byte [2] = '{0, 0};
  bit rotated [2] = '{0, 0};
  bit lose_lock [2] = '{0, 0};       // indexed by receiver
  int planted_copies = 0;            // copies of the planted frame sent by end 0
  int planted_flips = 0;
  longint planted_at [$];            // end 0's line word of each copy's H0
  longint line_words = 0;            // words sent by end 0
  int nolock_sent [2] = '{0, 0};     // training sequences with NOLOCK, counted while watching
  int training_sent [2] = '{0, 0};   // training sequences of any status, counted while watching
  bit watching = 0;

  // RECEIVE ALIGNERS
  // Each receiver's aligner, as port_rx_align behaves: on realign it drops lock
  // for a scan of 128 taps, takes the word boundary from the peer's MARK and
  // locks after 48 fill words in a row with MARK every 16. It can therefore
  // lock again only while the peer sends training sequences. A lock lost for a
  // cut stays down until the receiver's own transmitter trains, and then
  // returns through the same 48 fill words without a scan.
  localparam int SCAN_CYCLES = 3200;
  int realigns [2] = '{0, 0};
  realtime first_realign [2] = '{0, 0};
  realtime stray_at = 0;
  bit      flip_pending = 0;
  realtime hunt_from = 0;
  realtime hunt_longest = 0;         // from end 1's failed header check to its next good frame CRC
  int      hunt_words_most = 0;      // end 1's boundary counts while watching
  int      failed_starts_most = 0;

  always @(posedge tx_clk_a) begin
    if (flip_pending && b.receiver.frame_bad) begin
      flip_pending = 0;
      hunt_from = $realtime;
    end
    if (watching) begin
      if (int'(b.receiver.hunt_words) > hunt_words_most) hunt_words_most = int'(b.receiver.hunt_words);
      if (int'(b.receiver.failed_starts) > failed_starts_most) failed_starts_most = int'(b.receiver.failed_starts);
    end
    if (hunt_from != 0 && b.receiver.verdict && b.receiver.crc_ok) begin
      if ($realtime - hunt_from > hunt_longest) hunt_longest = $realtime - hunt_from;
      hunt_from = 0;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : channels
    logic [31:0] line [$];
    wire         tx_clock = e == 0 ? tx_clk_a : tx_clk_b;

    bit [2:0] payload_state;
    bit       payload_word;
    bit [2:0] head_state;
    bit       head_word;
    bit [2:0] training_state;
    bit       training_word, mark_in_training = 0;
    bit [2:0] bulk_head_state;
    bit       bulk_head_word;
    int       payload_run = 0;         // payload words of the current bulk frame so far
    int       extra_delay = 0;         // words held for inserted training
    int       insert_left = 0;
    logic [31:0] last_out = 32'h1C1C1C1C;
    int       align_state = 0;         // receiver 1 - e: 0 locked, 1 scanning, 2 verifying, 3 held down
    int       align_count = 0;
    int       marks = 0;

    always @(posedge tx_clock) begin
      automatic logic [31:0] word = tx_word[e];
      // tx_word trails the emitter state by three cycles (word, CRC term, output)
      payload_word  = payload_state[2];
      payload_state = {payload_state[1:0],
                       e == 0 ? a.transmitter.emit_state == 3'd3 && a.transmitter.unit_type == 2'b01
                              : b.transmitter.emit_state == 3'd3 && b.transmitter.unit_type == 2'b01};
      head_word  = head_state[2];
      head_state = {head_state[1:0],
                    e == 0 ? a.transmitter.emit_state == 3'd1 && a.transmitter.unit_type == 2'b01
                             && a.transmitter.unit_length inside {[10'd33:10'd56]}
                           : b.transmitter.emit_state == 3'd1 && b.transmitter.unit_type == 2'b01
                             && b.transmitter.unit_length inside {[10'd33:10'd56]}};
      // a payload can hold the training words, so only the emitter's TRAINING state counts
      training_word  = training_state[2];
      training_state = {training_state[1:0],
                        (e == 0 ? a.transmitter.emit_state : b.transmitter.emit_state) == 3'd5};
      bulk_head_word  = bulk_head_state[2];
      bulk_head_state = {bulk_head_state[1:0],
                         e == 0 ? a.transmitter.emit_state == 3'd1 && a.transmitter.unit_type == 2'b01
                                : b.transmitter.emit_state == 3'd1 && b.transmitter.unit_type == 2'b01};
      payload_run = payload_word ? payload_run + 1 : 0;
      if (e == 0) begin
        if (planted && bulk_head_word && int'(word[11:0]) == PLANTED_FRAME) begin
          planted_at.push_back(line_words);
          planted_copies++;
          if (flip_planted && planted_copies == 1) begin
            word[12] = ~word[12];
            planted_flips++;
            header_flips[e]++;
          end
        end
        line_words++;
      end
      if (corrupt_next_bulk[e] && payload_word) begin
        word[0] = ~word[0];
        flips[e]++;
        corrupt_next_bulk[e] = 0;
      end
      if (e == 0 && flip_hunted && head_word)
        for (int i = 0; i < 4; i++)
          if (!hunted_flipped[i] && int'(word[11:0]) == HUNTED_FRAMES[i]) begin
            word[25] = ~word[25];
            hunted_flipped[i] = 1;
            pattern_flips[training_pattern(e, frame_id(int'(word[11:0])))]++;
            header_flips[e]++;
            flip_pending = 1;
          end
      if (corrupt_next_header[e] && head_word) begin
        word[25] = ~word[25];
        header_flips[e]++;
        flip_pending = 1;
        corrupt_next_header[e] = 0;
      end
      // the words ahead in the line are payload words 95 to 99 of the same frame
      if (cut_next_frame[e] && payload_run == 100
          && (e == 0 ? a.transmitter.unit_length : b.transmitter.unit_length) > 10'd400) begin
        insert_left = 64;
        extra_delay += 64;
        lose_lock[e] = 1;
        cuts[e]++;
        cut_next_frame[e] = 0;
      end
      if (flip_per_million > 0 && int'($urandom % 1000000) < flip_per_million) begin
        word[$urandom % 32] ^= 1'b1;
        flips[e]++;
      end
      line.push_back(word);
      if (slip_per_million > 0 && int'($urandom % 1000000) < slip_per_million) begin
        slips[e]++;
        if ($urandom % 2 == 0 && line.size() > 2) void'(line.pop_front());
        else line.push_front(32'h1C1C1C1C);
      end
      while (line.size() > 6 + extra_delay) void'(line.pop_front());
      if (watching && mark_in_training && tx_word[e] == 32'h00FF_00FF)
        nolock_sent[e]++;
      if (watching && training_word && tx_word[e] == 32'h0000_00FF)
        training_sent[e]++;
      mark_in_training = training_word && tx_word[e] == 32'h0000_00FF;

      begin
        automatic logic [31:0] out;
        automatic logic [31:0] seen;
        if (insert_left > 0) begin
          out = insert_left % 16 == 2 ? 32'h0000_00FF : 32'h00FF_00FF;
          insert_left--;
        end else begin
          out = line.size() > 4 + extra_delay ? line.pop_front() : 32'h1C1C1C1C;
        end
        if (stray_byte[e]) begin
          rotated[e] = 1;
          stray_byte[e] = 0;
        end
        seen = rotated[e] ? {out[23:0], last_out[31:24]} : out;
        last_out = out;
        rx_word[1 - e] <= seen;

        if (lose_lock[1 - e]) begin
          lose_lock[1 - e] = 0;
          align_state = 3;
        end
        case (align_state)
          0: if (realign[1 - e]) begin
            realigns[1 - e]++;
            if (first_realign[1 - e] == 0) first_realign[1 - e] = $realtime;
            align_state = 1;
            align_count = 0;
          end
          1: begin
            align_count++;
            if (align_count == SCAN_CYCLES) begin
              rotated[e] = 0;
              align_state = 2;
              align_count = 0;
              marks = 0;
            end
          end
          3: if ((e == 1 ? a.transmitter.emit_state : b.transmitter.emit_state) == 3'd5) begin
            align_state = 2;
            align_count = 0;
            marks = 0;
          end
          default:
            if (seen != 32'h00FF00FF && seen != 32'h0000_00FF && seen != 32'h0F0F0F0F) begin
              align_count = 0;
              marks = 0;
            end else begin
              align_count++;
              if (seen == 32'h0000_00FF) marks++;
              if (align_count == 48 && marks >= 3) align_state = 0;
            end
        endcase
        rx_locked[1 - e] <= !rst_rx && align_state == 0;
      end
    end
  end

  // BULK FIRST SENDS
  // A bulk frame is timed from the cycle its header first leaves the emitter, so its wait
  // for credit or behind earlier frames is not counted. Replays carry numbers already seen.
  realtime bulk_first_sent [2][$];
  realtime bulk_latency_max [2] = '{0, 0};    // indexed by sender
  localparam realtime RETRAIN_BULK_LIMIT = 24000.0;   // link layer note, Verification
  localparam realtime RETRAIN_PRIO_LIMIT = 13700.0;
  localparam realtime PLANTED_LIMIT = 11300.0;
  localparam realtime REALIGN_DETECT_LIMIT = 42500.0;   // from the stray byte to the realign
  localparam realtime REALIGN_BULK_LIMIT = 90000.0;
  localparam realtime REALIGN_PRIO_LIMIT = 80500.0;
  realtime bulk_latency_limit = 0;                     // 0 where not applied
  realtime prio_latency_limit = 0;
  int      late_frames = 0;

  for (genvar e = 0; e < 2; e++) begin : first_sends
    wire         tx_clock = e == 0 ? tx_clk_a : tx_clk_b;
    logic [11:0] bulk_new;

    always @(posedge tx_clock)
      if (rst_tx) begin
        bulk_new = 0;
        bulk_first_sent[e].delete();
      end else if ((e == 0 ? a.transmitter.emit_state : b.transmitter.emit_state) == 3'd1
                   && (e == 0 ? a.transmitter.unit_type : b.transmitter.unit_type) == zhpf_pkg::UNIT_BULK
                   && (e == 0 ? a.transmitter.unit_seq : b.transmitter.unit_seq) == bulk_new) begin
        bulk_first_sent[e].push_back($realtime);
        bulk_new++;
      end
  end

  task automatic check_latency(input int receiver, input bit priority_frame, input int index,
                               input realtime latency);
    automatic realtime limit = priority_frame ? prio_latency_limit : bulk_latency_limit;
    if (limit > 0 && latency > limit) begin
      late_frames++;
      if (late_frames <= 20)
        $display("ERROR end %0d: %s frame %0d delivered %0.1f ns after its start, at %0.1f ns",
                 receiver, priority_frame ? "priority" : "bulk", index, latency, $realtime);
      errors++;
    end
  endtask

  // RECEIVERS AND SCOREBOARDS
  int bulk_received [2] = '{0, 0};
  int bulk_bad [2] = '{0, 0};
  int prio_received [2] = '{0, 0};
  realtime prio_latency_max = 0;
  bit in_frame_now [2] = '{0, 0};
  int cut_frames [2] = '{0, 0};      // frames cut by a reset after some of their beats moved
  realtime first_good_after_reset [2] = '{0, 0};
  int pattern_received [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};   // good frames by training pattern
  realtime planted_latency = 0;      // 0 until end 1 delivers the planted frame
  int      planted_copies_before = 0;

  for (genvar e = 0; e < 2; e++) begin : receivers
    logic [31:0] frame [$];
    logic [31:0] prio_frame [$];
    bit          in_frame;
    bit          awaiting_verdict;
    bit          in_reset;
    int          beats = 0;

    always @(posedge core_clk[e]) begin
      if (rst_core) begin
        if (in_frame || awaiting_verdict) cut_frames[e]++;
        // a port in reset offers nothing and takes nothing (checked from the second
        // edge, so that a reset asserted on an edge has taken effect)
        if (in_reset && (out[e].rx_bulk_valid || out[e].rx_verdict_valid || out[e].rx_prio_valid
                         || out[e].tx_bulk_ready || out[e].tx_prio_ready)) begin
          $display("ERROR end %0d: handshake signal active in reset", e);
          errors++;
        end
        rx_bulk_ready[e]    <= 0;
        rx_verdict_ready[e] <= 0;
        rx_prio_ready[e]    <= 0;
        in_frame = 0;
        awaiting_verdict = 0;
        bulk_received[e] <= 0;
        prio_received[e] <= 0;
        prio_frame.delete();
        frame.delete();
        beats = 0;
        in_frame_now[e] = 0;
        in_reset = 1;
      end else begin
        in_reset = 0;
        // beats
        if (out[e].rx_bulk_valid && rx_bulk_ready[e]) begin
          if (awaiting_verdict) begin
            $display("ERROR end %0d: beat before the verdict of the previous frame", e);
            errors++;
          end
          if (out[e].rx_bulk_sof == in_frame) begin
            $display("ERROR end %0d: sof %0b inside=%0b", e, out[e].rx_bulk_sof, in_frame);
            errors++;
          end
          if (out[e].rx_bulk_sof) frame.delete();
          in_frame = 1;
          frame.push_back(out[e].rx_bulk_data[31:0] ^ 32'(e == 1 && beats == plant_beat));
          beats++;
          if (out[e].rx_bulk_words == 2) frame.push_back(out[e].rx_bulk_data[63:32]);
          else if (!out[e].rx_bulk_eof) begin
            $display("ERROR end %0d: one-word beat before eof", e);
            errors++;
          end
          if (out[e].rx_bulk_eof) begin
            in_frame = 0;
            awaiting_verdict = 1;
          end
          in_frame_now[e] = in_frame;
        end

        // verdicts
        if (out[e].rx_verdict_valid && rx_verdict_ready[e]) begin
          if (!awaiting_verdict) begin
            $display("ERROR end %0d: verdict without a frame", e);
            errors++;
          end
          awaiting_verdict = 0;
          if (out[e].rx_verdict_good) begin
            automatic int sender = 1 - e;
            automatic int index = frame_id(bulk_received[e]);
            automatic int length = bulk_length(sender, index);
            if (bulk_received[e] == 0 && epoch != 0) first_good_after_reset[e] = $realtime;
            if (!skip_content_check) begin
              if (frame.size() != length) begin
                $display("ERROR end %0d: frame %0d has %0d words, expected %0d",
                         e, index, frame.size(), length);
                errors++;
              end else begin
                for (int i = 0; i < length; i++)
                  if (frame[i] != bulk_word(sender, index, i)) begin
                    $display("ERROR end %0d: frame %0d word %0d is %08x, expected %08x",
                             e, index, i, frame[i], bulk_word(sender, index, i));
                    errors++;
                    break;
                  end
              end
            end
            pattern_received[e][training_pattern(sender, index)]++;
            if (bulk_first_sent[sender].size() == 0) begin
              $display("ERROR end %0d: frame %0d delivered before it was sent", e, index);
              errors++;
            end else begin
              automatic realtime latency = $realtime - bulk_first_sent[sender].pop_front();
              if (latency > bulk_latency_max[sender]) bulk_latency_max[sender] = latency;
              check_latency(e, 0, index, latency);
              if (planted && sender == 0 && index == PLANTED_FRAME) begin
                planted_latency = latency;
                planted_copies_before = planted_copies;
              end
            end
            bulk_received[e]++;
          end else begin
            bulk_bad[e]++;
          end
        end

        // priority frames
        if (out[e].rx_prio_valid && rx_prio_ready[e]) begin
          if (out[e].rx_prio_sof) prio_frame.delete();
          prio_frame.push_back(out[e].rx_prio_data);
          if (out[e].rx_prio_eof) begin
            automatic int sender = 1 - e;
            automatic int index = frame_id(prio_received[e]);
            automatic realtime latency = $realtime - prio_started[sender][prio_received[e]];
            if (latency > prio_latency_max) prio_latency_max = latency;
            check_latency(e, 1, index, latency);
            if (prio_frame.size() != prio_length(sender, index)) begin
              $display("ERROR end %0d: priority frame %0d has %0d words", e, index, prio_frame.size());
              errors++;
            end else begin
              for (int i = 0; i < prio_frame.size(); i++)
                if (prio_frame[i] != prio_word(sender, index, i)) begin
                  $display("ERROR end %0d: priority frame %0d word %0d wrong", e, index, i);
                  errors++;
                  break;
                end
            end
            prio_received[e]++;
          end
        end

        rx_bulk_ready[e]    <= !consumer_stall[e] && int'($urandom % 100) < ready_percent;
        rx_verdict_ready[e] <= int'($urandom % 100) < ready_percent;
        rx_prio_ready[e]    <= !prio_stall[e] && int'($urandom % 100) < 90;
      end
    end
  end

  // BUFFER OWNERSHIP
  // No receive FIFO is ever written while full, as the write side counts it.
  always @(posedge tx_clk_a)
    if (!rst_rx && ((b.bulk_write_valid && b.bulk_write_count == 11'd1024)
                    || (b.prio_write_valid && b.prio_write_count == 10'd512))) begin
      $display("ERROR: receive FIFO of end 1 written while full");
      errors++;
    end
  always @(posedge tx_clk_b)
    if (!rst_rx && ((a.bulk_write_valid && a.bulk_write_count == 11'd1024)
                    || (a.prio_write_valid && a.prio_write_count == 10'd512))) begin
      $display("ERROR: receive FIFO of end 0 written while full");
      errors++;
    end

  // PRIORITY WINDOW
  // The transmitter never holds more than 32 unacknowledged priority frames.
  int prio_outstanding_max [2] = '{0, 0};
  always @(posedge tx_clk_a)
    if (!rst_tx) begin
      automatic int held = int'(8'(a.transmitter.prio_queued - a.transmitter.prio_base));
      if (held > prio_outstanding_max[0]) prio_outstanding_max[0] = held;
    end
  always @(posedge tx_clk_b)
    if (!rst_tx) begin
      automatic int held = int'(8'(b.transmitter.prio_queued - b.transmitter.prio_base));
      if (held > prio_outstanding_max[1]) prio_outstanding_max[1] = held;
    end

  int prio_store_most = 0;            // end 1's priority store, in words
  always @(posedge tx_clk_a)
    if (!rst_rx && int'(b.prio_write_count) > prio_store_most) prio_store_most = int'(b.prio_write_count);

  // PRIORITY NAKS
  // End 1's units are followed in the words that reach end 0, and every H1 with the
  // priority NAK bit is counted. The count means something only on a clean channel.
  int prio_naks_sent_1 = 0;
  int bulk_naks_sent_1 = 0;
  realtime first_prio_nak_1 = 0;
  int          nak_unit_left = 0;    // words after H1 of the current unit
  bit          nak_h1_next = 0;
  logic [31:0] nak_h0;

  always @(posedge tx_clk_b)
    if (rst_tx) begin
      nak_unit_left = 0;
      nak_h1_next = 0;
    end else begin
      automatic logic [31:0] word = rx_word[0];
      if (nak_h1_next) begin
        nak_h1_next = 0;
        nak_unit_left = int'(nak_h0[29:20]) + 1;
        if (word[2]) begin
          if (prio_naks_sent_1 == 0) first_prio_nak_1 = $realtime;
          prio_naks_sent_1++;
        end
        if (word[3]) bulk_naks_sent_1++;
      end else if (nak_unit_left > 0) begin
        nak_unit_left--;
      end else if (word[31:30] != 2'b00) begin
        nak_h0 = word;
        nak_h1_next = 1;
      end
    end

  // SEND POSITION
  // Each channel's next frame to send lies between the oldest unacknowledged frame and
  // the highest sent plus one. A send position behind the base is taken for a first
  // send and pulls the sent count back, so the peer's ACKs then look out of range.
  int position_errors = 0;

  task automatic check_position(input int e, input logic [11:0] bulk_base, bulk_next, bulk_sent,
                                input logic [7:0] prio_base, prio_next, prio_sent);
    if (12'(bulk_next - bulk_base) > 12'(bulk_sent - bulk_base)
        || 8'(prio_next - prio_base) > 8'(prio_sent - prio_base)) begin
      position_errors++;
      if (position_errors <= 5)
        $display("ERROR end %0d: send position outside the sent range, bulk %0d in %0d to %0d, priority %0d in %0d to %0d",
                 e, bulk_next, bulk_base, bulk_sent, prio_next, prio_base, prio_sent);
      errors++;
    end
  endtask

  always @(posedge tx_clk_a)
    if (!rst_tx)
      check_position(0, a.transmitter.bulk_base, a.transmitter.bulk_next, a.transmitter.bulk_sent,
                     a.transmitter.prio_base, a.transmitter.prio_next, a.transmitter.prio_sent);
  always @(posedge tx_clk_b)
    if (!rst_tx)
      check_position(1, b.transmitter.bulk_base, b.transmitter.bulk_next, b.transmitter.bulk_sent,
                     b.transmitter.prio_base, b.transmitter.prio_next, b.transmitter.prio_sent);

  int replays [2] = '{0, 0};
  int bad_held_writes_refused = 0;
  always @(posedge tx_clk_a) begin
    if (replay[0]) replays[0]++;
    if (protocol_error[0]) begin
      $display("ERROR: end 0 saw an ACK for a frame not yet sent");
      errors++;
    end
  end
  always @(posedge tx_clk_b) begin
    if (replay[1]) replays[1]++;
    if (protocol_error[1]) begin
      $display("ERROR: end 1 saw an ACK for a frame not yet sent");
      errors++;
    end
  end
  // a bulk frame in sequence refused because a bad frame still holds the buffer
  always @(posedge tx_clk_a)
    if (b.receiver.header_pass && b.link_active_rx
        && b.receiver.candidate_type == 2'b01
        && b.receiver.candidate_seq == b.receiver.bulk_expected
        && b.receiver.bad_held != 0)
      bad_held_writes_refused++;

  // SEQUENCE
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_a);
  endtask

  function automatic bit all_done();
    for (int e = 0; e < 2; e++)
      if (bulk_received[e] < bulk_frames || prio_received[e] < prio_frames
          || prio_acked[e] < prio_frames)
        return 0;
    return 1;
  endfunction

  task automatic wait_done(input int limit_cycles);
    int waited = 0;
    while (!all_done() && waited < limit_cycles) begin
      wait_core(100);
      waited += 100;
    end
  endtask

  // Port reset in the required order: core side asserted first and released last.
  // The core reset is released just after a core clock edge of end 0.
  realtime reset_released;

  task automatic port_reset();
    epoch++;
    rst_core = 1;
    #30  rst_rx = 1; rst_tx = 1;
    #400 rst_rx = 0; rst_tx = 0;
    #60;
    @(posedge clk_a);
    #1 rst_core = 0;
    reset_released = $realtime;
  endtask

  task automatic wait_mid_frame(input int end_index);
    // end_index's core side has taken some beats of a frame and not its verdict
    int tries = 0;
    while (!in_frame_now[end_index] && tries < 50000) begin
      @(posedge clk_b);
      tries++;
    end
  endtask

  // The CRC functions in parity form must equal the bit-serial package functions.
  task automatic check_crc_functions();
    int mismatches = 0;
    for (int n = 0; n < 2000; n++) begin
      automatic logic [31:0] x = $urandom, y = $urandom;
      automatic logic [63:0] bytes = {y, x};
      automatic logic [7:0]  serial = 8'h00;
      for (int k = 0; k < 8; k++) serial = zhpf_pkg::crc8_byte(serial, bytes[8*k +: 8]);
      if (link_pkg::crc32c_shift(x ^ y) != zhpf_pkg::crc32c_word(x, y)) mismatches++;
      if ((link_pkg::CRC32C_START ^ link_pkg::crc32c_shift(y)) != zhpf_pkg::crc32c_word(32'hFFFF_FFFF, y))
        mismatches++;
      if (link_pkg::header_check(x, y) != serial) mismatches++;
    end
    if (mismatches != 0) begin
      $display("ERROR: %0d CRC function mismatches", mismatches);
      errors++;
    end
  endtask

  task automatic wait_link_busy(input int sender);
    // a large frame in flight on the sender's transmitter
    int tries = 0;
    while (tries < 20000) begin
      @(posedge clk_a);
      tries++;
      if (sender == 0 ? a.transmitter.unit_type == 2'b01 && a.transmitter.unit_length > 200
                      : b.transmitter.unit_type == 2'b01 && b.transmitter.unit_length > 200)
        break;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    bulk_frames = 300;
    prio_frames = 60;
    prio_longest = test_name == "priority_window";
    check_crc_functions();

    // resets: asserted together, released core side last
    #100 rst_rx = 0; rst_tx = 0;
    #50  rst_core = 0;

    // the retrain limits hold wherever no receiver scans and no consumer stops
    if (test_name inside {"priority_replay", "port_reset", "header_hunt", "peer_retrain_cut",
                          "payload_training_words", "payload_training_hunt"}) begin
      bulk_latency_limit = RETRAIN_BULK_LIMIT;
      prio_latency_limit = RETRAIN_PRIO_LIMIT;
    end
    if (test_name == "hunt_false_length") begin
      bulk_latency_limit = RETRAIN_BULK_LIMIT;
      prio_latency_limit = RETRAIN_PRIO_LIMIT;
    end
    if (test_name == "realign_under_load") begin
      bulk_latency_limit = REALIGN_BULK_LIMIT;
      prio_latency_limit = REALIGN_PRIO_LIMIT;
    end

    case (test_name)
      "random": begin
        wait_core(3000);
        flip_per_million = 300;
        slip_per_million = 50;
        wait_core(30000);
        consumer_stall[1] = 1;          // slow consumer: credits run out
        wait_core(20000);
        consumer_stall[1] = 0;
        ready_percent = 30;
        wait_core(30000);
        ready_percent = 80;
        flip_per_million = 0;
        slip_per_million = 0;
      end
      "bad_frame_held": begin
        // A bad frame must keep the buffer until drained; the replay must wait.
        bulk_frames = 120;
        wait_core(4000);
        consumer_stall[1] = 1;
        corrupt_next_bulk[0] = 1;
        wait_core(30000);
        consumer_stall[1] = 0;
      end
      "credit_replay": begin
        // Credits exhausted, then a replay: the count must drop the replayed units.
        bulk_frames = 200;
        wait_core(2000);
        consumer_stall[1] = 1;
        wait_core(15000);
        corrupt_next_bulk[0] = 1;
        consumer_stall[1] = 0;
        wait_core(200);
        consumer_stall[1] = 1;
        wait_core(15000);
        consumer_stall[1] = 0;
      end
      "priority_replay": begin
        // Priority frames pass between bulk frames while a bulk replay runs.
        bulk_frames = 200;
        prio_hold[0] = 1;
        ready_percent = 100;
        wait_core(3000);
        repeat (10) begin
          wait_link_busy(0);
          corrupt_next_bulk[0] = 1;
          wait_core(300);
          prio_hold[0] = 0;
          wait_core(40);
          prio_hold[0] = 1;
          wait_core(3000);
        end
        prio_hold[0] = 0;
      end
      "priority_window": begin
        // Priority frames of 8 words back to back while end 1 stops reading them for about
        // 670 us, ten replay timeouts of end 0. End 0's queue must stop at the window of 32,
        // and end 1, which must always have room for 32 frames, must never NAK one on a clean
        // channel.
        bulk_frames = 60;
        prio_frames = 200;
        wait_core(3000);
        prio_stall[1] = 1;
        prio_burst = 1;
        wait_core(60000);
        prio_stall[1] = 0;
      end
      "port_reset": begin
        // Port reset in mid-traffic, a frame offered in the first core cycle after it,
        // and the peer's frames inbound as soon as the link is up again.
        bulk_frames = 150;
        prio_frames = 30;
        prio_burst = 1;
        wait_core(5000);
        wait_mid_frame(1);
        offer_in_reset = 1;
        port_reset();
        @(posedge clk_a);
        if (out[0].tx_bulk_ready || !tx_bulk_valid[0] || !tx_bulk_sof[0]) begin
          $display("ERROR: the frame was not offered, or was taken, in the first cycle after reset");
          errors++;
        end
        offer_in_reset = 0;
        wait (out[0].link_up && out[1].link_up);
        $display("link up %0.1f ns after the core reset ended", $realtime - reset_released);
      end
      "realign": begin
        // A stray byte on end 0's transmit side in mid-traffic: end 1's receiver must
        // realign and send NOLOCK, which brings end 0 back to training, and every
        // frame must still arrive once.
        bulk_frames = 200;
        wait_core(5000);
        watching = 1;
        stray_at = $realtime;
        stray_byte[0] = 1;
      end
      "header_hunt": begin
        // One H0 bit flipped in each of three bulk frames of 33 to 56 words from end 0:
        // end 1 hunts and asks for both replays, and neither end leaves ACTIVE. With 400
        // frames seed 6 runs out of frames of that length before the third flip.
        bulk_frames = 600;
        wait_core(3000);
        watching = 1;
        repeat (3) begin
          corrupt_next_header[0] = 1;
          for (int tries = 0; corrupt_next_header[0] && tries < 3000; tries++) wait_core(100);
          wait_core(3000);
        end
        corrupt_next_header[0] = 0;
      end
      "peer_retrain_cut": begin
        // End 0 loses lock and its training cuts a long frame, three times: end 1 keeps
        // its alignment, trains with LOCKED and sends no NOLOCK.
        bulk_frames = 300;
        wait_core(3000);
        watching = 1;
        repeat (3) begin
          cut_next_frame[0] = 1;
          for (int tries = 0; cut_next_frame[0] && tries < 3000; tries++) wait_core(100);
          wait_core(2000);
          for (int tries = 0; !(out[0].link_up && out[1].link_up) && tries < 3000; tries++) wait_core(100);
          wait_core(3000);
        end
        cut_next_frame[0] = 0;
      end
      "payload_training_words": begin
        // Every fourth frame each way holds EYE, MARK and NOLOCK once, and every fourth repeats
        // them over its payload. They are data, so neither end may train.
        bulk_frames = 300;
        training_payload = 1;
        wait (out[0].link_up && out[1].link_up);
        wait_core(100);
        watching = 1;
      end
      "payload_training_hunt": begin
        // The same words in four frames of 33 to 56 words from end 0, two with them once and two
        // repeating them. H0 bit 25 of each is flipped once, so end 1 hunts through the words
        // and then receives them again in the replay.
        bulk_frames = 400;
        training_payload = 2;
        wait (out[0].link_up && out[1].link_up);
        wait_core(100);
        watching = 1;
        flip_hunted = 1;
      end
      "hunt_false_length": begin
        // End 0's frame 147 goes out once with a bad header check. Its payload holds a legal bulk
        // header whose length runs over the header of the first resend, which must still be taken.
        // End 1 sends no bulk frame around it, so that its NAK leaves at once and the resend follows
        // the first copy.
        bulk_frames = 300;
        planted = 1;
        flip_planted = 1;
        for (int tries = 0; bulk_sent[0] < PLANTED_FRAME - 40 && tries < 3000; tries++) wait_core(100);
        bulk_hold[1] = 1;
        watching = 1;
        for (int tries = 0; planted_latency == 0 && tries < 500; tries++) wait_core(100);
        bulk_hold[1] = 0;
      end
      "realign_under_load": begin
        // A stray byte on end 0's transmit side while it sends frames of 512 words back to back,
        // each holding a pair that passes as a legal bulk header once rotated. End 1 sends no bulk
        // frame meanwhile. It must find the boundary lost under load, realign, and take every frame.
        bulk_frames = 150;
        long_frames = 1;
        wait_core(5000);
        bulk_hold[1] = 1;
        wait_core(3000);
        wait_link_busy(0);
        watching = 1;
        stray_at = $realtime;
        stray_byte[0] = 1;
        for (int tries = 0; bulk_received[1] < bulk_frames && tries < 2000; tries++) wait_core(100);
        bulk_hold[1] = 0;
      end
      "plant_data_error": begin
        // Planted fault after the frame check: the scoreboard must catch it.
        plant_beat = 500;
      end
      default: begin
        $display("ERROR: unknown test %s", test_name);
        $fatal(1);
      end
    endcase

    wait_done(400000);

    $display("test %s seed %0d", test_name, seed);
    for (int e = 0; e < 2; e++)
      $display("end %0d: bulk %0d/%0d good, %0d bad; priority %0d/%0d, acked %0d; replays %0d; flips %0d slips %0d",
               e, bulk_received[e], bulk_frames, bulk_bad[e], prio_received[e], prio_frames,
               prio_acked[e], replays[e], flips[e], slips[e]);
    $display("priority latency max %0.1f ns; in-sequence frames refused while a bad frame held the buffer: %0d",
             prio_latency_max, bad_held_writes_refused);
    if (!all_done()) begin
      $display("ERROR: traffic did not complete");
      errors++;
    end
    if (test_name == "priority_replay" && prio_latency_max > 8000.0) begin
      $display("ERROR: priority frame waited %0.1f ns during replays", prio_latency_max);
      errors++;
    end
    if (test_name == "bad_frame_held" && bad_held_writes_refused == 0) begin
      $display("ERROR: the bad-frame case was not reached");
      errors++;
    end
    $display("bulk latency from first send, most %0.1f ns from end 0, %0.1f ns from end 1; limits %0.1f ns bulk, %0.1f ns priority; %0d frames over",
             bulk_latency_max[0], bulk_latency_max[1], bulk_latency_limit, prio_latency_limit, late_frames);
    $display("priority frames outstanding at most %0d and %0d", prio_outstanding_max[0],
             prio_outstanding_max[1]);
    if (prio_outstanding_max[0] > 32 || prio_outstanding_max[1] > 32) begin
      $display("ERROR: more than 32 priority frames outstanding");
      errors++;
    end
    if (test_name == "priority_window" && prio_outstanding_max[0] != 32) begin
      $display("ERROR: the priority window was not filled");
      errors++;
    end
    if (test_name == "priority_window") begin
      $display("priority NAKs sent by end 1: %0d; its priority store held at most %0d of 512 words",
               prio_naks_sent_1, prio_store_most);
      if (prio_naks_sent_1 != 0) begin
        $display("ERROR end 1: %0d priority NAKs, the first at %0.1f ns, to a sender within its window on a clean channel",
                 prio_naks_sent_1, first_prio_nak_1);
        errors++;
      end
      if (flip_per_million != 0 || slip_per_million != 0 || flips[0] != 0 || slips[0] != 0) begin
        $display("ERROR: the priority window case ran on a channel with faults");
        errors++;
      end
    end
    if (test_name == "realign") begin
      $display("realigns: end 0 %0d, end 1 %0d, the first %0.1f ns after the stray byte; NOLOCK sequences sent by end 1 after it: %0d",
               realigns[0], realigns[1], first_realign[1] - stray_at, nolock_sent[1]);
      if (realigns[1] == 0 || nolock_sent[1] == 0) begin
        $display("ERROR: end 1 did not realign after the stray byte");
        errors++;
      end
    end
    if (test_name == "header_hunt" || test_name == "peer_retrain_cut") begin
      $display("header flips %0d, cuts %0d; realigns: end 0 %0d, end 1 %0d; training sequences sent after the first event: end 0 %0d, end 1 %0d, with NOLOCK %0d and %0d",
               header_flips[0], cuts[0], realigns[0], realigns[1], training_sent[0], training_sent[1],
               nolock_sent[0], nolock_sent[1]);
      if (realigns[0] != 0 || realigns[1] != 0) begin
        $display("ERROR: a receiver went back to its scan");
        errors++;
      end
      if (nolock_sent[1] != 0) begin
        $display("ERROR: end 1 sent NOLOCK with its receiver aligned");
        errors++;
      end
    end
    if (test_name == "header_hunt") begin
      $display("longest time from a failed header check to the next good unit at end 1: %0.1f ns", hunt_longest);
      if (header_flips[0] != 3) begin
        $display("ERROR: %0d of 3 headers flipped", header_flips[0]);
        errors++;
      end
      if (training_sent[0] != 0 || training_sent[1] != 0) begin
        $display("ERROR: a link left ACTIVE after a header error");
        errors++;
      end
      if (replays[0] == 0) begin
        $display("ERROR: end 0 never replayed");
        errors++;
      end
    end
    if (test_name == "peer_retrain_cut") begin
      if (cuts[0] != 3) begin
        $display("ERROR: %0d of 3 frames cut", cuts[0]);
        errors++;
      end
      if (training_sent[1] == 0) begin
        $display("ERROR: end 1 did not train after the peer's NOLOCK");
        errors++;
      end
    end
    if (test_name == "payload_training_words" || test_name == "payload_training_hunt") begin
      $display("frames delivered with the words once: end 0 %0d, end 1 %0d; repeated: %0d and %0d",
               pattern_received[0][PATTERN_ONCE], pattern_received[1][PATTERN_ONCE],
               pattern_received[0][PATTERN_REPEATED], pattern_received[1][PATTERN_REPEATED]);
      $display("header flips in frames with the words once %0d, repeated %0d; realigns: end 0 %0d, end 1 %0d; training sequences sent with both links up: end 0 %0d, end 1 %0d, with NOLOCK %0d and %0d",
               pattern_flips[PATTERN_ONCE], pattern_flips[PATTERN_REPEATED], realigns[0], realigns[1],
               training_sent[0], training_sent[1], nolock_sent[0], nolock_sent[1]);
      for (int e = test_name == "payload_training_hunt" ? 1 : 0; e < 2; e++)
        if (pattern_received[e][PATTERN_ONCE] == 0 || pattern_received[e][PATTERN_REPEATED] == 0) begin
          $display("ERROR end %0d: no frame with the training words delivered", e);
          errors++;
        end
      if (training_sent[0] != 0 || training_sent[1] != 0) begin
        $display("ERROR: a link left ACTIVE on payload words");
        errors++;
      end
      if (nolock_sent[0] != 0 || nolock_sent[1] != 0) begin
        $display("ERROR: an end sent NOLOCK with its receiver aligned");
        errors++;
      end
      if (realigns[0] != 0 || realigns[1] != 0) begin
        $display("ERROR: a receiver went back to its scan");
        errors++;
      end
    end
    if (test_name == "payload_training_hunt") begin
      $display("longest time from a failed header check to the next good unit at end 1: %0.1f ns; most hunted words %0d, most failed starts %0d",
               hunt_longest, hunt_words_most, failed_starts_most);
      if (pattern_flips[PATTERN_ONCE] != 2 || pattern_flips[PATTERN_REPEATED] != 2) begin
        $display("ERROR: %0d and %0d of 2 and 2 headers flipped", pattern_flips[PATTERN_ONCE],
                 pattern_flips[PATTERN_REPEATED]);
        errors++;
      end
      if (replays[0] == 0) begin
        $display("ERROR: end 0 never replayed");
        errors++;
      end
    end
    if (test_name == "hunt_false_length") begin
      automatic longint resend_at = planted_at.size() > 1 ? planted_at[1] - planted_at[0] : -1;
      $display("frame %0d: %0d copies sent in all, %0d before it was delivered %0.1f ns after its first send (limit %0.1f ns); first resend's H0 %0d words after the first copy's, false unit over words %0d to %0d",
               PLANTED_FRAME, planted_copies, planted_copies_before, planted_latency, PLANTED_LIMIT, resend_at,
               FALSE_AT + 2, FALSE_AT + FALSE_LENGTH + 4);
      $display("bulk NAKs from end 1 %0d, priority NAKs %0d; replays: end 0 %0d; realigns: end 0 %0d, end 1 %0d; training sequences sent: end 0 %0d, end 1 %0d, with NOLOCK %0d and %0d",
               bulk_naks_sent_1, prio_naks_sent_1, replays[0], realigns[0], realigns[1], training_sent[0],
               training_sent[1], nolock_sent[0], nolock_sent[1]);
      if (planted_flips != 1) begin
        $display("ERROR: the planted frame's first copy was not sent with a bad header check");
        errors++;
      end else if (resend_at <= FALSE_AT + 2 || resend_at > FALSE_AT + FALSE_LENGTH + 4) begin
        $display("ERROR: the first resend's header was not inside the false unit, so the case did not arise");
        errors++;
      end
      if (planted_latency == 0) begin
        $display("ERROR end 1: frame %0d never delivered", PLANTED_FRAME);
        errors++;
      end else if (planted_latency > PLANTED_LIMIT) begin
        $display("ERROR end 1: frame %0d delivered %0.1f ns after its first send, limit %0.1f ns",
                 PLANTED_FRAME, planted_latency, PLANTED_LIMIT);
        errors++;
      end
      if (realigns[0] != 0 || realigns[1] != 0) begin
        $display("ERROR: a receiver went back to its scan");
        errors++;
      end
      if (training_sent[0] != 0 || training_sent[1] != 0) begin
        $display("ERROR: a link left ACTIVE after a header error");
        errors++;
      end
    end
    if (test_name == "realign_under_load") begin
      $display("realigns: end 0 %0d, end 1 %0d, the first %0.1f ns after the stray byte (limit %0.1f ns); NOLOCK sequences sent by end 1 after it: %0d; bulk NAKs from end 1 %0d; replays: end 0 %0d",
               realigns[0], realigns[1], first_realign[1] == 0 ? 0.0 : first_realign[1] - stray_at,
               REALIGN_DETECT_LIMIT, nolock_sent[1], bulk_naks_sent_1, replays[0]);
      if (realigns[1] != 1 || realigns[0] != 0) begin
        $display("ERROR: end 1 must realign once after the stray byte, and end 0 never");
        errors++;
      end else if (first_realign[1] - stray_at > REALIGN_DETECT_LIMIT) begin
        $display("ERROR: end 1 realigned %0.1f ns after the stray byte, limit %0.1f ns",
                 first_realign[1] - stray_at, REALIGN_DETECT_LIMIT);
        errors++;
      end
      if (nolock_sent[1] == 0) begin
        $display("ERROR: end 1 sent no NOLOCK after the stray byte");
        errors++;
      end
    end
    if (test_name == "port_reset") begin
      $display("reset cut %0d frame(s) at end 1; first good frame after reset at end 0 %0.1f ns, end 1 %0.1f ns after release",
               cut_frames[1], first_good_after_reset[0] - reset_released,
               first_good_after_reset[1] - reset_released);
      if (cut_frames[1] == 0) begin
        $display("ERROR: the reset did not cut a frame");
        errors++;
      end
      if (first_good_after_reset[0] == 0 || first_good_after_reset[1] == 0) begin
        $display("ERROR: no frame delivered after the reset");
        errors++;
      end
    end
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  // RECEIVE BUFFER RULE
  // A bulk frame is written only while no bad frame holds the buffer and a frame
  // record is free (the link model's bad_frame_held counterexample). The check
  // reads the receivers' own state, one cycle behind their decision.
  logic [1:0] writing_before = '0;
  logic [1:0] clean_before = '0;

  always @(posedge tx_clk_b) begin
    if (a.receiver.bulk_writing && !writing_before[0] && !clean_before[0]) begin
      $display("ERROR end 0: bulk frame written while a bad frame holds the buffer or no record is free");
      errors++;
    end
    writing_before[0] <= a.receiver.bulk_writing;
    clean_before[0]   <= a.receiver.bad_held == 0 && a.receiver.records_free;
  end

  always @(posedge tx_clk_a) begin
    if (b.receiver.bulk_writing && !writing_before[1] && !clean_before[1]) begin
      $display("ERROR end 1: bulk frame written while a bad frame holds the buffer or no record is free");
      errors++;
    end
    writing_before[1] <= b.receiver.bulk_writing;
    clean_before[1]   <= b.receiver.bad_held == 0 && b.receiver.records_free;
  end

endmodule
