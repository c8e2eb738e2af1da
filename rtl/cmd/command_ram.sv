// Simple dual-port RAM with a registered read port, inferred as block RAM.
module command_ram #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 256
) (
  input  logic                     clk,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // No user reads an address in the cycle it is written, or it discards that
  // read (the timeout sweep), so no read-first logic is built around the block RAM.
  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    if (write)
      memory[write_address] <= write_data;
    if (read)
      read_data <= memory[read_address];
  end

endmodule
