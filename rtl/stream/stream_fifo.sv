// Small first-word-fall-through FIFO with an asynchronous-read memory.
module stream_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             spare      // registered: two or more entries free, one cycle late on a pop
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] memory [DEPTH];
  logic [AW:0]      write_pointer;
  logic [AW:0]      read_pointer;

  assign in_ready  = !((write_pointer[AW] != read_pointer[AW]) &&
                       (write_pointer[AW-1:0] == read_pointer[AW-1:0]));
  assign out_valid = write_pointer != read_pointer;
  assign out_data  = memory[read_pointer[AW-1:0]];

  always_ff @(posedge clk)
    if (in_valid && in_ready)
      memory[write_pointer[AW-1:0]] <= in_data;

  // SPARE ROOM
  // This cycle's pop is left out, so that the consumer's ready does not reach
  // the flag, which may then report one entry less than is free. The push
  // only selects between two compares made from the pointers.
  logic [AW:0] count;
  logic        room_after_push, room_without_push;
  assign count             = write_pointer - read_pointer;
  assign room_after_push   = 32'(count) + 3 <= DEPTH;
  assign room_without_push = 32'(count) + 2 <= DEPTH;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      spare <= 1'b0;
    else if (clear)
      spare <= 1'b0;
    else
      spare <= (in_valid && in_ready) ? room_after_push : room_without_push;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (in_valid && in_ready)
        write_pointer <= write_pointer + 1'b1;
      if (out_valid && out_ready)
        read_pointer <= read_pointer + 1'b1;
    end

endmodule
