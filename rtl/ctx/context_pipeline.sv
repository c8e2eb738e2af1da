// Context cache: index table, 1,024 slots of two items, slot tag store, miss engine with two fills in flight.
module context_pipeline #(
  parameter int CLIENTS = 6
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [CLIENTS-1:0]          client_blocked,
  input  logic [CLIENTS-1:0]          client_blocked_next,   // the same a cycle ahead

  // REQUESTS in the order they were taken: op 0 read, 1 write, 2 close
  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic [$clog2(CLIENTS)-1:0]  req_client,
  input  logic [1:0]                  req_op,
  input  logic [11:0]                 req_ctx,
  input  logic [1:0]                  req_mask,
  input  logic [127:0]                req_wdata,
  input  logic                        req_drop,

  // RESPONSES share one data bus, one at a time
  output logic [CLIENTS-1:0]          rsp_valid,
  input  logic [CLIENTS-1:0]          rsp_ready,
  output logic [127:0]                rsp_data,
  output logic                        rsp_error,

  // SRAM: write-backs and fills
  output logic                        sram_valid,
  input  logic                        sram_ready,
  output logic                        sram_write,
  output logic [18:0]                 sram_item,
  output logic [63:0]                 sram_data,
  output logic                        sram_poison,
  input  logic                        fill_valid,
  input  logic [63:0]                 fill_data,
  input  logic                        fill_error,

  output logic                        init_busy
);

  localparam int SLOTS = 1024;
  localparam logic [1:0] OP_READ = 2'd0, OP_WRITE = 2'd1, OP_CLOSE = 2'd2;
  localparam int CW = $clog2(CLIENTS);

  // INDEX TABLE: {cached, slot[9:0]}, written only by the miss engine and the sweep
  // A read that meets a write of its address is corrected by the forwarding
  // below, so the block RAM needs no read-first logic.
  (* no_rw_check *) logic [10:0] index_ram [4096];
  logic [11:0] index_read_address;
  logic [10:0] index_out;
  logic        index_write;
  logic [11:0] index_write_address;
  logic [10:0] index_write_data;

  always_ff @(posedge clk) begin
    if (index_write)
      index_ram[index_write_address] <= index_write_data;
    index_out <= index_ram[index_read_address];
  end

  // ITEM STORE: per item {poison, data[63:0]}
  // No slot is read and written in one cycle: a slot is read only for a read hit
  // or a victim, and written only by a write hit, a fill or an install, each in a
  // cycle of its own.
  logic        data_read;
  logic [9:0]  data_read_slot;
  logic [1:0]  data_write;
  logic [9:0]  data_write_slot;
  logic [1:0][64:0] data_write_item;
  logic [1:0][64:0] data_out;

  for (genvar i = 0; i < 2; i++) begin : item_ram
    (* no_rw_check *) logic [64:0] ram [SLOTS];
    always_ff @(posedge clk) begin
      if (data_write[i])
        ram[data_write_slot] <= data_write_item[i];
      if (data_read)
        data_out[i] <= ram[data_read_slot];
    end
  end

  // SLOT TAG STORE: {dirty, ctx[11:0]} of the context that owns each slot
  logic        tag_write;
  logic [9:0]  tag_write_slot;
  logic [12:0] tag_write_data;
  (* no_rw_check *) logic [12:0] tag_ram [SLOTS];
  logic [12:0] tag_out;

  always_ff @(posedge clk) begin
    if (tag_write)
      tag_ram[tag_write_slot] <= tag_write_data;
    if (data_read)
      tag_out <= tag_ram[data_read_slot];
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
  // Q takes one request, B holds it while its index entry is read, C decides.
  // Each stage moves on only into an empty stage, so every enable comes from a
  // register and the pipeline takes a request every two cycles.
  typedef enum logic { LOOKUP, MISS } phase_t;

  logic          q_valid, b_valid, c_valid;
  logic [1:0]    q_op, b_op, c_op;
  logic [CW-1:0] q_client, b_client, c_client;
  logic [11:0]   q_ctx, b_ctx, c_ctx;
  logic [1:0]    q_mask, b_mask, c_mask;
  logic [127:0]  q_wdata, b_wdata, c_wdata;
  logic          q_drop, b_drop, c_drop;
  logic          b_fresh;
  logic [10:0]   b_entry, c_entry;
  phase_t        c_phase;

  typedef enum logic [3:0] {
    M_IDLE, M_VICTIM_READ, M_VICTIM_TAG, M_VICTIM_CLEAR, M_WRITE_BACK, M_FILL, M_PARK, M_INSTALL
  } miss_t;

  miss_t       miss;
  logic [9:0]  miss_slot;
  logic [11:0] miss_victim;
  logic        miss_dirty;
  logic [1:0][64:0] miss_items;
  logic        miss_issued;
  logic        miss_evicts;                  // the victim is cleared and written back after the fill
  logic        fill_early;                   // the fill is offered during the victim read
  logic [10:0] slots_used;
  logic [9:0]  hand;

  // FILL TABLE: a ring of two misses in decision order, each from its decision
  // in C to its install. Fill returns go to the oldest entry not yet filled.
  localparam int FILLS = 2;
  logic [FILLS-1:0]         fill_valid_entry;
  logic [FILLS-1:0]         fill_parked;
  logic [FILLS-1:0]         fill_read;
  logic [FILLS-1:0]         fill_drop;
  logic [FILLS-1:0][9:0]    fill_slot;
  logic [FILLS-1:0][11:0]   fill_ctx;
  logic [FILLS-1:0][CW-1:0] fill_client;
  logic [FILLS-1:0][1:0]    fill_mask;
  logic [FILLS-1:0][1:0]    fill_returned;
  logic                     table_head, table_tail, table_filling;
  logic                     table_full;
  logic                     install_due, install, install_read;
  logic [11:0]              install_ctx;
  logic [9:0]               install_slot;
  logic                     return_skip;

  assign table_full = &fill_valid_entry;

  // DECISIONS IN C
  logic [CLIENTS-1:0] rsp_held;
  logic       rsp_loading;
  logic       rsp_busy;
  logic       hit;
  logic [9:0] hit_slot;
  logic       full_write;
  logic       c_read_hit, c_write_hit, c_close_miss, c_miss;
  logic       c_wait, c_decides;
  logic       c_done;

  assign hit = c_entry[10];
  assign hit_slot = c_entry[9:0];
  assign full_write = c_op == OP_WRITE && c_mask == 2'b11;


  // A close writes item 0 as zero, with mask 01 from the intake. On a miss it
  // goes to the SRAM from C and takes no slot, because a closed context is not
  // read again before its next open writes both items. An install takes the
  // tag store, the item store's read port and the response register, and a
  // fill item the item store's write port, so hits wait for them. A hit waits
  // from the cycle the oldest entry is due, so that the store addresses do not
  // depend on the install's decision.
  assign c_read_hit   = c_decides && hit && c_op == OP_READ && !rsp_busy && !install_due;
  assign c_write_hit  = c_decides && hit && c_op != OP_READ && !fill_valid && !install_due;
  assign c_close_miss = c_decides && !hit && c_op == OP_CLOSE;
  assign c_miss       = c_decides && !hit && c_op != OP_CLOSE && (full_write || !table_full);
  assign c_done = c_read_hit || c_write_hit || (c_close_miss && sram_ready)
                  || ((miss == M_PARK || miss == M_INSTALL) && !fill_valid);

  // INTAKE
  // A request taken from a blocked client is still served, because its client
  // saw it taken. Its read gets no response.
  logic accept, q_moves, b_moves;

  assign q_moves = q_valid && !b_valid;
  assign b_moves = b_valid && !c_valid;
  assign accept = req_valid && !q_valid && !init_busy;
  assign req_ready = accept;

  // Q STAGE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      q_valid <= 1'b0;
      q_drop <= 1'b0;
    end else begin
      if (accept) begin
        q_valid <= 1'b1;
        q_drop <= req_drop;
      end else begin
        if (q_moves)
          q_valid <= 1'b0;
        if (q_valid && client_blocked[q_client])
          q_drop <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (accept) begin
      q_op <= req_op;
      q_client <= req_client;
      q_ctx <= req_ctx;
      q_mask <= req_mask;
      q_wdata <= req_wdata;
    end

  // The index entry of Q is read in the cycle Q moves to B.
  assign index_read_address = q_ctx;

  // ENTRY FORWARDING
  // The entry read for B misses a table write made in the cycle of the read,
  // and B and C wait while the miss engine installs and evicts. Every index
  // write is therefore also applied to the entries that B and C hold. Each
  // writer is compared on its own, so that no decision passes through the
  // write port's address multiplexer. The sweep needs no forwarding, because
  // no request is taken during it.
  logic        last_write;
  logic [11:0] last_write_address;
  logic [10:0] last_write_data;
  logic [10:0] b_seen, b_current, c_current;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      last_write <= 1'b0;
    else
      last_write <= index_write;

  always_ff @(posedge clk) begin
    last_write_address <= index_write_address;
    last_write_data <= index_write_data;
  end

  always_comb begin
    if (!b_fresh)
      b_seen = b_entry;
    else if (last_write && last_write_address == b_ctx)
      b_seen = last_write_data;
    else
      b_seen = index_out;
    b_current = b_seen;
    c_current = c_entry;
    if (install && install_ctx == b_ctx)
      b_current = {1'b1, install_slot};
    else if (miss == M_VICTIM_CLEAR && miss_victim == b_ctx)
      b_current = '0;
    else if (miss == M_INSTALL && c_ctx == b_ctx)
      b_current = {1'b1, miss_slot};
    if (install && install_ctx == c_ctx)
      c_current = {1'b1, install_slot};
    else if (miss == M_VICTIM_CLEAR && miss_victim == c_ctx)
      c_current = '0;
    else if (miss == M_INSTALL)
      c_current = {1'b1, miss_slot};
  end

  // B STAGE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      b_valid <= 1'b0;
      b_drop <= 1'b0;
      b_fresh <= 1'b0;
    end else begin
      if (q_moves) begin
        b_valid <= 1'b1;
        b_drop <= q_drop || client_blocked[q_client];
        b_fresh <= 1'b1;
      end else begin
        if (b_moves)
          b_valid <= 1'b0;
        if (b_valid && client_blocked[b_client])
          b_drop <= 1'b1;
        b_fresh <= 1'b0;
      end
    end

  always_ff @(posedge clk) begin
    if (q_moves) begin
      b_op <= q_op;
      b_client <= q_client;
      b_ctx <= q_ctx;
      b_mask <= q_mask;
      b_wdata <= q_wdata;
    end
    if (!q_moves)
      b_entry <= b_current;
  end

  // TABLE WAIT
  // A request for a context in the fill table waits in C for its install. A
  // read also waits while a read of its client is in the table, so that every
  // client's responses keep their order. The wait is registered from the
  // request that C will hold and the entries that stay, which keeps the table
  // compares out of the hit decision. No entry is added while C takes a request.
  logic [11:0]   c_ctx_next;
  logic [1:0]    c_op_next;
  logic [CW-1:0] c_client_next;
  logic          c_wait_next;

  always_comb begin
    c_ctx_next = b_moves ? b_ctx : c_ctx;
    c_op_next = b_moves ? b_op : c_op;
    c_client_next = b_moves ? b_client : c_client;
    c_wait_next = 1'b0;
    for (int k = 0; k < FILLS; k++)
      if (fill_valid_entry[k] && !(install && table_head == 1'(k))
          && (fill_ctx[k] == c_ctx_next
              || (fill_read[k] && c_op_next == OP_READ && fill_client[k] == c_client_next)))
        c_wait_next = 1'b1;
  end

  // C decides when it holds a request in LOOKUP that does not wait. The flag
  // is a flop loaded from the next values, which keeps it one LUT from the hit
  // decision's outputs.
  logic   c_valid_next;
  phase_t c_phase_next;

  always_comb begin
    c_valid_next = b_moves || (c_valid && !c_done);
    if (b_moves)
      c_phase_next = LOOKUP;
    else if (c_miss)
      c_phase_next = MISS;
    else if (miss == M_INSTALL)
      c_phase_next = LOOKUP;
    else
      c_phase_next = c_phase;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      c_wait <= 1'b0;
      c_decides <= 1'b0;
    end else begin
      c_wait <= c_wait_next;
      c_decides <= c_valid_next && c_phase_next == LOOKUP && !c_wait_next;
    end

  // C STAGE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      c_valid <= 1'b0;
      c_drop <= 1'b0;
      c_phase <= LOOKUP;
    end else begin
      c_valid <= c_valid_next;
      c_phase <= c_phase_next;
      if (b_moves)
        c_drop <= b_drop || client_blocked[b_client];
      else if (c_valid && client_blocked[c_client])
        c_drop <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (b_moves) begin
      c_op <= b_op;
      c_client <= b_client;
      c_ctx <= b_ctx;
      c_mask <= b_mask;
      c_wdata <= b_wdata;
      c_entry <= b_current;
    end else
      c_entry <= c_current;
  end

  // RESPONSES
  // A read hit loads the response register a cycle later. No read hit is
  // decided while a response is loading or waiting for its client. The busy
  // flag is a flop of its own, loaded from the next values, because the
  // install's decision depends on it.
  logic [CW-1:0]      rsp_load_client;
  logic [1:0]         rsp_load_mask;
  logic               rsp_loading_next;
  logic [CLIENTS-1:0] rsp_held_next;

  always_comb begin
    rsp_loading_next = (c_read_hit && !c_drop && !client_blocked[c_client])
                       || (install_read && !fill_drop[table_head] && !client_blocked[fill_client[table_head]]);
    rsp_held_next = rsp_held & ~rsp_ready & ~client_blocked_next;
    if (rsp_loading && !client_blocked_next[rsp_load_client])
      rsp_held_next[rsp_load_client] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rsp_loading <= 1'b0;
      rsp_held <= '0;
      rsp_busy <= 1'b0;
    end else begin
      rsp_loading <= rsp_loading_next;
      rsp_held <= rsp_held_next;
      rsp_busy <= rsp_loading_next || |rsp_held_next;
    end

  always_ff @(posedge clk) begin
    if (install_read) begin
      rsp_load_client <= fill_client[table_head];
      rsp_load_mask <= fill_mask[table_head];
    end else if (c_read_hit) begin
      rsp_load_client <= c_client;
      rsp_load_mask <= c_mask;
    end
    if (rsp_loading) begin
      rsp_data <= {data_out[1][63:0] & {64{rsp_load_mask[1]}}, data_out[0][63:0] & {64{rsp_load_mask[0]}}};
      rsp_error <= |(rsp_load_mask & {data_out[1][64], data_out[0][64]});
    end
  end

  // A response is dropped in the cycle its client's reset arrives, so valid comes from the flop.
  assign rsp_valid = rsp_held;

  // MISS ENGINE
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      miss <= M_IDLE;
      slots_used <= '0;
      hand <= '0;
      miss_issued <= 1'b0;
      fill_early <= 1'b0;
    end else begin
      // a flop, so that the source's valid to the SRAM arbiter stays shallow
      if (miss == M_IDLE && c_miss && slots_used[10] && !full_write)
        fill_early <= 1'b1;
      else if (miss == M_VICTIM_TAG)
        fill_early <= 1'b0;

      case (miss)
        M_IDLE:
          if (c_miss) begin
            miss_issued <= 1'b0;
            miss_evicts <= slots_used[10];
            if (!slots_used[10]) begin
              miss_slot <= slots_used[9:0];
              slots_used <= slots_used + 1'b1;
              miss <= miss_t'(full_write ? M_INSTALL : M_FILL);
            end else begin
              miss_slot <= hand;
              hand <= hand + 1'b1;
              miss <= M_VICTIM_READ;
            end
          end

        // The fill is offered from the victim read on, ahead of the victim's clear
        // and write-back, so that its round trip covers them. Its returns come
        // long after the victim's items are held here, because every SRAM access
        // crosses to the sram clock and back through two FIFOs.
        M_VICTIM_READ: begin
          if (fill_early && sram_ready)
            miss_issued <= 1'b1;
          miss <= M_VICTIM_TAG;
        end

        // at most one item is granted a cycle, so the fill can end here at the earliest
        M_VICTIM_TAG: begin
          miss_victim <= tag_out[11:0];
          miss_dirty <= tag_out[12];
          miss_items <= data_out;
          if (fill_early && sram_ready)
            miss_issued <= !miss_issued;
          if (full_write || (fill_early && sram_ready && miss_issued))
            miss <= M_VICTIM_CLEAR;
          else
            miss <= M_FILL;
        end

        // the first item of a dirty victim may already be granted here
        M_VICTIM_CLEAR:
          if (miss_dirty) begin
            miss_issued <= sram_ready;
            miss <= M_WRITE_BACK;
          end else
            miss <= miss_t'(full_write ? M_INSTALL : M_PARK);

        M_WRITE_BACK:
          if (sram_ready) begin
            miss_issued <= !miss_issued;
            if (miss_issued)
              miss <= miss_t'(full_write ? M_INSTALL : M_PARK);
          end

        M_FILL:
          if (sram_ready) begin
            miss_issued <= !miss_issued;
            if (miss_issued)
              miss <= miss_t'(miss_evicts ? M_VICTIM_CLEAR : M_PARK);
          end

        // The request leaves C into its table entry once its fill and any
        // write-back are in the SRAM queue. A write stores its items now.
        M_PARK:
          if (!fill_valid)
            miss <= M_IDLE;

        M_INSTALL:
          if (!fill_valid)
            miss <= M_IDLE;

        default:
          miss <= M_IDLE;
      endcase
    end

  // FILL TABLE
  // The oldest entry is installed once it has left C and both fill items are
  // in its slot. The index port belongs to the victim clear and an open's
  // install, and the item store's read port to the victim read, so the install
  // waits for them, and a read waits for the response register as well.
  assign install_due = fill_valid_entry[table_head] && fill_parked[table_head] && fill_returned[table_head] == 2'd2;
  assign install = install_due && miss != M_VICTIM_READ && miss != M_VICTIM_CLEAR && miss != M_INSTALL
                   && !(fill_read[table_head] && rsp_busy);
  assign install_read = install && fill_read[table_head];
  assign install_ctx = fill_ctx[table_head];
  assign install_slot = fill_slot[table_head];
  // the entry being filled, taken apart for Icarus, which rejects two variable indices in a row
  logic [1:0] filling_returned, filling_mask;
  assign filling_returned = fill_returned[table_filling];
  assign filling_mask = fill_mask[table_filling];
  assign return_skip = !fill_read[table_filling] && filling_mask[filling_returned[0]];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill_valid_entry <= '0;
      fill_parked <= '0;
      fill_drop <= '0;
      table_head <= 1'b0;
      table_tail <= 1'b0;
      table_filling <= 1'b0;
    end else begin
      for (int k = 0; k < FILLS; k++)
        if (fill_valid_entry[k] && client_blocked[fill_client[k]])
          fill_drop[k] <= 1'b1;

      if (c_miss && !full_write) begin
        fill_valid_entry[table_tail] <= 1'b1;
        fill_parked[table_tail] <= 1'b0;
        fill_drop[table_tail] <= c_drop || client_blocked[c_client];
        table_tail <= !table_tail;
      end

      if (miss == M_PARK && !fill_valid)
        fill_parked[!table_tail] <= 1'b1;

      if (fill_valid && filling_returned == 2'd1)
        table_filling <= !table_filling;

      if (install) begin
        fill_valid_entry[table_head] <= 1'b0;
        table_head <= !table_head;
      end
    end

  always_ff @(posedge clk) begin
    if (c_miss && !full_write) begin
      fill_slot[table_tail] <= slots_used[10] ? hand : slots_used[9:0];
      fill_ctx[table_tail] <= c_ctx;
      fill_client[table_tail] <= c_client;
      fill_mask[table_tail] <= c_mask;
      fill_read[table_tail] <= c_op == OP_READ;
      fill_returned[table_tail] <= 2'd0;
    end
    if (fill_valid)
      fill_returned[table_filling] <= fill_returned[table_filling] + 2'd1;
  end

  // SRAM REQUESTS: item 4c + k holds item k of context c, words 8c + 2k and 8c + 2k + 1
  // The miss engine is idle while C holds a close miss, so the two never compete.
  logic write_back;
  assign write_back = miss == M_WRITE_BACK || (miss == M_VICTIM_CLEAR && miss_dirty);
  assign sram_valid = write_back || miss == M_FILL || fill_early || c_close_miss;
  assign sram_write = write_back || c_close_miss;

  logic [64:0] miss_item_now;
  assign miss_item_now = miss_items[miss_issued];

  always_comb begin
    if (write_back) begin
      sram_item = {5'd0, miss_victim, 1'b0, miss_issued};
      sram_data = miss_item_now[63:0];
      sram_poison = miss_item_now[64];
    end else begin
      sram_item = {5'd0, c_ctx, 1'b0, miss_issued && !c_close_miss};
      sram_data = '0;
      sram_poison = 1'b0;
    end
  end

  // INDEX TABLE WRITES
  always_comb begin
    index_write = 1'b0;
    index_write_address = c_ctx;
    index_write_data = '0;
    if (init_busy) begin
      index_write = 1'b1;
      index_write_address = init_count[11:0];
    end else if (miss == M_VICTIM_CLEAR) begin
      index_write = 1'b1;
      index_write_address = miss_victim;
    end else if (miss == M_INSTALL) begin
      index_write = 1'b1;
      index_write_data = {1'b1, miss_slot};
    end else if (install) begin
      index_write = 1'b1;
      index_write_address = install_ctx;
      index_write_data = {1'b1, install_slot};
    end
  end

  // ITEM AND TAG STORE PORTS
  always_comb begin
    data_read = miss == M_VICTIM_READ || install_read || c_read_hit;
    if (miss == M_VICTIM_READ)
      data_read_slot = miss_slot;
    else if (install_due)
      data_read_slot = install_slot;
    else
      data_read_slot = hit_slot;

    // The addresses are chosen by flops only. A hit can't meet the miss
    // engine's park or install, because C then holds the missing request.
    if (fill_valid)
      data_write_slot = fill_slot[table_filling];
    else if (miss == M_PARK || miss == M_INSTALL)
      data_write_slot = miss_slot;
    else
      data_write_slot = hit_slot;
    data_write_item[0] = {1'b0, c_wdata[63:0]};
    data_write_item[1] = {1'b0, c_wdata[127:64]};
    data_write = '0;

    // A fill item that its parked write has replaced is dropped.
    if (fill_valid) begin
      data_write[filling_returned[0]] = !return_skip;
      data_write_item[0] = {fill_error, fill_data};
      data_write_item[1] = {fill_error, fill_data};
    end else if (c_write_hit || (miss == M_PARK && c_op == OP_WRITE))
      data_write = c_mask;
    else if (miss == M_INSTALL)
      // a write of both items is stored as it is installed, and leaves C at once
      data_write = 2'b11;

    tag_write = c_write_hit || install || (miss == M_INSTALL && !fill_valid);
    if (install_due && miss != M_INSTALL) begin
      tag_write_slot = install_slot;
      tag_write_data = {!fill_read[table_head], install_ctx};
    end else begin
      tag_write_slot = miss == M_INSTALL ? miss_slot : hit_slot;
      tag_write_data = {1'b1, c_ctx};
    end
  end

`ifndef SYNTHESIS
  // SIMULATION CHECKS
  // the registered table wait against the table as it stands
  logic c_wait_now;
  always_comb begin
    c_wait_now = 1'b0;
    for (int k = 0; k < FILLS; k++)
      if (fill_valid_entry[k] && (fill_ctx[k] == c_ctx
                                  || (fill_read[k] && c_op == OP_READ && fill_client[k] == c_client)))
        c_wait_now = 1'b1;
  end

  // The flops hold random values until the first reset, so the flop checks start after it.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk or posedge rst)
    if (rst)
      reset_seen <= 1'b1;

  // The fill return path is not yet cleared in the first reset cycles, so no check runs in reset.
  logic checks_on;
  always_ff @(posedge clk or posedge rst)
    if (rst) checks_on <= 1'b0;
    else     checks_on <= reset_seen;

  always_ff @(posedge clk) if (checks_on) begin
    if (c_decides != (c_valid && c_phase == LOOKUP && !c_wait))
      $fatal(1, "decision flop of C differs from its stage");
    if (rsp_busy != (rsp_loading || |rsp_held))
      $fatal(1, "response busy flop differs from the response register");
    if (c_valid && c_phase == LOOKUP && c_wait != c_wait_now)
      $fatal(1, "registered table wait differs from the table");
    if (fill_valid && miss == M_VICTIM_READ && fill_slot[table_filling] == miss_slot)
      $fatal(1, "context fill returned before the victim's items were held");
    if (fill_valid && !(fill_valid_entry[table_filling] && fill_returned[table_filling] != 2'd2))
      $fatal(1, "context fill returned without a table entry");
    for (int k = 0; k < FILLS; k++)
      if (c_miss && slots_used[10] && fill_valid_entry[k] && fill_slot[k] == hand)
        $fatal(1, "miss chose a slot that a fill still holds");
  end
`endif

endmodule
