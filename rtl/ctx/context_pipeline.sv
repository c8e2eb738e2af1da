// Context cache: index table, 1,024 slots of four items, blocking miss engine.
module context_pipeline #(
  parameter int CLIENTS = 6
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [CLIENTS-1:0]          client_blocked,

  // REQUESTS: op 0 read, 1 write, 2 close
  input  logic [CLIENTS-1:0]          req_valid,
  output logic [CLIENTS-1:0]          req_ready,
  input  logic [CLIENTS-1:0][1:0]     req_op,
  input  logic [CLIENTS-1:0][11:0]    req_ctx,
  input  logic [CLIENTS-1:0][7:0]     req_mask,
  input  logic [CLIENTS-1:0][255:0]   req_wdata,

  // RESPONSES share one data bus, one at a time
  output logic [CLIENTS-1:0]          rsp_valid,
  input  logic [CLIENTS-1:0]          rsp_ready,
  output logic [255:0]                rsp_data,
  output logic                        rsp_error,

  // SRAM: write-backs and fills
  output logic                        sram_valid,
  input  logic                        sram_ready,
  output logic                        sram_write,
  output logic [18:0]                 sram_item,
  output logic [63:0]                 sram_data,
  input  logic                        fill_valid,
  input  logic [63:0]                 fill_data,
  input  logic                        fill_error,

  output logic                        init_busy
);

  localparam int SLOTS = 1024;
  localparam logic [1:0] OP_READ = 2'd0, OP_WRITE = 2'd1, OP_CLOSE = 2'd2;
  localparam int CW = $clog2(CLIENTS);

  // Item 2 keeps the slot's context in bits [63:52] and a poison flag in bit
  // [51] (an uncorrectable fill). Clients see those bits as zero.
  function automatic logic [63:0] tag_item2(input logic [50:0] item, input logic [11:0] ctx, input logic poison);
    return {ctx, poison, item};
  endfunction

  // TABLES
  logic [11:0] index_ram [4096];                  // {cached, dirty, slot[9:0]}
  logic [11:0] index_read_address;
  logic [11:0] index_out;
  logic        index_write;
  logic [11:0] index_write_address;
  logic [11:0] index_write_data;

  always_ff @(posedge clk) begin
    if (index_write)
      index_ram[index_write_address] <= index_write_data;
    index_out <= index_ram[index_read_address];
  end

  logic        data_read;
  logic [9:0]  data_read_slot;
  logic [3:0]  data_write;
  logic [9:0]  data_write_slot;
  logic [3:0][63:0] data_write_item;
  logic [3:0][63:0] data_out;

  for (genvar i = 0; i < 4; i++) begin : item_ram
    logic [63:0] ram [SLOTS];
    always_ff @(posedge clk) begin
      if (data_write[i])
        ram[data_write_slot] <= data_write_item[i];
      if (data_read)
        data_out[i] <= ram[data_read_slot];
    end
  end

  // INITIALIZATION
  logic [12:0] init_count;
  assign init_busy = !init_count[12];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      init_count <= '0;
    else if (init_busy)
      init_count <= init_count + 1'b1;

  // STAGE REGISTERS
  typedef enum logic [1:0] { LOOKUP, MISS, RETRY, MODIFY } phase_t;

  logic          q_valid, l_valid;
  logic [1:0]    q_op, l_op;
  logic [CW-1:0] q_client, l_client;
  logic [11:0]   q_ctx, l_ctx;
  logic [7:0]    q_mask, l_mask;
  logic [255:0]  q_wdata, l_wdata;
  logic          q_drop, l_drop;
  phase_t        l_phase;
  logic [9:0]    l_slot;

  typedef enum logic [3:0] {
    M_IDLE, M_START, M_VICTIM_READ, M_VICTIM_TAG, M_VICTIM_ADDRESS, M_VICTIM_INDEX,
    M_WRITE_BACK, M_FILL, M_FILL_WAIT, M_INSTALL
  } miss_t;

  miss_t       miss;
  logic [9:0]  miss_slot;
  logic [11:0] miss_victim;
  logic [1:0]  miss_issued;
  logic [2:0]  miss_returned;
  logic        miss_poison;
  logic [10:0] slots_used;
  logic [9:0]  hand;

  // LOOKUP DECISIONS
  logic [CLIENTS-1:0] rsp_held;
  logic       rsp_pending;
  logic       hit;
  logic [9:0] hit_slot;
  logic       full_write;
  logic       l_read_hit, l_write_hit, l_close_hit, l_miss;
  logic       l_done;

  assign rsp_pending = |rsp_held;
  assign hit = index_out[11];
  assign hit_slot = index_out[9:0];
  assign full_write = l_op == OP_WRITE && l_mask[3:0] == 4'hF;

  assign l_read_hit  = l_valid && l_phase == LOOKUP && hit && l_op == OP_READ && !rsp_pending;
  assign l_write_hit = l_valid && l_phase == LOOKUP && hit && l_op == OP_WRITE;
  assign l_close_hit = l_valid && l_phase == LOOKUP && hit && l_op == OP_CLOSE && !rsp_pending;
  assign l_miss      = l_valid && l_phase == LOOKUP && !hit;
  assign l_done = l_read_hit || l_write_hit || (l_valid && l_phase == MODIFY);

  // ARBITER
  // Round robin over the six clients. Q moves on only in a cycle where L is
  // empty, which is also the cycle Q's own index entry is read, so L always
  // sees an entry no older than the last write to it.
  logic          q_moves, accept;
  logic [CW-1:0] winner;
  logic [CW-1:0] turn;
  logic [CLIENTS-1:0] eligible;

  assign eligible = req_valid & ~client_blocked;
  assign q_moves = q_valid && !l_valid && !init_busy;

  always_comb begin
    winner = turn;
    for (int k = CLIENTS - 1; k >= 0; k--)
      if (eligible[(32'(turn) + k) % CLIENTS])
        winner = CW'((32'(turn) + k) % CLIENTS);
  end

  assign accept = |eligible && !init_busy && (!q_valid || q_moves);
  assign req_ready = accept ? (CLIENTS'(1) << winner) : '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      turn <= '0;
      q_valid <= 1'b0;
      q_drop <= 1'b0;
    end else begin
      if (accept) begin
        turn <= (32'(winner) == CLIENTS - 1) ? '0 : winner + 1'b1;
        q_valid <= 1'b1;
        q_drop <= 1'b0;
      end else if (q_moves)
        q_valid <= 1'b0;
      else if (q_valid && client_blocked[q_client])
        q_drop <= 1'b1;
    end

  always_ff @(posedge clk)
    if (accept) begin
      q_op <= req_op[winner];
      q_client <= winner;
      q_ctx <= req_ctx[winner];
      q_mask <= req_mask[winner];
      q_wdata <= req_wdata[winner];
    end

  // LOOKUP STAGE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      l_valid <= 1'b0;
      l_phase <= LOOKUP;
      l_drop <= 1'b0;
    end else begin
      if (q_moves) begin
        l_valid <= 1'b1;
        l_phase <= LOOKUP;
        l_drop <= q_drop || client_blocked[q_client];
      end else if (l_done)
        l_valid <= 1'b0;
      else begin
        if (l_valid && client_blocked[l_client])
          l_drop <= 1'b1;
        if (l_close_hit)
          l_phase <= MODIFY;
        else if (l_miss)
          l_phase <= MISS;
        else if (miss == M_INSTALL)
          l_phase <= RETRY;
        else if (l_phase == RETRY)
          l_phase <= LOOKUP;
      end
    end

  always_ff @(posedge clk)
    if (q_moves) begin
      l_op <= q_op;
      l_client <= q_client;
      l_ctx <= q_ctx;
      l_mask <= q_mask;
      l_wdata <= q_wdata;
    end else if (l_close_hit)
      l_slot <= hit_slot;

  // RESPONSES
  // The item RAM's output register holds the response until it is taken, so
  // no read is started while one is pending.
  logic          rsp_upper;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      rsp_held <= '0;
    else begin
      rsp_held <= rsp_held & ~rsp_ready & ~client_blocked;
      if (l_read_hit && !l_drop && !client_blocked[l_client])
        rsp_held[l_client] <= 1'b1;
    end

  assign rsp_valid = rsp_held & ~client_blocked;

  always_ff @(posedge clk)
    if (l_read_hit)
      rsp_upper <= l_mask[3:0] == 4'h0 && l_mask[7:4] != 4'h0;

  // Items 4 to 7 are not kept: the SRAM holds four items per context.
  assign rsp_data = rsp_upper ? '0 : {data_out[3], {13'd0, data_out[2][50:0]}, data_out[1], data_out[0]};
  assign rsp_error = !rsp_upper && data_out[2][51];

  // MISS ENGINE
  logic [1:0] fill_order;
  logic [1:0] return_order;
  logic       victim_dirty;

  // Items are filled in the order 0, 1, 3, 2 so that item 2, which carries the
  // poison flag, is written after every error of the fill is known.
  function automatic logic [1:0] order(input logic [1:0] k);
    return (k == 2'd2) ? 2'd3 : (k == 2'd3) ? 2'd2 : k;
  endfunction

  assign fill_order = order(miss_issued);
  assign return_order = order(miss_returned[1:0]);
  assign victim_dirty = index_out[10];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      miss <= M_IDLE;
      slots_used <= '0;
      hand <= '0;
      miss_issued <= '0;
      miss_returned <= '0;
      miss_poison <= 1'b0;
    end else begin
      if (fill_valid) begin
        miss_returned <= miss_returned + 1'b1;
        if (fill_error)
          miss_poison <= 1'b1;
      end

      case (miss)
        M_IDLE:
          if (l_miss)
            miss <= M_START;

        M_START: begin
          miss_issued <= '0;
          miss_returned <= '0;
          miss_poison <= 1'b0;
          if (!slots_used[10]) begin
            miss_slot <= slots_used[9:0];
            slots_used <= slots_used + 1'b1;
            miss <= full_write ? M_INSTALL : M_FILL;
          end else begin
            miss_slot <= hand;
            hand <= hand + 1'b1;
            miss <= M_VICTIM_READ;
          end
        end

        M_VICTIM_READ:
          if (!rsp_pending)
            miss <= M_VICTIM_TAG;

        M_VICTIM_TAG: begin
          miss_victim <= data_out[2][63:52];
          miss <= M_VICTIM_ADDRESS;
        end

        M_VICTIM_ADDRESS:
          miss <= M_VICTIM_INDEX;

        M_VICTIM_INDEX:
          if (victim_dirty)
            miss <= M_WRITE_BACK;
          else
            miss <= full_write ? M_INSTALL : M_FILL;

        M_WRITE_BACK:
          if (sram_ready) begin
            miss_issued <= miss_issued + 1'b1;
            if (miss_issued == 2'd3)
              miss <= full_write ? M_INSTALL : M_FILL;
          end

        M_FILL:
          if (sram_ready) begin
            miss_issued <= miss_issued + 1'b1;
            if (miss_issued == 2'd3)
              miss <= M_FILL_WAIT;
          end

        M_FILL_WAIT:
          if (miss_returned == 3'd4)
            miss <= M_INSTALL;

        M_INSTALL:
          miss <= M_IDLE;

        default:
          miss <= M_IDLE;
      endcase
    end

  // SRAM REQUESTS
  assign sram_valid = miss == M_WRITE_BACK || miss == M_FILL;
  assign sram_write = miss == M_WRITE_BACK;

  always_comb begin
    if (miss == M_WRITE_BACK) begin
      sram_item = {5'd0, miss_victim, miss_issued};
      sram_data = data_out[miss_issued];
      if (miss_issued == 2'd2)
        sram_data[63:52] = '0;
    end else begin
      sram_item = {5'd0, l_ctx, fill_order};
      sram_data = '0;
    end
  end

  // INDEX TABLE PORTS
  always_comb begin
    if (miss == M_VICTIM_ADDRESS)
      index_read_address = miss_victim;
    else if (l_valid)
      index_read_address = l_ctx;
    else
      index_read_address = q_ctx;

    index_write = 1'b0;
    index_write_address = l_ctx;
    index_write_data = '0;
    if (init_busy) begin
      index_write = 1'b1;
      index_write_address = init_count[11:0];
    end else if (miss == M_VICTIM_INDEX) begin
      index_write = 1'b1;
      index_write_address = miss_victim;
    end else if (miss == M_INSTALL) begin
      index_write = 1'b1;
      index_write_data = {2'b10, miss_slot};
    end else if (l_write_hit) begin
      index_write = 1'b1;
      index_write_data = {2'b11, hit_slot};
    end else if (l_valid && l_phase == MODIFY) begin
      index_write = 1'b1;
      index_write_data = {2'b11, l_slot};
    end
  end

  // ITEM RAM PORTS
  always_comb begin
    data_read = 1'b0;
    data_read_slot = hit_slot;
    if (miss == M_VICTIM_READ) begin
      data_read = !rsp_pending;
      data_read_slot = miss_slot;
    end else if (l_read_hit || l_close_hit)
      data_read = 1'b1;

    data_write = '0;
    data_write_slot = hit_slot;
    data_write_item = l_wdata;
    data_write_item[2] = tag_item2(l_wdata[178:128], l_ctx, 1'b0);
    if (fill_valid) begin
      data_write[return_order] = 1'b1;
      data_write_slot = miss_slot;
      for (int i = 0; i < 4; i++)
        data_write_item[i] = fill_data;
      data_write_item[2] = tag_item2(fill_data[50:0], l_ctx, miss_poison || fill_error || fill_data[51]);
    end else if (l_write_hit)
      data_write = l_mask[3:0];
    else if (l_valid && l_phase == MODIFY) begin
      data_write = 4'b0001;
      data_write_slot = l_slot;
      data_write_item[0] = {data_out[0][63:1], 1'b0};
    end
  end

endmodule
