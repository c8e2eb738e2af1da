// The walker lanes of one port, two lanes to each walker, with request routing, response ordering and boundary buffers.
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
  output logic        seg_command_end,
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
  input  logic [1:0]  lane_drop_lane,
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

  localparam int ORDER   = 4;        // requests of each kind in flight in the walkers

  typedef logic [$clog2(WALKERS)-1:0] walker_t;
  typedef logic [$clog2(ORDER)-1:0]   order_t;
  typedef logic [$clog2(ORDER):0]     order_count_t;

  function automatic walker_t walker_of(input logic [1:0] lane);
    return walker_t'(lane >> 1);
  endfunction

  // PORT RESET
  // The port reset is registered once here and fans out from this flop, so a
  // handshake at the boundary answers it a cycle after it arrives.
  logic lane_rst;
  always_ff @(posedge clk or posedge rst)
    if (rst)
      lane_rst <= 1'b1;
    else
      lane_rst <= port_rst;

  // BOUNDARY BUFFERS
  // Every request and response crosses the boundary through a buffer, so valid,
  // ready and data at the port all come from flip-flops. Segments, fills and
  // chunk data pass a transfer every cycle, the others one every other cycle.
  logic        map_in_valid, map_in_ready;
  logic [11:0] map_in_ctx;
  logic [1:0]  map_in_lane;
  logic [29:0] map_in_offset;
  logic [9:0]  map_in_words;
  logic [7:0]  map_in_hint_desc;
  logic [29:0] map_in_hint_offset;

  walker_skid #(.WIDTH(92), .FULL_RATE(1'b0)) u_map_skid (
    .clk, .rst(lane_rst),
    .in_valid(map_valid), .in_ready(map_ready),
    .in_data({map_ctx, map_lane, map_offset[31:2], map_bytes[11:2], map_hint_desc, map_hint_offset}),
    .out_valid(map_in_valid), .out_ready(map_in_ready),
    .out_data({map_in_ctx, map_in_lane, map_in_offset, map_in_words, map_in_hint_desc, map_in_hint_offset})
  );

  logic        next_in_valid, next_in_ready;
  logic [11:0] next_in_ctx;
  logic [1:0]  next_in_lane;
  logic [7:0]  next_in_block;

  walker_skid #(.WIDTH(22), .FULL_RATE(1'b0)) u_next_skid (
    .clk, .rst(lane_rst),
    .in_valid(next_valid), .in_ready(next_ready), .in_data({next_ctx, next_lane, next_block}),
    .out_valid(next_in_valid), .out_ready(next_in_ready), .out_data({next_in_ctx, next_in_lane, next_in_block})
  );

  logic        fill_in_valid, fill_in_ready, fill_in_last;
  logic [1:0]  fill_in_lane;
  logic [11:0] fill_in_ctx;
  logic [3:0]  fill_in_entry;
  logic [71:0] fill_in_item;

  walker_skid #(.WIDTH(91)) u_fill_skid (
    .clk, .rst(lane_rst),
    .in_valid(lane_fill_valid), .in_ready(lane_fill_ready),
    .in_data({lane_fill_lane, lane_fill_ctx, lane_fill_entry, lane_fill_item, lane_fill_last}),
    .out_valid(fill_in_valid), .out_ready(fill_in_ready),
    .out_data({fill_in_lane, fill_in_ctx, fill_in_entry, fill_in_item, fill_in_last})
  );

  logic        drop_in_valid, drop_in_ready;
  logic [1:0]  drop_in_lane;
  logic [11:0] drop_in_ctx;

  walker_skid #(.WIDTH(14), .FULL_RATE(1'b0)) u_drop_skid (
    .clk, .rst(lane_rst),
    .in_valid(lane_drop_valid), .in_ready(lane_drop_ready), .in_data({lane_drop_lane, lane_drop_ctx}),
    .out_valid(drop_in_valid), .out_ready(drop_in_ready), .out_data({drop_in_lane, drop_in_ctx})
  );

  logic        data_in_valid, data_in_ready, data_in_error, data_in_last;
  logic [63:0] data_in;

  walker_skid #(.WIDTH(66)) u_data_skid (
    .clk, .rst(lane_rst),
    .in_valid(chunk_data_valid), .in_ready(chunk_data_ready),
    .in_data({chunk_data, chunk_data_error, chunk_data_last}),
    .out_valid(data_in_valid), .out_ready(data_in_ready), .out_data({data_in, data_in_error, data_in_last})
  );

  // The walkers share the fill's syndrome and the chunk data's check bits.
  logic [7:0]  fill_in_syndrome, data_in_check;
  assign fill_in_syndrome = secded72_pkg::syndrome_of(fill_in_item);
  assign data_in_check    = secded72_pkg::check_of(data_in);

  logic        seg_out_valid, seg_out_ready, seg_out_trailer, seg_out_last, seg_out_command_end;
  logic [11:0] seg_out_ctx;
  logic [7:0]  seg_out_block;
  logic [5:0]  seg_out_command;
  logic [37:2] seg_out_address;
  logic [14:0] seg_out_block_words;
  logic [14:0] seg_out_start;
  logic [9:0]  seg_out_words;
  logic [1:0]  seg_out_error;
  logic [7:0]  seg_out_hint_desc;
  logic [29:0] seg_out_hint_offset;

  walker_skid #(.WIDTH(145)) u_seg_skid (
    .clk, .rst(lane_rst),
    .in_valid(seg_out_valid), .in_ready(seg_out_ready),
    .in_data({seg_out_ctx, seg_out_block, seg_out_command, seg_out_address, seg_out_block_words, seg_out_start,
              seg_out_words, seg_out_trailer, seg_out_last, seg_out_command_end, seg_out_error,
              seg_out_hint_desc, seg_out_hint_offset}),
    .out_valid(seg_valid), .out_ready(seg_ready),
    .out_data({seg_ctx, seg_block, seg_command, seg_address, seg_block_words, seg_start,
               seg_words, seg_trailer, seg_last, seg_command_end, seg_error,
               seg_hint_desc, seg_hint_offset})
  );

  logic        desc_out_valid, desc_out_ready, desc_out_first, desc_out_last;
  logic [11:0] desc_out_ctx;
  logic [7:0]  desc_out_block;
  logic [37:2] desc_out_address;
  logic [14:0] desc_out_block_words;
  logic [29:0] desc_out_start;
  logic [5:0]  desc_out_command;
  logic [1:0]  desc_out_error;

  walker_skid #(.WIDTH(111), .FULL_RATE(1'b0)) u_desc_skid (
    .clk, .rst(lane_rst),
    .in_valid(desc_out_valid), .in_ready(desc_out_ready),
    .in_data({desc_out_ctx, desc_out_block, desc_out_address, desc_out_block_words, desc_out_first, desc_out_last,
              desc_out_start, desc_out_command, desc_out_error}),
    .out_valid(desc_valid), .out_ready(desc_ready),
    .out_data({desc_ctx, desc_block, desc_address, desc_block_words, desc_first, desc_last,
               desc_start, desc_command, desc_error})
  );

  logic        read_out_valid, read_out_ready;
  logic [11:0] read_out_ctx;
  logic [3:0]  read_out_entry;

  walker_skid #(.WIDTH(16), .FULL_RATE(1'b0)) u_read_skid (
    .clk, .rst(lane_rst),
    .in_valid(read_out_valid), .in_ready(read_out_ready), .in_data({read_out_ctx, read_out_entry}),
    .out_valid(chunk_read_valid), .out_ready(chunk_read_ready), .out_data({chunk_read_ctx, chunk_read_entry})
  );

  // WALKER SIGNALS
  logic [WALKERS-1:0] l_map_valid, l_map_ready;
  logic [WALKERS-1:0] l_seg_valid, l_seg_ready, l_seg_trailer, l_seg_last, l_seg_command_end;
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
  logic [WALKERS-1:0] next_waiting;            // a next request waits for the walker
  logic [11:0] next_waiting_ctx [WALKERS];
  logic [7:0]  next_waiting_block [WALKERS];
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

  always_ff @(posedge clk or posedge lane_rst)
    if (lane_rst)
      lane_room <= '0;
    else
      for (int k = 0; k < LANES; k++)
        lane_room[k] <= l_room[walker_of(2'(k))];

  for (genvar k = 0; k < WALKERS; k++) begin : walker
    walker_lane #(.SET_BITS(5)) u_lane (
      .clk, .rst(lane_rst),
      .map_valid(l_map_valid[k]), .map_ready(l_map_ready[k]),
      .map_ctx(map_in_ctx), .map_offset({map_in_offset, 2'b00}), .map_bytes({map_in_words, 2'b00}),
      .map_hint_desc(map_in_hint_desc), .map_hint_offset(map_in_hint_offset),
      .seg_valid(l_seg_valid[k]), .seg_ready(l_seg_ready[k]),
      .seg_ctx(l_seg_ctx[k]), .seg_block(l_seg_block[k]), .seg_command(l_seg_command[k]),
      .seg_address(l_seg_address[k]), .seg_block_words(l_seg_block_words[k]),
      .seg_start(l_seg_start[k]), .seg_words(l_seg_words[k]), .seg_trailer(l_seg_trailer[k]),
      .seg_last(l_seg_last[k]), .seg_command_end(l_seg_command_end[k]), .seg_error(l_seg_error[k]),
      .seg_hint_desc(l_seg_hint_desc[k]), .seg_hint_offset(l_seg_hint_offset[k]),
      .next_valid(l_next_valid[k]), .next_ready(l_next_ready[k]), .next_ctx(next_waiting_ctx[k]),
      .next_block(next_waiting_block[k]),
      .desc_valid(l_desc_valid[k]), .desc_ready(l_desc_ready[k]),
      .desc_ctx(l_desc_ctx[k]), .desc_block(l_desc_block[k]), .desc_address(l_desc_address[k]),
      .desc_block_words(l_desc_block_words[k]), .desc_first(l_desc_first[k]),
      .desc_last(l_desc_last[k]), .desc_start(l_desc_start[k]),
      .desc_command(l_desc_command[k]), .desc_error(l_desc_error[k]),
      .lane_room(l_room[k]),
      .lane_fill_valid(l_fill_valid[k]), .lane_fill_ready(l_fill_ready[k]),
      .lane_fill_ctx(fill_in_ctx), .lane_fill_entry(fill_in_entry), .lane_fill_item(fill_in_item),
      .lane_fill_syndrome(fill_in_syndrome), .lane_fill_last(fill_in_last),
      .lane_drop_valid(l_drop_valid[k]), .lane_drop_ready(l_drop_ready[k]), .lane_drop_ctx(drop_in_ctx),
      .chunk_read_valid(l_read_valid[k]), .chunk_read_ready(l_read_ready[k]),
      .chunk_read_ctx(l_read_ctx[k]), .chunk_read_entry(l_read_entry[k]),
      .chunk_data_valid(l_data_valid[k]), .chunk_data_ready(l_data_ready[k]),
      .chunk_data(data_in), .chunk_data_check(data_in_check), .chunk_data_error(data_in_error),
      .chunk_data_last(data_in_last),
      .ecc_corrected(l_corrected[k]), .ecc_uncorrectable(l_uncorrectable[k])
    );
  end

  // MAP ROUTING AND SEGMENT ORDER
  // Segments leave in request order: the order queue names the walker of each
  // map request in flight, and a request leaves the queue with its last segment.
  walker_t    map_order [ORDER];
  order_count_t map_count;
  order_t     map_head, map_tail;
  logic       map_push, map_pop;

  // A map request waits at the head of the buffer for its walker. Unlike next
  // requests, maps gain nothing from a request register per walker: in the
  // rate run it took loop time from the next requests.
  always_comb
    for (int k = 0; k < WALKERS; k++)
      l_map_valid[k] = map_in_valid && walker_of(map_in_lane) == walker_t'(k) && map_count != order_count_t'(ORDER);

  assign map_in_ready = l_map_ready[walker_of(map_in_lane)] && map_count != order_count_t'(ORDER);
  assign map_push     = map_in_valid && map_in_ready;

  walker_t seg_walker;
  assign seg_walker    = map_order[map_head];
  assign seg_out_valid = map_count != '0 && l_seg_valid[seg_walker];
  assign map_pop       = seg_out_valid && seg_out_ready && seg_out_last;

  always_comb
    for (int k = 0; k < WALKERS; k++)
      l_seg_ready[k] = map_count != '0 && seg_walker == walker_t'(k) && seg_out_ready;

  assign seg_out_ctx         = l_seg_ctx[seg_walker];
  assign seg_out_block       = l_seg_block[seg_walker];
  assign seg_out_command     = l_seg_command[seg_walker];
  assign seg_out_address     = l_seg_address[seg_walker];
  assign seg_out_block_words = l_seg_block_words[seg_walker];
  assign seg_out_start       = l_seg_start[seg_walker];
  assign seg_out_words       = l_seg_words[seg_walker];
  assign seg_out_trailer     = l_seg_trailer[seg_walker];
  assign seg_out_last        = l_seg_last[seg_walker];
  assign seg_out_command_end = l_seg_command_end[seg_walker];
  assign seg_out_error       = l_seg_error[seg_walker];
  assign seg_out_hint_desc   = l_seg_hint_desc[seg_walker];
  assign seg_out_hint_offset = l_seg_hint_offset[seg_walker];

  always_ff @(posedge clk or posedge lane_rst) begin
    if (lane_rst) begin
      map_count <= '0;
      map_head <= '0;
      map_tail <= '0;
    end else begin
      if (map_push)
        map_tail <= map_tail + order_t'(1);
      if (map_pop)
        map_head <= map_head + order_t'(1);
      map_count <= map_count + order_count_t'(map_push) - order_count_t'(map_pop);
    end
  end

  always_ff @(posedge clk)
    if (map_push)
      map_order[map_tail] <= walker_of(map_in_lane);

  // NEXT ROUTING AND DESCRIPTOR ORDER
  walker_t    next_order [ORDER];
  order_count_t next_count;
  order_t     next_head, next_tail;
  logic       next_push, next_pop;

  // Each walker has a request of its own waiting, so that a request for a busy
  // walker does not hold up one for the other.
  assign l_next_valid  = next_waiting;
  assign next_in_ready = !next_waiting[walker_of(next_in_lane)] && next_count != order_count_t'(ORDER);
  assign next_push     = next_in_valid && next_in_ready;

  always_ff @(posedge clk or posedge lane_rst)
    if (lane_rst)
      next_waiting <= '0;
    else
      for (int k = 0; k < WALKERS; k++)
        if (next_push && walker_of(next_in_lane) == walker_t'(k))
          next_waiting[k] <= 1'b1;
        else if (l_next_ready[k])
          next_waiting[k] <= 1'b0;

  always_ff @(posedge clk)
    for (int k = 0; k < WALKERS; k++)
      if (next_push && walker_of(next_in_lane) == walker_t'(k)) begin
        next_waiting_ctx[k] <= next_in_ctx;
        next_waiting_block[k] <= next_in_block;
      end

  walker_t desc_walker;
  assign desc_walker    = next_order[next_head];
  assign desc_out_valid = next_count != '0 && l_desc_valid[desc_walker];
  assign next_pop       = desc_out_valid && desc_out_ready;

  always_comb
    for (int k = 0; k < WALKERS; k++)
      l_desc_ready[k] = next_count != '0 && desc_walker == walker_t'(k) && desc_out_ready;

  assign desc_out_ctx         = l_desc_ctx[desc_walker];
  assign desc_out_block       = l_desc_block[desc_walker];
  assign desc_out_address     = l_desc_address[desc_walker];
  assign desc_out_block_words = l_desc_block_words[desc_walker];
  assign desc_out_first       = l_desc_first[desc_walker];
  assign desc_out_last        = l_desc_last[desc_walker];
  assign desc_out_start       = l_desc_start[desc_walker];
  assign desc_out_command     = l_desc_command[desc_walker];
  assign desc_out_error       = l_desc_error[desc_walker];

  always_ff @(posedge clk or posedge lane_rst) begin
    if (lane_rst) begin
      next_count <= '0;
      next_head <= '0;
      next_tail <= '0;
    end else begin
      if (next_push)
        next_tail <= next_tail + order_t'(1);
      if (next_pop)
        next_head <= next_head + order_t'(1);
      next_count <= next_count + order_count_t'(next_push) - order_count_t'(next_pop);
    end
  end

  always_ff @(posedge clk)
    if (next_push)
      next_order[next_tail] <= walker_of(next_in_lane);

  // LANE FILL
  always_comb
    for (int k = 0; k < WALKERS; k++)
      l_fill_valid[k] = fill_in_valid && walker_of(fill_in_lane) == walker_t'(k);

  assign fill_in_ready = l_fill_ready[walker_of(fill_in_lane)];

  // LANE DROP
  // A context lives only in the walker of its lane, since fills, maps and next
  // requests all carry the lane, so only that walker drops it. The other walker
  // keeps its room and its manager while the drop waits.
  always_comb
    for (int k = 0; k < WALKERS; k++)
      l_drop_valid[k] = drop_in_valid && walker_of(drop_in_lane) == walker_t'(k);

  assign drop_in_ready = l_drop_ready[walker_of(drop_in_lane)];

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

  assign read_out_valid = l_read_valid[read_grant];
  assign read_out_ctx   = l_read_ctx[read_grant];
  assign read_out_entry = l_read_entry[read_grant];
  assign read_push      = read_out_valid && read_out_ready;

  always_comb
    for (int k = 0; k < WALKERS; k++)
      l_read_ready[k] = read_grant == walker_t'(k) && read_out_ready;

  walker_t data_walker;
  assign data_walker   = read_order[read_head];
  assign data_in_ready = read_count != 2'd0 && l_data_ready[data_walker];
  assign read_pop      = data_in_valid && data_in_ready && data_in_last;

  always_comb
    for (int k = 0; k < WALKERS; k++)
      l_data_valid[k] = data_in_valid && read_count != 2'd0 && data_walker == walker_t'(k);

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
  always_ff @(posedge clk or posedge lane_rst)
    if (lane_rst) begin
      ecc_corrected <= '0;
      ecc_uncorrectable <= '0;
    end else begin
      ecc_corrected <= 3'($countones(l_corrected));
      ecc_uncorrectable <= 3'($countones(l_uncorrectable));
    end

endmodule
