// Two-flop synchronizer for one level signal.
module link_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  (* ASYNC_REG = "TRUE" *) logic [1:0] level_sync;

  always_ff @(posedge clk or posedge rst)
    if (rst) level_sync <= '0;
    else     level_sync <= {level_sync[0], d};

  assign q = level_sync[1];

endmodule
