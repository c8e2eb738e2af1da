// Context unit testbench: random traffic from every client against a behavioural model, then directed cases.
module tb_context_unit;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS
  logic clk = 1'b0, clk_sram = 1'b0, clk_sram_forward = 1'b0;
  logic rst = 1'b1, rst_sram = 1'b1;
  logic [1:0] port_rst = 2'b00;

  always #5.555 clk = ~clk;
  always #4.0 clk_sram = ~clk_sram;
  initial begin
    #4.0;
    forever #4.0 clk_sram_forward = ~clk_sram_forward;
  end

  // DUT SIGNALS
  logic [5:0]         ctx_req_valid, ctx_req_ready, ctx_req_write;
  logic [5:0][11:0]   ctx_req_ctx;
  logic [5:0][7:0]    ctx_req_item_mask;
  logic [5:0][255:0]  ctx_req_wdata;
  logic [5:0]         ctx_rsp_valid, ctx_rsp_ready;
  logic [255:0]       ctx_rsp_rdata;
  logic               ctx_rsp_error;
  logic [1:0]         ctx_open_valid, ctx_open_ready, ctx_close_valid, ctx_close_ready;
  logic [1:0][11:0]   ctx_open_ctx, ctx_close_ctx;
  logic [1:0]         chunk_alloc_valid, chunk_alloc_ready, chunk_grant_valid, chunk_grant_empty;
  logic [1:0][14:0]   chunk_grant_chunk, chunk_free_chunk;
  logic [1:0]         chunk_free_valid, chunk_free_ready;
  logic [1:0]         list_write_valid, list_write_ready;
  logic [1:0][18:0]   list_write_address;
  logic [1:0][63:0]   list_write_data;
  logic [1:0]         index_read_valid, index_read_ready, index_data_valid;
  logic [1:0][11:0]   index_read_ctx;
  logic [1:0][3:0]    index_read_entry;
  logic [63:0]        index_data;
  logic               index_data_error;
  logic [1:0]         chunk_read_valid, chunk_read_ready;
  logic [1:0][11:0]   chunk_read_ctx;
  logic [1:0][3:0]    chunk_read_entry;
  logic [1:0]         chunk_data_valid, chunk_data_ready, chunk_data_error, chunk_data_last;
  logic [1:0][63:0]   chunk_data;
  logic [14:0]        pool_free;
  logic               ecc_corrected, ecc_uncorrectable, ready;
  logic [19:0]        io_address;
  logic [3:0]         io_bw_n;
  logic               io_ce_n, io_we_n, io_adv_ld_n, io_oe_n, io_cke_n, io_write_drive;
  logic [35:0]        io_write_data, io_read_data;
  logic               sram_clk;
  logic [19:0]        sram_addr;
  logic [3:0]         sram_bw_n;
  logic               sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n;
  wire  [35:0]        sram_dq;

  context_unit dut (
    .clk, .rst, .port_rst,
    .ctx_req_valid, .ctx_req_ready, .ctx_req_ctx, .ctx_req_write, .ctx_req_item_mask, .ctx_req_wdata,
    .ctx_rsp_valid, .ctx_rsp_ready, .ctx_rsp_rdata, .ctx_rsp_error,
    .ctx_open_valid, .ctx_open_ready, .ctx_open_ctx, .ctx_close_valid, .ctx_close_ready, .ctx_close_ctx,
    .chunk_alloc_valid, .chunk_alloc_ready, .chunk_grant_valid, .chunk_grant_chunk, .chunk_grant_empty,
    .chunk_free_valid, .chunk_free_ready, .chunk_free_chunk,
    .list_write_valid, .list_write_ready, .list_write_address, .list_write_data,
    .index_read_valid, .index_read_ready, .index_read_ctx, .index_read_entry,
    .index_data_valid, .index_data, .index_data_error,
    .chunk_read_valid, .chunk_read_ready, .chunk_read_ctx, .chunk_read_entry,
    .chunk_data_valid, .chunk_data_ready, .chunk_data, .chunk_data_error, .chunk_data_last,
    .pool_free, .ecc_corrected, .ecc_uncorrectable, .ready,
    .clk_sram, .rst_sram,
    .sram_address (io_address), .sram_bw_n (io_bw_n), .sram_ce_n (io_ce_n), .sram_we_n (io_we_n),
    .sram_adv_ld_n (io_adv_ld_n), .sram_oe_n (io_oe_n), .sram_cke_n (io_cke_n),
    .sram_write_data (io_write_data), .sram_write_drive (io_write_drive), .sram_read_data (io_read_data)
  );

  sram_io io (
    .clk_sram, .clk_sram_forward, .rst_sram,
    .addr (io_address), .bw_n (io_bw_n), .ce_n (io_ce_n), .we_n (io_we_n), .adv_ld_n (io_adv_ld_n),
    .oe_n (io_oe_n), .cke_n (io_cke_n), .write_data (io_write_data), .write_drive (io_write_drive),
    .read_data (io_read_data),
    .sram_clk, .sram_addr, .sram_bw_n, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_cke_n,
    .sram_dq
  );

  zbt_sram_model sram (
    .adapter_drive (io.dq[0].tristate_q === 1'b0), .sram_clk, .sram_addr, .sram_dq, .sram_bw_n, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n,
    .sram_cke_n
  );

  // CHECKING
  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("FAIL at cycle %0d: %s", cycle, message);
  endfunction

  // bus contention: both sides driving the data pins
  always @(negedge clk_sram)
    if (sram.driving && !sram_oe_n && io_write_drive === 1'b1 && io.dq[0].tristate_q === 1'b0)
      fail("SRAM data bus driven from both sides");

  // BUS TURNAROUND
  // No read is taken in the SRAM cycle after a write, because the SRAM would turn
  // its outputs on while the adapter still drives the write data.
  bit sram_wrote = 1'b0;
  int turnarounds = 0;

  always @(posedge sram_clk) begin
    if (!sram_ce_n && !sram_adv_ld_n && sram_we_n && sram_wrote)
      fail("SRAM read in the cycle after a write");
    if (sram_ce_n && sram_wrote)
      turnarounds++;
    sram_wrote <= !sram_ce_n && !sram_adv_ld_n && !sram_we_n;
  end

  // BEHAVIOURAL MODEL
  // Every request is serialized when it is accepted. Expected read results are
  // kept per client in request order, in plain arrays: under Verilator 5.046 a
  // push onto one queue of an array of queues can replace its contents.
  localparam int DEPTH = 64;

  logic [63:0] ghost [4096][2];
  bit          poisoned [4096][2];
  bit          known [4096];        // the ghost copy is valid for this context
  logic [63:0] sram_ghost [logic [18:0]];

  logic [255:0] expected_data [6][DEPTH];
  bit           expected_error [6][DEPTH];
  bit [1:0]     expected_poison [6][DEPTH];
  bit           expected_check [6][DEPTH];
  int           expected_head [6];
  int           expected_count [6];

  function automatic void expect_push(input int client, input logic [255:0] data, input bit error,
                                      input bit [1:0] poison, input bit check);
    int slot;
    if (expected_count[client] == DEPTH) begin
      fail($sformatf("client %0d has more than %0d reads outstanding", client, DEPTH));
      return;
    end
    slot = (expected_head[client] + expected_count[client]) % DEPTH;
    expected_data[client][slot] = data;
    expected_error[client][slot] = error;
    expected_poison[client][slot] = poison;
    expected_check[client][slot] = check;
    expected_count[client]++;
  endfunction

  function automatic void expect_clear(input int client);
    expected_head[client] = 0;
    expected_count[client] = 0;
  endfunction

  function automatic void accept_request(input int client, input bit write, input logic [11:0] c,
                                         input logic [7:0] mask, input logic [255:0] wdata);
    logic [255:0] data;
    bit [1:0] poison;
    if (write) begin
      for (int i = 0; i < 2; i++)
        if (mask[i]) begin
          ghost[c][i] = wdata[64*i +: 64];
          poisoned[c][i] = 0;
        end
    end else begin
      // items 2 to 7 do not exist: their slots read as zero
      data = '0;
      poison = '0;
      for (int i = 0; i < 2; i++)
        if (mask[i]) begin
          data[64*i +: 64] = ghost[c][i];
          poison[i] = poisoned[c][i];
        end
      expect_push(client, data, |poison, poison, known[c]);
    end
  endfunction

  function automatic void accept_open(input logic [11:0] c);
    for (int i = 0; i < 2; i++) begin
      ghost[c][i] = '0;
      poisoned[c][i] = 0;
    end
    known[c] = 1;
  endfunction

  function automatic void accept_close(input logic [11:0] c);
    ghost[c][0] = '0;
    poisoned[c][0] = 0;
  endfunction

  // a response against the oldest read of its client
  int responses = 0;

  function automatic void check_response(input int client, input logic [255:0] data, input logic error);
    int slot;
    logic [255:0] compare_mask;
    if (expected_count[client] == 0) begin
      fail($sformatf("client %0d got a response it did not ask for", client));
      return;
    end
    slot = expected_head[client];
    expected_head[client] = (slot + 1) % DEPTH;
    expected_count[client]--;
    responses++;
    if (!expected_check[client][slot])
      return;
    checks++;
    // a poisoned item's data is not checked, only the error flag
    compare_mask = '1;
    for (int i = 0; i < 2; i++)
      if (expected_poison[client][slot][i])
        compare_mask[64*i +: 64] = '0;
    if (error !== expected_error[client][slot] || (data & compare_mask) !== (expected_data[client][slot] & compare_mask))
      fail($sformatf("client %0d read %h error %b, expected %h error %b", client, data[127:0], error,
                     expected_data[client][slot][127:0], expected_error[client][slot]));
  endfunction

  // SAMPLING
  // Handshakes are sampled at the falling edge, where every signal is stable,
  // and acted on 1 ns after the rising edge that moved them. Stimulus changes
  // only then, so the DUT never sees it in the edge that sampled it.
  logic [5:0]         fire_req, fire_rsp;
  logic [1:0]         fire_open, fire_close, fire_list, fire_read, fire_free, fire_alloc;
  logic [255:0]       sampled_rdata;
  logic               sampled_error;

  always @(negedge clk) begin
    fire_req = ctx_req_valid & ctx_req_ready;
    fire_rsp = ctx_rsp_valid & ctx_rsp_ready;
    fire_open = ctx_open_valid & ctx_open_ready;
    fire_close = ctx_close_valid & ctx_close_ready;
    fire_list = list_write_valid & list_write_ready;
    fire_read = chunk_read_valid & chunk_read_ready;
    fire_free = chunk_free_valid & chunk_free_ready;
    fire_alloc = chunk_alloc_valid & chunk_alloc_ready;
    sampled_rdata = ctx_rsp_rdata;
    sampled_error = ctx_rsp_error;
  end

  int list_ports_done;              // ports through their list write burst

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // RESPONSES
  // RANDOM AGENTS
  int  traffic = 0;                 // 0 off, 1 random context traffic
  int  sweep = 0;
  bit  open_only_sweep = 0;
  logic [11:0] hot [8] = '{12'd5, 12'd6, 12'd2047, 12'd2048, 12'd4095, 12'd0, 12'd1000, 12'd3000};
  int  issue_rate = 4;

  function automatic logic [11:0] pick_ctx();
    if ($urandom_range(3) == 0) begin
      sweep = (sweep + 37) % 4096;
      return 12'(sweep);
    end
    return hot[$urandom_range(7)];
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] d;
    for (int i = 0; i < 8; i++)
      d[32*i +: 32] = $urandom;
    return d;
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  bit [1:0] port_rst_booked = '0;     // port_rst as the last edge's bookkeeping saw it

  // One process does all the bookkeeping of an edge, responses first.
  always @(posedge clk) begin
    #1;
    for (int client = 0; client < 6; client++)
      if (fire_rsp[client])
        check_response(client, sampled_rdata, sampled_error);

    // handshakes of this edge
    for (int client = 0; client < 6; client++)
      if (fire_req[client]) begin
        accept_request(client, ctx_req_write[client], ctx_req_ctx[client], ctx_req_item_mask[client],
                       ctx_req_wdata[client]);
        ctx_req_valid[client] = 1'b0;
      end
    for (int p = 0; p < 2; p++) begin
      if (fire_open[p]) begin
        accept_open(ctx_open_ctx[p]);
        ctx_open_valid[p] = 1'b0;
      end
      if (fire_close[p]) begin
        accept_close(ctx_close_ctx[p]);
        ctx_close_valid[p] = 1'b0;
      end
    end

    // A port reset drops the streams' requests and the responses they wait
    // for. A response can still be taken in the cycle port_rst rises, and it
    // is checked at the next edge, so the expectations are cleared only then.
    for (int p = 0; p < 2; p++) begin
      if (port_rst[p])
        for (int role = 1; role < 3; role++) begin
          ctx_req_valid[3*p+role] = 1'b0;
          if (port_rst_booked[p])
            expect_clear(3*p + role);
        end
      port_rst_booked[p] = port_rst[p];
    end

    // new requests
    if (traffic != 0)
      for (int client = 0; client < 6; client++) begin
        automatic int p = client / 3;
        automatic bit command = client % 3 == 0;
        automatic bit idle = !ctx_req_valid[client];
        if (command)
          idle = idle && !ctx_open_valid[p] && !ctx_close_valid[p];
        if (idle && !(port_rst[p] && !command) && $urandom_range(issue_rate - 1) == 0) begin
          automatic int kind = $urandom_range(command ? 5 : 3);
          automatic logic [11:0] c = pick_ctx();
          if (open_only_sweep && kind >= 2)
            kind = 4;
          if (!known[c])
            kind = command ? 4 : 5;
          if (kind == 0 || kind == 1) begin
            ctx_req_valid[client] = 1'b1;
            ctx_req_write[client] = kind == 1;
            ctx_req_ctx[client] = c;
            ctx_req_item_mask[client] = 8'($urandom_range(255));
            ctx_req_wdata[client] = random_data();
          end else if (kind == 2 || kind == 3) begin
            ctx_req_valid[client] = 1'b1;
            ctx_req_write[client] = 1'b0;
            ctx_req_ctx[client] = c;
            ctx_req_item_mask[client] = 8'h0F;
          end else if (kind == 4) begin
            ctx_open_valid[p] = 1'b1;
            ctx_open_ctx[p] = c;
          end else if (kind == 5 && command) begin
            ctx_close_valid[p] = 1'b1;
            ctx_close_ctx[p] = c;
          end
        end
      end

    // response pacing: the command units take every response at once
    for (int client = 0; client < 6; client++)
      ctx_rsp_ready[client] = (client % 3 == 0) ? 1'b1 : ($urandom_range(2) != 0);
  end


  // DIRECTED HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) step();
  endtask

  task automatic context_write(input int client, input logic [11:0] c, input logic [7:0] mask,
                               input logic [255:0] wdata);
    step();
    ctx_req_valid[client] = 1'b1;
    ctx_req_write[client] = 1'b1;
    ctx_req_ctx[client] = c;
    ctx_req_item_mask[client] = mask;
    ctx_req_wdata[client] = wdata;
    do step(); while (ctx_req_valid[client] === 1'b1);
  endtask

  task automatic context_read_mask(input int client, input logic [11:0] c, input logic [7:0] mask);
    step();
    ctx_req_valid[client] = 1'b1;
    ctx_req_write[client] = 1'b0;
    ctx_req_ctx[client] = c;
    ctx_req_item_mask[client] = mask;
    do step(); while (ctx_req_valid[client] === 1'b1);
  endtask

  task automatic context_read(input int client, input logic [11:0] c);
    context_read_mask(client, c, 8'h0F);
  endtask

  task automatic context_open(input int p, input logic [11:0] c);
    step();
    ctx_open_valid[p] = 1'b1;
    ctx_open_ctx[p] = c;
    do step(); while (ctx_open_valid[p] === 1'b1);
  endtask

  task automatic context_close(input int p, input logic [11:0] c);
    step();
    ctx_close_valid[p] = 1'b1;
    ctx_close_ctx[p] = c;
    do step(); while (ctx_close_valid[p] === 1'b1);
  endtask

  task automatic drain(input int client);
    int guard = 0;
    while (expected_count[client] != 0 && guard < 200000) begin
      step();
      guard++;
    end
    if (guard == 200000)
      fail($sformatf("client %0d response never came", client));
  endtask

  // open 2,048 contexts from 512 up, which evicts every slot at least once;
  // contexts below 512 are kept for the directed cases
  task automatic evict_all(input int base);
    for (int k = 0; k < 2048; k++)
      context_open(0, 12'(512 + (base + k) % 3584));
  endtask

  // SRAM list traffic: items written through list_write, read back by the walker port
  task automatic list_write(input int p, input logic [18:0] item, input logic [63:0] value);
    step();
    list_write_valid[p] = 1'b1;
    list_write_address[p] = item;
    list_write_data[p] = value;
    do step(); while (list_write_valid[p] === 1'b1);
  endtask

  function automatic logic [18:0] index_item(input logic [11:0] c, input int entry);
    return 19'h04000 + {3'd0, c, 4'(entry)};
  endfunction

  function automatic logic [18:0] pool_item(input logic [14:0] chunk, input int k);
    return 19'h14000 + {chunk, 4'(k)};
  endfunction

  // a chunk of count descriptors; the rest of its items are never written
  task automatic write_chunk(input int p, input logic [11:0] c, input int entry, input logic [14:0] chunk,
                             input int count);
    for (int k = 0; k < count; k++)
      list_write(p, pool_item(chunk, k), {$urandom, $urandom});
    list_write(p, index_item(c, entry), {8'd0, 5'(count - 1), 36'd0, chunk});
  endtask

  // a chunk read checked beat by beat; corrupt names a descriptor expected in error
  task automatic chunk_read_check(input int p, input logic [11:0] c, input int entry, input int corrupt);
    logic [63:0] entry_value;
    logic [14:0] chunk;
    int beat = 0;
    step();
    chunk_read_valid[p] = 1'b1;
    chunk_read_ctx[p] = c;
    chunk_read_entry[p] = 4'(entry);
    do step(); while (chunk_read_valid[p] === 1'b1);
    entry_value = sram_ghost[index_item(c, entry)];
    chunk = entry_value[14:0];
    chunk_data_ready[p] = 1'b1;
    while (beat < 17) begin
      @(negedge clk);
      // back-pressure in one cycle of three, so the buffer head is held
      chunk_data_ready[p] = $urandom_range(2) != 0;
      if (chunk_data_valid[p] && chunk_data_ready[p]) begin
        // descriptors past the entry's count come as zero items, and are not read
        logic [63:0] want = beat == 0 ? entry_value
                          : beat - 1 > int'(entry_value[55:51]) ? 64'd0 : sram_ghost[pool_item(chunk, beat - 1)];
        bit want_error = beat == corrupt;
        checks++;
        if (chunk_data_error[p] !== want_error || (!want_error && chunk_data[p] !== want))
          fail($sformatf("chunk read port %0d beat %0d: %h error %b, expected %h error %b", p, beat,
                         chunk_data[p], chunk_data_error[p], want, want_error));
        if (chunk_data_last[p] !== (beat == 16))
          fail("chunk read last flag");
        beat++;
      end
    end
    step();
    chunk_data_ready[p] = 1'b0;
  endtask

  // the beat a chunk read must deliver, from the SRAM's contents
  function automatic logic [63:0] chunk_beat(input logic [11:0] c, input int entry, input int beat);
    logic [63:0] entry_value = sram_ghost[index_item(c, entry)];
    if (beat == 0)
      return entry_value;
    return beat - 1 > int'(entry_value[54:51]) ? 64'd0 : sram_ghost[pool_item(entry_value[14:0], beat - 1)];
  endfunction

  // Two chunk reads back to back, the second offered as soon as the first is
  // taken while the walker side takes nothing. The second must be taken within
  // limit cycles, before any beat of the first has left, and both must read back.
  task automatic chunk_read_pair(input int p, input logic [11:0] c, input int first, input int second,
                                 input int limit, output int taken_after);
    int beat = 0;
    longint start;
    step();
    chunk_data_ready[p] = 1'b0;
    chunk_read_valid[p] = 1'b1;
    chunk_read_ctx[p] = c;
    chunk_read_entry[p] = 4'(first);
    do step(); while (chunk_read_valid[p] === 1'b1);
    start = cycle;
    chunk_read_valid[p] = 1'b1;
    chunk_read_entry[p] = 4'(second);
    do step(); while (chunk_read_valid[p] === 1'b1 && cycle - start < limit);
    taken_after = int'(cycle - start);
    if (chunk_read_valid[p] === 1'b1)
      fail($sformatf("second chunk read of port %0d not taken within %0d cycles", p, limit));
    while (chunk_read_valid[p] === 1'b1)
      step();
    chunk_data_ready[p] = 1'b1;
    while (beat < 34) begin
      @(negedge clk);
      chunk_data_ready[p] = $urandom_range(2) != 0;
      if (chunk_data_valid[p] && chunk_data_ready[p]) begin
        logic [63:0] want = chunk_beat(c, beat < 17 ? first : second, beat % 17);
        checks++;
        if (chunk_data_error[p] !== 1'b0 || chunk_data[p] !== want)
          fail($sformatf("chunk read pair port %0d beat %0d: %h error %b, expected %h", p, beat,
                         chunk_data[p], chunk_data_error[p], want));
        if (chunk_data_last[p] !== (beat % 17 == 16))
          fail("chunk read pair last flag");
        beat++;
      end
    end
    step();
    chunk_data_ready[p] = 1'b0;
  endtask

  // FILL TABLE PROBES: requests held in C by the table, fill items that a
  // parked write replaced, and cycles with two fills in the table
  int table_waits = 0, fill_items_dropped = 0, two_fill_cycles = 0;
  always @(posedge clk) begin
    if (dut.core.pipeline.c_valid && dut.core.pipeline.c_phase == 0 && dut.core.pipeline.c_wait)
      table_waits++;
    if (dut.core.pipeline.fill_valid && dut.core.pipeline.return_skip)
      fill_items_dropped++;
    if (&dut.core.pipeline.fill_valid_entry)
      two_fill_cycles++;
  end

  // CONTEXT MOVES at the SRAM pins, four words each
  int context_words_written = 0, context_words_read = 0;
  always @(posedge sram_clk)
    if (!sram_ce_n && !sram_adv_ld_n && sram_addr < 20'h08000) begin
      if (!sram_we_n)
        context_words_written++;
      else
        context_words_read++;
      if (sram_addr[2])
        fail($sformatf("reserved context word %h accessed", sram_addr));
    end

  // context words written between the start of a watch and the first read of the watched context
  int watch_ctx = -1, watch_written = 0, written_before_fill = -1;
  always @(posedge sram_clk)
    if (!sram_ce_n && !sram_adv_ld_n && sram_we_n && watch_ctx >= 0 && written_before_fill < 0 &&
        sram_addr[19:3] == 17'(watch_ctx))
      written_before_fill = context_words_written - watch_written;

  // ECC COUNTS
  int corrected_count = 0, uncorrectable_count = 0;
  always @(negedge clk) begin
    if (ecc_corrected) corrected_count++;
    if (ecc_uncorrectable) uncorrectable_count++;
  end

  // POOL
  bit   owned [27648];
  int   owned_count = 0;
  logic [14:0] grants [$];
  int   empty_grants = 0;

  int grants_seen [2] = '{0, 0};

  always @(negedge clk)
    for (int p = 0; p < 2; p++)
      if (chunk_grant_valid[p]) begin
        grants_seen[p]++;
        if (chunk_grant_empty[p])
          empty_grants++;
        else if (chunk_grant_chunk[p] >= 15'd27648 || owned[chunk_grant_chunk[p]])
          fail($sformatf("chunk %0d granted twice or out of range", chunk_grant_chunk[p]));
        else begin
          owned[chunk_grant_chunk[p]] = 1;
          owned_count++;
          grants.push_back(chunk_grant_chunk[p]);
        end
      end

  int alloc_remaining [2] = '{0, 0};

  // An allocation is answered some cycles after it is taken, so the task
  // waits for every grant, not only for the handshakes.
  task automatic allocate(input int p, input int count);
    int guard = 0;
    int target;
    step();
    if (count == 0)
      return;
    target = grants_seen[p] + count;
    alloc_remaining[p] = count;
    chunk_alloc_valid[p] = 1'b1;
    do step(); while (chunk_alloc_valid[p] === 1'b1);
    while (grants_seen[p] != target && guard < 1000) begin
      step();
      guard++;
    end
    if (guard == 1000)
      fail($sformatf("port %0d allocation never answered", p));
    wait_cycles(2);
  endtask

  task automatic release_chunk(input int p, input logic [14:0] chunk);
    step();
    chunk_free_valid[p] = 1'b1;
    chunk_free_chunk[p] = chunk;
    do step(); while (chunk_free_valid[p] === 1'b1);
  endtask

  // HANDSHAKES OF THE DIRECTED PORTS
  always @(posedge clk) begin
    #1;
    for (int p = 0; p < 2; p++) begin
      if (fire_list[p]) begin
        if (list_write_address[p] >= 19'h04000)
          sram_ghost[list_write_address[p]] = list_write_data[p];
        list_write_valid[p] = 1'b0;
      end
      if (fire_read[p])
        chunk_read_valid[p] = 1'b0;
      if (fire_free[p]) begin
        owned[chunk_free_chunk[p]] = 0;
        owned_count--;
        chunk_free_valid[p] = 1'b0;
      end
      if (fire_alloc[p]) begin
        alloc_remaining[p]--;
        if (alloc_remaining[p] == 0)
          chunk_alloc_valid[p] = 1'b0;
      end
    end
  end

  // RESETS
  task automatic reset_all();
    rst <= 1'b1;
    rst_sram <= 1'b1;
    wait_cycles(4);
    if (sram_ce_n !== 1'b1 || io_write_drive !== 1'b0)
      fail("SRAM selected or driven during reset");
    @(posedge clk) rst <= 1'b0;
    @(posedge clk_sram) rst_sram <= 1'b0;
  endtask

  // PORT RESET CHECKS
  // The unit registers port_rst on entry, so its streams see no ready and no
  // response from the cycle after port_rst rises to the cycle after it falls.
  logic [1:0] port_rst_seen = 2'b00;

  always @(posedge clk)
    port_rst_seen <= port_rst;

  always @(negedge clk)
    for (int p = 0; p < 2; p++)
      if (port_rst_seen[p] && ((ctx_req_ready[3*p+1] || ctx_req_ready[3*p+2]) ||
                               (ctx_rsp_valid[3*p+1] || ctx_rsp_valid[3*p+2])))
        fail($sformatf("port %0d streams served during their port reset", p));

  // Port A's streams have a read and a write in flight, and port B's write
  // stream a read, when port A's reset is asserted delay cycles later. When it
  // ends, both of port A's streams present a read in the first cycle, and one
  // of them must be taken in the first cycle after the unit's copy of the reset ends.
  task automatic port_reset_in_flight(input int delay, input bit evicted);
    automatic logic [11:0] c = 12'(200 + delay);
    context_open(0, c);
    context_write(1, c, 8'h03, random_data());
    if (evicted)
      evict_all(1200 + 8 * delay);

    step();
    ctx_req_valid[1] = 1'b1; ctx_req_write[1] = 1'b0; ctx_req_ctx[1] = c; ctx_req_item_mask[1] = 8'h03;
    ctx_req_valid[2] = 1'b1; ctx_req_write[2] = 1'b1; ctx_req_ctx[2] = c; ctx_req_item_mask[2] = 8'h02;
    ctx_req_wdata[2] = random_data();
    ctx_req_valid[4] = 1'b1; ctx_req_write[4] = 1'b0; ctx_req_ctx[4] = c; ctx_req_item_mask[4] = 8'h03;
    wait_cycles(delay);
    port_rst[0] = 1'b1;
    wait_cycles(100);

    port_rst[0] = 1'b0;
    ctx_req_valid[1] = 1'b1; ctx_req_write[1] = 1'b0; ctx_req_ctx[1] = c; ctx_req_item_mask[1] = 8'h03;
    ctx_req_valid[2] = 1'b1; ctx_req_write[2] = 1'b0; ctx_req_ctx[2] = c; ctx_req_item_mask[2] = 8'h01;
    @(negedge clk);
    @(negedge clk);
    checks++;
    if (!(ctx_req_ready[1] || ctx_req_ready[2]))
      fail($sformatf("no stream request taken in the first cycle after the port reset (delay %0d)", delay));
    do step(); while (ctx_req_valid[1] === 1'b1 || ctx_req_valid[2] === 1'b1);
    drain(1);
    drain(2);
    drain(4);
  endtask

  // SCENARIOS
  string scenario;
  int    random_cycles;

  initial begin
    ctx_req_valid = '0; ctx_req_write = '0; ctx_req_ctx = '0; ctx_req_item_mask = '0; ctx_req_wdata = '0;
    ctx_rsp_ready = '1; ctx_open_valid = '0; ctx_close_valid = '0; ctx_open_ctx = '0; ctx_close_ctx = '0;
    chunk_alloc_valid = '0; chunk_free_valid = '0; chunk_free_chunk = '0;
    list_write_valid = '0; list_write_address = '0; list_write_data = '0;
    index_read_valid = '0; index_read_ctx = '0; index_read_entry = '0;
    chunk_read_valid = '0; chunk_read_ctx = '0; chunk_read_entry = '0; chunk_data_ready = '0;
    for (int c = 0; c < 4096; c++) begin
      known[c] = 0;
      poisoned[c] = '{0, 0};
    end
    for (int client = 0; client < 6; client++)
      expect_clear(client);
    if (!$value$plusargs("cycles=%d", random_cycles))
      random_cycles = 300000;

    reset_all();
    wait (ready === 1'b1);
    @(posedge clk);

    // an access in the first cycle after the initial sweep
    context_open(0, 12'd77);
    context_read(1, 12'd77);
    drain(1);

    // RANDOM TRAFFIC on a few colliding contexts, the sweep forcing evictions
    scenario = "random";
    for (int k = 0; k < 8; k++)
      context_open(0, hot[k]);
    traffic = 1;
    wait_cycles(random_cycles / 2);

    // port B reset in mid-traffic, then an access in its first cycle after
    scenario = "port reset";
    port_rst[1] = 1'b1;
    wait_cycles(200);
    port_rst[1] = 1'b0;
    wait_cycles(random_cycles / 2);
    traffic = 0;
    wait_cycles(20);
    for (int client = 0; client < 6; client++)
      drain(client);

    // PORT RESET with the streams' requests in flight, an access in the first cycle after
    scenario = "port reset in flight";
    for (int delay = 0; delay < 12; delay++)
      port_reset_in_flight(delay, delay % 3 == 2);

    // SEC-DED single and double errors in a context
    scenario = "context ECC";
    begin
      automatic logic [255:0] value = random_data();
      automatic int before_corrected = corrected_count;
      automatic int before_uncorrectable = uncorrectable_count;
      context_open(0, 12'd300);
      context_write(0, 12'd300, 8'h03, value);
      context_open(0, 12'd301);
      context_write(0, 12'd301, 8'h03, value);
      evict_all(400);
      // one flipped bit in item 1 of context 300, two in item 1 of context 301
      sram.flip(20'(8 * 300 + 2), 17);
      sram.flip(20'(8 * 301 + 2), 3);
      sram.flip(20'(8 * 301 + 3), 30);
      context_read(1, 12'd300);
      drain(1);
      poisoned[301][1] = 1;
      context_read(1, 12'd301);
      drain(1);
      if (corrected_count - before_corrected != 1 || uncorrectable_count - before_uncorrectable != 1)
        fail($sformatf("ECC counts %0d corrected, %0d uncorrectable", corrected_count - before_corrected,
                       uncorrectable_count - before_uncorrectable));
      // only a read that selects the poisoned item gets the error
      context_read_mask(2, 12'd301, 8'h01);
      drain(2);
      // a dirty poisoned slot carries its poison through the write-back, and
      // rewriting item 1 clears it
      context_write(0, 12'd301, 8'h01, random_data());
      evict_all(2450);
      context_read(1, 12'd301);
      drain(1);
      if (uncorrectable_count - before_uncorrectable != 2)
        fail("poison was not carried through the write-back");
      context_write(0, 12'd301, 8'h02, value);
      context_read(1, 12'd301);
      drain(1);
      evict_all(400);
      context_read(1, 12'd301);
      drain(1);
    end

    // CHUNK READS, list writes, and errors in descriptors
    scenario = "chunk reads";
    write_chunk(0, 12'd10, 0, 15'd0, 16);
    write_chunk(1, 12'd2058, 3, 15'd27647, 12);
    chunk_read_check(0, 12'd10, 0, -1);
    chunk_read_check(1, 12'd2058, 3, -1);
    sram.flip(20'h28000 + 20'(32 * 27647 + 2 * 5), 7);
    chunk_read_check(1, 12'd2058, 3, -1);
    sram.flip(20'h28000 + 20'(32 * 27647 + 2 * 9 + 1), 1);
    sram.flip(20'h28000 + 20'(32 * 27647 + 2 * 9 + 1), 2);
    chunk_read_check(1, 12'd2058, 3, 10);

    // model counterexample 1: a list write taken in the cycle before a chunk
    // read of the same item must be seen by it
    scenario = "counterexample 1";
    write_chunk(0, 12'd11, 1, 15'd500, 1);
    fork
      list_write(0, pool_item(15'd500, 0), 64'h1111_2222_3333_4444);
      begin
        @(posedge clk);
        chunk_read_check(0, 12'd11, 1, -1);
      end
    join

    // model counterexample 2: a list write taken while a chunk read of the
    // same chunk waits for its index entry is seen by that chunk read
    scenario = "counterexample 2";
    write_chunk(1, 12'd12, 2, 15'd501, 5);
    fork
      chunk_read_check(1, 12'd12, 2, -1);
      begin
        wait (chunk_read_valid[1] && chunk_read_ready[1]);
        @(posedge clk);
        list_write(0, pool_item(15'd501, 15), 64'h5555_6666_7777_8888);
      end
    join

    // a list write into the context region is dropped
    scenario = "list write guard";
    begin
      automatic logic [255:0] value = random_data();
      context_open(0, 12'd20);
      context_write(0, 12'd20, 8'h0F, value);
      list_write(0, 19'(4 * 20), 64'hDEAD_BEEF);
      evict_all(2048);
      context_read(4, 12'd20);
      drain(4);
    end

    // LIST WRITE RATE: a chunk of 16 descriptors and its index entry offered
    // back to back from port A must all be taken within 30 cycles, which the
    // SRAM's item rate and the request FIFO allow, and must read back.
    scenario = "list write rate";
    begin
      automatic longint start;
      @(posedge clk);
      #2;
      start = cycle;
      for (int k = 0; k <= 16; k++) begin
        list_write_valid[0] = 1'b1;
        list_write_address[0] = (k < 16) ? pool_item(15'd502, k) : index_item(12'd13, 0);
        list_write_data[0] = (k < 16) ? {$urandom, $urandom} : {8'd0, 5'd15, 36'd0, 15'd502};
        do begin
          @(posedge clk);
          #2;
        end while (list_write_valid[0] === 1'b1);
      end
      $display("17 list writes back to back taken in %0d cycles", cycle - start);
      if (cycle - start > 30)
        fail($sformatf("17 list writes back to back took %0d cycles", cycle - start));
      chunk_read_check(0, 12'd13, 0, -1);
    end

    // Both ports write four chunks each back to back, which fills the request
    // FIFO, and every chunk must read back.
    scenario = "list writes from both ports";
    begin
      list_ports_done = 0;
      for (int q = 0; q < 2; q++) begin
        automatic int p = q;
        fork
          begin
            @(posedge clk);
            #2;
            for (int k = 0; k < 4 * 17; k++) begin
              list_write_valid[p] = 1'b1;
              list_write_address[p] = (k % 17 < 16) ? pool_item(15'(510 + 8 * p + k / 17), k % 17)
                                                    : index_item(12'(14 + 2048 * p), k / 17);
              list_write_data[p] = (k % 17 < 16) ? {$urandom, $urandom}
                                                 : {8'd0, 5'd15, 36'd0, 15'(510 + 8 * p + k / 17)};
              do begin
                @(posedge clk);
                #2;
              end while (list_write_valid[p] === 1'b1);
            end
            list_ports_done++;
          end
        join_none
      end
      wait (list_ports_done == 2);
    end
    for (int e = 0; e < 4; e++) begin
      chunk_read_check(0, 12'd14, e, -1);
      chunk_read_check(1, 12'd2062, e, -1);
    end

    // BACK-TO-BACK CHUNK READS: a one-descriptor chunk and a chunk of five,
    // the second read taken while the first chunk waits for the walker.
    scenario = "chunk reads back to back";
    begin
      automatic int taken_after;
      write_chunk(0, 12'd15, 0, 15'd503, 1);
      write_chunk(0, 12'd15, 1, 15'd504, 5);
      chunk_read_pair(0, 12'd15, 0, 1, 40, taken_after);
      $display("second chunk read taken %0d cycles after the first", taken_after);
      chunk_read_pair(0, 12'd15, 1, 0, 40, taken_after);
    end

    // CLOSES OF UNCACHED CONTEXTS: 2,048 closes in open order, the first 1,024
    // of them evicted, back to back from port A. An evicted context is closed
    // in the SRAM with no fill, and reads back with item 0 clear and item 1 kept.
    scenario = "close without fill";
    begin
      automatic logic [255:0] value = random_data();
      automatic int words_before;
      automatic longint start;
      context_open(0, 12'd450);
      context_write(0, 12'd450, 8'h03, value);
      evict_all(0);
      words_before = context_words_read;
      start = cycle;
      @(posedge clk);
      #2;
      ctx_close_valid[0] = 1'b1;
      ctx_close_ctx[0] = 12'd512;
      for (int k = 1; k <= 2048; k++) begin
        do begin
          @(posedge clk);
          #2;
        end while (ctx_close_valid[0] === 1'b1);
        if (k < 2048) begin
          ctx_close_valid[0] = 1'b1;
          ctx_close_ctx[0] = 12'(512 + k);
        end
      end
      $display("2048 closes, 1024 of them uncached, in %0d cycles", cycle - start);
      if (context_words_read != words_before)
        fail($sformatf("closes of uncached contexts read %0d context words", context_words_read - words_before));
      context_close(0, 12'd450);
      context_read(1, 12'd450);
      context_read(1, 12'd1000);
      context_read(2, 12'd2000);
      drain(1);
      drain(2);
    end

    // MISS WITH A DIRTY VICTIM: the fill must reach the SRAM before the victim's write-back
    scenario = "fill before write-back";
    begin
      automatic logic [255:0] value = random_data();
      automatic longint start;
      context_open(0, 12'd302);
      context_write(0, 12'd302, 8'h03, value);
      evict_all(800);
      wait_cycles(50);
      watch_written = context_words_written;
      written_before_fill = -1;
      watch_ctx = 302;
      start = cycle;
      context_read(1, 12'd302);
      drain(1);
      watch_ctx = -1;
      $display("read miss with a dirty victim answered in %0d cycles, %0d words written before its fill",
               cycle - start, written_before_fill);
      if (written_before_fill != 0)
        fail($sformatf("%0d victim words were written before the fill was read", written_before_fill));
    end

    // FILL TABLE CASES, one per model counterexample. Each context is written
    // and evicted first, so that its next request misses and parks.
    scenario = "counterexample 3";
    begin
      automatic int waits_before;
      context_open(0, 12'd310);
      context_write(0, 12'd310, 8'h03, random_data());
      evict_all(1200);
      wait_cycles(50);
      waits_before = table_waits;
      // the close of a context whose write is parked must wait for its install
      context_write(1, 12'd310, 8'h01, random_data());
      context_close(0, 12'd310);
      context_read(2, 12'd310);
      drain(2);
      if (table_waits == waits_before)
        fail("counterexample 3: the close never met the parked write");
    end

    scenario = "counterexample 4";
    begin
      automatic int waits_before;
      context_open(0, 12'd311);
      context_write(0, 12'd311, 8'h03, random_data());
      evict_all(1600);
      context_open(0, 12'd312);
      context_write(0, 12'd312, 8'h03, random_data());
      wait_cycles(50);
      waits_before = table_waits;
      // a read hit of the same client must not leave ahead of the parked read
      context_read(1, 12'd311);
      context_read(1, 12'd312);
      drain(1);
      if (table_waits == waits_before)
        fail("counterexample 4: the hit never met the parked read");
    end

    scenario = "counterexample 5";
    begin
      automatic int dropped_before;
      context_open(0, 12'd313);
      context_write(0, 12'd313, 8'h03, random_data());
      evict_all(2000);
      wait_cycles(50);
      dropped_before = fill_items_dropped;
      // the fill item of a parked write's own item is dropped
      context_write(1, 12'd313, 8'h01, random_data());
      context_read(2, 12'd313);
      drain(2);
      if (fill_items_dropped == dropped_before)
        fail("counterexample 5: no fill item was dropped for the parked write");
    end
    $display("fill table: %0d cycles with two fills, %0d requests waited, %0d fill items dropped",
             two_fill_cycles, table_waits, fill_items_dropped);

    // POOL: exhaustion, spill to and fetch from the SRAM free list
    scenario = "pool";
    if (pool_free != 15'd27648)
      fail($sformatf("POOL_FREE %0d after reset", pool_free));
    allocate(0, 13824);
    allocate(1, 13824);
    if (owned_count != 27648 || pool_free != 0)
      fail($sformatf("pool not exhausted: %0d owned, POOL_FREE %0d", owned_count, pool_free));
    allocate(0, 1);
    allocate(1, 1);
    if (empty_grants != 2)
      fail("an allocation from an empty pool was not answered empty");
    begin
      logic [14:0] freed [$];
      for (int k = 0; k < 200; k++) begin
        automatic logic [14:0] chunk = grants[k * 37 % grants.size()];
        if (owned[chunk]) begin
          freed.push_back(chunk);
          release_chunk(k % 2, chunk);
        end
      end
      wait_cycles(50);
      if (pool_free != 15'(freed.size()))
        fail($sformatf("POOL_FREE %0d after %0d frees", pool_free, freed.size()));
      grants.delete();
      allocate(0, freed.size() / 2);
      allocate(1, freed.size() - freed.size() / 2);
      if (pool_free != 0 || owned_count != 27648)
        fail($sformatf("freed chunks did not all come back: POOL_FREE %0d, %0d owned", pool_free, owned_count));
      allocate(1, 1);
      if (empty_grants != 3)
        fail("pool not empty after taking back the freed chunks");
    end

    // RESET in mid-traffic, then an access in the first cycle after it
    scenario = "reset";
    traffic = 1;
    wait_cycles(2000);
    traffic = 0;
    reset_all();
    for (int c = 0; c < 4096; c++) known[c] = 0;
    for (int client = 0; client < 6; client++) expect_clear(client);
    ctx_req_valid <= '0;
    ctx_open_valid <= '0;
    ctx_close_valid <= '0;
    wait (ready === 1'b1);
    context_open(0, 12'd4000);
    context_read(2, 12'd4000);
    drain(2);
    if (pool_free != 15'd27648)
      fail("POOL_FREE not restored by reset");

    wait_cycles(100);
    if (sram.overlaps != 0)
      fail($sformatf("adapter and SRAM drove DQ together %0d times", sram.overlaps));
    $display("%0d checks, %0d errors, %0d corrected, %0d uncorrectable", checks, errors,
             corrected_count, uncorrectable_count);
    $display("%0d responses, %0d write-backs and %0d fills of contexts", responses,
             context_words_written / 4, context_words_read / 4);
    $display("%0d idle SRAM cycles after a write", turnarounds);
    if (turnarounds == 0)
      fail("no write was followed by an idle cycle, so the turnaround check saw nothing");
    if (errors == 0 && checks > 1000)
      $display("PASS");
    else begin
      $display("FAIL");
      $fatal(1, "context unit testbench failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: time-out in scenario %s", scenario);
    $fatal(1, "context unit testbench failed: time-out");
  end

endmodule
