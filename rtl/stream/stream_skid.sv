// Two-register stream buffer whose ready and outputs come straight from flip-flops.
module stream_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare;
  logic             accept;

  assign accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!spare_valid)
      spare <= in_data;
    if (!out_valid || out_ready)
      out_data <= spare_valid ? spare : in_data;
  end

  // The ready is a register cleared with the buffer, so that nothing is taken
  // while the logic behind it is in reset.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else if (clear) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid   <= spare_valid || accept;
      spare_valid <= 1'b0;
      in_ready    <= 1'b1;
    end else if (accept) begin
      spare_valid <= 1'b1;
      in_ready    <= 1'b0;
    end

endmodule
