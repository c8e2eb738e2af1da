// Gray-pointer asynchronous FIFO between the core and sram domains.
module ctx_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  write_clk,
  input  logic                  write_rst,
  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [WIDTH-1:0]      write_data,
  output logic [DEPTH_LOG2:0]   write_used,     // conservative: counts entries not yet seen read

  input  logic                  read_clk,
  input  logic                  read_rst,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  // each bit the parity of the gray bits at and above it, a tree rather than a chain
  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] value;
    for (int i = 0; i <= DEPTH_LOG2; i++)
      value[i] = ^(gray >> i);
    return value;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // WRITE SIDE
  logic [DEPTH_LOG2:0] write_pointer, write_gray;
  logic [DEPTH_LOG2:0] read_pointer, read_gray;
  (* ASYNC_REG = "TRUE" *) logic [1:0][DEPTH_LOG2:0] read_gray_sync;
  logic [DEPTH_LOG2:0] read_pointer_seen;

  // The read pointer is decoded into a register, and ready is registered with
  // one entry in hand, because one write can land in the cycle after the count
  // was taken. Both only make the write side more cautious.
  assign write_used = write_pointer - read_pointer_seen;

  always_ff @(posedge write_clk)
    if (write_valid && write_ready)
      storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) begin
      write_pointer <= '0;
      write_gray <= '0;
      read_gray_sync <= '0;
      read_pointer_seen <= '0;
      write_ready <= 1'b0;
    end else begin
      read_gray_sync <= {read_gray_sync[0], read_gray};
      read_pointer_seen <= from_gray(read_gray_sync[1]);
      write_ready <= write_used < (DEPTH_LOG2 + 1)'(DEPTH - 1);
      if (write_valid && write_ready) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray <= to_gray(write_pointer + 1'b1);
      end
    end

  // READ SIDE
  (* ASYNC_REG = "TRUE" *) logic [1:0][DEPTH_LOG2:0] write_gray_sync;

  assign read_valid = read_gray != write_gray_sync[1];
  assign read_data = storage[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) begin
      read_pointer <= '0;
      read_gray <= '0;
      write_gray_sync <= '0;
    end else begin
      write_gray_sync <= {write_gray_sync[0], write_gray};
      if (read_valid && read_ready) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
      end
    end

endmodule
