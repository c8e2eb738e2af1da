// Multi-bit handshake crossing: one snapshot at a time, request and acknowledge toggles.
module link_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_rst,
  output logic             source_ready,   // a new snapshot may be offered
  input  logic             source_valid,
  input  logic [WIDTH-1:0] source_data,

  input  logic             target_clk,
  input  logic             target_rst,
  output logic             target_valid,   // one-cycle pulse with new data
  output logic [WIDTH-1:0] target_data
);

  // SOURCE
  logic             request_toggle;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held_data;
  logic             acknowledge_toggle;

  link_sync acknowledge_sync (
    .clk(source_clk), .rst(source_rst), .d(acknowledge_toggle), .q(acknowledge_seen));

  assign source_ready = request_toggle == acknowledge_seen;

  always_ff @(posedge source_clk or posedge source_rst)
    if (source_rst) begin
      request_toggle <= 1'b0;
      held_data      <= '0;
    end else if (source_ready && source_valid) begin
      request_toggle <= ~request_toggle;
      held_data      <= source_data;
    end

  // TARGET
  // held_data is stable from the request toggle until the acknowledge returns.
  logic request_seen;

  link_sync request_sync (
    .clk(target_clk), .rst(target_rst), .d(request_toggle), .q(request_seen));

  always_ff @(posedge target_clk or posedge target_rst)
    if (target_rst) begin
      acknowledge_toggle <= 1'b0;
      target_valid       <= 1'b0;
      target_data        <= '0;
    end else begin
      target_valid <= request_seen != acknowledge_toggle;
      if (request_seen != acknowledge_toggle) begin
        acknowledge_toggle <= request_seen;
        target_data        <= held_data;
      end
    end

endmodule
