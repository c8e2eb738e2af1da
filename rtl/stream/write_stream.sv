// Write stream of one port: context check, walker map, data cutter and verdicts.
module write_stream
  import zhpf_pkg::*;
#(
  parameter logic PORT           = 1'b0,
  parameter int   MERGE_SEGMENTS = 4,       // data segments per merged write
  parameter int   FRAME_WINDOW   = 4,       // frames between context read and commit
  parameter int   STAGE_DEPTH    = 512      // staging beats held for the tracker's decision
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,

  // DISPATCH
  input  logic         header_push,
  output logic         header_room,
  input  logic [10:0]  header_tag,
  input  logic         header_last,
  input  logic [31:0]  header_offset,
  input  logic [11:0]  header_bytes,
  input  logic         header_short,
  input  logic         data_push,
  output logic         data_room,
  input  logic [63:0]  data_data,
  input  logic [1:0]   data_words,
  input  logic         data_end,
  input  logic         verdict_push,
  output logic         verdict_room,
  input  logic         verdict_good,
  input  logic [7:0]   verdict_arrival,
  output logic         frame_retired,

  // CONTEXT PORT
  output logic         wctx_req_valid,
  input  logic         wctx_req_ready,
  output logic [11:0]  wctx_req_ctx,
  output logic         wctx_req_write,
  output logic [7:0]   wctx_req_item_mask,
  output logic [255:0] wctx_req_wdata,
  input  logic         wctx_rsp_valid,
  output logic         wctx_rsp_ready,
  input  logic [255:0] wctx_rsp_rdata,
  input  logic         wctx_rsp_error,

  // WALKER MAP
  output logic         map_valid,
  input  logic         map_ready,
  output logic [11:0]  map_ctx,
  output logic [1:0]   map_lane,
  output logic [31:0]  map_offset,
  output logic [11:0]  map_bytes,
  output logic [7:0]   map_hint_desc,
  output logic [29:0]  map_hint_offset,
  input  logic         walker_seg_valid,
  output logic         walker_seg_ready,
  input  logic [7:0]   walker_seg_block,
  input  logic [5:0]   walker_seg_command,
  input  logic [35:0]  walker_seg_address,
  input  logic [14:0]  walker_seg_block_words,
  input  logic [14:0]  walker_seg_start,
  input  logic [9:0]   walker_seg_words,
  input  logic         walker_seg_trailer,
  input  logic         walker_seg_last,
  input  logic [1:0]   walker_seg_error,
  input  logic         walker_seg_command_end,
  input  logic [7:0]   walker_seg_hint_desc,
  input  logic [29:0]  walker_seg_hint_offset,

  // WRITE TRACKER
  output logic         tk_begin_valid,
  input  logic         tk_begin_ready,
  output logic [11:0]  tk_begin_ctx,
  output logic [31:0]  tk_begin_offset,
  output logic [11:0]  tk_begin_bytes,
  output logic         tk_begin_last,
  output logic [31:0]  tk_begin_total,
  output logic         tk_seg_valid,
  input  logic         tk_seg_ready,
  output logic [11:0]  tk_seg_ctx,
  output logic [7:0]   tk_seg_block,
  output logic [5:0]   tk_seg_command,
  output logic         tk_seg_command_end,
  output logic [14:0]  tk_seg_block_words,
  output logic [14:0]  tk_seg_start,
  output logic [9:0]   tk_seg_words,
  output logic         tk_seg_trailer,
  output logic [63:0]  tk_seg_data,
  output logic [1:0]   tk_seg_beat_words,
  output logic         tk_seg_end,
  output logic         tk_seg_frame_end,
  output logic         tk_verdict_valid,
  input  logic         tk_verdict_ready,
  output logic         tk_verdict_good,
  output logic         tk_verdict_fail,
  output logic [3:0]   tk_verdict_status,
  output logic [5:0]   tk_verdict_command,
  output logic [7:0]   tk_verdict_arrival,
  input  logic         tk_commit_valid,
  output logic         tk_commit_ready,
  input  logic         tk_commit_accepted,
  input  logic         tk_commit_dropped,
  input  logic [24:0]  tk_commit_covered,

  // BACK-END WRITE STAGING
  output logic         bw_valid,
  input  logic         bw_ready,
  output logic [63:0]  bw_data,
  output logic         bw_header,
  output logic         bw_end,
  output logic         bw_verdict_valid,
  input  logic         bw_verdict_ready,
  output logic         bw_verdict_good,

  // COMMAND UNIT
  output logic         write_fail_valid,
  input  logic         write_fail_ready,
  output logic [11:0]  write_fail_ctx,
  output logic [3:0]   write_fail_status,
  output logic [5:0]   write_fail_command,
  output logic         activity_valid,
  input  logic         activity_ready,
  output logic [11:0]  activity_ctx,
  output logic         frame_dropped,
  input  logic [10:0]  fence_tag,        // tag of the exchange being closed
  output logic         fence_busy
);

  typedef enum logic [1:0] {ACT_MAP, ACT_DROP, ACT_FAIL} action_t;

  typedef struct packed {
    logic [10:0] tag;
    logic        last;
    logic [31:0] offset;
    logic [11:0] bytes;
    logic        short_frame;
  } header_t;

  typedef struct packed {
    action_t     action;
    logic        probe;        // a failed frame whose command comes from a one-word map
    logic        beyond;       // starts at or past the exchange byte count
    logic [3:0]  status;
    logic [10:0] tag;
    logic [31:0] offset;
    logic [11:0] bytes;
    logic        last;
    logic [24:0] total;
    logic [5:0]  last_command;
  } job_t;

  typedef struct packed {
    logic [7:0]  block;
    logic [5:0]  command;
    logic        command_end;
    logic [14:0] block_words;
    logic [14:0] start;
    logic [9:0]  words;        // zero marks the end of a map cut short by an error
    logic        trailer;
    logic        last;
    logic        new_write;
  } segment_t;

  typedef struct packed {
    logic [35:0] address;
    logic [9:0]  words;
  } write_header_t;

  typedef struct packed {
    logic [7:0]  hint_desc;
    logic [29:0] hint_offset;
    logic [3:0]  status;
    logic [5:0]  command;
  } map_result_t;

  typedef struct packed {
    action_t     action;
    logic [3:0]  status;
    logic [5:0]  command;
    logic        forced_bad;
    logic [10:0] tag;
    logic [7:0]  hint_desc;
    logic [29:0] hint_offset;
  } commit_t;

  typedef struct packed {
    action_t     action;
    logic [3:0]  status;
    logic [5:0]  command;
    logic        link_good;
    logic [10:0] tag;
    logic [7:0]  hint_desc;
    logic [29:0] hint_offset;
  } decision_t;

  // ==========================================================================
  // INPUT QUEUES
  // ==========================================================================

  header_t header_in, header_head;
  logic    header_head_valid, header_pop;
  logic    header_in_ready;

  assign header_in.tag         = header_tag;
  assign header_in.last        = header_last;
  assign header_in.offset      = header_offset;
  assign header_in.bytes       = header_bytes;
  assign header_in.short_frame = header_short;

  stream_fifo #(.WIDTH($bits(header_t)), .DEPTH(8)) header_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(header_push), .in_ready(header_in_ready), .in_data(header_in),
    .out_valid(header_head_valid), .out_ready(header_pop), .out_data(header_head),
    .spare(header_room)
  );

  // The data queue is a block RAM. Its output goes straight into a two-register
  // buffer, because the RAM's clock-to-output time leaves no room for logic
  // behind it. No address is read while it is written, because the dispatch
  // keeps two entries free.
  localparam int DATA_DEPTH = 64;

  (* ram_style = "block" *)
  logic [66:0] data_memory [DATA_DEPTH];
  logic [6:0]  data_write_pointer, data_read_pointer;
  logic [6:0]  data_count;
  logic [66:0] data_head, data_stored;
  logic        data_head_valid, data_pop;
  logic        data_stored_valid, data_stored_ready;
  logic        data_fetch;

  assign data_fetch      = data_write_pointer != data_read_pointer && (!data_stored_valid || data_stored_ready);
  // The room flag ignores this cycle's fetch and so may report one entry less
  // than is free. The push only selects between two compares.
  assign data_count = data_write_pointer - data_read_pointer;

  always_ff @(posedge clk)
    if (data_push)
      data_memory[data_write_pointer[5:0]] <= {data_end, data_words, data_data};

  always_ff @(posedge clk)
    if (data_fetch)
      data_stored <= data_memory[data_read_pointer[5:0]];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      data_write_pointer <= '0;
      data_read_pointer  <= '0;
      data_stored_valid  <= 1'b0;
      data_room          <= 1'b0;
    end else if (port_rst) begin
      data_write_pointer <= '0;
      data_read_pointer  <= '0;
      data_stored_valid  <= 1'b0;
      data_room          <= 1'b0;
    end else begin
      if (data_push)
        data_write_pointer <= data_write_pointer + 1'b1;
      if (data_fetch)
        data_read_pointer <= data_read_pointer + 1'b1;
      if (data_fetch)
        data_stored_valid <= 1'b1;
      else if (data_stored_ready)
        data_stored_valid <= 1'b0;
      data_room <= data_push ? 32'(data_count) + 3 <= DATA_DEPTH : 32'(data_count) + 2 <= DATA_DEPTH;
    end

  stream_skid #(.WIDTH(67)) data_output (
    .clk, .rst, .clear(port_rst),
    .in_valid(data_stored_valid), .in_ready(data_stored_ready), .in_data(data_stored),
    .out_valid(data_head_valid), .out_ready(data_pop), .out_data(data_head)
  );

  logic       verdict_head_valid, verdict_head_good, verdict_pop;
  logic [7:0] verdict_head_arrival;
  logic       verdict_in_ready;

  stream_fifo #(.WIDTH(9), .DEPTH(16)) verdict_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(verdict_push), .in_ready(verdict_in_ready), .in_data({verdict_good, verdict_arrival}),
    .out_valid(verdict_head_valid), .out_ready(verdict_pop), .out_data({verdict_head_good, verdict_head_arrival}),
    .spare(verdict_room)
  );

  // ==========================================================================
  // CONTEXT STAGE
  // ==========================================================================

  typedef enum logic [1:0] {F_IDLE, F_READ, F_DECIDE} front_state_t;

  front_state_t front_state;
  logic [$clog2(FRAME_WINDOW):0] window_frames;
  logic        window_open;
  logic        commit_pending;               // a commit may write the context port
  logic        context_free;
  logic        front_read;
  logic        context_waiting;              // a context read is waiting for its response
  logic        context_asked, context_taken;
  logic        commit_write;
  logic [255:0] commit_wdata;
  logic [11:0] commit_ctx;

  job_t        job_next;
  logic        job_push, job_push_ready;
  job_t        job_head;
  logic        job_head_valid, job_start;
  logic        commit_push;                  // the cutter has finished the head job

  logic [2:0]  maps_open;                    // maps sent whose last segment is not planned
  logic        map_done;
  logic        probe_open;                   // the only map open is a probe
  logic        map_follows;                  // the decided frame continues the newest map
  logic [15:0] map_end;                      // low bits of the newest map's end
  logic [1:0]  context_lane;
  logic [2:0]  context_generation;
  logic [2:0]  map_generation;
  logic        hint_valid;
  logic [10:0] hint_tag;
  logic [2:0]  hint_generation;
  logic [7:0]  hint_desc;
  logic [29:0] hint_offset;
  logic [7:0]  item_hint_desc;
  logic [29:0] item_hint_offset;
  logic        frame_retire;
  logic        fence_room;                   // a fence slot is free for the next frame

  assign window_open  = 32'(window_frames) < FRAME_WINDOW;
  assign context_free = !wctx_req_valid;
  assign front_read   = front_state == F_IDLE && header_head_valid && window_open &&
                        context_free && !context_waiting && !commit_pending && !port_rst;
  assign context_asked = wctx_req_valid && wctx_req_ready && !wctx_req_write;
  assign context_taken = wctx_rsp_valid && wctx_rsp_ready;

  // The context unit drops the response of every read of this port that it
  // holds when the port reset arrives, and answers none of them after it, so
  // the reset ends the wait.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      context_waiting <= 1'b0;
      wctx_rsp_ready  <= 1'b0;
    end else begin
      if (port_rst)
        context_waiting <= 1'b0;
      else if (context_asked)
        context_waiting <= 1'b1;
      else if (context_taken)
        context_waiting <= 1'b0;
      wctx_rsp_ready <= !port_rst && (context_asked || (context_waiting && !context_taken));
    end

  // Context items 0 to 2
  logic [63:0] item0, item1;
  logic        bytes_ok, frame_beyond;
  assign item0 = wctx_rsp_rdata[63:0];
  assign item1 = wctx_rsp_rdata[127:64];
  assign bytes_ok = !header_head.short_frame && header_head.bytes != 12'd0 &&
                    header_head.bytes <= 12'd2048 && header_head.bytes[1:0] == 2'b00;
  assign frame_beyond = header_head.offset >= {7'd0, item0[49:25]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      front_state <= F_IDLE;
    end else if (port_rst) begin
      front_state <= F_IDLE;
    end else begin
      case (front_state)
        F_IDLE:   if (front_read) front_state <= F_READ;
        F_READ:   if (context_taken) front_state <= F_DECIDE;
        default:  if (job_push) front_state <= F_IDLE;
      endcase
    end

  // Classify on the response
  always_ff @(posedge clk)
    if (front_state == F_READ && context_taken) begin
      job_next.tag     <= header_head.tag;
      job_next.offset  <= header_head.offset;
      job_next.bytes   <= header_head.bytes;
      job_next.last    <= header_head.last;
      job_next.total   <= item0[49:25];
      job_next.last_command <= item0[10:5];
      item_hint_desc   <= item1[32:25];
      item_hint_offset <= {8'd0, item1[54:33]};
      context_lane     <= item0[20:19];
      context_generation <= item0[4:2];
      job_next.status  <= ST_GOOD;
      job_next.probe   <= 1'b0;
      job_next.beyond  <= frame_beyond;
      // A false match on the low offset bits only holds the frame until the map ends
      map_follows      <= header_head.tag == map_ctx[10:0] && header_head.offset[15:0] == map_end &&
                          item0[4:2] == map_generation;
      if (wctx_rsp_error) begin
        job_next.action <= ACT_FAIL;
        job_next.status <= ST_DESCRIPTOR_ECC;
      end else if (!item0[0] || item0[60]) begin
        job_next.action <= ACT_DROP;
      end else if (item0[1] || !bytes_ok) begin
        job_next.action <= ACT_FAIL;
        job_next.probe  <= !header_head.short_frame && !frame_beyond;
        job_next.status <= ST_COUNT_MISMATCH;
      end else begin
        job_next.action <= ACT_MAP;
      end
    end

  // Maps follow each other as soon as the walker has taken the previous one. A
  // frame that continues the newest map waits for that map's last segment
  // instead, so that it starts from the hint where the map ended.
  // A probe maps one word of a failing frame only to learn the command that
  // holds its first byte. It waits until no other map is open and holds the
  // next one back, so that the planner knows its segment without a tag.
  logic map_free, probe_free, job_maps;
  assign map_free   = !map_valid && !probe_open && !(map_follows && maps_open != 3'd0);
  assign probe_free = !map_valid && !probe_open && maps_open == 3'd0;
  assign job_maps   = job_next.action == ACT_MAP || job_next.probe;
  assign job_push = front_state == F_DECIDE && job_push_ready && fence_room &&
                    (job_next.action != ACT_MAP || map_free) && (!job_next.probe || probe_free) && !port_rst;
  assign header_pop = job_push;

  stream_fifo #(.WIDTH($bits(job_t)), .DEPTH(4)) job_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(job_push), .in_ready(job_push_ready), .in_data(job_next),
    .out_valid(job_head_valid), .out_ready(commit_push), .out_data(job_head),
    .spare()
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      map_valid  <= 1'b0;
      maps_open  <= '0;
      probe_open <= 1'b0;
    end else if (port_rst) begin
      map_valid  <= 1'b0;
      maps_open  <= '0;
      probe_open <= 1'b0;
    end else begin
      if (job_push && job_maps)
        map_valid <= 1'b1;
      else if (map_ready)
        map_valid <= 1'b0;
      maps_open <= maps_open + 3'(job_push && job_maps) - 3'(map_done);
      if (job_push && job_next.probe)
        probe_open <= 1'b1;
      else if (map_done)
        probe_open <= 1'b0;
    end

  always_ff @(posedge clk)
    if (job_push && job_maps) begin
      map_ctx    <= {PORT, job_next.tag};
      map_lane   <= context_lane;
      map_offset <= job_next.offset;
      map_bytes  <= job_next.probe ? 12'd4 : job_next.bytes;
      map_end    <= job_next.offset[15:0] + 16'(job_next.bytes);
      map_generation <= context_generation;
      if (hint_valid && hint_tag == job_next.tag && hint_generation == context_generation) begin
        map_hint_desc   <= hint_desc;
        map_hint_offset <= hint_offset;
      end else begin
        map_hint_desc   <= item_hint_desc;
        map_hint_offset <= item_hint_offset;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      window_frames <= '0;
    else if (port_rst)
      window_frames <= '0;
    else
      window_frames <= window_frames + $bits(window_frames)'(front_read) - $bits(window_frames)'(frame_retire);

  // Context port shared with the commit stage, which has priority
  always_ff @(posedge clk or posedge rst)
    if (rst)
      wctx_req_valid <= 1'b0;
    else if (port_rst)
      wctx_req_valid <= 1'b0;
    else if (front_read || commit_write)
      wctx_req_valid <= 1'b1;
    else if (wctx_req_ready)
      wctx_req_valid <= 1'b0;

  always_ff @(posedge clk)
    if (commit_write) begin
      wctx_req_ctx       <= commit_ctx;
      wctx_req_write     <= 1'b1;
      wctx_req_item_mask <= 8'h02;
      wctx_req_wdata     <= commit_wdata;
    end else if (front_read) begin
      wctx_req_ctx       <= {PORT, header_head.tag};
      wctx_req_write     <= 1'b0;
      wctx_req_item_mask <= 8'h0F;
      wctx_req_wdata     <= '0;
    end

  // ==========================================================================
  // SEGMENT PLANNER
  // ==========================================================================

  // Walker segments
  logic        seg_valid;
  logic        seg_ready;
  logic [7:0] seg_block;
  logic [5:0] seg_command;
  logic [35:0] seg_address;
  logic [14:0] seg_block_words;
  logic [14:0] seg_start;
  logic [9:0] seg_words;
  logic        seg_trailer;
  logic        seg_last;
  logic [1:0] seg_error;
  logic        seg_command_end;
  logic [7:0] seg_hint_desc;
  logic [29:0] seg_hint_offset;
  logic [132:0] seg_entry;

  logic         walker_in_ready;

  // Segments enter a queue in distributed RAM. The walker's ready is its
  // registered spare-room flag, so it comes from a flip-flop and is low
  // through a port reset.
  stream_fifo #(.WIDTH(133), .DEPTH(16)) walker_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(walker_seg_valid && walker_seg_ready), .in_ready(walker_in_ready),
    .in_data({walker_seg_block, walker_seg_command, walker_seg_command_end, walker_seg_address,
              walker_seg_block_words, walker_seg_start, walker_seg_words, walker_seg_trailer,
              walker_seg_last, walker_seg_error, walker_seg_hint_desc, walker_seg_hint_offset}),
    .out_valid(seg_valid), .out_ready(seg_ready), .out_data(seg_entry),
    .spare(walker_seg_ready)
  );
  assign {seg_block, seg_command, seg_command_end, seg_address, seg_block_words, seg_start, seg_words,
          seg_trailer, seg_last, seg_error, seg_hint_desc, seg_hint_offset} = seg_entry;


  segment_t      segment_in, segment_head;
  logic          segment_push, segment_in_ready, segment_head_valid, segment_pop, segment_room;
  write_header_t write_in, write_head;
  logic          write_push, write_in_ready, write_head_valid, write_pop, write_room;
  map_result_t   result_in, result_head;
  logic          result_push, result_in_ready, result_head_valid, result_pop, result_room;

  stream_fifo #(.WIDTH($bits(segment_t)), .DEPTH(16)) segment_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(segment_push), .in_ready(segment_in_ready), .in_data(segment_in),
    .out_valid(segment_head_valid), .out_ready(segment_pop), .out_data(segment_head),
    .spare(segment_room)
  );

  stream_fifo #(.WIDTH($bits(write_header_t)), .DEPTH(16)) write_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(write_push), .in_ready(write_in_ready), .in_data(write_in),
    .out_valid(write_head_valid), .out_ready(write_pop), .out_data(write_head),
    .spare(write_room)
  );

  stream_fifo #(.WIDTH($bits(map_result_t)), .DEPTH(8)) result_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(result_push), .in_ready(result_in_ready), .in_data(result_in),
    .out_valid(result_head_valid), .out_ready(result_pop), .out_data(result_head),
    .spare(result_room)
  );

  logic        discarding;
  logic        open_write;
  logic [35:0] open_address;
  logic [35:0] open_end;
  logic [9:0]  open_words;
  logic [$clog2(MERGE_SEGMENTS+1)-1:0] open_segments;
  logic        planner_room;
  logic        merge;
  logic        split;
  logic        seg_move;
  logic [9:0]  merged_words;
  logic        close_now;

  // Each segment takes two cycles: the merge decision and the segment's flags
  // are registered in the first, and the queues are written in the second.
  // The walker delivers at most one segment every second cycle, so this costs
  // no rate.
  logic        decided;
  logic        plan_error, plan_trailer, plan_last;   // the segment's flags, registered with the decision
  logic [3:0]  plan_status;
  logic        merge_next;
  logic [9:0]  merged_words_next;

  // The planner pushes into its queues on their registered spare-room flags
  assign planner_room = segment_room && write_room && result_room;
  assign merge_next = open_write && !seg_trailer && seg_address == open_end &&
                      !open_words[0] && 32'(open_segments) < MERGE_SEGMENTS;
  assign merged_words_next = merge_next ? open_words + seg_words : seg_words;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      decided <= 1'b0;
    else if (port_rst)
      decided <= 1'b0;
    else if (!decided)
      decided <= seg_valid;
    else if (seg_move || (split && planner_room))
      decided <= 1'b0;

  always_ff @(posedge clk)
    if (!decided) begin
      merge        <= merge_next;
      merged_words <= merged_words_next;
      close_now    <= seg_last || merged_words_next[0] ||
                      (merge_next ? 32'(open_segments) + 1 : 1) >= MERGE_SEGMENTS;
      plan_error   <= seg_error != 2'd0;
      plan_status  <= seg_error == 2'd2 ? 4'(ST_COUNT_MISMATCH) : 4'(ST_DESCRIPTOR_ECC);
      plan_trailer <= seg_trailer;
      plan_last    <= seg_last;
    end

  // A data segment that cannot join the open write closes it first.
  assign split = decided && !discarding && !plan_error && !plan_trailer && open_write && !merge;
  assign seg_ready = decided && planner_room && !split && !port_rst;
  assign seg_move  = seg_valid && seg_ready;
  assign map_done  = seg_move && plan_last;

  always_comb begin
    segment_push = 1'b0;
    write_push   = 1'b0;
    result_push  = 1'b0;
    segment_in.block       = seg_block;
    segment_in.command     = seg_command;
    segment_in.command_end = seg_command_end;
    segment_in.block_words = seg_block_words;
    segment_in.start       = seg_start;
    segment_in.words       = seg_words;
    segment_in.trailer     = seg_trailer;
    segment_in.last        = seg_last;
    segment_in.new_write   = !seg_trailer && !merge;
    write_in.address       = open_address;
    write_in.words         = open_words;
    result_in.hint_desc    = seg_hint_desc;
    result_in.hint_offset  = seg_hint_offset;
    result_in.status       = ST_GOOD;
    result_in.command      = seg_command;
    if (seg_valid && split && planner_room && !port_rst) begin
      write_push = 1'b1;
    end else if (seg_move && probe_open) begin
      result_push       = plan_last;
      result_in.command = plan_error ? 6'd0 : seg_command;
    end else if (seg_move && !discarding) begin
      if (plan_error) begin
        segment_push     = 1'b1;
        segment_in.words = '0;
        segment_in.last  = 1'b1;
        write_push       = open_write;
        result_push      = 1'b1;
        result_in.status = plan_status;
      end else if (plan_trailer) begin
        segment_push = 1'b1;
        write_push   = open_write && plan_last;
        result_push  = plan_last;
      end else begin
        segment_push = 1'b1;
        write_push   = close_now;
        write_in.address = merge ? open_address : seg_address;
        write_in.words   = merged_words;
        result_push  = plan_last;
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      discarding <= 1'b0;
      open_write <= 1'b0;
      hint_valid <= 1'b0;
    end else if (port_rst) begin
      discarding <= 1'b0;
      open_write <= 1'b0;
      hint_valid <= 1'b0;
    end else begin
      if (seg_valid && split && planner_room) begin
        open_write <= 1'b0;
      end else if (seg_move && !probe_open) begin
        if (discarding) begin
          if (plan_last)
            discarding <= 1'b0;
        end else if (plan_error) begin
          open_write <= 1'b0;
          discarding <= !plan_last;
        end else if (plan_trailer) begin
          if (plan_last)
            open_write <= 1'b0;
        end else begin
          open_write <= !close_now;
        end
        // The tag of the map that ends is known only when no later map is open
        if (plan_last && !plan_error && !discarding)
          hint_valid <= maps_open == 3'd1;
      end
    end

  always_ff @(posedge clk)
    if (seg_move && !probe_open && !discarding && !plan_error && !plan_trailer) begin
      if (!merge) begin
        open_address  <= seg_address;
        open_segments <= $bits(open_segments)'(1);
      end else begin
        open_segments <= open_segments + 1'b1;
      end
      open_words <= merged_words;
      open_end   <= seg_address + 36'(seg_words);
    end

  always_ff @(posedge clk)
    if (map_done && !probe_open && !plan_error && !discarding) begin
      hint_tag        <= map_ctx[10:0];
      hint_generation <= map_generation;
      hint_desc   <= seg_hint_desc;
      hint_offset <= seg_hint_offset;
    end

  // ==========================================================================
  // DATA CUTTER
  // ==========================================================================

  typedef enum logic [2:0] {C_IDLE, C_BEGIN, C_SEGMENT, C_DRAIN, C_DONE} cut_state_t;

  cut_state_t  cut_state;
  job_t        job;                        // head of the job queue, taken at the commit
  logic [31:0] buffer_word0, buffer_word1;
  logic [2:0]  buffer_count;
  logic        buffer_ended;
  logic [1:0]  buffer_take;
  logic        buffer_clear;
  segment_t    current;                    // segment being cut, taken from the queue ahead
  logic        current_valid;
  logic [9:0]  current_remain;
  logic        current_two;                // at least two words left
  logic        current_closing;            // at most two words left
  logic        current_marker;             // the end marker of a map cut short
  logic        current_load;
  logic [9:0]  remain_after;
  logic [1:0]  beat_words;
  logic        beat_have;
  logic        segment_is_data;
  logic        header_due;
  logic        write_open;
  logic [9:0]  write_remain;
  logic        tk_seg_free, bw_free, tk_begin_free;
  logic        begin_load;                 // frame_begin is loaded for the head job
  logic        beat_move;
  logic        header_move;
  logic        padded, extra;

  word_buffer buffer (
    .clk, .rst, .clear(buffer_clear),
    .in_valid(data_head_valid), .in_ready(data_pop),
    .in_data(data_head[63:0]), .in_words(data_head[65:64]), .in_end(data_head[66]),
    .word0(buffer_word0), .word1(buffer_word1), .count(buffer_count),
    .ended(buffer_ended), .take(buffer_take)
  );

  assign tk_begin_free = !tk_begin_valid;

  assign beat_words      = current_two ? 2'd2 : 2'd1;
  assign beat_have       = buffer_count >= 3'd2 || (buffer_count != 3'd0 && !current_two) || buffer_ended;
  assign segment_is_data = !current.trailer;
  assign header_due      = segment_is_data && current.new_write && !write_open;

  assign header_move = cut_state == C_SEGMENT && current_valid && !current_marker &&
                       header_due && write_head_valid && bw_free && !port_rst;
  assign beat_move   = cut_state == C_SEGMENT && current_valid && !current_marker &&
                       !header_due && beat_have && tk_seg_free && !tk_begin_valid &&
                       (!segment_is_data || bw_free) && !port_rst;

  assign write_pop  = header_move;
  assign job_start  = cut_state == C_IDLE && job_head_valid && !port_rst;
  assign begin_load = job_head.action == ACT_MAP && tk_begin_free && (job_start || cut_state == C_BEGIN);
  assign job        = job_head;

  logic segment_done;
  logic terminator_done;
  assign segment_done    = beat_move && current_closing;
  assign terminator_done = cut_state == C_SEGMENT && current_valid && current_marker && tk_seg_free &&
                           !tk_begin_valid && !port_rst;
  assign current_load    = segment_head_valid && (!current_valid || segment_done || terminator_done) &&
                           !port_rst;
  assign segment_pop     = current_load;
  assign remain_after    = current_remain - 10'(beat_words);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      current_valid <= 1'b0;
    else if (port_rst)
      current_valid <= 1'b0;
    else if (current_load)
      current_valid <= 1'b1;
    else if (segment_done || terminator_done)
      current_valid <= 1'b0;

  always_ff @(posedge clk)
    if (current_load) begin
      current         <= segment_head;
      current_remain  <= segment_head.words;
      current_two     <= segment_head.words >= 10'd2;
      current_closing <= segment_head.words <= 10'd2;
      current_marker  <= segment_head.words == 10'd0;
    end else if (beat_move) begin
      current_remain  <= remain_after;
      current_two     <= remain_after >= 10'd2;
      current_closing <= remain_after <= 10'd2;
    end

  always_comb begin
    buffer_take = 2'd0;
    if (beat_move)
      buffer_take = (buffer_count >= {1'b0, beat_words}) ? beat_words : buffer_count[1:0];
    else if (cut_state == C_DRAIN)
      buffer_take = (buffer_count >= 3'd2) ? 2'd2 : buffer_count[1:0];
  end

  // Commit entry
  commit_t commit_in;
  logic    commit_push_ready;
  commit_t commit_head;
  logic    commit_head_valid, commit_pop;

  // A count mismatch names the command of the frame's first byte, which the
  // tracker knows from the frame's segments and a probe from its one segment,
  // or the last command when the frame starts at or past the byte count.
  logic [5:0] count_command;
  assign count_command = job.beyond ? job.last_command : 6'd0;

  always_comb begin
    commit_in.action      = job.action;
    commit_in.status      = job.status;
    commit_in.command     = job.status == ST_COUNT_MISMATCH ? count_command : 6'd0;
    commit_in.forced_bad  = 1'b0;
    commit_in.tag         = job.tag;
    commit_in.hint_desc   = result_head.hint_desc;
    commit_in.hint_offset = result_head.hint_offset;
    if (job.probe)
      commit_in.command = result_head.command;
    if (job.action == ACT_MAP) begin
      if (result_head.status != ST_GOOD) begin
        commit_in.status     = result_head.status;
        commit_in.command    = result_head.status == ST_COUNT_MISMATCH ? count_command : result_head.command;
        commit_in.forced_bad = 1'b1;
      end else if (padded || extra) begin
        commit_in.status     = ST_COUNT_MISMATCH;
        commit_in.command    = count_command;
        commit_in.forced_bad = 1'b1;
      end
    end
  end

  // The commit waits until the frame's last beats have been taken, so that its
  // verdicts can never overtake them. A mapped frame also closes its staging
  // beats with a marker.
  assign commit_push  = cut_state == C_DONE && commit_push_ready &&
                        !tk_begin_valid && !tk_seg_valid && (job.action != ACT_MAP || bw_free) &&
                        (job.action != ACT_MAP || result_head_valid) && !port_rst;
  assign buffer_clear = port_rst || commit_push;
  assign result_pop   = commit_push && (job.action == ACT_MAP || job.probe);

  stream_fifo #(.WIDTH($bits(commit_t)), .DEPTH(4)) commit_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(commit_push), .in_ready(commit_push_ready), .in_data(commit_in),
    .out_valid(commit_head_valid), .out_ready(commit_pop), .out_data(commit_head),
    .spare()
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cut_state      <= C_IDLE;
      write_open     <= 1'b0;
      padded         <= 1'b0;
      extra          <= 1'b0;
    end else if (port_rst) begin
      cut_state      <= C_IDLE;
      write_open     <= 1'b0;
      padded         <= 1'b0;
      extra          <= 1'b0;
    end else begin
      case (cut_state)
        C_IDLE:
          if (job_start) begin
            if (begin_load)
              cut_state <= C_SEGMENT;
            else if (job_head.action == ACT_MAP)
              cut_state <= C_BEGIN;
            else
              cut_state <= C_DRAIN;
            padded    <= 1'b0;
            extra     <= 1'b0;
          end
        C_BEGIN:
          if (tk_begin_free)
            cut_state <= C_SEGMENT;
        C_SEGMENT: begin
          if (header_move)
            write_open <= 1'b1;
          if (beat_move) begin
            if (buffer_ended && buffer_count < {1'b0, beat_words})
              padded <= 1'b1;
            if (segment_is_data && write_remain == 10'(beat_words))
              write_open <= 1'b0;
            if (segment_done && current.last)
              cut_state <= C_DRAIN;
          end
          if (terminator_done)
            cut_state <= C_DRAIN;
        end
        // A probe's frame is done once its map result is in, which keeps
        // that wait off the commit's own logic.
        C_DRAIN:
          if (buffer_ended && buffer_count <= 3'd2 && (!job.probe || result_head_valid)) begin
            cut_state <= C_DONE;
            if (buffer_count != 3'd0 && job.action == ACT_MAP)
              extra <= 1'b1;
          end else if (buffer_count != 3'd0 && job.action == ACT_MAP) begin
            extra <= 1'b1;
          end
        default:
          if (commit_push)
            cut_state <= C_IDLE;
      endcase
    end

  always_ff @(posedge clk)
    if (header_move)
      write_remain <= write_head.words;
    else if (beat_move && segment_is_data)
      write_remain <= write_remain - 10'(beat_words);

  // Tracker frame begin
  always_ff @(posedge clk or posedge rst)
    if (rst)
      tk_begin_valid <= 1'b0;
    else if (port_rst)
      tk_begin_valid <= 1'b0;
    else if (begin_load)
      tk_begin_valid <= 1'b1;
    else if (tk_begin_ready)
      tk_begin_valid <= 1'b0;

  always_ff @(posedge clk)
    if (begin_load) begin
      tk_begin_ctx    <= {PORT, job.tag};
      tk_begin_offset <= job.offset;
      tk_begin_bytes  <= job.bytes;
      tk_begin_last   <= job.last;
      tk_begin_total  <= {7'd0, job.total};
    end

  // Tracker segment beats, each segment packed from its first word
  logic [63:0] beat_data;
  always_comb begin
    beat_data = {buffer_word1, buffer_word0};
    if (beat_words == 2'd1 || buffer_count < 3'd2)
      beat_data[63:32] = 32'h0;
    if (buffer_count == 3'd0)
      beat_data[31:0] = 32'h0;
  end

  // A map cut short by a walker error still ends its tracker frame: the end
  // marker becomes a one-word trailer beat, which the frame's bad verdict discards.
  logic [135:0] tk_seg_in;

  always_comb
    if (terminator_done)
      tk_seg_in = {PORT, job.tag, current.block, current.command, 1'b0, 15'd0, 15'd0, 10'd1, 1'b1,
                   64'd0, 2'd1, 1'b1, 1'b1};
    else
      tk_seg_in = {PORT, job.tag, current.block, current.command, current.command_end,
                   current.block_words, current.start, current.words, current.trailer, beat_data,
                   beat_words, segment_done, segment_done && current.last};

  // The tracker beats go through a two-entry queue and the staging beats
  // through the staging hold, so that a ready from outside never reaches the
  // cutter in the same cycle.
  logic [135:0] tk_seg_beat;
  logic         bw_push;
  logic [63:0]  bw_push_data;

  stream_skid #(.WIDTH(136)) tk_seg_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(beat_move || terminator_done), .in_ready(tk_seg_free),
    .in_data(tk_seg_in),
    .out_valid(tk_seg_valid), .out_ready(tk_seg_ready), .out_data(tk_seg_beat)
  );
  assign {tk_seg_ctx, tk_seg_block, tk_seg_command, tk_seg_command_end, tk_seg_block_words, tk_seg_start,
          tk_seg_words, tk_seg_trailer, tk_seg_data, tk_seg_beat_words, tk_seg_end, tk_seg_frame_end} =
         tk_seg_beat;

  // Staging beats: a header beat, then the write's data packed from its first word
  assign bw_push      = header_move || (beat_move && segment_is_data);
  assign bw_push_data = header_move ?
                        {MSG_WRITE, 12'(write_head.words - 1'b1), PORT, job.tag, 1'b0, write_head.address} :
                        beat_data;

  // ==========================================================================
  // STAGING HOLD
  // ==========================================================================

  // Staging beats wait in block RAM until the tracker has decided the frame
  // before them, because the back-end staging holds one undecided frame. The
  // cutter goes on meanwhile, and each mapped frame leaves its beat count in
  // a queue beside the RAM. The RAM output goes straight into a two-register
  // buffer, as for the data queue, so the fetch depends on registers only.
  localparam int STAGE_BITS = $clog2(STAGE_DEPTH);

  (* ram_style = "block" *)
  logic [65:0]         stage_memory [STAGE_DEPTH];
  logic [STAGE_BITS:0] stage_write_pointer, stage_read_pointer, stage_count;
  logic [65:0]         stage_stored, bw_beat;
  logic                stage_stored_valid, stage_stored_ready, stage_fetch;
  logic [9:0]          frame_beats;              // beats of the frame being cut
  logic [9:0]          drain_left;               // beats of the draining frame still in the RAM
  logic                drain_loaded;             // a frame is draining, or waits for its verdict
  logic                drain_follows;            // the draining frame is still being cut
  logic                drain_join;
  logic                count_valid, count_room, count_in_ready;
  logic [9:0]          count_head;
  logic                count_pop;
  logic                staging_reached;          // every beat of the oldest undecided frame is staged
  logic                staging_send;             // its staging verdict goes out
  logic                marker_push;

  assign marker_push  = commit_push && job.action == ACT_MAP;
  assign stage_count  = stage_write_pointer - stage_read_pointer;
  assign stage_fetch  = stage_write_pointer != stage_read_pointer && drain_loaded && drain_left != '0 &&
                        (!stage_stored_valid || stage_stored_ready);
  assign count_pop    = !drain_loaded && count_valid && !bw_verdict_valid && !port_rst;

  // With no count queued, the drain takes the frame being cut and follows its
  // beats as they arrive. A frame waiting for its count would reach the
  // staging a whole cut after its last beat, and a port reset in that time
  // drops a frame the tracker has already accepted.
  assign drain_join   = !drain_loaded && !count_valid && !marker_push && !bw_verdict_valid && !port_rst;

  always_ff @(posedge clk)
    if (bw_push)
      stage_memory[stage_write_pointer[STAGE_BITS-1:0]] <=
        {header_move, !header_move && write_remain == 10'(beat_words), bw_push_data};

  always_ff @(posedge clk)
    if (stage_fetch)
      stage_stored <= stage_memory[stage_read_pointer[STAGE_BITS-1:0]];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_write_pointer <= '0;
      stage_read_pointer  <= '0;
      stage_stored_valid  <= 1'b0;
      bw_free             <= 1'b0;
      frame_beats         <= '0;
      drain_loaded        <= 1'b0;
      drain_follows       <= 1'b0;
    end else if (port_rst) begin
      stage_write_pointer <= '0;
      stage_read_pointer  <= '0;
      stage_stored_valid  <= 1'b0;
      bw_free             <= 1'b0;
      frame_beats         <= '0;
      drain_loaded        <= 1'b0;
      drain_follows       <= 1'b0;
    end else begin
      if (bw_push)
        stage_write_pointer <= stage_write_pointer + 1'b1;
      if (stage_fetch)
        stage_read_pointer <= stage_read_pointer + 1'b1;
      if (stage_fetch)
        stage_stored_valid <= 1'b1;
      else if (stage_stored_ready)
        stage_stored_valid <= 1'b0;
      bw_free <= count_room && (bw_push ? 32'(stage_count) + 3 <= STAGE_DEPTH
                                        : 32'(stage_count) + 2 <= STAGE_DEPTH);
      if (marker_push)
        frame_beats <= '0;
      else if (bw_push)
        frame_beats <= frame_beats + 1'b1;
      if (count_pop || drain_join)
        drain_loaded <= 1'b1;
      else if (staging_send)
        drain_loaded <= 1'b0;
      if (drain_join)
        drain_follows <= 1'b1;
      else if (marker_push)
        drain_follows <= 1'b0;
    end

  always_ff @(posedge clk)
    if (count_pop)
      drain_left <= count_head;
    else if (drain_join)
      drain_left <= frame_beats + 10'(bw_push);
    else
      drain_left <= drain_left + 10'(drain_follows && bw_push) - 10'(stage_fetch);

  stream_fifo #(.WIDTH(10), .DEPTH(16)) count_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(marker_push && !drain_follows), .in_ready(count_in_ready), .in_data(frame_beats),
    .out_valid(count_valid), .out_ready(count_pop), .out_data(count_head),
    .spare(count_room)
  );

  logic bw_beat_valid;

  stream_skid #(.WIDTH(66)) bw_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(stage_stored_valid), .in_ready(stage_stored_ready), .in_data(stage_stored),
    .out_valid(bw_beat_valid), .out_ready(bw_ready), .out_data(bw_beat)
  );
  assign {bw_header, bw_end, bw_data} = bw_beat;

  // The drain moves a beat in most cycles, so one fetched in the cycle before
  // the port reset arrives would still be offered in its first cycle. The
  // reset masks it, because the buffer clears only a cycle later.
  assign bw_valid = bw_beat_valid && !port_rst;

  // The staging verdict covers exactly the writes since the one before, so it
  // waits until the frame's last beat has been taken.
  assign staging_reached = drain_loaded && !drain_follows && drain_left == '0 && !stage_stored_valid &&
                           !bw_beat_valid;

  // ==========================================================================
  // VERDICTS AND COMMIT
  // ==========================================================================

  // The tracker decides every mapped frame: its coverage, overlap and count
  // checks, its open-block records and block CRCs, and whether its exchange
  // is still open. A frame's writes are released and its covered count is
  // written only when the tracker accepts it. The link verdict and the
  // stream's own failures go to the tracker as the commit entry is taken, and
  // the decisions come back in the same order.
  logic        commit_load;
  logic        commit_ready;
  logic        link_good;
  logic        forced_bad;
  logic        is_mapped;
  decision_t   decision_in, decision_head;
  logic        decision_room, decision_valid, decision_in_ready;

  logic        decided_valid, decided_ready, decided_accepted, decided_dropped;
  logic [24:0] decided_covered;
  logic        accepted;
  logic        reports_fail;

  assign link_good   = verdict_head_good;
  assign forced_bad  = commit_head.forced_bad;
  assign commit_load = commit_head_valid && verdict_head_valid && decision_room &&
                       (commit_head.action != ACT_MAP || !tk_verdict_valid) && !port_rst;
  assign commit_pop   = commit_load;
  assign verdict_pop  = commit_load;
  assign frame_retire = commit_load;

  always_comb begin
    decision_in.action      = commit_head.action;
    decision_in.status      = commit_head.status;
    decision_in.command     = commit_head.command;
    decision_in.link_good   = link_good;
    decision_in.tag         = commit_head.tag;
    decision_in.hint_desc   = commit_head.hint_desc;
    decision_in.hint_offset = commit_head.hint_offset;
  end

  stream_fifo #(.WIDTH($bits(decision_t)), .DEPTH(8)) decision_queue (
    .clk, .rst, .clear(port_rst),
    .in_valid(commit_load), .in_ready(decision_in_ready), .in_data(decision_in),
    .out_valid(decision_valid), .out_ready(commit_ready), .out_data(decision_head),
    .spare(decision_room)
  );

  // The tracker's commit is taken only as the stream acts on it, so its ready
  // is not a register. The tracker counts a taken commit as released, holds
  // the frame's events until then, and withdraws the acceptance of a commit
  // not yet taken when its exchange is aborted.
  assign decided_valid    = tk_commit_valid;
  assign decided_accepted = tk_commit_accepted;
  assign decided_dropped  = tk_commit_dropped;
  assign decided_covered  = tk_commit_covered;
  assign tk_commit_ready  = decided_ready;

  // RESULT
  assign is_mapped    = decision_head.action == ACT_MAP;
  assign accepted     = is_mapped && decided_accepted;
  assign reports_fail = decision_head.action == ACT_FAIL && decision_head.link_good;

  // A context read may go out meanwhile, but not in a cycle in which the
  // result can write item 1 on the same port.
  assign commit_pending = decision_valid && is_mapped && decided_valid && decided_accepted;

  assign commit_ready = decision_valid &&
                        (!is_mapped || (decided_valid && staging_reached && !bw_verdict_valid)) &&
                        (!accepted || (context_free && !activity_valid)) &&
                        (!reports_fail || !write_fail_valid) &&
                        !port_rst;

  assign decided_ready = commit_ready && is_mapped;
  assign staging_send  = commit_ready && is_mapped;
  assign commit_write  = commit_ready && accepted;
  assign commit_ctx    = {PORT, decision_head.tag};
  assign commit_wdata  = {128'h0, 9'd0, decision_head.hint_offset[21:0], decision_head.hint_desc,
                          decided_covered, 64'h0};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_retired <= 1'b0;
      frame_dropped <= 1'b0;
    end else if (port_rst) begin
      frame_retired <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      frame_retired <= frame_retire;
      frame_dropped <= commit_ready && (is_mapped ? decided_dropped :
                                        decision_head.action == ACT_DROP && decision_head.link_good);
    end

  // Verdict outputs
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tk_verdict_valid <= 1'b0;
      bw_verdict_valid <= 1'b0;
      activity_valid   <= 1'b0;
      write_fail_valid <= 1'b0;
    end else if (port_rst) begin
      tk_verdict_valid <= 1'b0;
      bw_verdict_valid <= 1'b0;
      activity_valid   <= 1'b0;
      write_fail_valid <= 1'b0;
    end else begin
      if (commit_load && commit_head.action == ACT_MAP)
        tk_verdict_valid <= 1'b1;
      else if (tk_verdict_ready)
        tk_verdict_valid <= 1'b0;
      if (staging_send)
        bw_verdict_valid <= 1'b1;
      else if (bw_verdict_ready)
        bw_verdict_valid <= 1'b0;
      if (commit_write)
        activity_valid <= 1'b1;
      else if (activity_ready)
        activity_valid <= 1'b0;
      if (commit_ready && reports_fail)
        write_fail_valid <= 1'b1;
      else if (write_fail_ready)
        write_fail_valid <= 1'b0;
    end

  // Only a mapped frame's verdict goes to the tracker. A dropped or failed frame
  // can be taken while that verdict still waits for ready, so it must not load it.
  always_ff @(posedge clk)
    if (commit_load && commit_head.action == ACT_MAP) begin
      tk_verdict_good    <= link_good && !forced_bad;
      tk_verdict_fail    <= link_good && forced_bad;
      tk_verdict_status  <= commit_head.status;
      tk_verdict_command <= commit_head.command;
      tk_verdict_arrival <= verdict_head_arrival;
    end

  always_ff @(posedge clk)
    if (staging_send)
      bw_verdict_good <= decided_accepted;

  always_ff @(posedge clk)
    if (commit_ready) begin
      if (commit_write)
        activity_ctx <= {PORT, decision_head.tag};
      if (reports_fail) begin
        write_fail_ctx     <= {PORT, decision_head.tag};
        write_fail_status  <= decision_head.status;
        write_fail_command <= decision_head.command;
      end
    end

  // ==========================================================================
  // CLOSE FENCE
  // ==========================================================================

  // A frame holds a slot from its classification until the tracker has
  // decided it. A close waits while a frame of its tag that found the context
  // open holds a slot, or while a failure report or item 1 write of the tag
  // is still pending, so that nothing of the frame reaches the lane, the
  // tracker or the context after the close. The whole tag is compared,
  // because frames of a tag that shares a few bits with the closed one can
  // come back to back for milliseconds and would hold every later close.
  localparam int FENCE_SLOTS = 8;
  localparam int FENCE_BITS  = $clog2(FENCE_SLOTS);

  logic [FENCE_BITS-1:0]  fence_push_slot, fence_done_slot, fence_push_next;
  logic [FENCE_SLOTS-1:0] fence_owed, fence_owed_next, fence_live, fence_match;
  logic [10:0]            fence_key [FENCE_SLOTS];
  logic                   fence_front, fence_output;

  always_comb begin
    fence_push_next = fence_push_slot + FENCE_BITS'(job_push);
    fence_owed_next = fence_owed;
    if (commit_ready)
      fence_owed_next[fence_done_slot] = 1'b0;
    if (job_push)
      fence_owed_next[fence_push_slot] = 1'b1;
    for (int i = 0; i < FENCE_SLOTS; i++)
      fence_match[i] = fence_key[i] == fence_tag;
  end

  assign fence_front  = (front_state != F_IDLE || front_read) && header_head.tag == fence_tag;
  assign fence_output = (write_fail_valid && write_fail_ctx[10:0] == fence_tag) ||
                        (wctx_req_valid && wctx_req_write && wctx_req_ctx[10:0] == fence_tag);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fence_push_slot <= '0;
      fence_done_slot <= '0;
      fence_owed      <= '0;
      fence_room      <= 1'b0;
      fence_busy      <= 1'b0;
    end else if (port_rst) begin
      fence_push_slot <= '0;
      fence_done_slot <= '0;
      fence_owed      <= '0;
      fence_room      <= 1'b0;
      fence_busy      <= 1'b0;
    end else begin
      fence_push_slot <= fence_push_next;
      fence_owed      <= fence_owed_next;
      fence_room      <= !fence_owed_next[fence_push_next];
      if (commit_ready)
        fence_done_slot <= fence_done_slot + 1'b1;
      fence_busy <= (fence_owed & fence_live & fence_match) != '0 || fence_front || fence_output;
    end

  always_ff @(posedge clk)
    if (job_push) begin
      fence_key[fence_push_slot]  <= job_next.tag;
      fence_live[fence_push_slot] <= job_next.action != ACT_DROP;
    end

endmodule
