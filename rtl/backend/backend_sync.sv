// Two-flop synchronizer for single bits and gray-coded pointers.
module backend_sync #(
  parameter int         WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  (* ASYNC_REG = "TRUE" *) logic [WIDTH-1:0] meta_sync;
  (* ASYNC_REG = "TRUE" *) logic [WIDTH-1:0] level_sync;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta_sync  <= RESET_VALUE;
      level_sync <= RESET_VALUE;
    end else begin
      meta_sync  <= d;
      level_sync <= meta_sync;
    end

  assign q = level_sync;
endmodule
