// Output register shared by two requesters, the first one winning.
module command_hold #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,

  input  logic             first_request,
  input  logic [WIDTH-1:0] first_payload,
  output logic             first_taken,
  output logic             first_accepted,    // left the register at the boundary
  input  logic             second_request,
  input  logic [WIDTH-1:0] second_payload,
  output logic             second_taken,
  output logic             second_accepted,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_payload
);

  logic free;
  logic owner_second;

  assign free            = !out_valid || out_ready;
  assign first_taken     = free && first_request;
  assign second_taken    = free && second_request && !first_request;
  assign first_accepted  = out_valid && out_ready && !owner_second;
  assign second_accepted = out_valid && out_ready && owner_second;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid    <= 1'b0;
      owner_second <= 1'b0;
    end else if (flush)
      out_valid <= 1'b0;
    else if (free) begin
      out_valid    <= first_request || second_request;
      owner_second <= !first_request;
    end

  always_ff @(posedge clk)
    if (free)
      out_payload <= first_request ? first_payload : second_payload;

endmodule
