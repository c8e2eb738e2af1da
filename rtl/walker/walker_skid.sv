// Boundary buffer with valid, data and ready all driven from flip-flops.
module walker_skid #(
  parameter int WIDTH     = 8,
  parameter bit FULL_RATE = 1'b1   // 0: one register and a transfer every other cycle at most
)(
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic take;
  assign take = in_valid && in_ready;

  if (FULL_RATE) begin : skid
    // A beat taken while the output holds waits in the spare, and ready falls.
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;
    logic             move;

    assign move = !out_valid || out_ready;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        out_valid <= 1'b0;
        spare_valid <= 1'b0;
        in_ready <= 1'b0;
      end else begin
        if (move) begin
          out_valid <= spare_valid || take;
          spare_valid <= 1'b0;
          in_ready <= 1'b1;
        end else if (take) begin
          spare_valid <= 1'b1;
          in_ready <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (move)
        out_data <= spare_valid ? spare_data : in_data;
      if (take && !move)
        spare_data <= in_data;
    end
  end else begin : single
    // Ready is high only while the register is empty, which saves the spare
    // and its multiplexer where half the rate is enough.
    logic out_valid_next;

    assign out_valid_next = take || (out_valid && !out_ready);

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        out_valid <= 1'b0;
        in_ready <= 1'b0;
      end else begin
        out_valid <= out_valid_next;
        in_ready <= !out_valid_next;
      end
    end

    always_ff @(posedge clk)
      if (take)
        out_data <= in_data;
  end

endmodule
