// Write staging ring of one port, written in the core domain and read in the beo domain.
module backend_write_staging #(
  parameter int DEPTH = 512
) (
  // CORE SIDE
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  input  logic        bw_valid,
  output logic        bw_ready,
  input  logic [63:0] bw_data,
  input  logic        bw_header,
  input  logic        bw_end,
  input  logic        bw_verdict_valid,
  output logic        bw_verdict_ready,
  input  logic        bw_verdict_good,

  output logic        run_valid,                 // released beats not yet in the output order
  output logic [$clog2(DEPTH):0] run_end,
  input  logic        run_take,

  // BEO SIDE
  input  logic        clk_beo,
  input  logic        rst_beo,
  input  logic        read,
  output logic [$clog2(DEPTH):0] head_next,
  output logic [65:0] read_data                  // {end, header, data}, two cycles after read
);
  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    value[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  logic [65:0] memory [DEPTH];

  // POINTERS
  // head <= release <= tail around the ring. The release pointer and the
  // referenced pointer belong to released writes, so the port reset leaves them.
  logic [AW:0] tail, release_pointer, referenced;
  logic [AW-1:0] head;
  logic [AW:0]   head_gray, head_gray_core, head_core;
  logic        write, verdict, space;

  backend_sync #(.WIDTH(AW + 1)) head_pointer (
    .clk(clk), .rst(rst), .d(head_gray), .q(head_gray_core)
  );

  // Registered with one entry spare for the write of the current cycle.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_core <= '0;
      space     <= 1'b0;
    end else begin
      head_core <= from_gray(head_gray_core);
      space     <= (tail - head_core) < (AW + 1)'(DEPTH - 1);
    end

  assign bw_ready         = space && !port_rst && !bw_verdict_valid;
  assign bw_verdict_ready = !port_rst;
  assign write            = bw_valid && bw_ready;
  assign verdict          = bw_verdict_valid && bw_verdict_ready;
  assign run_valid        = release_pointer != referenced;
  assign run_end          = release_pointer;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tail            <= '0;
      release_pointer <= '0;
      referenced      <= '0;
    end else begin
      if (port_rst)
        tail <= release_pointer;
      else if (verdict && !bw_verdict_good)
        tail <= release_pointer;
      else if (write)
        tail <= tail + 1'b1;

      if (verdict && bw_verdict_good)
        release_pointer <= tail;

      if (run_take)
        referenced <= release_pointer;
    end

  always_ff @(posedge clk)
    if (write)
      memory[tail[AW-1:0]] <= {bw_end, bw_header, bw_data};

  // BEO SIDE
  // A beat is read only after the output order entry that covers it has
  // crossed, so it was written several beo cycles earlier.
  always_ff @(posedge clk_beo or posedge rst_beo)
    if (rst_beo) begin
      head      <= '0;
      head_next <= (AW + 1)'(1);
      head_gray <= '0;
    end else if (read) begin
      head      <= head_next[AW-1:0];
      head_next <= head_next + 1'b1;
      head_gray <= to_gray(head_next);
    end

  // The block RAM output goes straight into a flop, because its clock-to-out
  // leaves no room for logic at 133 MHz.
  logic [65:0] memory_data;

  always_ff @(posedge clk_beo) begin
    if (read)
      memory_data <= memory[head];
    read_data <= memory_data;
  end
endmodule
