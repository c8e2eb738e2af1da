// The walker lanes of one port, two lanes to each walker, with request routing and response ordering.
module walker_port
  import zhpf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  // MAP REQUEST
  input  logic        map_valid,
  output logic        map_ready,
  input  logic [11:0] map_ctx,
  input  logic [1:0]  map_lane,
  input  logic [31:0] map_offset,
  input  logic [11:0] map_bytes,
  input  logic [7:0]  map_hint_desc,
  input  logic [29:0] map_hint_offset,

  // SEGMENTS
  output logic        seg_valid,
  input  logic        seg_ready,
  output logic [11:0] seg_ctx,
  output logic [7:0]  seg_block,
  output logic [5:0]  seg_command,
  output logic [37:2] seg_address,
  output logic [14:0] seg_block_words,
  output logic [14:0] seg_start,
  output logic [9:0]  seg_words,
  output logic        seg_trailer,
  output logic        seg_last,
  output logic [1:0]  seg_error,
  output logic [7:0]  seg_hint_desc,
  output logic [29:0] seg_hint_offset,

  // NEXT REQUEST AND DESCRIPTOR
  input  logic        next_valid,
  output logic        next_ready,
  input  logic [11:0] next_ctx,
  input  logic [1:0]  next_lane,
  input  logic [7:0]  next_block,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [11:0] desc_ctx,
  output logic [7:0]  desc_block,
  output logic [37:2] desc_address,
  output logic [14:0] desc_block_words,
  output logic        desc_first,
  output logic        desc_last,
  output logic [29:0] desc_start,
  output logic [5:0]  desc_command,
  output logic [1:0]  desc_error,

  // LANE FILL
  output logic [3:0]  lane_room,
  input  logic        lane_fill_valid,
  output logic        lane_fill_ready,
  input  logic [1:0]  lane_fill_lane,
  input  logic [11:0] lane_fill_ctx,
  input  logic [3:0]  lane_fill_entry,
  input  logic [71:0] lane_fill_item,
  input  logic        lane_fill_last,

  // LANE DROP
  input  logic        lane_drop_valid,
  output logic        lane_drop_ready,
  input  logic [11:0] lane_drop_ctx,

  // CHUNK READ
  output logic        chunk_read_valid,
  input  logic        chunk_read_ready,
  output logic [11:0] chunk_read_ctx,
  output logic [3:0]  chunk_read_entry,
  input  logic        chunk_data_valid,
  output logic        chunk_data_ready,
  input  logic [63:0] chunk_data,
  input  logic        chunk_data_error,
  input  logic        chunk_data_last,

  // ECC EVENTS
  output logic [2:0]  ecc_corrected,
  output logic [2:0]  ecc_uncorrectable
);

  // Each walker holds the stores of two lanes and takes the requests of both.
  localparam int LANES   = LANES_PER_PORT;
  localparam int WALKERS = LANES / 2;

  typedef logic [$clog2(WALKERS)-1:0] walker_t;

  function automatic walker_t walker_of(input logic [1:0] lane);
    return walker_t'(lane >> 1);
  endfunction

  // The port reset is asserted asynchronously with the core reset and
  // released synchronously by the supervisor.
  logic lane_rst;
  assign lane_rst = rst || port_rst;

  // WALKER SIGNALS
  logic [WALKERS-1:0] l_map_valid, l_map_ready;
  logic [WALKERS-1:0] l_seg_valid, l_seg_ready, l_seg_trailer, l_seg_last;
  logic [11:0] l_seg_ctx [WALKERS];
  logic [7:0]  l_seg_block [WALKERS];
  logic [5:0]  l_seg_command [WALKERS];
  logic [37:2] l_seg_address [WALKERS];
  logic [14:0] l_seg_block_words [WALKERS];
  logic [14:0] l_seg_start [WALKERS];
  logic [9:0]  l_seg_words [WALKERS];
  logic [1:0]  l_seg_error [WALKERS];
  logic [7:0]  l_seg_hint_desc [WALKERS];
  logic [29:0] l_seg_hint_offset [WALKERS];

  logic [WALKERS-1:0] l_next_valid, l_next_ready;
  logic [WALKERS-1:0] l_desc_valid, l_desc_ready, l_desc_first, l_desc_last;
  logic [11:0] l_desc_ctx [WALKERS];
  logic [7:0]  l_desc_block [WALKERS];
  logic [37:2] l_desc_address [WALKERS];
  logic [14:0] l_desc_block_words [WALKERS];
  logic [29:0] l_desc_start [WALKERS];
  logic [5:0]  l_desc_command [WALKERS];
  logic [1:0]  l_desc_error [WALKERS];

  logic [WALKERS-1:0] l_fill_valid, l_fill_ready;
  logic [WALKERS-1:0] l_drop_valid, l_drop_ready;
  logic [WALKERS-1:0] l_read_valid, l_read_ready;
  logic [11:0] l_read_ctx [WALKERS];
  logic [3:0]  l_read_entry [WALKERS];
  logic [WALKERS-1:0] l_data_valid, l_data_ready;
  logic [WALKERS-1:0] l_corrected, l_uncorrectable;
  logic [WALKERS-1:0] l_room;

  always_comb
    for (int k = 0; k < LANES; k++)
      lane_room[k] = !lane_rst && l_room[walker_of(2'(k))];

  for (genvar k = 0; k < WALKERS; k++) begin : walker
    walker_lane #(.SET_BITS(5)) u_lane (
      .clk, .rst(lane_rst),
      .map_valid(l_map_valid[k]), .map_ready(l_map_ready[k]),
      .map_ctx, .map_offset, .map_bytes, .map_hint_desc, .map_hint_offset,
      .seg_valid(l_seg_valid[k]), .seg_ready(l_seg_ready[k]),
      .seg_ctx(l_seg_ctx[k]), .seg_block(l_seg_block[k]), .seg_command(l_seg_command[k]),
      .seg_address(l_seg_address[k]), .seg_block_words(l_seg_block_words[k]),
      .seg_start(l_seg_start[k]), .seg_words(l_seg_words[k]), .seg_trailer(l_seg_trailer[k]),
      .seg_last(l_seg_last[k]), .seg_error(l_seg_error[k]),
      .seg_hint_desc(l_seg_hint_desc[k]), .seg_hint_offset(l_seg_hint_offset[k]),
      .next_valid(l_next_valid[k]), .next_ready(l_next_ready[k]), .next_ctx, .next_block,
      .desc_valid(l_desc_valid[k]), .desc_ready(l_desc_ready[k]),
      .desc_ctx(l_desc_ctx[k]), .desc_block(l_desc_block[k]), .desc_address(l_desc_address[k]),
      .desc_block_words(l_desc_block_words[k]), .desc_first(l_desc_first[k]),
      .desc_last(l_desc_last[k]), .desc_start(l_desc_start[k]),
      .desc_command(l_desc_command[k]), .desc_error(l_desc_error[k]),
      .lane_room(l_room[k]),
      .lane_fill_valid(l_fill_valid[k]), .lane_fill_ready(l_fill_ready[k]),
      .lane_fill_ctx, .lane_fill_entry, .lane_fill_item, .lane_fill_last,
      .lane_drop_valid(l_drop_valid[k]), .lane_drop_ready(l_drop_ready[k]), .lane_drop_ctx,
      .chunk_read_valid(l_read_valid[k]), .chunk_read_ready(l_read_ready[k]),
      .chunk_read_ctx(l_read_ctx[k]), .chunk_read_entry(l_read_entry[k]),
      .chunk_data_valid(l_data_valid[k]), .chunk_data_ready(l_data_ready[k]),
      .chunk_data, .chunk_data_error, .chunk_data_last,
      .ecc_corrected(l_corrected[k]), .ecc_uncorrectable(l_uncorrectable[k])
    );
  end

  // MAP ROUTING AND SEGMENT ORDER
  // Segments leave in request order: the order queue names the walker of each
  // map request in flight, and a request leaves the queue with its last segment.
  walker_t    map_order [4];
  logic [2:0] map_count;
  logic [1:0] map_head, map_tail;
  logic       map_push, map_pop;

  always_comb
    for (int k = 0; k < WALKERS; k++)
      l_map_valid[k] = map_valid && walker_of(map_lane) == walker_t'(k) && map_count != 3'd4;

  assign map_ready = !lane_rst && l_map_ready[walker_of(map_lane)] && map_count != 3'd4;
  assign map_push  = map_valid && map_ready;

  walker_t seg_walker;
  assign seg_walker = map_order[map_head];
  assign seg_valid  = map_count != 3'd0 && l_seg_valid[seg_walker];
  assign map_pop    = seg_valid && seg_ready && seg_last;

  always_comb
    for (int k = 0; k < WALKERS; k++)
      l_seg_ready[k] = map_count != 3'd0 && seg_walker == walker_t'(k) && seg_ready;

  assign seg_ctx         = l_seg_ctx[seg_walker];
  assign seg_block       = l_seg_block[seg_walker];
  assign seg_command     = l_seg_command[seg_walker];
  assign seg_address     = l_seg_address[seg_walker];
  assign seg_block_words = l_seg_block_words[seg_walker];
  assign seg_start       = l_seg_start[seg_walker];
  assign seg_words       = l_seg_words[seg_walker];
  assign seg_trailer     = l_seg_trailer[seg_walker];
  assign seg_last        = l_seg_last[seg_walker];
  assign seg_error       = l_seg_error[seg_walker];
  assign seg_hint_desc   = l_seg_hint_desc[seg_walker];
  assign seg_hint_offset = l_seg_hint_offset[seg_walker];

  always_ff @(posedge clk or posedge lane_rst) begin
    if (lane_rst) begin
      map_count <= '0;
      map_head <= '0;
      map_tail <= '0;
    end else begin
      if (map_push)
        map_tail <= map_tail + 2'd1;
      if (map_pop)
        map_head <= map_head + 2'd1;
      map_count <= map_count + 3'(map_push) - 3'(map_pop);
    end
  end

  always_ff @(posedge clk)
    if (map_push)
      map_order[map_tail] <= walker_of(map_lane);

  // NEXT ROUTING AND DESCRIPTOR ORDER
  walker_t    next_order [4];
  logic [2:0] next_count;
  logic [1:0] next_head, next_tail;
  logic       next_push, next_pop;

  always_comb
    for (int k = 0; k < WALKERS; k++)
      l_next_valid[k] = next_valid && walker_of(next_lane) == walker_t'(k) && next_count != 3'd4;

  assign next_ready = !lane_rst && l_next_ready[walker_of(next_lane)] && next_count != 3'd4;
  assign next_push  = next_valid && next_ready;

  walker_t desc_walker;
  assign desc_walker = next_order[next_head];
  assign desc_valid  = next_count != 3'd0 && l_desc_valid[desc_walker];
  assign next_pop    = desc_valid && desc_ready;

  always_comb
    for (int k = 0; k < WALKERS; k++)
      l_desc_ready[k] = next_count != 3'd0 && desc_walker == walker_t'(k) && desc_ready;

  assign desc_ctx         = l_desc_ctx[desc_walker];
  assign desc_block       = l_desc_block[desc_walker];
  assign desc_address     = l_desc_address[desc_walker];
  assign desc_block_words = l_desc_block_words[desc_walker];
  assign desc_first       = l_desc_first[desc_walker];
  assign desc_last        = l_desc_last[desc_walker];
  assign desc_start       = l_desc_start[desc_walker];
  assign desc_command     = l_desc_command[desc_walker];
  assign desc_error       = l_desc_error[desc_walker];

  always_ff @(posedge clk or posedge lane_rst) begin
    if (lane_rst) begin
      next_count <= '0;
      next_head <= '0;
      next_tail <= '0;
    end else begin
      if (next_push)
        next_tail <= next_tail + 2'd1;
      if (next_pop)
        next_head <= next_head + 2'd1;
      next_count <= next_count + 3'(next_push) - 3'(next_pop);
    end
  end

  always_ff @(posedge clk)
    if (next_push)
      next_order[next_tail] <= walker_of(next_lane);

  // LANE FILL
  always_comb
    for (int k = 0; k < WALKERS; k++)
      l_fill_valid[k] = lane_fill_valid && walker_of(lane_fill_lane) == walker_t'(k);

  assign lane_fill_ready = !lane_rst && l_fill_ready[walker_of(lane_fill_lane)];

  // LANE DROP
  // Every walker drops the context; the request completes when all have.
  logic [WALKERS-1:0] drop_done;

  assign l_drop_valid    = {WALKERS{lane_drop_valid}} & ~drop_done;
  assign lane_drop_ready = !lane_rst && lane_drop_valid && &(drop_done | l_drop_ready);

  always_ff @(posedge clk or posedge lane_rst) begin
    if (lane_rst)
      drop_done <= '0;
    else if (lane_drop_ready)
      drop_done <= '0;
    else
      drop_done <= drop_done | l_drop_ready;
  end

  // CHUNK READS
  // One read per walker is outstanding at most. Data returns in request order.
  walker_t    read_order [WALKERS];
  logic [1:0] read_count;
  walker_t    read_head, read_tail;
  walker_t    read_grant, read_hand;
  logic       read_push, read_pop;

  always_comb begin
    read_grant = read_hand;
    for (int k = WALKERS - 1; k >= 0; k--)
      if (l_read_valid[walker_t'(read_hand + walker_t'(k))])
        read_grant = read_hand + walker_t'(k);
  end

  assign chunk_read_valid = l_read_valid[read_grant];
  assign chunk_read_ctx   = l_read_ctx[read_grant];
  assign chunk_read_entry = l_read_entry[read_grant];
  assign read_push        = chunk_read_valid && chunk_read_ready;

  always_comb
    for (int k = 0; k < WALKERS; k++)
      l_read_ready[k] = read_grant == walker_t'(k) && chunk_read_ready;

  walker_t data_walker;
  assign data_walker      = read_order[read_head];
  assign chunk_data_ready = !lane_rst && read_count != 2'd0 && l_data_ready[data_walker];
  assign read_pop         = chunk_data_valid && chunk_data_ready && chunk_data_last;

  always_comb
    for (int k = 0; k < WALKERS; k++)
      l_data_valid[k] = chunk_data_valid && read_count != 2'd0 && data_walker == walker_t'(k);

  always_ff @(posedge clk or posedge lane_rst) begin
    if (lane_rst) begin
      read_count <= '0;
      read_head <= '0;
      read_tail <= '0;
      read_hand <= '0;
    end else begin
      if (read_push) begin
        read_tail <= read_tail + walker_t'(1);
        read_hand <= read_grant + walker_t'(1);
      end
      if (read_pop)
        read_head <= read_head + walker_t'(1);
      read_count <= read_count + 2'(read_push) - 2'(read_pop);
    end
  end

  always_ff @(posedge clk)
    if (read_push)
      read_order[read_tail] <= read_grant;

  // ECC EVENTS
  assign ecc_corrected     = 3'($countones(l_corrected));
  assign ecc_uncorrectable = 3'($countones(l_uncorrectable));

endmodule
