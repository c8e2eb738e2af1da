// Drives a write-tracker case script and checks every output against the model's list.
module tb_write_tracker;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        port_rst = 1'b0;

  logic        frame_valid = 1'b0;
  logic        frame_ready;
  logic [11:0] frame_ctx;
  logic [31:0] frame_offset;
  logic [11:0] frame_bytes;
  logic        frame_last;
  logic [31:0] frame_total;

  logic        seg_valid = 1'b0;
  logic        seg_ready;
  logic [7:0]  seg_block;
  logic [5:0]  seg_command;
  logic        seg_command_end;
  logic [14:0] seg_block_words;
  logic [14:0] seg_start;
  logic [9:0]  seg_words;
  logic        seg_trailer;
  logic [63:0] seg_data;
  logic [1:0]  seg_mask;
  logic        seg_end;
  logic        seg_frame_end;

  logic        verdict_valid = 1'b0;
  logic        verdict_ready;
  logic        verdict_good;
  logic        verdict_fail;
  logic [3:0]  verdict_status;
  logic [5:0]  verdict_command;
  logic [7:0]  verdict_arrival;

  logic        control_valid = 1'b0;
  logic        control_ready;
  logic        control_open;
  logic [11:0] control_ctx;

  logic        commit_valid;
  logic        commit_ready = 1'b0;
  logic        commit_accepted;
  logic        commit_dropped;
  logic [31:0] commit_covered;

  logic        event_valid;
  logic        event_ready = 1'b0;
  logic [11:0] event_ctx;
  logic        event_fail;
  logic [3:0]  event_status;
  logic [5:0]  event_command;
  logic [31:0] event_covered;

  logic        block_good;
  logic        block_bad;

  write_tracker dut (.*);

  always #5 clk = !clk;

  // SCRIPT
  typedef struct {
    logic [11:0] ctx;
    logic [31:0] offset;
    logic [11:0] bytes;
    logic        last;
    logic [31:0] total;
    int          first_beat;
    int          beats;
  } frame_item_t;

  typedef struct {
    logic [7:0]  block;
    logic [5:0]  command;
    logic [14:0] block_words;
    logic [14:0] start;
    logic [9:0]  words;
    logic        trailer;
    logic [63:0] data;
    logic [1:0]  mask;
    logic        segment_end;
    logic        frame_end;
    logic        command_end;
  } beat_item_t;

  typedef struct {
    byte         kind;   // "V", "O", "A", "a" (abort during the last commit) or "R"
    logic        good;
    logic        fail;
    logic [3:0]  status;
    logic [5:0]  command;
    logic [7:0]  arrival;
    logic [11:0] ctx;
    int          frame;  // the verdict's frame, or the first frame after a reset
    int          commits;
    int          events;
  } step_item_t;

  typedef struct {
    logic        dropped;
    logic        accepted;
    logic [31:0] covered;
    logic        check_covered;
  } commit_item_t;

  typedef struct {
    logic [11:0] ctx;
    logic        fail;
    logic [3:0]  status;
    logic [5:0]  command;
    logic [31:0] covered;
    int          after;  // commits taken before the event may leave
  } event_item_t;

  frame_item_t  frames [$];
  beat_item_t   beats [$];
  step_item_t   steps [$];
  commit_item_t expected_commits [$];
  event_item_t  expected_events [$];
  int           expected_good;
  int           expected_bad;
  int           stall_percent;
  int           reset_frames [$];

  int errors = 0;
  int frames_sent = 0;
  int verdicts_sent = 0;
  int commits_seen = 0;
  int events_seen = 0;
  int good_seen = 0;
  int bad_seen = 0;
  bit script_done = 0;
  int resets_released = 0;
  int cycle = 0;
  int released_cycle = 0;
  bit awaiting_access = 0;

  task automatic read_script(string path);
    int file = $fopen(path, "r");
    string kind;
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%s", kind) == 1) begin
      case (kind)
        "S": void'($fscanf(file, "%d", stall_percent));
        "O", "A", "a": begin
          step_item_t step;
          step.kind = kind == "O" ? "O" : kind == "A" ? "A" : "a";
          void'($fscanf(file, "%h", step.ctx));
          steps.push_back(step);
        end
        "F": begin
          frame_item_t frame;
          void'($fscanf(file, "%h %h %h %h %h", frame.ctx, frame.offset, frame.bytes,
                        frame.last, frame.total));
          frame.first_beat = beats.size();
          frame.beats = 0;
          frames.push_back(frame);
        end
        "B": begin
          beat_item_t beat;
          if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h", beat.block, beat.command,
                      beat.block_words, beat.start, beat.words, beat.trailer, beat.data,
                      beat.mask, beat.segment_end, beat.frame_end, beat.command_end) != 11)
            $fatal(1, "short beat line in %s", path);
          beats.push_back(beat);
          frames[frames.size() - 1].beats++;
        end
        "V": begin
          step_item_t step;
          step.kind = "V";
          void'($fscanf(file, "%h %h %h %h %h", step.good, step.fail, step.status, step.command,
                        step.arrival));
          step.frame = frames.size() - 1;
          steps.push_back(step);
        end
        "R": begin
          step_item_t step;
          step.kind = "R";
          void'($fscanf(file, "%h %h", step.commits, step.events));
          step.frame = frames.size();
          reset_frames.push_back(frames.size());
          steps.push_back(step);
        end
        "E": ;
        default: $fatal(1, "unparsed script item '%s' in %s", kind, path);
      endcase
    end
    $fclose(file);
  endtask

  task automatic read_expected(string path);
    int file = $fopen(path, "r");
    string kind;
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%s", kind) == 1) begin
      case (kind)
        "C": begin
          commit_item_t item;
          void'($fscanf(file, "%h %h %h %h", item.dropped, item.accepted, item.covered,
                        item.check_covered));
          expected_commits.push_back(item);
        end
        "X": begin
          event_item_t item;
          void'($fscanf(file, "%h %h %h %h %h %d", item.ctx, item.fail, item.status,
                        item.command, item.covered, item.after));
          expected_events.push_back(item);
        end
        "T": void'($fscanf(file, "%h %h", expected_good, expected_bad));
        default: $fatal(1, "unparsed expected item '%s' in %s", kind, path);
      endcase
    end
    $fclose(file);
  endtask

  function automatic bit stall();
    return $urandom_range(99) < stall_percent;
  endfunction

  // HANDSHAKES, sampled at the clock edge
  bit frame_fire, seg_fire, verdict_fire, control_fire;

  always @(posedge clk) begin
    if ($test$plusargs("trace") && seg_valid && seg_ready) $display("%0t beat accepted end %0d frame_end %0d mask %0d", $time, seg_end, seg_frame_end, seg_mask);
    if ($test$plusargs("trace") && dut.entry_valid) $display("%0t entry block %0d words %0d frame_end %0d", $time, dut.entry.block, dut.entry.words, dut.entry_frame_end);
    frame_fire   <= frame_valid && frame_ready;
    seg_fire     <= seg_valid && seg_ready;
    verdict_fire <= verdict_valid && verdict_ready;
    control_fire <= control_valid && control_ready;
  end

  // FRAME AND BEAT DRIVER
  // The first frame after a port reset is presented, without a stall, in the
  // first cycle after the reset is released.
  task automatic drive_frames();
    int next_reset = 0;
    foreach (frames[f]) begin
      if (next_reset < reset_frames.size() && f == reset_frames[next_reset]) begin
        wait (resets_released > next_reset);
        next_reset++;
      end else begin
        while (stall()) @(negedge clk);
      end
      frame_valid  = 1'b1;
      frame_ctx    = frames[f].ctx;
      frame_offset = frames[f].offset;
      frame_bytes  = frames[f].bytes;
      frame_last   = frames[f].last;
      frame_total  = frames[f].total;
      do @(negedge clk); while (!frame_fire);
      frame_valid = 1'b0;
      for (int b = frames[f].first_beat; b < frames[f].first_beat + frames[f].beats; b++) begin
        while (stall()) @(negedge clk);
        seg_valid       = 1'b1;
        seg_block       = beats[b].block;
        seg_command     = beats[b].command;
        seg_command_end = beats[b].command_end;
        seg_block_words = beats[b].block_words;
        seg_start       = beats[b].start;
        seg_words       = beats[b].words;
        seg_trailer     = beats[b].trailer;
        seg_data        = beats[b].data;
        seg_mask        = beats[b].mask;
        seg_end         = beats[b].segment_end;
        seg_frame_end   = beats[b].frame_end;
        do @(negedge clk); while (!seg_fire);
        seg_valid = 1'b0;
      end
      frames_sent++;
    end
  endtask

  // VERDICTS, OPEN, ABORT AND PORT RESET IN SCRIPT ORDER
  // Open and abort wait until every earlier verdict has been committed. A port
  // reset waits for the outputs expected before it and for the frames staged
  // ahead of it, so that it lands with frames queued and verdicts pending.
  task automatic drive_steps();
    foreach (steps[s]) begin
      if (steps[s].kind == "R") begin
        while (commits_seen < steps[s].commits || events_seen < steps[s].events
               || frames_sent < steps[s].frame) @(negedge clk);
        repeat (8) @(negedge clk);
        if (dut.frame_count == '0 || !dut.current_valid) begin
          errors++;
          $display("FAIL port reset came with %0d frames staged and no frame in progress",
                   dut.frame_count);
        end
        $display("port reset with %0d frames staged and a frame cut short", dut.frame_count);
        port_rst = 1'b1;
        repeat (5) @(negedge clk);
        port_rst        = 1'b0;
        released_cycle  = cycle;
        awaiting_access = 1'b1;
        resets_released++;
      end else if (steps[s].kind == "V") begin
        while (frames_sent <= steps[s].frame) @(negedge clk);
        while (stall()) @(negedge clk);
        verdict_valid = 1'b1;
        verdict_good  = steps[s].good;
        verdict_fail  = steps[s].fail;
        verdict_status  = steps[s].status;
        verdict_command = steps[s].command;
        verdict_arrival = steps[s].arrival;
        do @(negedge clk); while (!verdict_fire);
        verdict_valid = 1'b0;
        verdicts_sent++;
      end else if (steps[s].kind == "a") begin
        // The abort is offered once the last frame's commit has read its
        // exchange entry, and must be accepted before the commit finishes.
        while (!(dut.state > 2 && dut.state < 14 && dut.work.ctx == steps[s].ctx)) @(negedge clk);
        control_valid = 1'b1;
        control_open  = 1'b0;
        control_ctx   = steps[s].ctx;
        do @(negedge clk); while (!control_fire);
        control_valid = 1'b0;
        if (commits_seen >= verdicts_sent) begin
          errors++;
          $display("FAIL abort of %03x accepted after the commit it was meant to overlap", steps[s].ctx);
        end
      end else begin
        // Events leave a cycle after their commits, and an abort would drop them.
        while (commits_seen < verdicts_sent || dut.event_count != 0 || event_valid) @(negedge clk);
        control_valid = 1'b1;
        control_open  = steps[s].kind == "O";
        control_ctx   = steps[s].ctx;
        do @(negedge clk); while (!control_fire);
        control_valid = 1'b0;
      end
    end
    script_done = 1;
  endtask

  // OUTPUT MONITORS
  always @(negedge clk) begin
    commit_ready <= !stall();
    event_ready  <= !stall();
  end

  // COMMIT LATENCY
  // Cycles from a verdict's first offer, right after its frame's last beat
  // when nothing stalls, to its commit entering the output queue. This is a
  // measurement for the status budget, not a check.
  longint verdict_times [$];
  bit     verdict_offered = 0;
  int     latency;
  int     latency_max = 0;
  int     latency_entries = 0;

  // Cycles from the first frame begin to the last commit, a measurement for
  // the rate derivation.
  int first_frame_cycle = -1;
  int last_commit_cycle = 0;

  always @(posedge clk) begin
    if (frame_valid && frame_ready && first_frame_cycle < 0) first_frame_cycle = cycle;
    if (commit_valid && commit_ready) last_commit_cycle = cycle;
  end

  always @(posedge clk) begin
    if (port_rst) begin
      verdict_times.delete();
    end else begin
      if (verdict_valid && !verdict_offered) verdict_times.push_back($time);
      verdict_offered <= verdict_valid && !verdict_ready;
      if (dut.commit_push && verdict_times.size() != 0) begin
        latency = int'(($time - verdict_times.pop_front()) / 10);
        if ($test$plusargs("latency"))
          $display("commit latency %0d cycles, %0d staged entries", latency, dut.work.entries);
        if (latency > latency_max) begin
          latency_max     = latency;
          latency_entries = int'(dut.work.entries);
        end
      end
    end
  end

  // PORT RESET CHECKS
  // The tracker registers the port reset, so from the second cycle of the port
  // reset every input is not ready and every output not valid. The frame begin
  // offered from the first cycle after the release must be taken as soon as
  // the table clearing ends (2,048 cycles, plus the reset and ready registers).
  bit port_rst_seen = 0;

  always @(posedge clk) begin
    cycle++;
    port_rst_seen <= port_rst;
    if (port_rst && port_rst_seen && (frame_ready || seg_ready || verdict_ready || control_ready
                                      || commit_valid || event_valid)) begin
      errors++;
      $display("FAIL handshake active during port reset: ready %b%b%b%b valid %b%b",
               frame_ready, seg_ready, verdict_ready, control_ready, commit_valid, event_valid);
    end
    if (awaiting_access && !frame_valid) begin
      errors++;
      awaiting_access <= 1'b0;
      $display("FAIL no frame begin offered after the port reset");
    end else if (awaiting_access && frame_ready) begin
      awaiting_access <= 1'b0;
      $display("port reset: frame begin offered from the first cycle, accepted after %0d cycles",
               cycle - released_cycle);
      if (cycle - released_cycle > 2051) begin
        errors++;
        $display("FAIL frame begin accepted too late after the port reset");
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (block_good) good_seen++;
      if (block_bad) bad_seen++;

      if (commit_valid && commit_ready) begin
        if (commits_seen >= expected_commits.size()) begin
          errors++;
          $display("FAIL unexpected commit %0d: dropped %0d accepted %0d", commits_seen,
                   commit_dropped, commit_accepted);
        end else begin
          commit_item_t want;
          want = expected_commits[commits_seen];
          if (commit_dropped !== want.dropped || commit_accepted !== want.accepted
              || (want.check_covered && want.accepted && commit_covered !== want.covered)) begin
            errors++;
            $display("FAIL commit %0d: got dropped %0d accepted %0d covered %0h, expected %0d %0d %0h",
                     commits_seen, commit_dropped, commit_accepted, commit_covered, want.dropped,
                     want.accepted, want.covered);
          end
        end
        commits_seen++;
      end

      if (event_valid && event_ready) begin
        if (events_seen >= expected_events.size()) begin
          errors++;
          $display("FAIL unexpected event %0d: ctx %0h fail %0d status %0d command %0d",
                   events_seen, event_ctx, event_fail, event_status, event_command);
        end else begin
          event_item_t want;
          want = expected_events[events_seen];
          if (commits_seen < want.after) begin
            errors++;
            $display("FAIL event %0d of ctx %0h left after %0d commits were taken, before its own commit %0d",
                     events_seen, event_ctx, commits_seen, want.after);
          end
          if (event_ctx !== want.ctx || event_fail !== want.fail || event_status !== want.status
              || event_command !== want.command || event_covered !== want.covered) begin
            errors++;
            $display("FAIL event %0d: got ctx %0h fail %0d status %0d command %0d covered %0h, expected %0h %0d %0d %0d %0h",
                     events_seen, event_ctx, event_fail, event_status, event_command,
                     event_covered, want.ctx, want.fail, want.status, want.command,
                     want.covered);
          end
        end
        events_seen++;
      end
    end
  end

  initial begin
    string name;
    string directory;
    int timeout;
    if (!$value$plusargs("case=%s", name)) $fatal(1, "no +case= given");
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    read_script({directory, "/", name, ".in"});
    read_expected({directory, "/", name, ".exp"});

    repeat (4) @(negedge clk);
    rst = 1'b0;
    fork
      drive_frames();
      drive_steps();
    join_none

    timeout = 200000 + 200 * beats.size();
    while (timeout > 0 && !(script_done && commits_seen >= expected_commits.size()
                            && events_seen >= expected_events.size())) begin
      @(negedge clk);
      timeout--;
    end
    repeat (200) @(negedge clk);

    if (timeout == 0) begin
      errors++;
      $display("seg_valid %0d seg_ready %0d seg_fire %0d frame_valid %0d frame_ready %0d", seg_valid, seg_ready, seg_fire, frame_valid, frame_ready);
      $display("state %0d current %0d beats_done %0d room %0d advance %0d/%0d frame_count %0d init %0d",
               dut.state, dut.current_valid, dut.current_beats_done, dut.staging_room,
               dut.advance_start, dut.advance_pending, dut.frame_count, dut.init_busy);
      $display("FAIL time-out: %0d of %0d frames sent, %0d of %0d commits, %0d of %0d events",
               frames_sent, frames.size(), commits_seen, expected_commits.size(), events_seen,
               expected_events.size());
    end
    if (good_seen != expected_good || bad_seen != expected_bad) begin
      errors++;
      $display("FAIL judged blocks: good %0d bad %0d, expected %0d %0d", good_seen, bad_seen,
               expected_good, expected_bad);
    end
    $display("%s: commit latency at most %0d cycles, for a frame of %0d staged entries",
             name, latency_max, latency_entries);
    $display("%s: %0d cycles from the first frame begin to the last commit", name,
             last_commit_cycle - first_frame_cycle);
    $display("%s: %0d frames, %0d beats, %0d commits, %0d events, blocks good %0d bad %0d, %0d errors",
             name, frames.size(), beats.size(), commits_seen, events_seen, good_seen, bad_seen,
             errors);
    if (errors != 0) $fatal(1, "%s failed", name);
    $finish;
  end

endmodule
