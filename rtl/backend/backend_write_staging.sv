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
  // head <= release <= tail around the ring. The release pointer and
  // run_valid belong to released writes, so the port reset leaves them.
  logic [AW:0] tail, release_pointer;
  logic [AW-1:0] head;
  logic [AW:0]   head_gray, head_gray_core, head_core;
  logic [AW:0]   release_next, write_address;
  logic        write, verdict, port_reset;

  backend_sync #(.WIDTH(AW + 1)) head_pointer (
    .clk(clk), .rst(rst), .d(head_gray), .q(head_gray_core)
  );

  assign write   = bw_valid && bw_ready;
  assign verdict = bw_verdict_valid && bw_verdict_ready;

  // A write taken with a verdict belongs to the next frame, so after a bad
  // verdict it lands where the dropped frame began.
  assign release_next  = (verdict && bw_verdict_good) ? tail : release_pointer;
  assign write_address = (verdict && !bw_verdict_good) ? release_pointer : tail;

  // PORT RESET AND READY
  // port_rst is registered here, and both readies are flops that fall with
  // that register, so nothing is taken while the port is held. bw_ready is
  // decided from the tail before the current cycle's write, so it leaves room
  // for that write and the next.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      port_reset       <= 1'b1;
      head_core        <= '0;
      bw_ready         <= 1'b0;
      bw_verdict_ready <= 1'b0;
    end else begin
      port_reset       <= port_rst;
      head_core        <= from_gray(head_gray_core);
      bw_ready         <= !port_rst && (tail - head_core) < (AW + 1)'(DEPTH - 2);
      bw_verdict_ready <= !port_rst;
    end

  assign run_end = release_pointer;

  // run_valid marks released beats not yet covered by an output order
  // entry. It is a flop rather than a compare of the release pointer with a
  // referenced pointer, because that compare stood at the head of the
  // output order's choice.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tail            <= '0;
      release_pointer <= '0;
      run_valid       <= 1'b0;
    end else begin
      run_valid       <= run_valid && !run_take || verdict && bw_verdict_good && tail != release_pointer;
      tail            <= port_reset ? release_pointer : write_address + (AW + 1)'(write);
      release_pointer <= release_next;
    end

  always_ff @(posedge clk)
    if (write)
      memory[write_address[AW-1:0]] <= {bw_end, bw_header, bw_data};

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
