// Port reset requests from clock loss, CTRL enables and the command units' scans.
module link_supervisor (
  input  logic       clk,
  input  logic       rst,

  input  logic [1:0] enable,                     // CTRL port enables
  input  logic [1:0] frame_boundary,             // no inbound frame in progress on the port
  input  logic [1:0] scan_busy,

  // clock_reset port hooks
  input  logic [1:0] rx_clock_present,
  input  logic [1:0] port_core_reset,
  input  logic [1:0] port_ready,
  output logic [1:0] port_reset_request,

  output logic [1:0] count_clock_loss
);
  // The watchdogs and the reset sequencers sit in clock_reset beside the
  // port-domain reset synchronizers they drive. A request holds the sequencer
  // in its reset states: core side asserted, then the link domains.

  // ENABLES
  // A disable waits for the frame in progress to end, an enable applies at once.
  logic [1:0] enabled;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      enabled <= 2'b11;
    else
      for (int p = 0; p < 2; p++)
        if (enable[p] || frame_boundary[p] || port_core_reset[p])
          enabled[p] <= enable[p];

  // REQUESTS
  // scan_busy holds the port in reset until the command unit has posted the
  // status record of every exchange of the port, so the core side is released
  // last. The request leaves from a flop, a cycle after its causes.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      port_reset_request <= 2'b11;
    else
      port_reset_request <= ~enabled | ~rx_clock_present | scan_busy;

  // CLOCK LOSSES
  logic [1:0] present_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      present_seen     <= '0;
      count_clock_loss <= '0;
    end else begin
      present_seen     <= rx_clock_present;
      count_clock_loss <= present_seen & ~rx_clock_present & port_ready & enabled;
    end
endmodule
