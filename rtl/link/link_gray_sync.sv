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

  always_comb begin
    binary_out[WIDTH-1] = gray_sync[1][WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--)
      binary_out[i] = binary_out[i+1] ^ gray_sync[1][i];
  end

endmodule
