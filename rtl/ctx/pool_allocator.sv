// Descriptor-pool allocator: on-chip stack of free chunks backed by a free list in the SRAM pool.
module pool_allocator #(
  parameter int POOL_CHUNKS = 27648,
  parameter int STACK_LOG2 = 4
) (
  input  logic              clk,
  input  logic              rst,

  // ALLOCATION, one port per command unit
  input  logic [1:0]        alloc_valid,
  output logic [1:0]        alloc_ready,
  output logic [1:0]        grant_valid,
  output logic [1:0][14:0]  grant_chunk,
  output logic [1:0]        grant_empty,

  // RELEASE
  input  logic [1:0]        free_valid,
  output logic [1:0]        free_ready,
  input  logic [1:0][14:0]  free_chunk,

  // SRAM: link writes (spill) and link reads (fetch)
  output logic              sram_valid,
  input  logic              sram_ready,
  output logic              sram_write,
  output logic [18:0]       sram_item,
  output logic [63:0]       sram_data,
  input  logic              link_valid,
  input  logic [14:0]       link_data,    // next chunk on the list
  input  logic              link_error,

  output logic [14:0]       pool_free
);

  localparam int STACK_DEPTH = 1 << STACK_LOG2;
  localparam logic [18:0] POOL_ITEM_BASE = 19'h14000;

  // STATE
  logic [14:0]           stack [STACK_DEPTH];
  logic [STACK_LOG2:0]   stack_count;
  logic [14:0]           fresh;            // chunks at and above this were never handed out
  logic [14:0]           list_head;
  logic [14:0]           list_count;       // chunks on the SRAM free list
  logic                  fetching;
  logic                  alloc_turn, free_turn;

  logic fresh_left;
  assign fresh_left = fresh != 15'(POOL_CHUNKS);

  // ALLOCATION CHOICE
  // A port is served from the stack, then from never-used chunks. When both are
  // empty but the SRAM list is not, the port waits for the fetch in progress.
  logic       alloc_any, alloc_port;
  logic       from_stack, from_fresh, answer_empty;
  logic [14:0] stack_top;

  assign alloc_port = (alloc_valid == 2'b11) ? alloc_turn : alloc_valid[1];
  assign stack_top = stack[stack_count[STACK_LOG2-1:0] - 1'b1];
  assign from_stack = stack_count != 0;
  assign from_fresh = !from_stack && fresh_left;
  assign answer_empty = pool_free == 0;
  assign alloc_any = |alloc_valid && (from_stack || from_fresh || answer_empty);
  assign alloc_ready = alloc_any ? (2'b01 << alloc_port) : 2'b00;

  // RELEASE CHOICE
  // A freed chunk goes on the stack while there is room (one place is kept
  // for a fetch in flight), else it is spilled to the head of the SRAM list.
  logic       free_any, free_port, free_push, free_spill;
  logic       sram_busy, stack_room;
  logic [14:0] freed;

  assign free_port = (free_valid == 2'b11) ? free_turn : free_valid[1];
  assign freed = free_chunk[free_port];
  // Both sums come from flops, so that the pop only selects between them. They
  // are kept to the count's width plus one bit, so each is a short carry chain.
  logic room_after_pop, room_without_pop;
  logic [STACK_LOG2+1:0] stack_fill;
  assign stack_fill       = (STACK_LOG2+2)'(stack_count) + (STACK_LOG2+2)'(fetching);
  assign room_after_pop   = stack_fill <= (STACK_LOG2+2)'(STACK_DEPTH);
  assign room_without_pop = stack_fill < (STACK_LOG2+2)'(STACK_DEPTH);
  assign stack_room = (alloc_any && from_stack) ? room_after_pop : room_without_pop;
  // Frees wait in the cycle a fetched link returns, which pushes its own chunk,
  // and no spill moves the list head while a fetch of it is in flight.
  assign free_push = |free_valid && !link_valid && stack_room;
  assign free_spill = |free_valid && !link_valid && !stack_room && !sram_busy && !fetching;
  assign free_any = free_push || free_spill;
  assign free_ready = free_any ? (2'b01 << free_port) : 2'b00;

  // FETCH
  logic start_fetch;
  assign start_fetch = !fetching && !sram_busy && !free_spill && list_count != 0 && !fresh_left
                       && stack_count <= (STACK_LOG2+1)'(STACK_DEPTH / 2);

  // SRAM REQUEST REGISTER
  // One request at a time keeps a spill ahead of any later fetch of the same link.
  assign sram_busy = sram_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      sram_valid <= 1'b0;
    else if (free_spill || start_fetch)
      sram_valid <= 1'b1;
    else if (sram_ready)
      sram_valid <= 1'b0;

  always_ff @(posedge clk)
    if (free_spill) begin
      sram_write <= 1'b1;
      sram_item <= POOL_ITEM_BASE + {freed, 4'd0};
      sram_data <= {49'd0, list_head};
    end else if (start_fetch) begin
      sram_write <= 1'b0;
      sram_item <= POOL_ITEM_BASE + {list_head, 4'd0};
      sram_data <= '0;
    end

  // STACK AND COUNTS
  logic pop, push_free, push_fetch;
  assign pop = alloc_any && from_stack;
  assign push_free = free_push;
  assign push_fetch = link_valid;

  always_ff @(posedge clk) begin
    // a simultaneous pop and push reuse the popped place
    if ((push_free || push_fetch) && pop)
      stack[stack_count[STACK_LOG2-1:0] - 1'b1] <= push_free ? freed : list_head;
    else if (push_free || push_fetch)
      stack[stack_count[STACK_LOG2-1:0]] <= push_free ? freed : list_head;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stack_count <= '0;
      fresh <= '0;
      list_head <= '0;
      list_count <= '0;
      fetching <= 1'b0;
      alloc_turn <= 1'b0;
      free_turn <= 1'b0;
      grant_valid <= '0;
    end else begin
      grant_valid <= alloc_ready;
      if (alloc_any)
        alloc_turn <= !alloc_port;
      if (free_any)
        free_turn <= !free_port;

      stack_count <= stack_count + (STACK_LOG2+1)'(push_free) + (STACK_LOG2+1)'(push_fetch)
                     - (STACK_LOG2+1)'(pop);

      if (alloc_any && from_fresh)
        fresh <= fresh + 1'b1;

      if (free_spill) begin
        list_head <= freed;
        list_count <= list_count + 1'b1;
      end

      if (start_fetch)
        fetching <= 1'b1;
      if (link_valid) begin
        fetching <= 1'b0;
        // A link that can't be trusted ends the list: the chunks behind it are
        // lost to the pool and taken out of the free count.
        if (link_error) begin
          list_count <= '0;
        end else begin
          list_head <= link_data;
          list_count <= list_count - 1'b1;
        end
      end
    end

  logic [14:0] lost;
  assign lost = (link_valid && link_error) ? list_count - 1'b1 : 15'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      pool_free <= 15'(POOL_CHUNKS);
    else
      pool_free <= pool_free + (free_any ? 15'd1 : 15'd0) - ((alloc_any && !answer_empty) ? 15'd1 : 15'd0) - lost;

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (alloc_ready[p]) begin
        grant_chunk[p] <= from_stack ? stack_top : fresh;
        grant_empty[p] <= answer_empty;
      end

endmodule
