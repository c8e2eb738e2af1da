// Gray-pointer asynchronous FIFO with commit and discard of written entries, and a first-word-fall-through read side.
module link_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic [DEPTH_LOG2:0] write_count,   // entries held, seen from the write side
  input  logic             write_commit,       // publish everything written so far
  input  logic             write_discard,      // drop everything written since the last commit

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int P = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

  // WRITE SIDE
  logic [P-1:0] write_pointer, commit_pointer, published, write_gray, read_pointer_w;
  logic [P-1:0] read_gray;

  link_gray_sync #(.WIDTH(P)) read_pointer_sync (
    .clk(write_clk), .rst(write_rst), .gray_in(read_gray), .binary_out(read_pointer_w));

  // Ready is registered with one entry in hand, because one write can land in the
  // cycle after the count was taken.
  assign write_count = write_pointer - read_pointer_w;

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) write_ready <= 1'b0;
    else           write_ready <= write_count < P'(2**DEPTH_LOG2 - 1);

  always_ff @(posedge write_clk)
    if (write_valid && write_ready)
      memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

  // The published pointer steps by one per cycle so that its gray code changes one bit at a time.
  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) begin
      write_pointer  <= '0;
      commit_pointer <= '0;
      published      <= '0;
      write_gray     <= '0;
    end else begin
      if (write_discard)
        write_pointer <= commit_pointer;
      else if (write_valid && write_ready)
        write_pointer <= write_pointer + 1'b1;
      if (write_commit && !write_discard)
        commit_pointer <= write_pointer + P'(write_valid && write_ready);
      if (published != commit_pointer) begin
        published  <= published + 1'b1;
        write_gray <= (published + 1'b1) ^ ((published + 1'b1) >> 1);
      end
    end

  // READ SIDE
  logic [P-1:0] read_pointer, write_pointer_r;
  logic         output_full;

  link_gray_sync #(.WIDTH(P)) write_pointer_sync (
    .clk(read_clk), .rst(read_rst), .gray_in(write_gray), .binary_out(write_pointer_r));

  wire fetch = (write_pointer_r != read_pointer) && (!output_full || read_ready);

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) begin
      read_pointer <= '0;
      read_gray    <= '0;
      output_full  <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
      end
      if (fetch)           output_full <= 1'b1;
      else if (read_ready) output_full <= 1'b0;
    end

  always_ff @(posedge read_clk)
    if (fetch) read_data <= memory[read_pointer[DEPTH_LOG2-1:0]];

  assign read_valid = output_full;

endmodule
