// Carries a count of single-cycle events from one clock domain to another.
module event_sync (
  input  logic clk_source,
  input  logic rst_source,
  input  logic event_in,

  input  logic clk,
  input  logic rst,
  output logic event_out
);

  // SOURCE SIDE
  logic [3:0] count, count_gray;

  always_ff @(posedge clk_source or posedge rst_source)
    if (rst_source) begin
      count      <= '0;
      count_gray <= '0;
    end else begin
      count      <= count + {3'd0, event_in};
      count_gray <= (count + {3'd0, event_in}) ^ ((count + {3'd0, event_in}) >> 1);
    end

  // DESTINATION SIDE
  (* ASYNC_REG = "TRUE" *) logic [3:0] gray_meta_sync, gray_sync;
  logic [3:0] seen, arrived;

  assign arrived = {gray_sync[3], ^gray_sync[3:2], ^gray_sync[3:1], ^gray_sync[3:0]};

  // Events arrive at most one every few source cycles, so one per cycle drains them.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gray_meta_sync <= '0;
      gray_sync      <= '0;
      seen           <= '0;
      event_out      <= 1'b0;
    end else begin
      gray_meta_sync <= count_gray;
      gray_sync      <= gray_meta_sync;
      event_out      <= seen != arrived;
      if (seen != arrived)
        seen <= seen + 4'd1;
    end

endmodule
