// Gray-pointer asynchronous FIFO with a registered output.
module backend_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16,
  parameter bit BLOCK = DEPTH > 16                // block RAM rather than LUT RAM
) (
  // WRITE SIDE
  input  logic             in_clk,
  input  logic             in_rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic [$clog2(DEPTH):0] in_space,  // free entries, never more than the truth

  // READ SIDE
  input  logic             out_clk,
  input  logic             out_rst,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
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

  logic [AW:0] write_count, write_gray, read_gray_in, read_limit;
  logic [AW:0] read_count, read_gray_out, write_gray_out;
  logic [AW:0] space_next;
  logic        fetch, fetch_room, take;  // take loads the output register

  // WRITE SIDE
  // The space is registered from a read pointer one cycle older still, so it
  // is conservative and the write enable does not wait on the gray decode.
  // The depth is added to the read count before that register, which
  // leaves one subtraction ahead of the space flops.
  backend_sync #(.WIDTH(AW + 1)) read_pointer (
    .clk(in_clk), .rst(in_rst), .d(read_gray_out), .q(read_gray_in)
  );

  // in_ready is a flop of its own, so it leaves the unit without logic.
  assign space_next = read_limit - write_count - (AW + 1)'(in_valid && in_ready);

  always_ff @(posedge in_clk or posedge in_rst)
    if (in_rst) begin
      write_count   <= '0;
      write_gray    <= '0;
      read_limit    <= (AW + 1)'(DEPTH);
      in_space      <= '0;
      in_ready      <= 1'b0;
    end else begin
      read_limit    <= (AW + 1)'(DEPTH) + from_gray(read_gray_in);
      in_space      <= space_next;
      in_ready      <= space_next != '0;
      if (in_valid && in_ready) begin
        write_count <= write_count + 1'b1;
        write_gray  <= to_gray(write_count + 1'b1);
      end
    end

  // READ SIDE

  backend_sync #(.WIDTH(AW + 1)) write_pointer (
    .clk(out_clk), .rst(out_rst), .d(write_gray), .q(write_gray_out)
  );

  assign fetch = fetch_room && read_gray_out != write_gray_out;

  always_ff @(posedge out_clk or posedge out_rst)
    if (out_rst) begin
      read_count    <= '0;
      read_gray_out <= '0;
      out_valid     <= 1'b0;
    end else begin
      if (fetch) begin
        read_count    <= read_count + 1'b1;
        read_gray_out <= to_gray(read_count + 1'b1);
      end
      if (take)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
    end

  // MEMORY
  // Queues deeper than 16 go to block RAM unless told otherwise, and an entry
  // is read only after its pointer has crossed. The block RAM output is
  // registered once more before it leaves, so that its clock-to-out (about
  // 4 ns) does not start the reader's paths.
  if (BLOCK) begin : block_memory
    (* ram_style = "block" *) logic [WIDTH-1:0] memory [DEPTH];
    logic [WIDTH-1:0] fetched;
    logic             fetched_valid;

    assign take       = fetched_valid && (!out_valid || out_ready);
    assign fetch_room = !fetched_valid || take;

    always_ff @(posedge in_clk)
      if (in_valid && in_ready)
        memory[write_count[AW-1:0]] <= in_data;

    always_ff @(posedge out_clk)
      if (fetch)
        fetched <= memory[read_count[AW-1:0]];

    always_ff @(posedge out_clk or posedge out_rst)
      if (out_rst)
        fetched_valid <= 1'b0;
      else if (fetch)
        fetched_valid <= 1'b1;
      else if (take)
        fetched_valid <= 1'b0;

    always_ff @(posedge out_clk)
      if (take)
        out_data <= fetched;
  end else begin : lut_memory
    (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

    assign fetch_room = !out_valid || out_ready;
    assign take       = fetch;

    always_ff @(posedge in_clk)
      if (in_valid && in_ready)
        memory[write_count[AW-1:0]] <= in_data;

    always_ff @(posedge out_clk)
      if (fetch)
        out_data <= memory[read_count[AW-1:0]];
  end
endmodule
