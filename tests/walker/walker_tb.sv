// Walker port against a behavioural model of the descriptor lists, the command unit and the context unit.
`timescale 1ns/1ps
module walker_tb;

  `include "hsiao_model.svh"

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic port_rst = 1'b0;
  always #5.556 clk = ~clk;

  // DUT
  logic        map_valid = 0, map_ready;
  logic [11:0] map_ctx;
  logic [1:0]  map_lane;
  logic [31:0] map_offset;
  logic [11:0] map_bytes;
  logic [7:0]  map_hint_desc;
  logic [29:0] map_hint_offset;
  logic        seg_valid, seg_ready = 1;
  logic [11:0] seg_ctx;
  logic [7:0]  seg_block;
  logic [5:0]  seg_command;
  logic [37:2] seg_address;
  logic [14:0] seg_block_words, seg_start;
  logic [9:0]  seg_words;
  logic        seg_trailer, seg_last, seg_command_end;
  logic [1:0]  seg_error;
  logic [7:0]  seg_hint_desc;
  logic [29:0] seg_hint_offset;
  logic        next_valid = 0, next_ready;
  logic [11:0] next_ctx;
  logic [1:0]  next_lane;
  logic [7:0]  next_block;
  logic        desc_valid, desc_ready = 1;
  logic [11:0] desc_ctx;
  logic [7:0]  desc_block;
  logic [37:2] desc_address;
  logic [14:0] desc_block_words;
  logic        desc_first, desc_last;
  logic [29:0] desc_start;
  logic [5:0]  desc_command;
  logic [1:0]  desc_error;
  logic [3:0]  lane_room;
  logic        lane_fill_valid = 0, lane_fill_ready;
  logic [1:0]  lane_fill_lane;
  logic [11:0] lane_fill_ctx;
  logic [3:0]  lane_fill_entry;
  logic [71:0] lane_fill_item;
  logic        lane_fill_last;
  logic        lane_drop_valid = 0, lane_drop_ready;
  logic [1:0]  lane_drop_lane;
  logic [11:0] lane_drop_ctx;
  logic        chunk_read_valid, chunk_read_ready = 1;
  logic [11:0] chunk_read_ctx;
  logic [3:0]  chunk_read_entry;
  logic        chunk_data_valid = 0, chunk_data_ready;
  logic [63:0] chunk_data;
  logic        chunk_data_error, chunk_data_last;
  logic [2:0]  ecc_corrected, ecc_uncorrectable;

  walker_port dut (.*);

  // MODEL OF ONE EXCHANGE
  class Exchange;
    int ctx;
    int lane;
    int count;
    bit [35:0] address [256];
    int words [256];
    bit first [256];
    int start [256];
    int command [256];
    int total;
    int chunks;
    bit [14:0] chunk_number [16];
    bit fill_double [272];      // descriptor d at d, index entry e at 256 + e
    bit fill_single [272];
    bit read_error [272];
    bit has_double;
    int hint_desc;
    int hint_offset;
    int outstanding;

    function bit [63:0] descriptor_data(input int d);
      return {12'd0, d == count - 1, first[d], 14'(words[d] - 1), address[d]};
    endfunction

    function int chunk_size(input int e);
      return (count - 16 * e > 16) ? 16 : count - 16 * e;
    endfunction

    function bit [63:0] entry_data(input int e);
      return {8'd0, 5'(chunk_size(e) - 1), 30'(start[16 * e]), 6'(command[16 * e]), chunk_number[e]};
    endfunction

    function bit [29:0] list_end();
      return 30'(start[count - 1] + words[count - 1] + 1);
    endfunction
  endclass

  // Block lengths lean to short blocks, where the walker works hardest.
  function automatic int random_words(input int style);
    int pick;
    if (style == 1) return 16;
    pick = $urandom_range(99);
    if (pick < 45) return 16;
    if (pick < 70) return $urandom_range(64, 17);
    if (pick < 90) return $urandom_range(2048, 65);
    return $urandom_range(16384, 2049);
  endfunction

  function automatic Exchange make_exchange(input int ctx, input int lane, input int count, input int style,
                                            input bit ecc);
    Exchange x;
    int commands;
    x = new;
    x.ctx = ctx;
    x.lane = lane;
    x.count = count;
    x.total = 0;
    commands = 0;
    for (int d = 0; d < count; d++) begin
      x.address[d] = {$urandom, $urandom} & 36'hF_FFFF_FFFF;
      x.words[d] = random_words(style);
      x.first[d] = d == 0 || (commands < 64 && $urandom_range(99) < 25);
      if (x.first[d]) commands++;
      x.start[d] = x.total;
      x.command[d] = commands - 1;
      x.total += x.words[d] + 1;
    end
    x.chunks = (count + 15) / 16;
    for (int e = 0; e < 16; e++)
      x.chunk_number[e] = 15'($urandom);
    for (int i = 0; i < 272; i++) begin
      x.fill_double[i] = 0;
      x.fill_single[i] = 0;
      x.read_error[i] = 0;
    end
    x.has_double = 0;
    if (ecc) begin
      for (int i = 0; i < 272; i++) begin
        int pick;
        pick = $urandom_range(999);
        if (pick < 40) x.fill_single[i] = 1;
        else if (pick < 50) begin x.fill_double[i] = 1; x.has_double = 1; end
        else if (pick < 55) begin x.read_error[i] = 1; x.has_double = 1; end
      end
    end
    x.hint_desc = 0;
    x.hint_offset = 0;
    x.outstanding = 0;
    return x;
  endfunction

  Exchange exchange_of [4096];

  // EXPECTED SEGMENTS
  typedef struct {
    int        ctx;
    int        block;
    int        command;
    bit [35:0] address;
    int        block_words;
    int        start;
    int        words;
    bit        trailer;
    bit        last;
    bit        command_end;
    bit        command_end_free;  // the next descriptor is bad in one of its sources, so either value is right
    int        error;
    int        hint_desc;
    int        hint_offset;
  } segment_t;

  function automatic segment_t make_segment(input int ctx, input int block, input int command,
                                           input bit [35:0] address, input int block_words, input int start,
                                           input int words, input bit trailer, input bit command_end,
                                           input int error, input int hint_desc, input int hint_offset);
    segment_t s;
    s.ctx = ctx;
    s.block = block;
    s.command = command;
    s.address = address;
    s.block_words = block_words;
    s.start = start;
    s.words = words;
    s.trailer = trailer;
    s.last = error != 0;
    s.command_end = command_end;
    s.command_end_free = 0;
    s.error = error;
    s.hint_desc = hint_desc;
    s.hint_offset = hint_offset;
    return s;
  endfunction

  class Expect;
    Exchange  x;
    int       offset;
    int       words;
    segment_t segments [$];
    bit       touches_double;
  endclass

  function automatic bit descriptor_bad(input Exchange x, input int d);
    return x.fill_double[d] || x.read_error[d];
  endfunction

  function automatic Expect expect_map(input Exchange x, input int offset, input int words);
    Expect want;
    segment_t s;
    int position, finish, d;
    want = new;
    want.x = x;
    want.offset = offset;
    want.words = words;
    want.touches_double = 0;
    position = offset;
    finish = offset + words;
    d = -1;
    for (int k = 0; k < x.count; k++)
      if (x.start[k] <= position && position < x.start[k] + x.words[k] + 1)
        d = k;
    if (d < 0) begin
      s = make_segment(x.ctx, 0, 0, 0, 0, 0, words, 0, 0, 2, x.hint_desc, x.hint_offset);
      want.segments.push_back(s);
      return want;
    end
    forever begin
      int inblk;
      if (descriptor_bad(x, d)) want.touches_double = 1;
      inblk = position - x.start[d];
      if (inblk < x.words[d]) begin
        int n;
        n = (finish - position < x.words[d] - inblk) ? finish - position : x.words[d] - inblk;
        s = make_segment(x.ctx, d, x.command[d], x.address[d] + 36'(inblk), x.words[d], inblk, n, 0, 0, 0, 0, 0);
        want.segments.push_back(s);
        position += n;
      end
      if (position < finish && position == x.start[d] + x.words[d]) begin
        // the trailer closes the command when the next block starts one or the list ends
        s = make_segment(x.ctx, d, x.command[d], 0, x.words[d], x.words[d], 1, 1,
                         d == x.count - 1 || x.first[d + 1], 0, 0, 0);
        s.command_end_free = d != x.count - 1 && descriptor_bad(x, d + 1);
        want.segments.push_back(s);
        position += 1;
      end
      if (position == finish) begin
        int hd, ho;
        if (position == x.start[d] + x.words[d] + 1 && d != x.count - 1) begin
          hd = d + 1; ho = x.start[d + 1];
        end else begin
          hd = d; ho = x.start[d];
        end
        want.segments[$].last = 1;
        want.segments[$].hint_desc = hd;
        want.segments[$].hint_offset = ho;
        return want;
      end
      if (d == x.count - 1) begin
        s = make_segment(x.ctx, 0, 0, 0, 0, 0, finish - position, 0, 0, 2, x.hint_desc, x.hint_offset);
        want.segments.push_back(s);
        return want;
      end
      d++;
    end
  endfunction

  // SCOREBOARD
  int failures = 0;
  int maps_checked = 0, segments_checked = 0, nexts_checked = 0;
  int error_maps = 0, beyond_maps = 0;
  int corrected_total = 0, uncorrectable_total = 0;
  int chunk_reads = 0, fills_sent = 0;
  longint last_progress = 0;
  int reset_generation = 0;
  always @(posedge port_rst) reset_generation++;
  longint cycle = 0;

  task automatic fail(input string what);
    failures++;
    if (failures <= 20)
      $display("[%0d] FAIL %s", cycle, what);
    if (failures > 200) begin
      $display("walker_tb: FAILED, too many errors");
      $fatal(1);
    end
  endtask

  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    corrected_total += ecc_corrected;
    uncorrectable_total += ecc_uncorrectable;
  end

  // MAP DRIVER
  typedef struct {
    int ctx;
    int offset;
    int words;
    bit stale_hint;
  } map_job_t;

  map_job_t map_jobs [$];
  Expect    map_expect [$];

  // Drivers change inputs 1 ps after the rising edge and sample handshakes on
  // the falling edge, so the testbench never races the design's registers.
  initial begin : map_driver
    @(negedge rst);
    forever begin
      @(posedge clk) #1;
      while (map_jobs.size() != 0) begin
      map_job_t job;
      Exchange x;
      Expect want;
      int hd, ho, generation;
      generation = reset_generation;
      job = map_jobs.pop_front();
      x = exchange_of[job.ctx];
      if (job.stale_hint) begin
        x.hint_desc = $urandom_range(x.count - 1);
        x.hint_offset = x.start[x.hint_desc];
      end
      hd = x.hint_desc;
      ho = x.hint_offset;
      want = expect_map(x, job.offset, job.words);
      x.outstanding++;
      map_valid = 1'b1;
      map_ctx = 12'(x.ctx);
      map_lane = 2'(x.lane);
      map_offset = {job.offset[29:0], 2'b00};
      map_bytes = {job.words[9:0], 2'b00};
      map_hint_desc = 8'(hd);
      map_hint_offset = 30'(ho);
      do @(negedge clk); while (!map_ready && generation == reset_generation);
      @(posedge clk) #1;
      map_valid = 1'b0;
      if (generation != reset_generation) continue;
      map_expect.push_back(want);
      if (want.segments[$].error == 0) begin
        x.hint_desc = want.segments[$].hint_desc;
        x.hint_offset = want.segments[$].hint_offset;
      end
      end
    end
  end

  // SEGMENT CHECKER
  initial begin : segment_checker
    Expect want;
    want = null;
    forever begin
      @(negedge clk);
      if (port_rst)
        want = null;
      if (seg_valid && seg_ready) begin
        segment_t s;
        bool_check: begin
          if (want == null) begin
            if (map_expect.size() == 0) begin
              fail($sformatf("segment without a request: ctx %0d block %0d words %0d error %0d last %0d count %0d", seg_ctx, seg_block, seg_words, seg_error, seg_last, dut.map_count));
              disable bool_check;
            end
            want = map_expect.pop_front();
          end
          last_progress = cycle;
          segments_checked++;
          if (want.x.has_double && seg_error == 2'd1 && seg_last) begin
            // an uncorrectable item may end the request early
            error_maps++;
            want.x.outstanding--;
            maps_checked++;
            want = null;
            disable bool_check;
          end
          if (want.segments.size() == 0) begin
            fail($sformatf("ctx %0d offset %0d: more segments than expected", want.x.ctx, want.offset));
            disable bool_check;
          end
          s = want.segments.pop_front();
          if (s.error == 2) begin
            if (seg_error != 2'd2 || seg_words != 10'(s.words) || !seg_last
                || seg_hint_desc != 8'(s.hint_desc) || seg_hint_offset != 30'(s.hint_offset))
              fail($sformatf("ctx %0d offset %0d words %0d: expected beyond-list error of %0d words, got error %0d words %0d last %0d",
                             want.x.ctx, want.offset, want.words, s.words, seg_error, seg_words, seg_last));
            beyond_maps++;
          end else begin
            if (seg_error != 0 || seg_ctx != 12'(s.ctx) || seg_block != 8'(s.block)
                || seg_command != 6'(s.command) || seg_block_words != 15'(s.block_words)
                || seg_start != 15'(s.start) || seg_words != 10'(s.words) || seg_trailer != s.trailer
                || seg_last != s.last || (seg_command_end != s.command_end && !s.command_end_free)
                || (!s.trailer && seg_address != s.address)
                || (s.last && (seg_hint_desc != 8'(s.hint_desc) || seg_hint_offset != 30'(s.hint_offset))))
              fail($sformatf("ctx %0d offset %0d words %0d: expected block %0d cmd %0d L %0d start %0d words %0d trailer %0d last %0d end %0d hint %0d/%0d addr %h, got error %0d block %0d cmd %0d L %0d start %0d words %0d trailer %0d last %0d end %0d hint %0d/%0d addr %h",
                             want.x.ctx, want.offset, want.words, s.block, s.command, s.block_words, s.start, s.words,
                             s.trailer, s.last, s.command_end, s.hint_desc, s.hint_offset, s.address,
                             seg_error, seg_block, seg_command, seg_block_words, seg_start, seg_words,
                             seg_trailer, seg_last, seg_command_end, seg_hint_desc, seg_hint_offset, seg_address));
          end
          if (seg_last) begin
            if (want.segments.size() != 0)
              fail($sformatf("ctx %0d offset %0d: %0d segments missing", want.x.ctx, want.offset, want.segments.size()));
            if (want.touches_double && !want.x.has_double)
              fail("model inconsistency");
            want.x.outstanding--;
            maps_checked++;
            want = null;
          end
        end
      end
    end
  end

  // NEXT DRIVER AND CHECKER
  typedef struct {
    int ctx;
    int block;
  } next_job_t;

  next_job_t next_jobs [$];
  next_job_t next_expect [$];

  initial begin : next_driver
    @(negedge rst);
    forever begin
      @(posedge clk) #1;
      while (next_jobs.size() != 0) begin
      next_job_t job;
      int generation;
      generation = reset_generation;
      job = next_jobs.pop_front();
      exchange_of[job.ctx].outstanding++;
      next_valid = 1'b1;
      next_ctx = 12'(job.ctx);
      next_lane = 2'(exchange_of[job.ctx].lane);
      next_block = 8'(job.block);
      do @(negedge clk); while (!next_ready && generation == reset_generation);
      @(posedge clk) #1;
      next_valid = 1'b0;
      if (generation != reset_generation) continue;
      next_expect.push_back(job);
      end
    end
  end

  initial begin : next_checker
    forever begin
      @(negedge clk);
      if (desc_valid && desc_ready) begin
        next_job_t job;
        Exchange x;
        int d;
        if (next_expect.size() == 0)
          fail("descriptor without a request");
        else begin
          job = next_expect.pop_front();
          x = exchange_of[job.ctx];
          d = job.block;
          last_progress = cycle;
          nexts_checked++;
          if (x.has_double && desc_error == 2'd1)
            error_maps++;
          else if (desc_error != 0 || desc_ctx != 12'(job.ctx) || desc_block != 8'(d)
                   || desc_address != x.address[d] || desc_block_words != 15'(x.words[d])
                   || desc_first != x.first[d] || desc_last != (d == x.count - 1)
                   || desc_start != 30'(x.start[d]) || desc_command != 6'(x.command[d]))
            fail($sformatf("next ctx %0d block %0d: expected start %0d cmd %0d L %0d, got error %0d start %0d cmd %0d L %0d",
                           job.ctx, d, x.start[d], x.command[d], x.words[d], desc_error, desc_start,
                           desc_command, desc_block_words));
          x.outstanding--;
        end
      end
    end
  end

  // COMMAND UNIT: LIST WRITE-THROUGH
  Exchange fill_jobs [$];
  int fill_skip_percent = 10;

  function automatic bit [71:0] fill_item(input Exchange x, input int index, input bit [63:0] data);
    bit [71:0] item;
    int a, b;
    item = model_encode(data);
    if (x.fill_single[index])
      item ^= 72'd1 << $urandom_range(71);
    if (x.fill_double[index]) begin
      a = $urandom_range(71);
      do b = $urandom_range(71); while (b == a);
      item ^= (72'd1 << a) ^ (72'd1 << b);
    end
    return item;
  endfunction

  initial begin : command_unit
    @(negedge rst);
    forever begin
      Exchange x;
      int generation;
      while (fill_jobs.size() == 0) @(posedge clk);
      generation = reset_generation;
      x = fill_jobs.pop_front();
      for (int e = 0; e < x.chunks && generation == reset_generation; e++) begin
        bit room;
        @(negedge clk);
        room = lane_room[x.lane];
        @(posedge clk) #1;
        // the parser never waits for lane space: a chunk without room is skipped
        if (!room || $urandom_range(99) < fill_skip_percent)
          continue;
        fills_sent++;
        for (int beat = 0; beat <= x.chunk_size(e); beat++) begin
          lane_fill_valid = 1'b1;
          lane_fill_lane = 2'(x.lane);
          lane_fill_ctx = 12'(x.ctx);
          lane_fill_entry = 4'(e);
          lane_fill_last = beat == x.chunk_size(e);
          lane_fill_item = (beat == 0) ? fill_item(x, 256 + e, x.entry_data(e))
                                        : fill_item(x, 16 * e + beat - 1, x.descriptor_data(16 * e + beat - 1));
          do @(negedge clk); while (!lane_fill_ready && generation == reset_generation);
          @(posedge clk) #1;
          if (generation != reset_generation) break;
        end
        lane_fill_valid = 1'b0;
      end
      x.outstanding--;
    end
  end

  // CONTEXT UNIT: CHUNK READS
  typedef struct {
    Exchange x;
    int      entry;
  } read_job_t;

  read_job_t read_jobs [$];
  int read_latency_min = 4;
  int read_latency_max = 40;

  always @(negedge clk)
    if (chunk_read_valid && chunk_read_ready) begin
      read_job_t job;
      job.x = exchange_of[chunk_read_ctx];
      job.entry = int'(chunk_read_entry);
      if (job.x == null || job.entry >= job.x.chunks)
        fail($sformatf("chunk read of ctx %0d entry %0d beyond its list", chunk_read_ctx, chunk_read_entry));
      else
        read_jobs.push_back(job);
      chunk_reads++;
    end

  // Once the walker takes a chunk's beats, it must take one every cycle: beats
  // 2 to 16 in 14 cycles.
  int slow_chunks = 0, timed_chunks = 0;

  initial begin : context_unit
    @(negedge rst);
    forever begin
      read_job_t job;
      int generation;
      longint beat2_cycle;
      while (read_jobs.size() == 0) @(posedge clk);
      generation = reset_generation;
      job = read_jobs.pop_front();
      repeat ($urandom_range(read_latency_max, read_latency_min)) @(posedge clk);
      #1;
      // the context unit discards the returns of a read made before a port reset
      if (generation != reset_generation) continue;
      // the context unit returns the entry and all 16 descriptor items of the chunk
      for (int beat = 0; beat <= 16; beat++) begin
        int d;
        d = 16 * job.entry + beat - 1;
        chunk_data_valid = 1'b1;
        chunk_data_last = beat == 16;
        if (beat == 0) begin
          chunk_data = job.x.entry_data(job.entry);
          chunk_data_error = job.x.read_error[256 + job.entry];
        end else if (d < job.x.count) begin
          chunk_data = job.x.descriptor_data(d);
          chunk_data_error = job.x.read_error[d];
        end else begin
          chunk_data = {$urandom, $urandom};
          chunk_data_error = 1'b0;
        end
        do @(negedge clk); while (!chunk_data_ready && generation == reset_generation);
        if (beat == 2)
          beat2_cycle = cycle;
        if (beat == 16 && generation == reset_generation) begin
          timed_chunks++;
          if (cycle - beat2_cycle > 14) begin
            slow_chunks++;
            fail($sformatf("chunk beats 2 to 16 took %0d cycles", cycle - beat2_cycle));
          end
        end
        @(posedge clk) #1;
        if (generation != reset_generation) break;
      end
      chunk_data_valid = 1'b0;
    end
  end

  // BACK-PRESSURE
  int ready_percent = 100;
  always @(posedge clk) begin
    #1;
    seg_ready = $urandom_range(99) < ready_percent;
    desc_ready = $urandom_range(99) < ready_percent;
    chunk_read_ready = $urandom_range(99) < ready_percent;
  end

  // COVERAGE (walker 0, evictions and cancels in walker 1)
  // State encodings of the walker, by position in its enumerations. Verilator
  // cannot refer to the enumeration items of a parameterized instance.
  localparam int M_IDLE = 0, M_LINE_USE = 2, M_VICTIM = 5, M_EVICT = 6;
  localparam int L_HINT_USE = 4, L_CHUNK = 6, L_EVAL = 13, L_MISS = 19, L_PREFETCH = 27;
  localparam int E_STEP = 0;
  int line_evictions = 0, duplicate_fills = 0, cancelled_reads = 0, prefetches = 0;
  int command_ends = 0, chunk_command_ends = 0, next_chunk_reads = 0;
  int search_scrubs = 0, chunk_advances = 0, hint_steps = 0, evictions_refused = 0;

  always @(negedge clk) begin
    if (int'(dut.walker[1].u_lane.m_state) == M_LINE_USE && !dut.walker[1].u_lane.m_hit_now
        && !dut.walker[1].u_lane.free_found_q && !dut.walker[1].u_lane.m_discard)
      line_evictions++;
    if (int'(dut.walker[0].u_lane.m_state) == M_VICTIM && dut.walker[0].u_lane.m_dup)
      duplicate_fills++;
    if (int'(dut.walker[1].u_lane.m_state) == M_IDLE
        && dut.walker[1].u_lane.chunk_data_valid && dut.walker[1].u_lane.cr_cancel)
      cancelled_reads++;
    if (int'(dut.walker[0].u_lane.state) == L_PREFETCH && dut.walker[0].u_lane.cr_issue)
      prefetches++;
    if (dut.walker[0].u_lane.scrub_write_search)
      search_scrubs++;
    if (int'(dut.walker[0].u_lane.m_state) == M_EVICT && dut.walker[0].u_lane.evict_held)
      evictions_refused++;
    if (int'(dut.walker[0].u_lane.state) == L_CHUNK)
      chunk_advances++;
    if (int'(dut.walker[0].u_lane.state) == L_HINT_USE && dut.walker[0].u_lane.found_hit)
      hint_steps++;
    // a step that needs the next chunk's first flag and reads the chunk first
    if (int'(dut.walker[0].u_lane.state) == L_EVAL && int'(dut.walker[0].u_lane.eval) == E_STEP
        && int'(dut.walker[0].u_lane.state_n) == L_MISS)
      next_chunk_reads++;
    if (seg_valid && seg_ready && seg_command_end) begin
      command_ends++;
      if (seg_block[3:0] == 4'hF)
        chunk_command_ends++;
    end
  end

  // A step's evaluation takes the registered chunk lookup without checking
  // its key, which is right only if the key held since the cycle before.
  logic [8:0] lookup_key_before [2];
  always @(negedge clk) begin
    if (int'(dut.walker[0].u_lane.state) == L_EVAL && int'(dut.walker[0].u_lane.eval) == E_STEP
        && {dut.walker[0].u_lane.lookup_line, dut.walker[0].u_lane.lookup_entry} != lookup_key_before[0])
      fail("walker 0: lookup key moved before a step's evaluation");
    if (int'(dut.walker[1].u_lane.state) == L_EVAL && int'(dut.walker[1].u_lane.eval) == E_STEP
        && {dut.walker[1].u_lane.lookup_line, dut.walker[1].u_lane.lookup_entry} != lookup_key_before[1])
      fail("walker 1: lookup key moved before a step's evaluation");
    lookup_key_before[0] = {dut.walker[0].u_lane.lookup_line, dut.walker[0].u_lane.lookup_entry};
    lookup_key_before[1] = {dut.walker[1].u_lane.lookup_line, dut.walker[1].u_lane.lookup_entry};
  end

  // The stores have no collision logic, so no address may be read and
  // written in one cycle.
  always @(negedge clk) begin
    if (dut.walker[0].u_lane.descriptor_read && dut.walker[0].u_lane.descriptor_write
        && dut.walker[0].u_lane.descriptor_read_address == dut.walker[0].u_lane.descriptor_write_address)
      fail("walker 0: descriptor store read and written at one address");
    if (dut.walker[0].u_lane.search_read && dut.walker[0].u_lane.search_write
        && dut.walker[0].u_lane.search_read_address == dut.walker[0].u_lane.search_write_address)
      fail("walker 0: search store read and written at one address");
    if (dut.walker[1].u_lane.descriptor_read && dut.walker[1].u_lane.descriptor_write
        && dut.walker[1].u_lane.descriptor_read_address == dut.walker[1].u_lane.descriptor_write_address)
      fail("walker 1: descriptor store read and written at one address");
    if (dut.walker[1].u_lane.search_read && dut.walker[1].u_lane.search_write
        && dut.walker[1].u_lane.search_read_address == dut.walker[1].u_lane.search_write_address)
      fail("walker 1: search store read and written at one address");
  end

  // HELPERS
  task automatic wait_idle(input int ctx_low, input int ctx_high);
    bit busy;
    do begin
      @(posedge clk);
      busy = map_jobs.size() != 0 || next_jobs.size() != 0 || fill_jobs.size() != 0 || map_expect.size() != 0
          || next_expect.size() != 0;
      for (int c = ctx_low; c <= ctx_high; c++)
        if (exchange_of[c] != null && exchange_of[c].outstanding != 0)
          busy = 1;
      if (cycle - last_progress > 200000 && busy) begin
        $display("walker_tb: FAILED, no progress for 200000 cycles (maps %0d nexts %0d expected %0d)",
                 map_jobs.size(), next_jobs.size(), map_expect.size());
        $fatal(1);
      end
    end while (busy);
    repeat (4) @(posedge clk);
  endtask

  task automatic drop(input int ctx);
    @(posedge clk) #1;
    lane_drop_valid = 1'b1;
    lane_drop_lane = 2'(exchange_of[ctx].lane);
    lane_drop_ctx = 12'(ctx);
    do @(negedge clk); while (!lane_drop_ready);
    @(posedge clk) #1;
    lane_drop_valid = 1'b0;
    exchange_of[ctx] = null;
  endtask

  // A drop on idle walkers, timed from its offer until the port can take the
  // next one, and until both walkers are idle again after clearing the line.
  // Both loops and managers must be idle at the start, with no chunk read
  // outstanding, because a prefetch, a chunk or a clear in progress rightly
  // delays it. The lines here have at most three chunks.
  localparam int DROP_CYCLES = 8, DROP_IDLE_CYCLES = 12;
  int timed_drops = 0, drop_cycles_max = 0, drop_idle_max = 0;

  task automatic timed_drop(input int ctx);
    int cycles;
    while (read_jobs.size() != 0 || chunk_data_valid || chunk_read_valid
           || int'(dut.walker[0].u_lane.m_state) != M_IDLE || int'(dut.walker[1].u_lane.m_state) != M_IDLE
           || dut.walker[0].u_lane.loop_busy || dut.walker[1].u_lane.loop_busy
           || dut.walker[0].u_lane.cr_busy || dut.walker[1].u_lane.cr_busy)
      @(posedge clk);
    @(posedge clk) #1;
    lane_drop_valid = 1'b1;
    lane_drop_lane = 2'(exchange_of[ctx].lane);
    lane_drop_ctx = 12'(ctx);
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!lane_drop_ready);
    @(posedge clk) #1;
    lane_drop_valid = 1'b0;
    exchange_of[ctx] = null;
    do begin
      @(negedge clk);
      cycles++;
    end while (!lane_drop_ready);
    timed_drops++;
    if (cycles > drop_cycles_max)
      drop_cycles_max = cycles;
    if (cycles > DROP_CYCLES)
      fail($sformatf("drop of ctx %0d kept the port busy for %0d cycles", ctx, cycles));
    while (int'(dut.walker[0].u_lane.m_state) != M_IDLE || int'(dut.walker[1].u_lane.m_state) != M_IDLE) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles > drop_idle_max)
      drop_idle_max = cycles;
    if (cycles > DROP_IDLE_CYCLES)
      fail($sformatf("drop of ctx %0d kept a walker busy for %0d cycles", ctx, cycles));
  endtask

  task automatic open(input Exchange x);
    exchange_of[x.ctx] = x;
    x.outstanding++;
    fill_jobs.push_back(x);
  endtask

  task automatic add_map(input int ctx, input int offset, input int words, input bit stale);
    map_job_t job;
    job.ctx = ctx;
    job.offset = offset;
    job.words = words;
    job.stale_hint = stale;
    map_jobs.push_back(job);
  endtask

  // Frames of one exchange: in order, reversed within windows of 16, at random,
  // starting in trailers, and past the end of the list.
  task automatic add_frames(input Exchange x, input int frames, input int pattern);
    int offset, words;
    int window [$];
    offset = 0;
    for (int f = 0; f < frames; f++) begin
      words = $urandom_range(512, 1);
      unique case (pattern)
        0: begin
          add_map(x.ctx, offset, words, 0);
          offset += words;
          if (offset >= x.total) offset = 0;
        end
        1: begin
          window.push_back(offset);
          window.push_back(words);
          offset += words;
          if (window.size() == 32 || f == frames - 1) begin
            while (window.size() != 0) begin
              int w, o;
              w = window.pop_back();
              o = window.pop_back();
              add_map(x.ctx, o, w, 0);
            end
          end
        end
        2: add_map(x.ctx, $urandom_range(x.total - 1), words, $urandom_range(3) == 0);
        3: begin
          int d;
          d = $urandom_range(x.count - 1);
          add_map(x.ctx, x.start[d] + x.words[d], words, $urandom_range(1));
        end
        default: add_map(x.ctx, x.total - $urandom_range(8) + $urandom_range(16), $urandom_range(16, 1), 0);
      endcase
    end
  endtask

  // DIRECTED ECC CHECK
  // One exchange alone in lane 0 with every chunk written through: a frame over
  // a descriptor with a double error must end in error 1, and frames before it
  // must map exactly.
  task automatic directed_ecc();
    Exchange x;
    Expect want;
    int bad;
    x = make_exchange(100, 0, 40, 1, 0);
    bad = 21;
    x.fill_double[bad] = 1;
    x.has_double = 1;
    x.fill_single[3] = 1;
    x.fill_single[256 + 1] = 1;
    fill_skip_percent = 0;
    open(x);
    wait_idle(100, 100);
    for (int f = 0; f < 8; f++)
      add_map(100, x.start[f], 17, 0);
    wait_idle(100, 100);
    begin
      int ended_before;
      ended_before = error_maps;
      add_map(100, x.start[bad] - 3, 30, 0);
      wait_idle(100, 100);
      if (error_maps != ended_before + 1)
        fail("double error in a written-through descriptor did not end the request with error 1");
      ended_before = error_maps;
      add_map(100, x.start[bad + 1], 8, 0);
      wait_idle(100, 100);
      if (error_maps != ended_before + 1)
        fail("search into a chunk after a double error did not end with error 1");
    end
    if (corrected_total == 0)
      fail("single errors in written-through items were not corrected");
    drop(100);
    fill_skip_percent = 10;
  endtask

  // RATE RUN (review finding R6)
  // The needed rates can be raised from the command line, to see the check fail.
  real need_frames = 2.8125;
  real need_descriptors = 6.62;

  // 64-byte blocks, 160-byte frames reversed within every window of 16, on
  // exchanges spread over the four lanes, while the read stream asks for
  // descriptors in order on other exchanges of the same lanes.
  task automatic rate_run();
    Exchange x;
    longint start_cycle, map_cycles;
    int frames, nexts;
    fill_skip_percent = 0;
    for (int c = 0; c < 8; c++) begin
      x = make_exchange(200 + c, c % 4, 256, 1, 0);
      open(x);
    end
    wait_idle(200, 207);
    frames = 0;
    nexts = 0;
    for (int w = 0; w < 16; w++)
      for (int f = 15; f >= 0; f--)
        for (int c = 0; c < 4; c++) begin
          int o;
          x = exchange_of[200 + c];
          o = (w * 16 + f) * 40;
          if (o + 40 <= x.total) begin
            add_map(x.ctx, o, 40, 0);
            frames++;
          end
        end
    for (int b = 0; b < 256; b++)
      for (int c = 4; c < 8; c++) begin
        next_job_t job;
        job.ctx = 200 + c;
        job.block = b;
        next_jobs.push_back(job);
        nexts++;
      end
    start_cycle = cycle;
    wait_idle(200, 207);
    map_cycles = cycle - start_cycle;
    $display("rate run: %0d frames of 160 bytes and %0d descriptor reads in %0d cycles", frames, nexts, map_cycles);
    $display("rate run: %0.2f M frames/s and %0.2f M descriptors/s at 90 MHz (need %0.2f and %0.2f per port)",
             90.0 * frames / map_cycles, 90.0 * nexts / map_cycles, need_frames, need_descriptors);
    if (90.0 * frames / map_cycles < need_frames || 90.0 * nexts / map_cycles < need_descriptors)
      fail("rate run below the port's line rate");
    // one exchange alone, so one lane takes every frame
    x = exchange_of[200];
    x.hint_desc = 0;
    x.hint_offset = 0;
    frames = 0;
    for (int w = 0; w < 16; w++)
      for (int f = 15; f >= 0; f--) begin
        add_map(x.ctx, (w * 16 + f) * 40, 40, 0);
        frames++;
      end
    start_cycle = cycle;
    wait_idle(200, 200);
    map_cycles = cycle - start_cycle;
    $display("rate run, one lane: %0d frames in %0d cycles, %0.1f cycles per frame", frames, map_cycles,
             1.0 * map_cycles / frames);
    for (int c = 0; c < 8; c++)
      drop(200 + c);
    fill_skip_percent = 10;
  endtask

  // MORE EXCHANGES THAN LINES (review finding R4)
  // Forty-eight exchanges are written through to lane 3, which has 32 lines,
  // and data arrives for the oldest first, so their lines have been evicted.
  // LINE HAND
  // The hand moves past every line it evicts, so evictions in a row take
  // different lines, up to 16 of them here. Walker 1 holds lane 3, which the
  // line pressure fills and maps.
  bit          pressure_watch = 0;
  logic [31:0] pressure_lines = '0;
  int          pressure_evictions = 0;

  always @(negedge clk)
    if (pressure_watch && int'(dut.walker[1].u_lane.m_state) == M_LINE_USE && !dut.walker[1].u_lane.m_hit_now
        && !dut.walker[1].u_lane.free_found_q && !dut.walker[1].u_lane.m_discard) begin
      pressure_lines[dut.walker[1].u_lane.victim_q] = 1'b1;
      pressure_evictions++;
    end

  task automatic line_pressure();
    fill_skip_percent = 0;
    pressure_watch = 1;
    for (int c = 0; c < 48; c++)
      open(make_exchange(400 + c, 3, $urandom_range(40, 1), 0, 0));
    wait_idle(400, 447);
    for (int c = 0; c < 48; c++) begin
      add_frames(exchange_of[400 + c], 4, 0);
      add_frames(exchange_of[400 + c], 2, 2);
    end
    wait_idle(400, 447);
    pressure_watch = 0;
    $display("line hand: %0d evictions under line pressure took %0d lines", pressure_evictions,
             $countones(pressure_lines));
    if (pressure_evictions < 2
        || $countones(pressure_lines) < ((pressure_evictions < 16) ? pressure_evictions : 16))
      fail($sformatf("line hand: %0d evictions took %0d lines", pressure_evictions, $countones(pressure_lines)));
    for (int c = 0; c < 48; c++)
      timed_drop(400 + c);
    fill_skip_percent = 10;
  endtask

  // DROP WITH A PREFETCH OUTSTANDING
  // The read returns after the context was dropped and opened again with a
  // new list, and the lane must not install it.
  task automatic stale_prefetch();
    Exchange x;
    int first_chunk_end;
    fill_skip_percent = 100;
    x = make_exchange(500, 2, 48, 1, 0);
    open(x);
    wait_idle(500, 500);
    read_latency_min = 300;
    read_latency_max = 300;
    first_chunk_end = x.start[16];
    add_map(500, first_chunk_end - 20, 8, 0);
    wait_idle(500, 500);
    drop(500);
    x = make_exchange(500, 2, 48, 1, 0);
    open(x);
    wait_idle(500, 500);
    for (int f = 0; f < 6; f++)
      add_map(500, x.start[15 + f] + 3, 20, 0);
    wait_idle(500, 500);
    repeat (400) @(posedge clk);
    for (int f = 0; f < 6; f++)
      add_map(500, x.start[15 + f] + 3, 20, 1);
    wait_idle(500, 500);
    read_latency_min = 4;
    read_latency_max = 40;
    drop(500);
    fill_skip_percent = 10;
  endtask

  // DROPS BESIDE A PARKED MISS
  // Walker 1 parks a map while its chunk read takes 300 cycles. A drop for
  // lane 0 must leave walker 1 and its room alone, and a drop of another
  // context of walker 1 must not wait for the parked request.
  int parked_drops = 0;

  task automatic parked_drop(input int ctx);
    int cycles;
    bit room_fell;
    @(posedge clk) #1;
    lane_drop_valid = 1'b1;
    lane_drop_lane = 2'(exchange_of[ctx].lane);
    lane_drop_ctx = 12'(ctx);
    cycles = 0;
    room_fell = 0;
    do begin
      @(negedge clk);
      cycles++;
      if (lane_drop_lane < 2 && lane_room[3:2] != 2'b11)
        room_fell = 1;
    end while (!lane_drop_ready);
    @(posedge clk) #1;
    lane_drop_valid = 1'b0;
    exchange_of[ctx] = null;
    do begin
      @(negedge clk);
      cycles++;
      if (lane_drop_lane < 2 && lane_room[3:2] != 2'b11)
        room_fell = 1;
    end while (!lane_drop_ready);
    repeat (4) begin
      @(negedge clk);
      if (lane_drop_lane < 2 && lane_room[3:2] != 2'b11)
        room_fell = 1;
    end
    parked_drops++;
    $display("[%0d] drop of ctx %0d beside a parked miss: %0d cycles", cycle, ctx, cycles);
    if (cycles > DROP_CYCLES)
      fail($sformatf("drop of ctx %0d beside a parked miss took %0d cycles", ctx, cycles));
    if (room_fell)
      fail($sformatf("drop of ctx %0d in lane 0 lowered the room of lanes 2 and 3", ctx));
  endtask

  task automatic drops_beside_park();
    fill_skip_percent = 0;
    open(make_exchange(600, 0, 20, 1, 0));
    open(make_exchange(601, 3, 20, 1, 0));
    wait_idle(600, 601);
    fill_skip_percent = 100;
    open(make_exchange(602, 2, 20, 1, 0));
    wait_idle(602, 602);
    read_latency_min = 300;
    read_latency_max = 300;
    add_map(602, 0, 8, 0);
    while (int'(dut.walker[1].u_lane.park) == 0) @(posedge clk);
    repeat (4) @(posedge clk);
    parked_drop(600);
    parked_drop(601);
    if (int'(dut.walker[1].u_lane.park) == 0)
      fail("the map of ctx 602 left its park before the drops were timed");
    wait_idle(602, 602);
    read_latency_min = 4;
    read_latency_max = 40;
    drop(602);
    fill_skip_percent = 10;
  endtask

  // REQUESTS DURING THEIR OWN FILL
  // A map and a next that reach walker 0 while their list is being written
  // through must wait for the fill, and no chunk may be read for them.
  task automatic requests_during_fill();
    int reads_before;
    next_job_t job;
    fill_skip_percent = 0;
    reads_before = chunk_reads;
    open(make_exchange(610, 0, 12, 1, 0));
    while (int'(dut.walker[0].u_lane.m_state) == M_IDLE || dut.walker[0].u_lane.m_ctx != 12'd610)
      @(posedge clk);
    add_map(610, 0, 20, 0);
    job.ctx = 610;
    job.block = 5;
    next_jobs.push_back(job);
    wait_idle(610, 610);
    if (chunk_reads != reads_before)
      fail($sformatf("%0d chunks read for requests that met their own fill", chunk_reads - reads_before));
    drop(610);
    fill_skip_percent = 10;
  endtask

  // RANDOM EPOCHS
  // Half of the exchanges go to lane 0, which then holds more exchanges than
  // it has lines and more chunks than it has slots.
  localparam int RANDOM_CONTEXTS = 160;

  task automatic random_epochs(input int epochs);
    for (int epoch = 0; epoch < epochs; epoch++) begin
      int opened;
      opened = $urandom_range(24, 4);
      for (int n = 0; n < opened; n++) begin
        int ctx;
        ctx = $urandom_range(RANDOM_CONTEXTS - 1);
        if (exchange_of[ctx] == null) begin
          int count;
          count = ($urandom_range(2) == 0) ? $urandom_range(8, 1)
                : ($urandom_range(1) == 0) ? $urandom_range(64, 9) : $urandom_range(256, 65);
          open(make_exchange(ctx, $urandom_range(1) ? 0 : $urandom_range(3, 1), count, 0, $urandom_range(4) == 0));
        end
      end
      for (int c = 0; c < RANDOM_CONTEXTS; c++)
        if (exchange_of[c] != null && $urandom_range(2) == 0) begin
          int pattern;
          pattern = $urandom_range(9);
          add_frames(exchange_of[c], $urandom_range(24, 1), pattern < 3 ? 0 : pattern < 6 ? 1 : pattern < 8 ? 2 : pattern - 5);
          for (int n = $urandom_range(6); n > 0; n--) begin
            next_job_t job;
            job.ctx = c;
            job.block = $urandom_range(exchange_of[c].count - 1);
            next_jobs.push_back(job);
          end
        end
      ready_percent = ($urandom_range(3) == 0) ? 60 : 100;
      wait_idle(0, RANDOM_CONTEXTS - 1);
      for (int c = 0; c < RANDOM_CONTEXTS; c++)
        if (exchange_of[c] != null && $urandom_range(3) == 0)
          drop(c);
      if (epoch % 10 == 0)
        $display("[%0d] epoch %0d: %0d maps, %0d segments, %0d nexts checked, %0d chunk reads, %0d fills",
                 cycle, epoch, maps_checked, segments_checked, nexts_checked, chunk_reads, fills_sent);
    end
  endtask

  // PORT RESET IN TRAFFIC
  task automatic reset_in_traffic();
    Exchange x;
    x = make_exchange(300, 1, 200, 0, 0);
    open(x);
    add_frames(x, 20, 0);
    repeat (60) @(posedge clk);
    @(posedge clk) #1;
    port_rst = 1'b1;
    @(posedge clk);
    map_jobs.delete();
    next_jobs.delete();
    fill_jobs.delete();
    map_expect.delete();
    next_expect.delete();
    read_jobs.delete();
    repeat (3) @(negedge clk);
    if (map_ready || next_ready || lane_fill_ready || seg_valid || desc_valid || chunk_read_valid || lane_room != 4'h0)
      fail("port in reset is not idle");
    for (int c = 0; c < 4096; c++)
      exchange_of[c] = null;
    // a request waits at the port while it is in reset and is taken in the first cycle after
    x = make_exchange(301, 2, 5, 0, 0);
    exchange_of[301] = x;
    fill_skip_percent = 100;
    add_map(301, 0, 8, 0);
    repeat (3) @(negedge clk);
    if (!map_valid || map_ready)
      fail("request not held off during the port reset");
    // The port registers its reset and its ready, so the request offered in
    // the first cycle after the reset is taken at the second clock edge.
    @(negedge clk);
    port_rst = 1'b0;
    repeat (2) @(negedge clk);
    if (!map_ready)
      fail("request not taken at the second clock edge after the port reset");
    wait_idle(301, 301);
    fill_skip_percent = 10;
  endtask

  // A run that stops making progress ends here, so that a planted fault
  // cannot hang the check that expects it to fail.
  longint cycle_limit = 5000000;

  initial begin
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    wait (cycle > cycle_limit);
    $display("walker_tb: FAILED, time-out after %0d cycles with %0d errors", cycle, failures);
    $fatal(1);
  end

  // SEQUENCE
  int epochs;

  initial begin
    epochs = 60;
    void'($value$plusargs("epochs=%d", epochs));
    void'($value$plusargs("need_frames=%f", need_frames));
    void'($value$plusargs("need_descriptors=%f", need_descriptors));
    repeat (5) @(posedge clk);
    #1 rst = 1'b0;
    // the walkers clear their slot records before they take a fill
    do @(negedge clk); while (lane_room != 4'hF);
    if (cycle > 40)
      fail("lane room not raised within 40 cycles of the reset");

    directed_ecc();
    $display("[%0d] directed ECC check done: %0d corrected", cycle, corrected_total);
    rate_run();
    line_pressure();
    stale_prefetch();
    drops_beside_park();
    requests_during_fill();
    $display("[%0d] directed phases done: %0d drops beside a parked miss", cycle, parked_drops);
    random_epochs(epochs);
    reset_in_traffic();

    if (corrected_total == 0 || uncorrectable_total == 0)
      fail("ECC events were not seen");
    $display("lanes: %0d line evictions, %0d duplicate fills, %0d cancelled reads, %0d prefetches, %0d search-store scrubs, %0d chunk advances, %0d hint starts, %0d evictions refused",
             line_evictions, duplicate_fills, cancelled_reads, prefetches, search_scrubs, chunk_advances, hint_steps,
             evictions_refused);
    $display("command ends: %0d segments, %0d at a chunk's last block, %0d next-chunk reads for one",
             command_ends, chunk_command_ends, next_chunk_reads);
    $display("drops: %0d timed on idle walkers, port busy at most %0d cycles (limit %0d), walkers at most %0d (limit %0d)",
             timed_drops, drop_cycles_max, DROP_CYCLES, drop_idle_max, DROP_IDLE_CYCLES);
    $display("chunk reads: %0d timed, %0d slower than a beat a cycle", timed_chunks, slow_chunks);
    if (timed_drops == 0 || timed_chunks == 0)
      fail("drop or chunk read cost was not measured");
    if (line_evictions == 0 || duplicate_fills == 0 || cancelled_reads == 0 || prefetches == 0
        || search_scrubs == 0 || chunk_advances == 0 || hint_steps == 0 || command_ends == 0
        || chunk_command_ends == 0 || next_chunk_reads == 0)
      fail("a lane path was not exercised");
    $display("walker_tb: %0d maps (%0d ended by ECC, %0d beyond the list), %0d segments, %0d nexts, %0d chunk reads, %0d fills, %0d corrected, %0d uncorrectable, %0d cycles",
             maps_checked, error_maps, beyond_maps, segments_checked, nexts_checked, chunk_reads, fills_sent,
             corrected_total, uncorrectable_total, cycle);
    if (failures != 0) begin
      $display("walker_tb: FAILED with %0d errors", failures);
      $fatal(1);
    end
    $display("walker_tb: PASSED");
    $finish;
  end

endmodule
