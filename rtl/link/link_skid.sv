// Two-register buffer whose ready, valid and data all come from flip-flops.
module link_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take_in, load_out;

  assign take_in  = in_valid && in_ready;
  assign load_out = !out_valid || out_ready;

  // Ready is low in reset and in the cycle after it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_ready    <= 1'b0;
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (load_out)
        out_valid <= spare_valid || take_in;
      if (load_out)
        spare_valid <= 1'b0;
      else if (take_in)
        spare_valid <= 1'b1;
      in_ready <= load_out || (!spare_valid && !take_in);
    end

  always_ff @(posedge clk) begin
    if (load_out)
      out_data <= spare_valid ? spare_data : in_data;
    if (take_in && !load_out)
      spare_data <= in_data;
  end

endmodule
