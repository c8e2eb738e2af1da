// Back-end unit, register unit and link supervisor testbench, with the I/O ring's clocks and bus cells.
`timescale 1ps/1ps
module tb_backend;
  import zhpf_pkg::*;

  // CLOCKS
  logic ref_clk = 1'b0, clk_bei = 1'b0, clk_rx_a = 1'b0, clk_rx_b = 1'b0, clk_tx_a = 1'b0, clk_tx_b = 1'b0;
  logic reset_n;
  logic rx_a_running = 1'b1, bei_running = 1'b1;

  initial forever #(5000) ref_clk = ~ref_clk;
  initial forever begin                                // 133 MHz
    #(3759);
    if (bei_running)
      clk_bei = ~clk_bei;
  end
  initial forever #(4000) clk_rx_b = ~clk_rx_b;
  initial forever begin
    #(4003);
    if (rx_a_running)
      clk_rx_a = ~clk_rx_a;
  end

  logic clk_core, clk_tx_a_edge, clk_tx_b_edge, clk_sram, clk_sram_forward, clk_beo, clk_beo_forward;
  logic rst_core, rst_sram, rst_beo, rst_bei, rst_rx_a, rst_tx_a, rst_rx_b, rst_tx_b;
  logic [1:0] port_reset_request, port_core_reset, port_ready, port_rx_clock_present;
  logic [1:0] rx_eclk_stop, rx_divider_reset, tx_eclk_stop, tx_divider_reset;
  logic rst_bei_bus, rst_core_pin, bei_clock_present;
  logic [3:0] pll_locked, pll_lock_lost;

  always @(posedge clk_tx_a_edge) clk_tx_a <= ~clk_tx_a;
  always @(posedge clk_tx_b_edge) clk_tx_b <= ~clk_tx_b;

  clock_reset clocks (.*);

  // DEVICE
  logic [1:0]  port_rst;
  logic [1:0]  bw_valid = '0, bw_ready, bw_header = '0, bw_end = '0;
  logic [63:0] bw_data [2];
  logic [1:0]  bw_verdict_valid = '0, bw_verdict_ready, bw_verdict_good = '0;
  logic [1:0]  rd_req_valid = '0, rd_req_ready;
  logic [19:0] rd_req_tag [2];
  logic [35:0] rd_req_address [2];
  logic [4:0]  rd_req_words_minus_1 [2];
  logic [8:0]  rd_req_beat [2];
  logic [1:0]  rd_done_valid, rd_done_error, rd_done_cancelled, rd_done_timeout, rd_done_release;
  logic [4:0]  rd_done_entry [2];
  logic [1:0]  rd_cancel_valid = '0, rd_cancel_ready;
  logic [4:0]  rd_cancel_entry [2];
  logic [1:0]  slot_rd_valid = '0, slot_rd_ready, slot_rd_data_valid;
  logic [1:0]  slot_rd_slot [2];
  logic [6:0]  slot_rd_beat [2];
  logic [63:0] slot_rd_data [2];
  logic [1:0]  status_valid = '0, status_ready;
  logic [63:0] status_data [2];
  logic        access_valid, access_ready, access_write, reply_valid, reply_ready;
  logic [15:0] access_address;
  logic [31:0] access_value;
  logic [63:0] reply_data;
  logic [2:0]  count_stale, count_bad_access;
  logic        beo_stop, beo_valid, beo_header, bei_valid, bei_header, bei_stop;
  logic [63:0] beo_data, bei_data;
  logic [7:0]  beo_parity, bei_parity;

  logic        beo_clk_pad, beo_valid_pad, beo_header_pad, beo_stop_pad = 1'b0;
  logic [63:0] beo_data_pad;
  logic [7:0]  beo_parity_pad;
  logic        bei_valid_pad = 1'b0, bei_header_pad = 1'b0, bei_stop_pad;
  logic [63:0] bei_data_pad = '0;
  logic [7:0]  bei_parity_pad = '0;

  assign port_rst = port_core_reset;

  initial
    for (int p = 0; p < 2; p++) begin
      bw_data[p] = '0; rd_req_tag[p] = '0; rd_req_address[p] = '0; rd_req_words_minus_1[p] = '0;
      rd_req_beat[p] = '0; rd_cancel_entry[p] = '0; slot_rd_slot[p] = '0; slot_rd_beat[p] = '0; status_data[p] = '0;
    end

  backend_unit dut (
    .clk(clk_core), .rst(rst_core), .port_rst,
    .bw_valid, .bw_ready, .bw_data, .bw_header, .bw_end, .bw_verdict_valid, .bw_verdict_ready, .bw_verdict_good,
    .rd_req_valid, .rd_req_ready, .rd_req_tag, .rd_req_address, .rd_req_words_minus_1, .rd_req_beat,
    .rd_done_valid, .rd_done_entry, .rd_done_error, .rd_done_cancelled, .rd_done_timeout,
    .rd_done_release, .rd_cancel_valid, .rd_cancel_ready, .rd_cancel_entry,
    .slot_rd_valid, .slot_rd_ready, .slot_rd_slot, .slot_rd_beat,
    .slot_rd_data_valid, .slot_rd_data,
    .status_valid, .status_ready, .status_data,
    .access_valid, .access_ready, .access_write, .access_address, .access_value,
    .reply_valid, .reply_ready, .reply_data, .count_stale, .count_bad_access,
    .clk_beo, .rst_beo, .beo_stop, .beo_data, .beo_parity, .beo_valid, .beo_header,
    .clk_bei, .rst_bei, .bei_data, .bei_parity, .bei_valid, .bei_header, .bei_stop
  );

  backend_io io (
    .clk_bei, .rst_bei, .rst_bei_bus, .bei_data_pad, .bei_parity_pad, .bei_valid_pad, .bei_header_pad, .bei_stop_pad,
    .bei_data, .bei_parity, .bei_valid, .bei_header, .bei_stop,
    .clk_beo, .clk_beo_forward, .rst_beo, .beo_data, .beo_parity, .beo_valid, .beo_header, .beo_stop,
    .beo_clk_pad, .beo_data_pad, .beo_parity_pad, .beo_valid_pad, .beo_header_pad, .beo_stop_pad
  );

  logic [7:0]  port_strobe [2];
  logic [1:0]  log_valid = '0;
  logic [3:0]  log_status [2];
  logic [11:0] log_ctx [2];
  logic [5:0]  log_command [2];
  logic [1:0]  link_state [2];
  logic [7:0]  pairs_aligned [2];
  logic [1:0]  frame_boundary = 2'b11, scan_busy;
  logic        status_all;
  logic [19:0] exch_timeout_us;
  logic [8:0]  ecc_corrected = '0, ecc_uncorrectable = '0;
  logic [1:0]  count_read_timeout = '0;

  initial
    for (int p = 0; p < 2; p++) begin
      port_strobe[p] = '0; log_status[p] = '0; log_ctx[p] = '0; log_command[p] = '0;
      link_state[p] = 2'(p + 1); pairs_aligned[p] = 8'hA5 + 8'(p);
    end

  register_unit registers (
    .clk(clk_core), .rst(rst_core), .rst_pin(rst_core_pin),
    .access_valid, .access_ready, .access_write, .access_address, .access_value,
    .reply_valid, .reply_ready, .reply_data,
    .status_all, .exch_timeout_us,
    .count_stale, .count_bad_access, .ecc_corrected, .ecc_uncorrectable, .port_strobe,
    .count_read_timeout, .pool_free(15'd27000),
    .log_valid, .log_status, .log_ctx, .log_command,
    .link_state, .pairs_aligned,
    .bei_clock_present, .pll_locked, .pll_lock_lost,
    .frame_boundary, .scan_busy,
    .rx_clock_present(port_rx_clock_present), .port_core_reset, .port_ready, .port_reset_request
  );

  // COMMAND UNIT SCAN MODEL
  // scan_busy follows the command unit: high through its table clear after
  // rst, and from the rise of port_rst until its scan is done.
  int scan_cycles [2] = '{400, 400};
  int scan_left [2];
  logic [1:0] init_busy, scan_done;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      init_busy <= 2'b11;
      scan_done <= 2'b00;
      scan_left <= '{2048, 2048};
    end else
      for (int p = 0; p < 2; p++) begin
        if (init_busy[p]) begin
          scan_left[p] <= scan_left[p] - 1;
          if (scan_left[p] == 0) init_busy[p] <= 1'b0;
        end else if (port_rst[p] && !scan_done[p]) begin
          scan_left[p] <= scan_left[p] - 1;
          if (scan_left[p] <= 0) scan_done[p] <= 1'b1;
        end else if (!port_rst[p]) begin
          scan_done[p] <= 1'b0;
          scan_left[p] <= scan_cycles[p];
        end
      end

  assign scan_busy = init_busy | (port_rst & ~scan_done);

  // CYCLE COUNTS AND ERRORS
  longint core_cycle = 0, beo_cycle = 0;
  int errors = 0;
  bit plant = 0, plant_bei = 0, plant_pll = 0, plant_timer = 0;

  always @(posedge clk_core) core_cycle++;
  always @(posedge clk_beo) beo_cycle++;

  function automatic void fail(string message);
    $display("FAIL at %0t ps: %s", $time, message);
    errors++;
  endfunction

  // Inputs change at the falling core edge; ready is read after every driver has moved.
  task automatic settle();
    #(100);
  endtask

  // EXPECTED OUTPUT ORDER
  class Message;
    bit [63:0] beats[$];
    longint    stamp;
    bit        is_read;
  endclass

  Message expected [2][$];                              // writes and read requests per port
  bit [63:0] expected_status [$];
  bit [63:0] expected_reply [$];
  bit        expected_reply_any [$];                    // value checked by the caller
  int  received_writes = 0, received_reads = 0, received_status = 0, received_replies = 0;

  function automatic bit [63:0] pattern(int port, int frame, int index);
    return {32'(port * 1000003 + frame * 7919 + index), 32'(frame ^ (index << 8) ^ 32'hC0DE_0000)};
  endfunction

  function automatic Message make_write(int port, int frame, int message, int words, bit [35:0] address);
    Message m = new;
    bit [11:0] ctx = {1'(port), 11'(frame * 3 + message)};
    m.beats.push_back({MSG_WRITE, 12'(words - 1), ctx, 1'b0, address});
    for (int i = 0; i < (words + 1) / 2; i++)
      m.beats.push_back(pattern(port, frame, message * 300 + i));
    return m;
  endfunction

  // WRITE STREAM MODEL
  // One frame's writes, then its verdict, as the write stream presents them.
  // A port reset abandons the frame without a verdict.
  class Frame;
    Message messages[$];
    bit     good;
  endclass

  Frame frames [2][$];
  int   frames_done [2] = '{0, 0};
  int   frames_cut [2] = '{0, 0};

  task automatic write_port(int p);
    forever begin
      Frame f;
      bit cut = 0;
      while (frames[p].size() == 0) @(negedge clk_core);
      f = frames[p].pop_front();
      foreach (f.messages[m]) begin
        foreach (f.messages[m].beats[b]) begin
          bw_valid[p]  = 1'b1;
          bw_data[p]   = f.messages[m].beats[b];
          bw_header[p] = b == 0;
          bw_end[p]    = b == f.messages[m].beats.size() - 1;
          settle();
          while (!bw_ready[p] && !port_rst[p]) begin @(negedge clk_core); settle(); end
          if (port_rst[p]) begin cut = 1; break; end
          @(negedge clk_core);
        end
        if (cut) break;
      end
      bw_valid[p] = 1'b0;
      if (!cut) begin
        bw_verdict_valid[p] = 1'b1;
        bw_verdict_good[p]  = f.good;
        settle();
        while (!bw_verdict_ready[p] && !port_rst[p]) begin @(negedge clk_core); settle(); end
        if (port_rst[p])
          cut = 1;
        else if (f.good)
          foreach (f.messages[m]) begin
            f.messages[m].stamp = core_cycle;
            expected[p].push_back(f.messages[m]);
          end
        @(negedge clk_core);
        bw_verdict_valid[p] = 1'b0;
      end
      if (cut) begin
        frames_cut[p]++;
        while (port_rst[p]) @(negedge clk_core);
      end
      frames_done[p]++;
    end
  endtask

  function automatic void queue_frames(int p, int count, int first, int max_messages, int max_words, int bad_one_in);
    for (int f = 0; f < count; f++) begin
      Frame frame = new;
      int messages = 1 + $urandom_range(max_messages - 1);
      frame.good = bad_one_in == 0 || $urandom_range(bad_one_in - 1) != 0;
      for (int m = 0; m < messages; m++)
        frame.messages.push_back(make_write(p, first + f, m, 1 + $urandom_range(max_words - 1),
                                            36'($urandom) & ~36'h3));
      frames[p].push_back(frame);
    end
  endfunction

  function automatic void queue_fixed_frames(int p, int count, int first, int messages, int words);
    for (int f = 0; f < count; f++) begin
      Frame frame = new;
      frame.good = 1;
      for (int m = 0; m < messages; m++)
        frame.messages.push_back(make_write(p, first + f, m, words, 36'((first + f) * 4096 + m * 256)));
      frames[p].push_back(frame);
    end
  endfunction

  // WRITES AND VERDICTS IN ONE CYCLE
  // The write stream never presents both, but the staging must place a beat
  // taken with a verdict in the next frame. Called while the port's write
  // stream model is idle.
  task automatic present_beat(int p, Message m, int index);
    bw_valid[p]  = 1'b1;
    bw_data[p]   = m.beats[index];
    bw_header[p] = index == 0;
    bw_end[p]    = index == m.beats.size() - 1;
  endtask

  task automatic send_rest(int p, Message m, int first);
    for (int i = first; i < m.beats.size(); i++) begin
      present_beat(p, m, i);
      settle();
      while (!bw_ready[p]) begin @(negedge clk_core); settle(); end
      @(negedge clk_core);
    end
    bw_valid[p] = 1'b0;
  endtask

  task automatic beat_with_verdict(int p, Message m, bit good);
    present_beat(p, m, 0);
    bw_verdict_valid[p] = 1'b1;
    bw_verdict_good[p]  = good;
    settle();
    while (!(bw_ready[p] && bw_verdict_ready[p])) begin @(negedge clk_core); settle(); end
    @(negedge clk_core);
    bw_valid[p]         = 1'b0;
    bw_verdict_valid[p] = 1'b0;
  endtask

  task automatic verdict_alone(int p, bit good);
    bw_verdict_valid[p] = 1'b1;
    bw_verdict_good[p]  = good;
    settle();
    while (!bw_verdict_ready[p]) begin @(negedge clk_core); settle(); end
    @(negedge clk_core);
    bw_verdict_valid[p] = 1'b0;
  endtask

  task automatic writes_with_verdicts(int p);
    Message dropped = make_write(p, 900, 0, 5, 36'h3_0000);
    Message second  = make_write(p, 901, 0, 5, 36'h3_1000);
    Message third   = make_write(p, 902, 0, 5, 36'h3_2000);
    @(negedge clk_core);
    send_rest(p, dropped, 0);
    beat_with_verdict(p, second, 1'b0);
    send_rest(p, second, 1);
    beat_with_verdict(p, third, 1'b1);
    second.stamp = core_cycle;
    expected[p].push_back(second);
    send_rest(p, third, 1);
    verdict_alone(p, 1'b1);
    third.stamp = core_cycle;
    expected[p].push_back(third);
  endtask

  // STATUS RECORD SOURCE
  int status_posted [2] = '{0, 0};

  task automatic post_status(int p, int count, int gap);
    @(negedge clk_core);
    for (int i = 0; i < count; i++) begin
      status_valid[p] = 1'b1;
      status_data[p]  = {MSG_STATUS, 4'(ST_LINK_LOST), {1'(p), 11'(i)}, 6'd0, 1'b0, 1'b0, 5'd0, 32'(i * 13 + p)};
      settle();
      while (!status_ready[p]) begin @(negedge clk_core); settle(); end
      expected_status.push_back(status_data[p]);
      status_posted[p]++;
      @(negedge clk_core);
      status_valid[p] = 1'b0;
      repeat (gap) @(negedge clk_core);
    end
  endtask

  // OUTPUT BUS MONITOR
  // Sampled at the pins between launch edges. Checks parity, framing,
  // message boundaries for inserted beats, spacing and the output order.
  Message current = null;
  int     current_left = 0;
  longint last_reply_cycle = -100;
  int     beats_after_stop = 0, max_beats_after_stop = 0, stop_age = 0, max_stop_latency = 0;
  longint busy_cycles = 0, valid_cycles = 0;
  bit     measuring = 0;
  int     status_beats = 0;

  function automatic void check_message(Message m);
    int p;
    Message e;
    if (m.is_read) p = m.beats[0][55];
    else p = m.beats[0][48];
    // Writes leave in order, and so do read requests. A read request enters
    // the output order only at its placement, so a later write of its port
    // may pass it; the stamps below check the order against the placement.
    foreach (expected[p][i])
      if (e == null && expected[p][i].is_read == m.is_read) begin
        e = expected[p][i];
        expected[p].delete(i);
      end
    if (e == null) begin
      fail($sformatf("unexpected %s on the output bus from port %0d: %h", m.is_read ? "read request" : "write", p, m.beats[0]));
      return;
    end
    if (plant && received_writes == 5 && !m.is_read)
      e.beats[1] = e.beats[1] ^ 64'h1;
    if (e.beats.size() != m.beats.size())
      fail($sformatf("port %0d message length %0d, expected %0d", p, m.beats.size(), e.beats.size()));
    else
      foreach (e.beats[i])
        if (e.beats[i] !== m.beats[i])
          fail($sformatf("write mismatch on port %0d beat %0d: %h, expected %h", p, i, m.beats[i], e.beats[i]));
    // A read request must not pass an earlier write of either port; nothing
    // passes an earlier read request of either port.
    for (int q = 0; q < 2; q++)
      foreach (expected[q][i])
        if (expected[q][i].stamp < e.stamp && (m.is_read || expected[q][i].is_read))
          fail($sformatf("port %0d %s stamped %0d left before port %0d's message stamped %0d",
                         p, m.is_read ? "read request" : "write", e.stamp, q, expected[q][i].stamp));
    if (m.is_read) received_reads++;
    else received_writes++;
  endfunction

  // Status share: a cycle without a status record earns a token, up to 16.
  int status_tokens = 16;

  always @(negedge clk_beo) begin
    if (!(beo_valid_pad && beo_header_pad && beo_data_pad[63:61] == MSG_STATUS) && status_tokens < 16)
      status_tokens++;
    if (beo_stop_pad) begin
      stop_age++;
      if (beo_valid_pad) begin
        beats_after_stop++;
        if (stop_age > max_stop_latency) max_stop_latency = stop_age;
      end
      if (beats_after_stop > max_beats_after_stop) max_beats_after_stop = beats_after_stop;
    end else begin
      stop_age = 0;
      beats_after_stop = 0;
    end

    if (measuring) begin
      busy_cycles++;
      if (beo_valid_pad) valid_cycles++;
    end

    if (beo_valid_pad) begin
      for (int i = 0; i < 8; i++)
        if (^{beo_parity_pad[i], beo_data_pad[8*i +: 8]} !== 1'b1)
          fail($sformatf("output parity error in byte %0d", i));
      if (beo_header_pad) begin
        if (current != null)
          fail("header beat inside a write message");
        case (beo_data_pad[63:61])
          MSG_WRITE: begin
            current = new;
            current.beats.push_back(beo_data_pad);
            current_left = (int'(beo_data_pad[60:49]) + 2) / 2;
          end
          MSG_READ_REQUEST: begin
            Message m;
            m = new;
            m.beats.push_back(beo_data_pad);
            m.is_read = 1;
            check_message(m);
            cache_read(beo_data_pad);
          end
          MSG_STATUS: begin
            if (status_tokens == 0)
              fail("status records above half of the output bus");
            else
              status_tokens--;
            status_beats++;
            if (expected_status.size() == 0)
              fail($sformatf("unexpected status record %h", beo_data_pad));
            else begin
              if (expected_status[0] !== beo_data_pad)
                fail($sformatf("status record %h out of order or wrong, expected %h", beo_data_pad, expected_status[0]));
              void'(expected_status.pop_front());
            end
            received_status++;
          end
          MSG_REGISTER_REPLY: begin
            if (beo_cycle - last_reply_cycle < 16)
              fail($sformatf("register replies %0d cycles apart", beo_cycle - last_reply_cycle));
            last_reply_cycle = beo_cycle;
            if (expected_reply.size() == 0)
              fail($sformatf("unexpected register reply %h", beo_data_pad));
            else begin
              if (expected_reply_any[0] ? expected_reply[0][63:32] !== beo_data_pad[63:32]
                                        : expected_reply[0] !== beo_data_pad)
                fail($sformatf("register reply %h, expected %h", beo_data_pad, expected_reply[0]));
              void'(expected_reply.pop_front());
              void'(expected_reply_any.pop_front());
            end
            received_replies++;
          end
          default: fail($sformatf("class %0d on the output bus", beo_data_pad[63:61]));
        endcase
      end else if (current == null)
        fail("data beat outside a message");
      else begin
        current.beats.push_back(beo_data_pad);
        current_left--;
        if (current_left == 0) begin
          check_message(current);
          current = null;
        end
      end
    end
  end

  // CACHE: READ RESPONSES AND REGISTER ACCESSES ON THE INPUT BUS
  typedef struct {
    bit [63:0] header;
    int        beats;
    int        hold;                                  // index in the held list, or -1
  } response_t;

  bit [63:0] held_headers [$];
  bit [63:0] bus_queue [$];                            // messages, header then data beats
  bit        bus_header_flags [$];
  int        bus_bad_parity [$];                       // byte with a parity error plus 1, or 0
  bit        hold_responses = 0;
  bit        reverse_responses = 0;
  bit        corrupt_next_response = 0;
  int        stop_reaction = 8;
  int        sent_register_accesses = 0;

  function automatic bit [63:0] read_pattern(bit [35:0] address, int beat);
    return {address[31:0] ^ 32'(beat * 32'h0101_0101), 32'(beat) ^ ~address[31:0]};
  endfunction

  function automatic void queue_message(bit [63:0] beats[$], bit bad_beat_index = 0, int bad_index = -1,
                                        int bad_byte = 1);
    foreach (beats[i]) begin
      bus_queue.push_back(beats[i]);
      bus_header_flags.push_back(i == 0);
      bus_bad_parity.push_back(i == bad_index ? bad_byte + 1 : 0);
    end
  endfunction

  int length_change = 0;                                // added to the next response's length

  function automatic void send_response(bit [63:0] request, int bad_index = -1, int bad_byte = 1);
    bit [63:0] beats[$];
    request[60:56] = request[60:56] + 5'(length_change);
    length_change = 0;
    beats.push_back({MSG_READ_RESPONSE, request[60:0]});
    for (int i = 0; i < (int'(request[60:56]) + 2) / 2; i++)
      beats.push_back(read_pattern(request[35:0], i));
    queue_message(beats, 0, bad_index, bad_byte);
  endfunction

  bit corrupt_next_tag = 0, corrupt_tags = 0;

  function automatic void cache_read(bit [63:0] request);
    if (corrupt_next_tag || corrupt_tags) begin
      corrupt_next_tag = 0;
      send_response(request, 0, 5);                           // byte 5 holds tag bits [11:4]
    end else if (hold_responses)
      held_headers.push_back(request);
    else if (corrupt_next_response) begin
      corrupt_next_response = 0;
      send_response(request, 2);
    end else
      send_response(request);
  endfunction

  function automatic void release_held();
    if (reverse_responses)
      while (held_headers.size() != 0) send_response(held_headers.pop_back());
    else
      while (held_headers.size() != 0) send_response(held_headers.pop_front());
  endfunction

  // The driver reacts to bei_stop stop_reaction cycles late, the most the interface allows.
  bit [15:0] stop_history = '1;
  int        beats_after_bei_stop = 0, max_beats_after_bei_stop = 0;
  int        fewest_free = 32;

  always @(posedge clk_bei)
    if (watch_scan && int'(dut.register_space) < fewest_free)
      fewest_free = int'(dut.register_space);

  always @(negedge clk_bei) begin
    stop_history = {stop_history[14:0], bei_stop_pad};
    if (!bei_stop_pad)
      beats_after_bei_stop = 0;
    else if (bei_valid_pad) begin
      beats_after_bei_stop++;
      if (beats_after_bei_stop > max_beats_after_bei_stop)
        max_beats_after_bei_stop = beats_after_bei_stop;
    end
    if (bus_queue.size() != 0 && !stop_history[stop_reaction - 1] && $urandom_range(9) != 0) begin
      bit [63:0] beat;
      int bad;
      beat = bus_queue.pop_front();
      bad  = bus_bad_parity.pop_front();
      bei_valid_pad  <= 1'b1;
      bei_header_pad <= bus_header_flags.pop_front();
      bei_data_pad   <= beat;
      for (int i = 0; i < 8; i++)
        bei_parity_pad[i] <= !(^beat[8*i +: 8]) ^ (bad == i + 1);
    end else
      bei_valid_pad <= 1'b0;
  end

  // beo_stop is driven by the tests, or at random while random_stop is set.
  bit random_stop = 0;
  always @(negedge clk_beo)
    if (random_stop)
      beo_stop_pad <= $urandom_range(19) < 3 ? ~beo_stop_pad : beo_stop_pad;

  // REGISTER ACCESSES
  task automatic register_write(bit [15:0] address, bit [31:0] value);
    bit [63:0] beats[$];
    beats.push_back({MSG_REGISTER_WRITE, 13'd0, address, value});
    queue_message(beats);
    sent_register_accesses++;
  endtask

  task automatic register_read_expect(bit [15:0] address, bit [31:0] value, bit undecoded = 0);
    bit [63:0] beats[$];
    beats.push_back({MSG_REGISTER_READ, 13'd0, address, 32'd0});
    queue_message(beats);
    expected_reply.push_back({MSG_REGISTER_REPLY, 12'd0, undecoded, address, value});
    expected_reply_any.push_back(1'b0);
    sent_register_accesses++;
  endtask

  // Reads a register and returns its value once the reply has arrived.
  bit [63:0] reply_seen [$];
  always @(negedge clk_beo)
    if (beo_valid_pad && beo_header_pad && beo_data_pad[63:61] == MSG_REGISTER_REPLY)
      reply_seen.push_back(beo_data_pad);

  task automatic register_read(bit [15:0] address, output bit [31:0] value);
    bit [63:0] beats[$];
    bit [63:0] reply;
    reply_seen.delete();
    beats.push_back({MSG_REGISTER_READ, 13'd0, address, 32'd0});
    queue_message(beats);
    expected_reply.push_back({MSG_REGISTER_REPLY, 12'd0, 1'b0, address, 32'd0});
    expected_reply_any.push_back(1'b1);
    wait (reply_seen.size() != 0);
    reply = reply_seen.pop_front();
    if (reply[47:32] != address)
      fail($sformatf("reply for %h while reading %h", reply[47:32], address));
    value = reply[31:0];
  endtask

  // READ STREAM MODEL
  // A read request enters the output order when its header is taken, after
  // the receiver has acknowledged its reservation; it is stamped then. The
  // stamp is taken before the edge, as a write's is at its verdict, so a
  // read placed in the cycle a write is released counts as simultaneous
  // rather than as later.
  localparam longint UNPLACED = 64'h7FFF_FFFF_FFFF_FFFF;

  realtime placed_at [2][32];

  for (genvar p = 0; p < 2; p++)
    always @(negedge clk_core)
      if (dut.read_ports[p].slots.take_header) begin : place
        automatic bit found = 0;
        placed_at[p][int'(dut.read_ports[p].slots.request_header[40:36])] = $realtime;
        foreach (expected[p][i])
          if (!found && expected[p][i].is_read && expected[p][i].stamp == UNPLACED) begin
            expected[p][i].stamp = core_cycle;
            found = 1;
          end
      end

  task automatic issue_read(int p, int entry, bit [11:0] ctx, bit [2:0] generation, int words, bit [35:0] address,
                            int beat);
    Message m = new;
    @(negedge clk_core);
    rd_req_valid[p]         = 1'b1;
    rd_req_tag[p]           = {ctx, generation, 5'(entry)};
    rd_req_address[p]       = address;
    rd_req_words_minus_1[p] = 5'(words - 1);
    rd_req_beat[p]          = 9'(beat);
    m.beats.push_back({MSG_READ_REQUEST, 5'(words - 1), rd_req_tag[p], address});
    m.is_read = 1;
    settle();
    while (!rd_req_ready[p]) begin @(negedge clk_core); settle(); end
    m.stamp = UNPLACED;
    expected[p].push_back(m);
    @(negedge clk_core);
    rd_req_valid[p] = 1'b0;
  endtask

  // Completions seen per port and entry: 1 good, 2 with an error, 3 released
  // from quarantine, 4 cancelled, 5 timed out. A release that follows its
  // own cancel or timeout before the test has taken that is kept apart.
  int done_seen [2][int];
  bit released_early [2][int];
  realtime done_at [2][32];

  always @(posedge clk_core)
    for (int p = 0; p < 2; p++)
      if (rd_done_valid[p]) begin
        if (done_seen[p].exists(int'(rd_done_entry[p])) && rd_done_release[p] &&
            done_seen[p][int'(rd_done_entry[p])] inside {4, 5})
          released_early[p][int'(rd_done_entry[p])] = 1;
        else begin
          if (done_seen[p].exists(int'(rd_done_entry[p])))
            fail($sformatf("port %0d entry %0d completed twice", p, rd_done_entry[p]));
          done_seen[p][int'(rd_done_entry[p])] = rd_done_release[p] ? 3 : rd_done_timeout[p] ? 5 :
                                                 rd_done_cancelled[p] ? 4 : rd_done_error[p] ? 2 : 1;
          done_at[p][int'(rd_done_entry[p])] = $realtime;
        end
      end

  // Waits up to limit for a completion of the entry and returns its kind, or 0
  task automatic wait_done(int p, int entry, realtime limit, output int kind);
    realtime start = $realtime;
    while (!done_seen[p].exists(entry) && $realtime - start < limit)
      @(negedge clk_core);
    kind = done_seen[p].exists(entry) ? done_seen[p][entry] : 0;
    done_seen[p].delete(entry);
  endtask

  task automatic check_entry(int p, int entry, int words, bit [35:0] address, int beat, bit expect_error = 0);
    int beats = (words + 1) / 2;
    int asked = 0, got = 0;
    for (int i = 0; i < 4000 && !done_seen[p].exists(entry); i++)
      @(negedge clk_core);
    if (!done_seen[p].exists(entry)) begin
      fail($sformatf("port %0d entry %0d never completed", p, entry));
      return;
    end
    if (done_seen[p][entry] != (expect_error ? 2 : 1))
      fail($sformatf("port %0d entry %0d completed as %0d, expected %0d", p, entry, done_seen[p][entry],
                     expect_error ? 2 : 1));
    done_seen[p].delete(entry);
    @(negedge clk_core);
    while (got < beats) begin
      slot_rd_valid[p] = asked < beats;
      {slot_rd_slot[p], slot_rd_beat[p]} = 9'(beat + asked);
      if (slot_rd_valid[p] && slot_rd_ready[p]) asked++;
      @(posedge clk_core);
      #1;
      if (slot_rd_data_valid[p]) begin
        if (!expect_error && slot_rd_data[p] !== read_pattern(address, got))
          fail($sformatf("port %0d entry %0d beat %0d: %h, expected %h", p, entry, got, slot_rd_data[p],
                         read_pattern(address, got)));
        got++;
      end
      @(negedge clk_core);
    end
    slot_rd_valid[p] = 1'b0;
  endtask

  task automatic cancel_entry(int p, int entry);
    @(negedge clk_core);
    rd_cancel_valid[p] = 1'b1;
    rd_cancel_entry[p] = 5'(entry);
    settle();
    while (!rd_cancel_ready[p]) begin @(negedge clk_core); settle(); end
    @(negedge clk_core);
    rd_cancel_valid[p] = 1'b0;
  endtask

  // A request reported before its acknowledgement never reaches the bus
  function automatic void forget_request(int p, int entry);
    foreach (expected[p][k])
      if (expected[p][k].is_read && expected[p][k].beats[0][40:36] == 5'(entry)) begin
        expected[p].delete(k);
        return;
      end
  endfunction

  // A timed-out read is checked against the interface's window, counted from its placement
  task automatic expect_timeout(int p, int entry, string what);
    int kind;
    realtime waited;
    wait_done(p, entry, 70us, kind);
    waited = ($realtime - placed_at[p][entry]) / 1e6;
    if (kind != 5)
      fail($sformatf("%s: entry %0d completed as %0d, expected a timeout", what, entry, kind));
    else if (waited < 45.5 || waited > 57.2)
      fail($sformatf("%s: entry %0d timed out %0.2f us after its placement", what, entry, waited));
    else
      $display("  %s: entry %0d timed out %0.2f us after its placement", what, entry, waited);
  endtask

  // Waits until port A's read time base is the given number of cycles short of its next tick
  task automatic before_tick(int cycles);
    int tick = 1 << $bits(dut.read_ports[0].slots.tick_count);
    while (int'(dut.read_ports[0].slots.tick_count) != tick - cycles)
      @(negedge clk_core);
  endtask

  // A freed entry is checked against the read timeout's window, counted from its timeout
  task automatic expect_release(int p, int entry, realtime timed_out, string what);
    int kind;
    realtime waited;
    wait_done(p, entry, 70us - ($realtime - timed_out), kind);
    waited = (done_at[p][entry] - timed_out) / 1e6;
    if (kind != 3)
      fail($sformatf("%s: entry %0d completed as %0d, expected its release", what, entry, kind));
    else if (waited < 45.5 || waited > 57.2)
      fail($sformatf("%s: entry %0d released %0.2f us after its timeout", what, entry, waited));
    else
      $display("  %s: entry %0d released %0.2f us after its timeout", what, entry, waited);
  endtask

  // Stops bei_clk the given number of cycles after the last queued beat has
  // reached the input cells, and starts it again after the given time.
  task automatic stop_bei_after_queue(int cycles, realtime length);
    wait (bus_queue.size() == 0);
    @(posedge clk_bei);
    repeat (cycles) @(posedge clk_bei);
    #1;
    bei_running = 1'b0;
    #(length);
    stop_history = '1;
    bei_running = 1'b1;
  endtask

  // Queues the header and the first beats of a held request's response
  function automatic void send_partial(bit [63:0] request, int beats);
    bit [63:0] message[$];
    message.push_back({MSG_READ_RESPONSE, request[60:0]});
    for (int i = 0; i < beats; i++)
      message.push_back(read_pattern(request[35:0], i));
    queue_message(message);
  endfunction

  // HELPERS
  function automatic bit all_out();
    return frames[0].size() == 0 && frames[1].size() == 0 && bw_valid == '0 && bw_verdict_valid == '0 &&
           expected[0].size() == 0 && expected[1].size() == 0 && expected_status.size() == 0 &&
           expected_reply.size() == 0 && bus_queue.size() == 0 && current == null;
  endfunction

  task automatic drained(string what, realtime limit = 200.0e6);
    realtime start = $realtime;
    while (!all_out() && $realtime - start < limit)
      @(negedge clk_core);
    #(1us);
    if (expected[0].size() != 0 || expected[1].size() != 0 || expected_status.size() != 0 || expected_reply.size() != 0)
      fail($sformatf("%s: not drained, %0d and %0d messages, %0d status records, %0d replies outstanding", what,
                     expected[0].size(), expected[1].size(), expected_status.size(), expected_reply.size()));
    else
      $display("%s: drained, %0d writes, %0d read requests, %0d status records, %0d replies so far",
               what, received_writes, received_reads, received_status, received_replies);
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] value, string name);
    bit [31:0] got;
    register_read(address, got);
    if (got !== value)
      fail($sformatf("%s reads %h, expected %h", name, got, value));
    else
      $display("  %s = %0d (0x%h)", name, got, got);
  endtask

  // ORDER OF PORT RESET EDGES
  realtime core_asserted = 0, rx_asserted = 0, rx_released = 0, core_released = 0;
  always @(posedge port_core_reset[0]) core_asserted = $realtime;
  always @(posedge rst_rx_a) rx_asserted = $realtime;
  always @(negedge rst_rx_a) rx_released = $realtime;
  always @(negedge port_core_reset[0]) core_released = $realtime;

  always @(posedge clk_core)
    if (reset_n && !rst_core && !port_core_reset[0] && (rst_rx_a || rst_tx_a))
      fail("port A link domain in reset while its core side runs");

  // The core side of a port is released only after its scan is done.
  bit watch_scan = 0;
  for (genvar p = 0; p < 2; p++)
    always @(negedge port_core_reset[p])
      if (watch_scan && !scan_done[p])
        fail($sformatf("port %0d released while its scan was running", p));

  bit watch_port_b = 0;
  always @(negedge port_ready[1])
    if (watch_port_b) fail("port B left its ready state");

  // SEQUENCE
  initial begin
    bit [31:0] value;
    realtime started, stopped_at;
    int messages_before;

    // $test$plusargs matches a prefix, so +plant is told apart from the others.
    plant_bei = $test$plusargs("plant_bei");
    plant_pll = $test$plusargs("plant_pll");
    plant_timer = $test$plusargs("plant_timer");
    plant = $test$plusargs("plant") && !plant_bei && !plant_pll && !plant_timer;
    #(1) reset_n = 1'b0;
    #(200ns) reset_n = 1'b1;

    fork
      write_port(0);
      write_port(1);
    join_none

    while (port_ready !== 2'b11 && $realtime < 80.0e6)
      @(negedge clk_core);
    if (port_ready !== 2'b11)
      $fatal(1, "FAIL: ports not ready 80 us after reset");
    $display("ports ready at %0.2f us", $realtime / 1e6);
    watch_scan = 1;

    // REGISTERS
    $display("registers");
    register_read_expect(16'h0000, 32'h7A48_0001);
    register_read_expect(16'h0004, 32'h3);
    register_read_expect(16'h0008, 32'd1000);
    register_write(16'h0008, 32'd5);
    register_read_expect(16'h0008, 32'd16);
    register_write(16'h0008, 32'd2_000_000);
    register_read_expect(16'h0008, 32'd1_048_575);
    register_write(16'h0008, 32'd2000);
    register_read_expect(16'h0008, 32'd2000);
    register_write(16'h0004, 32'h7);
    register_read_expect(16'h0004, 32'h7);
    register_read_expect(16'h000C, 32'd27000);
    register_write(16'h0000, 32'h1234);                          // read-only
    register_write(16'h0040, 32'h1);                             // undecoded
    register_read_expect(16'h0040, 32'h0, 1'b1);
    register_read_expect(16'h0102, 32'h0, 1'b1);
    register_write(16'h002C, 32'h1);                             // read-only
    register_read_expect(16'h0018, 32'd3);                       // BAD_ACCESS
    register_read_expect(16'h0100, {16'd0, 8'hA5, 4'd0, 1'b0, 1'b1, 2'd1});
    register_read_expect(16'h0200, {16'd0, 8'hA6, 4'd0, 1'b0, 1'b1, 2'd2});
    register_read_expect(16'h002C, 32'h0000_00F1);                // CLOCK_STATE
    register_read_expect(16'h0030, 32'd0);                        // BEI_CLOCK_LOSSES
    register_read_expect(16'h0034, 32'd0);                        // PLL_LOSSES
    register_read_expect(16'h0220, 32'd0);                        // port B READ_TIMEOUTS
    register_read_expect(16'h0124, 32'h0, 1'b1);
    drained("registers");
    if (!status_all || exch_timeout_us != 20'd2000)
      fail("CTRL or EXCH_TIMEOUT outputs do not follow the writes");

    // WRITES OF BOTH PORTS WITH VERDICTS, STATUS RECORDS AND RANDOM STALLS
    $display("writes and verdicts, both ports, random beo_stop");
    random_stop = 1;
    queue_frames(0, 60, 0, 6, 40, 4);
    queue_frames(1, 60, 0, 6, 40, 4);
    fork
      post_status(0, 40, 7);
      post_status(1, 40, 3);
    join
    drained("writes and verdicts");
    random_stop = 0;
    beo_stop_pad = 1'b0;
    $display("  most valid beats after beo_stop at the pins: %0d, last %0d cycles after it",
             max_beats_after_stop, max_stop_latency);
    if (max_stop_latency > 8 || max_beats_after_stop > 16)
      fail("the sender does not stop within 8 beo cycles");

    $display("writes presented with verdicts");
    writes_with_verdicts(0);
    writes_with_verdicts(1);
    drained("writes with verdicts");

    // READS: OUT-OF-ORDER RESPONSES
    $display("reads, responses in reverse order");
    hold_responses = 1;
    reverse_responses = 1;
    for (int s = 0; s < 4; s++) begin
      issue_read(0, 3 * s, 12'h010 + 12'(s), 3'd1, 32 - s * 7, 36'h1_0000 * 36'(s + 1), 16 * s);
      issue_read(1, 31 - s, 12'h810 + 12'(s), 3'd2, 1 + s * 3, 36'h9_0000 * 36'(s + 1), 500 - 8 * s);
    end
    // A write released after the reads were issued
    queue_frames(0, 2, 100, 2, 8, 0);
    wait (held_headers.size() == 8);
    hold_responses = 0;
    release_held();
    for (int s = 3; s >= 0; s--) begin
      check_entry(0, 3 * s, 32 - s * 7, 36'h1_0000 * 36'(s + 1), 16 * s);
      check_entry(1, 31 - s, 1 + s * 3, 36'h9_0000 * 36'(s + 1), 500 - 8 * s);
    end
    drained("reads");

    // A READ PLACED BEHIND WAITING WRITES
    // The output order is held full by beo_stop, so the writes' runs still
    // wait when the read is placed, and they must leave ahead of it.
    $display("read placed behind released writes");
    beo_stop_pad = 1'b1;
    queue_fixed_frames(0, 24, 300, 1, 2);
    wait (frames[0].size() == 0);
    #(1us);
    issue_read(1, 6, 12'h8C0, 3'd1, 4, 36'h20_0000, 64);
    #(2us);
    beo_stop_pad = 1'b0;
    check_entry(1, 6, 4, 36'h20_0000, 64);
    drained("read behind writes");

    // A RESPONSE WITH A PARITY ERROR
    $display("read response with a parity error");
    corrupt_next_response = 1;
    issue_read(0, 2, 12'h020, 3'd3, 32, 36'h77_0000, 200);
    check_entry(0, 2, 32, 36'h77_0000, 200, 1'b1);
    drained("parity error");
    expect_register(16'h0018, 32'd4, "BAD_ACCESS");

    // A register read with a parity error is dropped and gets no reply.
    begin
      bit [63:0] beats[$];
      beats.push_back({MSG_REGISTER_READ, 13'd0, 16'h0000, 32'd0});
      queue_message(beats, 0, 0);
    end
    #(1us);                                                       // the count crosses from bei
    expect_register(16'h0018, 32'd5, "BAD_ACCESS after a register read with bad parity");

    // A response whose length differs from its request completes with an
    // error, and only the request's beats are written.
    $display("read response with the wrong length");
    length_change = 2;
    issue_read(1, 0, 12'h8A0, 3'd1, 20, 36'h12_0000, 128);
    check_entry(1, 0, 20, 36'h12_0000, 128, 1'b1);
    drained("wrong length");

    // STALE RESPONSES: A SECOND RESPONSE FOR ONE REQUEST, THEN A PORT RESET
    $display("stale responses after a completion and after a port reset");
    hold_responses = 1;
    reverse_responses = 0;
    issue_read(0, 1, 12'h031, 3'd5, 16, 36'h66_0000, 300);
    wait (held_headers.size() == 1);
    send_response(held_headers[0]);                               // the same response twice
    hold_responses = 0;
    release_held();
    check_entry(0, 1, 16, 36'h66_0000, 300);

    // Port B is disabled with a read outstanding, so its reservation goes.
    hold_responses = 1;
    issue_read(1, 3, 12'h840, 3'd6, 8, 36'h44_0000, 48);
    wait (held_headers.size() == 1);
    frame_boundary[1] = 1'b0;
    register_write(16'h0004, 32'h5);
    #(3us);
    if (port_core_reset[1])
      fail("port B disabled inside a frame");
    frame_boundary[1] = 1'b1;
    wait (port_core_reset[1] === 1'b1);
    hold_responses = 0;
    release_held();
    drained("stale responses");
    repeat (20) @(negedge clk_core);
    if (done_seen[1].size() != 0)
      fail("a stale response completed a read entry of the disabled port");
    expect_register(16'h0014, 32'd2, "STALE_READS");
    register_write(16'h0004, 32'h7);
    wait (port_ready[1] === 1'b1);
    $display("  port B enabled again at %0.2f us", $realtime / 1e6);
    expect_register(16'h0218, 32'd0, "port B CLOCK_LOSSES after a disable");

    // READ TIMEOUT
    // A read behind a 60 us beo_stop is not timed out, because the timers
    // count only while the output bus moves. A held response times the read
    // out between 45.5 and 57.2 us; the entry stays quarantined until the late
    // response frees it, and is then reused. A response with a tag parity
    // error is dropped, and its read times out.
    $display("read timeout, quarantine and the late response");
    begin
      int kind;
      realtime issued;
      // The plant lets the read timers run during the stop
      if (plant_timer)
        force dut.bus_stopped = 1'b0;
      beo_stop_pad = 1'b1;
      issue_read(0, 5, 12'h061, 3'd1, 8, 36'h30_0000, 64);
      #(60us);
      beo_stop_pad = 1'b0;
      check_entry(0, 5, 8, 36'h30_0000, 64);
      if (plant_timer)
        release dut.bus_stopped;

      hold_responses = 1;
      issue_read(0, 6, 12'h062, 3'd1, 8, 36'h31_0000, 80);
      issued = $realtime;
      wait_done(0, 6, 70us, kind);
      if (kind != 5)
        fail($sformatf("held read completed as %0d, expected a timeout", kind));
      else if ($realtime - issued < 45.5e6 || $realtime - issued > 57.2e6)
        fail($sformatf("held read timed out after %0.1f us", ($realtime - issued) / 1e6));
      else
        $display("  held read timed out after %0.1f us", ($realtime - issued) / 1e6);
      hold_responses = 0;
      release_held();
      wait_done(0, 6, 20us, kind);
      if (kind != 3)
        fail($sformatf("late response completed entry 6 as %0d, expected its release", kind));
      issue_read(0, 6, 12'h064, 3'd2, 12, 36'h33_0000, 80);
      check_entry(0, 6, 12, 36'h33_0000, 80);

      corrupt_next_tag = 1;
      issue_read(1, 7, 12'h863, 3'd1, 8, 36'h32_0000, 96);
      issued = $realtime;
      wait_done(1, 7, 70us, kind);
      if (kind != 5)
        fail($sformatf("read with a tag parity error completed as %0d, expected a timeout", kind));
      else
        $display("  read with a tag parity error timed out after %0.1f us", ($realtime - issued) / 1e6);
      expect_release(1, 7, done_at[1][7], "tag parity error");
    end
    drained("read timeout");

    // TAG PARITY ERRORS ON EVERY ENTRY
    // Responses of all 32 entries of port B are lost to tag parity errors.
    // Each read times out, its entry is freed a read timeout later, and the
    // port reads on.
    $display("tag parity errors on every read entry of port B");
    begin
      realtime timed_out [32];
      int kind;
      corrupt_tags = 1;
      for (int e = 0; e < 32; e++)
        issue_read(1, e, 12'h870 + 12'(e), 3'd2, 2, 36'h38_0000 + 36'(e * 64), e * 2);
      for (int e = 0; e < 32; e++) begin
        expect_timeout(1, e, "tag parity error");
        timed_out[e] = done_at[1][e];
      end
      corrupt_tags = 0;
      for (int e = 0; e < 32; e++)
        expect_release(1, e, timed_out[e], "tag parity error on every entry");
      issue_read(1, 0, 12'h8F0, 3'd3, 16, 36'h39_0000, 0);
      issue_read(1, 31, 12'h8F1, 3'd3, 16, 36'h3A_0000, 8);
      check_entry(1, 0, 16, 36'h39_0000, 0);
      check_entry(1, 31, 16, 36'h3A_0000, 8);
    end
    drained("tag parity errors on every entry");

    // READ TIMEOUT AT BOTH ENDS OF ITS WINDOW
    // Lower end: the output bus stops just short of a tick, a long write run
    // and thirty short ones fill the output order, and a read is acknowledged
    // behind them. It is placed only once the long run has left, about 1.8 us
    // after the stop ends, and must not time out before 45.5 us after that.
    $display("read timeout at both ends of its window");
    begin
      bit [31:0] timeouts_before;
      before_tick(30);
      beo_stop_pad = 1'b1;
      queue_fixed_frames(1, 1, 960, 1, 480);
      wait (frames[1].size() == 0);
      #(4us);
      queue_fixed_frames(0, 30, 961, 1, 2);
      wait (frames[0].size() == 0);
      #(4us);
      hold_responses = 1;
      issue_read(0, 12, 12'h0A1, 3'd1, 8, 36'h34_0000, 96);
      #(2us);
      beo_stop_pad = 1'b0;
      expect_timeout(0, 12, "read placed behind a full output order");

      // Upper end: 24 reads placed just after a tick, so that all time out
      // together, with the read stream cancelling two other entries
      // meanwhile and stale one-word responses keeping the input bus busy
      // through the timeouts. Entry 12 still waits for its late response.
      begin
        int late [$], cancelled [$];
        bit [3:0] tick_now;
        tick_now = 4'(dut.read_ports[0].slots.now);
        while (4'(dut.read_ports[0].slots.now) == tick_now) @(negedge clk_core);
        for (int i = 20; late.size() < 24; i++)
          if ((int'(dut.read_ports[0].slots.sweep) + i) % 32 != 12)
            late.push_back((int'(dut.read_ports[0].slots.sweep) + i) % 32);
        for (int e = 0; cancelled.size() < 2; e++)
          if (e != 12 && !(e inside {late}))
            cancelled.push_back(e);
        foreach (late[i])
          issue_read(0, late[i], 12'h0B0 + 12'(i), 3'd1, 2, 36'h35_0000 + 36'(i * 64), 4 * i);
        #(40us);
        foreach (cancelled[i])
          issue_read(0, cancelled[i], 12'h0D0 + 12'(i), 3'd1, 2, 36'h36_0000 + 36'(i * 64), 96 + 4 * i);
        #(1us);
        foreach (cancelled[i])
          cancel_entry(0, cancelled[i]);
        for (int i = 0; i < 1500; i++)
          send_response({MSG_READ_REQUEST, 5'd0, 20'hF_FFFF, 36'(i * 4)});
        foreach (late[i])
          expect_timeout(0, late[i], "24 reads at once");
        foreach (cancelled[i]) begin
          int kind;
          wait_done(0, cancelled[i], 1us, kind);
          if (kind != 4)
            fail($sformatf("cancelled entry %0d completed as %0d", cancelled[i], kind));
        end
        hold_responses = 0;
        release_held();
        late.push_back(12);
        foreach (cancelled[i])
          late.push_back(cancelled[i]);
        foreach (late[i]) begin
          int kind;
          wait_done(0, late[i], 50us, kind);
          if (kind != 3)
            fail($sformatf("late response completed entry %0d as %0d, expected its release", late[i], kind));
        end
      end
    end
    drained("read timeout window");

    // A CANCEL BEFORE THE ACKNOWLEDGEMENT
    // The read stream cancels an entry in the cycles after its request was
    // taken, before the receiver can have acknowledged it. The cancel is
    // reported, the header never leaves, and the acknowledgement releases
    // the entry.
    $display("cancel before the reservation is acknowledged");
    begin
      int kind;
      bit [31:0] stale_before, stale_after;
      register_read(16'h0014, stale_before);
      hold_responses = 1;
      issue_read(0, 13, 12'h0C1, 3'd2, 8, 36'h37_0000, 128);
      cancel_entry(0, 13);
      wait_done(0, 13, 5us, kind);
      if (kind != 4)
        fail($sformatf("entry cancelled before its acknowledgement completed as %0d, expected a cancel", kind));
      if (!released_early[0].exists(13))
        wait_done(0, 13, 10us, kind);
      else
        kind = 3;
      released_early[0].delete(13);
      if (kind != 3)
        fail($sformatf("early cancel completed entry 13 as %0d, expected its release", kind));
      forget_request(0, 13);
      #(2us);
      if (held_headers.size() != 0)
        fail($sformatf("%0d headers sent for the early cancel", held_headers.size()));
      hold_responses = 0;
      release_held();
      register_read(16'h0014, stale_after);
      if (stale_after != stale_before)
        fail($sformatf("STALE_READS went from %0d to %0d for the early cancel", stale_before, stale_after));
      issue_read(0, 13, 12'h0C2, 3'd2, 8, 36'h38_0000, 128);
      check_entry(0, 13, 8, 36'h38_0000, 128);
    end
    drained("early cancel");

    // A DROPPED CANCEL BESIDE A WAITING RESERVATION
    // With the cache chip's clock stopped for 4 us, five reservations fill
    // the reservation queue and its output register. A cancel of an idle
    // entry is dropped then and must leave the waiting reservation alone.
    $display("dropped cancel beside a waiting reservation");
    @(negedge clk_bei);
    bei_running = 1'b0;
    stopped_at = $realtime;
    wait (bei_stop_pad === 1'b1);
    for (int i = 0; i < 5; i++)
      issue_read(1, 11 + i, 12'h8D0 + 12'(i), 3'd1, 4, 36'h39_0000 + 36'(i * 64), 16 * i);
    cancel_entry(1, 30);
    #(4.0e6 - ($realtime - stopped_at));
    stop_history = '1;
    bei_running = 1'b1;
    for (int i = 0; i < 5; i++)
      check_entry(1, 11 + i, 4, 36'h39_0000 + 36'(i * 64), 16 * i);
    drained("dropped cancel");

    // READS WHILE THE CACHE CHIP'S CLOCK IS STOPPED
    // A request that can't be acknowledged times out within the read
    // timeout of its acceptance. When the clock returns, its
    // acknowledgement releases the entry and its header never leaves.
    $display("read timeout while the input bus clock is stopped");
    begin
      int kind;
      realtime issued, waited;
      @(negedge clk_bei);
      bei_running = 1'b0;
      wait (bei_stop_pad === 1'b1);
      issue_read(1, 17, 12'h8E1, 3'd3, 8, 36'h3A_0000, 192);
      issued = $realtime;
      wait_done(1, 17, 70us, kind);
      waited = ($realtime - issued) / 1e6;
      if (kind != 5)
        fail($sformatf("read without acknowledgement completed as %0d, expected a timeout", kind));
      else if (waited < 45.5 || waited > 57.2)
        fail($sformatf("read without acknowledgement timed out after %0.2f us", waited));
      else
        $display("  read without acknowledgement timed out %0.2f us after it was taken", waited);
      stop_history = '1;
      bei_running = 1'b1;
      wait_done(1, 17, 20us, kind);
      if (kind != 3)
        fail($sformatf("acknowledgement after the clock returned completed entry 17 as %0d, expected its release",
                       kind));
      forget_request(1, 17);
      issue_read(1, 17, 12'h8E2, 3'd3, 8, 36'h3B_0000, 192);
      check_entry(1, 17, 8, 36'h3B_0000, 192);
    end
    drained("reads during input bus clock loss");

    // A READ STREAM BLOCKED BY A STOPPED CACHE CLOCK
    // Eight requests are offered while the cache chip's clock is stopped.
    // Five reservations fill the queue and one waits in the held register,
    // so the last two can't be taken until the held one is dropped. Every
    // request must time out within the read timeout of the first offer. The
    // three never reserved are released before the clock returns, the five
    // reserved by their acknowledgements after it, and no header leaves.
    $display("read requests blocked behind a stopped input bus clock");
    begin
      int kind;
      realtime offered, waited;
      realtime finished [8];
      @(negedge clk_bei);
      bei_running = 1'b0;
      wait (bei_stop_pad === 1'b1);
      offered = $realtime;
      fork
        for (int i = 0; i < 8; i++)
          issue_read(1, 20 + i, 12'h8F0 + 12'(i), 3'd4, 4, 36'h3C_0000 + 36'(i * 64), 256 + 16 * i);
      join_none
      for (int i = 0; i < 8; i++) begin
        wait_done(1, 20 + i, 70us - ($realtime - offered), kind);
        finished[i] = $realtime;
        waited = (finished[i] - offered) / 1e6;
        if (kind != 5)
          fail($sformatf("blocked request on entry %0d completed as %0d, expected a timeout", 20 + i, kind));
        else if (waited < 45.5 || waited > 57.2)
          fail($sformatf("blocked request on entry %0d timed out %0.2f us after the first offer", 20 + i, waited));
      end
      $display("  eight blocked requests timed out %0.2f to %0.2f us after the first offer",
               (finished[0] - offered) / 1e6, (finished[7] - offered) / 1e6);
      for (int i = 5; i < 8; i++) begin
        if (!released_early[1].exists(20 + i)) begin
          wait_done(1, 20 + i, 2us, kind);
          if (kind != 3)
            fail($sformatf("dropped request on entry %0d completed as %0d, expected its release", 20 + i, kind));
        end
        released_early[1].delete(20 + i);
        forget_request(1, 20 + i);
      end
      stop_history = '1;
      bei_running = 1'b1;
      for (int i = 0; i < 5; i++) begin
        if (released_early[1].exists(20 + i)) begin
          fail($sformatf("reserved request on entry %0d released before the clock returned", 20 + i));
          released_early[1].delete(20 + i);
          continue;
        end
        wait_done(1, 20 + i, 20us, kind);
        if (kind != 3)
          fail($sformatf("acknowledgement after the clock returned completed entry %0d as %0d, expected its release",
                         20 + i, kind));
        forget_request(1, 20 + i);
      end
      issue_read(1, 27, 12'h8F8, 3'd4, 4, 36'h3D_0000, 256);
      check_entry(1, 27, 4, 36'h3D_0000, 256);
    end
    drained("reads blocked behind input bus clock loss");

    // PORT RESET WITH A READ HEADER STILL IN THE OUTPUT ORDER
    // The output bus is stopped, so the header of port A's read on entry 0
    // waits in the output order across a port reset. The same tag is then
    // read again. The old response must not land in the new read.
    $display("port reset with a read header waiting behind a stopped output bus");
    beo_stop_pad = 1'b1;
    issue_read(0, 0, 12'h070, 3'd4, 8, 36'h50_0000, 0);
    #(2us);
    register_write(16'h0004, 32'h6);
    wait (port_core_reset[0] === 1'b1);
    register_write(16'h0004, 32'h7);
    wait (port_ready[0] === 1'b1);
    fork
      issue_read(0, 0, 12'h070, 3'd4, 8, 36'h51_0000, 0);
    join_none
    #(3us);
    beo_stop_pad = 1'b0;
    check_entry(0, 0, 8, 36'h51_0000, 0);
    drained("read after a port reset");

    // READ REQUESTS BEHIND A LONG WRITE RUN
    // Port B releases a write run of 481 beats, 3.6 us on the bus, and both
    // ports then offer 24 read requests each. The output order must take
    // them all behind the run, so every request is taken well before the run
    // has left the bus.
    $display("read requests behind a long write run");
    begin
      realtime started, taken;
      int frames_before;
      frames_before = frames_done[1];
      queue_fixed_frames(1, 1, 980, 1, 960);
      wait (frames_done[1] == frames_before + 1);
      started = $realtime;
      fork
        for (int i = 0; i < 24; i++)
          issue_read(0, i, 12'h0E0 + 12'(i), 3'd5, 2, 36'h60_0000 + 36'(i * 64), 4 * i);
        for (int i = 0; i < 24; i++)
          issue_read(1, i, 12'h8E0 + 12'(i), 3'd5, 2, 36'h61_0000 + 36'(i * 64), 4 * i);
      join
      taken = $realtime - started;
      if (taken > 1.5e6)
        fail($sformatf("48 read requests behind a long write run took %0.2f us to be taken", taken / 1e6));
      else
        $display("  48 read requests taken in %0.2f us behind the run", taken / 1e6);
      for (int i = 0; i < 24; i++) begin
        check_entry(0, i, 2, 36'h60_0000 + 36'(i * 64), 4 * i);
        check_entry(1, i, 2, 36'h61_0000 + 36'(i * 64), 4 * i);
      end
    end
    drained("read requests behind a write run");

    // COUNTERS AND THE ERROR LOG
    $display("counters and error log");
    for (int i = 0; i < 5; i++) begin
      @(negedge clk_core);
      port_strobe[0] = 8'b1110_0001;
      port_strobe[1] = 8'b0001_0110;
      ecc_corrected = 9'b1_0000_0011;
      ecc_uncorrectable = 9'b0_0000_0001;
      count_read_timeout = 2'(1 + i % 2);
      @(negedge clk_core);
      port_strobe[0] = '0;
      port_strobe[1] = '0;
      ecc_corrected = '0;
      ecc_uncorrectable = '0;
      count_read_timeout = '0;
    end
    expect_register(16'h0120, 32'd3, "port A READ_TIMEOUTS");
    expect_register(16'h0220, 32'd2, "port B READ_TIMEOUTS");
    expect_register(16'h0104, 32'd5, "port A FRAMES_GOOD");
    expect_register(16'h011C, 32'd15, "port A DROPPED");
    expect_register(16'h0208, 32'd5, "port B FRAMES_BAD");
    expect_register(16'h020C, 32'd5, "port B REPLAYS");
    expect_register(16'h0214, 32'd5, "port B EXCH_FAILED");
    expect_register(16'h0010, {16'd5, 16'd15}, "ECC_COUNT");
    for (int i = 0; i < 18; i++) begin
      @(negedge clk_core);
      log_valid = (i % 3 == 2) ? 2'b11 : 2'(1 << (i % 2));
      for (int p = 0; p < 2; p++) begin
        log_status[p]  = 4'(1 + i % 9);
        log_ctx[p]     = {1'(p), 11'(i)};
        log_command[p] = 6'(i + p);
      end
      @(negedge clk_core);
      log_valid = '0;
      repeat (3) @(negedge clk_core);
    end
    expect_register(16'h0020, {23'd0, 1'b1, 8'd16}, "LOG_STATUS");
    expect_register(16'h0020, {23'd0, 1'b0, 8'd16}, "LOG_STATUS after its read");
    // 24 failures logged, so the oldest 8 were dropped: the log starts at port
    // A's entry of i = 6 (each i == 2 mod 3 logs both ports, port A first).
    begin
      bit [31:0] word0, word1;
      register_read(16'h0024, word0);
      register_read(16'h0028, word1);
      if (word0 !== {4'(1 + 6 % 9), 1'b0, 11'(6), 2'b00, 6'(6), 8'h00})
        fail($sformatf("LOG_POP %h is not the oldest kept failure", word0));
      if (word1 == 0 || word1 > 32'($realtime / 1e6))
        fail($sformatf("LOG_DATA %0d us is not a plausible time", word1));
      $display("  oldest entry %h at %0d us", word0, word1);
    end
    expect_register(16'h0020, {23'd0, 1'b0, 8'd15}, "LOG_STATUS after a pop");
    register_write(16'h0004, 32'hF);                               // clear counters
    expect_register(16'h0104, 32'd0, "port A FRAMES_GOOD after clear");
    expect_register(16'h0120, 32'd0, "port A READ_TIMEOUTS after clear");
    expect_register(16'h0004, 32'h7, "CTRL after clear");
    drained("counters");

    // FLOW CONTROL ON THE INPUT BUS
    // Replies can't leave while beo_stop is held, so register reads back up
    // until bei_stop. The driver keeps sending 8 cycles after bei_stop.
    $display("input bus flow control, register reads against a stopped output bus");
    beo_stop_pad = 1'b1;
    for (int i = 0; i < 60; i++)
      register_read_expect(16'h0000, 32'h7A48_0001);
    #(20us);
    if (!bei_stop_pad)
      fail("bei_stop not asserted with the register path full");
    $display("  bei_stop held with %0d register reads still queued in the cache, %0d beats sent after it, at least %0d of 32 register entries free",
             bus_queue.size(), max_beats_after_bei_stop, fewest_free);
    if (fewest_free == 0)
      fail("the register queue filled up");
    if (max_beats_after_bei_stop > 16)
      fail("more than 16 beats were needed behind bei_stop");
    beo_stop_pad = 1'b0;
    drained("input flow control");

    // RATE: BOTH PORTS WRITING 64-BYTE BLOCKS FLAT OUT
    $display("output rate, both ports writing 64-byte blocks, status records from port A");
    for (int p = 0; p < 2; p++)
      for (int f = 0; f < 40; f++) begin
        Frame frame;
        frame = new;
        frame.good = 1;
        for (int m = 0; m < 30; m++)
          frame.messages.push_back(make_write(p, 200 + f, m, 16, 36'(f * 4096 + m * 64)));
        frames[p].push_back(frame);
      end
    // Measured once both rings hold released frames.
    wait (bw_valid == 2'b11);
    #(8us);
    measuring = 1;
    started = $realtime;
    fork
      post_status(0, 2048, 0);
    join_none
    wait (received_status >= 80 + 2048);
    measuring = 0;
    $display("  2,048 status records posted in %0.1f us with both ports writing, output bus %0.1f %% busy, %0d status beats",
             ($realtime - started) / 1e6, 100.0 * real'(valid_cycles) / real'(busy_cycles), status_beats);
    if (($realtime - started) / 1e6 > 40.0)
      fail("2,048 status records took longer than 40 us");
    if (real'(valid_cycles) / real'(busy_cycles) < 0.97)
      fail("the output bus was idle with work waiting");
    drained("rate", 400.0e6);

    // INPUT BUS CLOCK LOSS
    // The cache chip's clock stops for 6 us in the middle of a long response
    // while both ports write. The rest of that response is never sent, so the
    // next response's header ends it with its error bit. The plant holds the
    // watchdog's flag high.
    $display("input bus clock stopped in the middle of a response, both ports writing");
    if (plant_bei)
      force clocks.bei_monitor.present = 1'b1;
    hold_responses = 1;
    reverse_responses = 0;
    issue_read(0, 0, 12'h050, 3'd1, 32, 36'h20_0000, 0);
    issue_read(1, 1, 12'h850, 3'd2, 32, 36'h21_0000, 16);
    wait (held_headers.size() == 2);
    queue_frames(0, 30, 600, 4, 40, 0);
    queue_frames(1, 30, 600, 4, 40, 0);
    hold_responses = 0;
    release_held();
    wait (dut.receiver.mode == 2'd1 && dut.receiver.current == 6'd0 && dut.receiver.beat_index > 4'd8);
    @(negedge clk_bei);
    bei_running = 1'b0;
    stopped_at = $realtime;
    #(100);                                                       // after the driver's last beat
    bei_valid_pad = 1'b0;
    while (bus_queue.size() != 0 && !bus_header_flags[0]) begin
      void'(bus_queue.pop_front());
      void'(bus_header_flags.pop_front());
      void'(bus_bad_parity.pop_front());
    end
    messages_before = received_writes;
    while (!bei_stop_pad && $realtime - stopped_at < 3.0e6)
      #(1000);
    if (!bei_stop_pad || $realtime - stopped_at > 1.0e6)
      fail("bei_stop not raised within 1 us of the input bus clock stopping");
    else
      $display("  bei_stop raised %0.0f ns after the input bus clock stopped", ($realtime - stopped_at) / 1000.0);
    #(6.0e6 - ($realtime - stopped_at));
    if (received_writes == messages_before)
      fail("no write left while the input bus clock was stopped");
    if (port_ready !== 2'b11)
      fail("a port was reset by the input bus clock loss");
    $display("  %0d writes left during the stop", received_writes - messages_before);
    stop_history = '1;
    bei_running = 1'b1;
    started = $realtime;
    while (bei_stop_pad && $realtime - started < 5.0e6)
      @(negedge clk_core);
    $display("  bei_stop released %0.2f us after the clock returned", ($realtime - started) / 1e6);
    check_entry(0, 0, 32, 36'h20_0000, 0, 1'b1);
    check_entry(1, 1, 32, 36'h21_0000, 16);
    drained("input bus clock loss");
    expect_register(16'h002C, 32'h0000_00F1, "CLOCK_STATE after the input bus clock returned");
    expect_register(16'h0030, 32'd1, "BEI_CLOCK_LOSSES");
    if (plant_bei)
      release clocks.bei_monitor.present;

    // BEI_CLK STOPS AT THE END OF A RESPONSE
    // A response sent whole is used when the clock stops with its last beat
    // in the input cells or the fabric stage, with nothing sent afterwards.
    $display("input bus clock stopped with a whole response in the input stages");
    for (int cycles = 0; cycles < 2; cycles++) begin
      int entry;
      realtime returned;
      entry = 8 + cycles;
      hold_responses = 1;
      issue_read(0, entry, 12'h0A0 + 12'(cycles), 3'd1, 32, 36'h24_0000 + 36'(cycles * 256), 32 * cycles);
      wait (held_headers.size() == 1);
      hold_responses = 0;
      send_response(held_headers.pop_front());
      stop_bei_after_queue(cycles, 4us);
      returned = $realtime;
      while (!done_seen[0].exists(entry) && $realtime - returned < 5us)
        @(negedge clk_core);
      if (!done_seen[0].exists(entry))
        fail($sformatf("whole response stopped %0d cycles after its last beat: not used within 5 us", cycles));
      else
        check_entry(0, entry, 32, 36'h24_0000 + 36'(cycles * 256), 32 * cycles);
    end
    drained("whole responses across a clock stop");

    // BEI_CLK STOPS AFTER A HEADER
    // The stop comes with the header alone, or the header and a data beat, in
    // the input stages. The register read sent after the clock returns ends
    // the cut response with its error bit.
    $display("input bus clock stopped after a response header");
    for (int beats = 0; beats < 2; beats++) begin
      int entry;
      realtime returned;
      entry = 10 + beats;
      hold_responses = 1;
      issue_read(0, entry, 12'h0B0 + 12'(beats), 3'd1, 32, 36'h25_0000 + 36'(beats * 256), 32 * beats);
      wait (held_headers.size() == 1);
      hold_responses = 0;
      send_partial(held_headers.pop_front(), beats);
      stop_bei_after_queue(0, 4us);
      returned = $realtime;
      register_read_expect(16'h0000, 32'h7A48_0001);
      while (!done_seen[0].exists(entry) && $realtime - returned < 5us)
        @(negedge clk_core);
      if (!done_seen[0].exists(entry))
        fail($sformatf("response cut after its header and %0d beats: not ended by the next header", beats));
      else
        check_entry(0, entry, 32, 36'h25_0000 + 36'(beats * 256), 32 * beats, 1'b1);
    end
    drained("cut responses across a clock stop");

    // BEI_CLK STOPS INSIDE A RESPONSE FOR GOOD
    // The cut response is never ended by a header. The read timeout ends it,
    // and reads of both ports go on.
    $display("input bus clock stopped inside a response that is never ended");
    hold_responses = 1;
    issue_read(0, 12, 12'h0C0, 3'd1, 32, 36'h26_0000, 64);
    wait (held_headers.size() == 1);
    hold_responses = 0;
    send_partial(held_headers.pop_front(), 4);
    stop_bei_after_queue(0, 4us);
    expect_timeout(0, 12, "response cut for good");
    begin
      int kind;
      wait_done(0, 12, 5us, kind);
      if (kind != 3)
        fail($sformatf("response cut for good: entry 12 completed as %0d after its timeout, expected its release", kind));
    end
    issue_read(0, 12, 12'h0C1, 3'd2, 32, 36'h27_0000, 64);
    issue_read(1, 12, 12'h8C1, 3'd2, 32, 36'h28_0000, 64);
    check_entry(0, 12, 32, 36'h27_0000, 64);
    check_entry(1, 12, 32, 36'h28_0000, 64);
    drained("reads after a response cut for good");

    // PORT RESET BEHIND A STOPPED OUTPUT BUS
    // The cache holds the bus off for 5 us, from the middle of a message.
    // Port A's clock stops at 2 us. Released writes must all come out.
    $display("port A clock loss with released writes behind a stopped output bus");
    watch_port_b = 1;
    scan_cycles[0] = 2700;
    queue_fixed_frames(0, 10, 300, 4, 60);
    queue_frames(1, 6, 300, 4, 60, 0);
    forever begin
      @(negedge clk_beo);
      if (current != null)
        if (current.beats[0][48] == 1'b0 && current.beats.size() >= 3)
          break;
    end
    beo_stop_pad = 1'b1;
    started = $realtime;
    messages_before = received_writes;
    #(2us);
    // Port A is in the middle of a frame, so a frame without a verdict is staged when the clock stops.
    wait (bw_valid[0]);
    if (frames[0].size() == 0)
      fail("port A has no frame in progress at the clock stop");
    rx_a_running = 1'b0;
    stopped_at = $realtime;
    wait (port_core_reset[0] === 1'b1);
    frames[0].delete();                                           // the front end sends nothing more
    $display("  port reset %0.0f ns after the clock stopped, %0d released port A writes waiting behind beo_stop",
             ($realtime - stopped_at) / 1000.0, expected[0].size());
    if (expected[0].size() == 0)
      fail("no released write was waiting at the port reset");
    if ($realtime - stopped_at > 1.0e6)
      fail("the clock loss was not seen within 1 us");
    #(5.0e6 - ($realtime - started));
    beo_stop_pad = 1'b0;
    drained("released writes after the port reset");
    if (frames_cut[0] != 1)
      fail($sformatf("%0d frames cut by the port reset, expected 1", frames_cut[0]));
    if (!(core_asserted < rx_asserted))
      fail("core side not reset before the rx domain");

    // The clock returns while the scan still holds the port.
    rx_a_running = 1'b1;
    if (!scan_busy[0])
      fail("scan finished before the clock returned; the hold is not exercised");
    started = $realtime;
    while (port_ready[0] !== 1'b1 && $realtime - started < 80.0e6)
      @(negedge clk_core);
    if (port_ready[0] !== 1'b1)
      fail("port A did not come back after its clock returned");
    else if (!(rx_released < core_released))
      fail("core side released before the rx domain");
    else
      $display("  port A ready again %0.1f us after the clock stopped, rx released %0.0f ns before the core side",
               ($realtime - stopped_at) / 1e6, (core_released - rx_released) / 1000.0);

    // A frame in the first cycle after the port reset ends
    queue_frames(0, 3, 500, 3, 20, 0);
    drained("first frames after the port reset");
    expect_register(16'h0118, 32'd1, "port A CLOCK_LOSSES");
    expect_register(16'h0218, 32'd0, "port B CLOCK_LOSSES");

    // PLL L LOSES LOCK
    // PLL L gives port A its transmit clock, so port A alone is reset and
    // comes back once lock returns.
    // The plant keeps the loss strobes low.
    $display("PLL L loses lock with both ports writing");
    if (plant_pll)
      force clocks.pll_lock_lost = '0;
    queue_fixed_frames(0, 10, 700, 3, 30);
    queue_frames(1, 10, 700, 3, 30, 0);
    wait (bw_valid[0]);
    clocks.pll_left.lock_fault = 1'b1;
    stopped_at = $realtime;
    wait (port_core_reset[0] === 1'b1);
    frames[0].delete();
    $display("  port A reset %0.0f ns after the lock fault", ($realtime - stopped_at) / 1000.0);
    #(5us);
    clocks.pll_left.lock_fault = 1'b0;
    started = $realtime;
    while (port_ready[0] !== 1'b1 && $realtime - started < 80.0e6)
      @(negedge clk_core);
    if (port_ready[0] !== 1'b1)
      fail("port A did not come back after PLL L locked again");
    else
      $display("  port A ready again %0.1f us after lock returned", ($realtime - started) / 1e6);
    queue_frames(0, 3, 720, 3, 20, 0);
    drained("PLL L");
    expect_register(16'h0034, 32'h0000_0100, "PLL_LOSSES after PLL L");
    expect_register(16'h0118, 32'd1, "port A CLOCK_LOSSES after PLL L");
    watch_port_b = 0;

    // PLL C, R AND B LOSE LOCK
    // Each resets the adapter. CTRL returns to its reset value, and the loss
    // counts outlive the reset.
    for (int pll = 0; pll < 3; pll++) begin
      bit [31:0] losses;
      $display("PLL %s loses lock", pll == 0 ? "C" : (pll == 1 ? "R" : "B"));
      register_write(16'h0004, 32'h7);
      expect_register(16'h0004, 32'h7, "CTRL before the loss");
      drained("before the loss of lock");
      case (pll)
        0: clocks.pll_core.lock_fault = 1'b1;
        1: clocks.pll_right.lock_fault = 1'b1;
        default: clocks.pll_bottom.lock_fault = 1'b1;
      endcase
      wait (rst_core === 1'b1);
      #(3us);
      clocks.pll_core.lock_fault = 1'b0;
      clocks.pll_right.lock_fault = 1'b0;
      clocks.pll_bottom.lock_fault = 1'b0;
      started = $realtime;
      while (port_ready !== 2'b11 && $realtime - started < 100.0e6)
        @(negedge clk_core);
      if (port_ready !== 2'b11)
        fail("the ports did not come back after the adapter reset");
      else
        $display("  ports ready again %0.1f us after lock returned", ($realtime - started) / 1e6);
      expect_register(16'h0004, 32'h3, "CTRL after the adapter reset");
      losses = (pll == 0) ? 32'h0000_0101 : ((pll == 1) ? 32'h0001_0101 : 32'h0101_0101);
      expect_register(16'h0034, losses, "PLL_LOSSES");
      expect_register(16'h002C, 32'h0000_00F1, "CLOCK_STATE");
      queue_frames(0, 2, 800 + pll * 10, 2, 10, 0);
      queue_frames(1, 2, 800 + pll * 10, 2, 10, 0);
      drained("first frames after the adapter reset");
    end

    if (received_writes == 0 || received_reads == 0)
      fail("no traffic checked");
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: %0d writes, %0d read requests, %0d status records, %0d replies",
             received_writes, received_reads, received_status, received_replies);
    $finish;
  end

  initial begin
    #(3ms);
    $fatal(1, "FAIL: time-out");
  end
endmodule
