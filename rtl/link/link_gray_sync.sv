// Gray-coded counter carried into another clock domain.
module link_gray_sync #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] gray_in,   // from the other domain's register
  output logic [WIDTH-1:0] binary_out
);

  (* ASYNC_REG = "TRUE" *) logic [WIDTH-1:0] gray_sync [2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gray_sync[0] <= '0;
      gray_sync[1] <= '0;
    end else begin
      gray_sync[0] <= gray_in;
      gray_sync[1] <= gray_sync[0];
    end

  // Each binary bit is the parity of the gray bits at and above it, written as a
  // reduction so that it maps to a tree and not a chain. The result is registered, and
  // a count one cycle older is safe on both sides of a FIFO.
  logic [WIDTH-1:0] binary;

  always_comb
    for (int i = 0; i < WIDTH; i++)
      binary[i] = ^(gray_sync[1] >> i);

  always_ff @(posedge clk or posedge rst)
    if (rst) binary_out <= '0;
    else     binary_out <= binary;

endmodule
