// Two-flop synchronizer for single control bits.
module io_bit_sync #(
    parameter bit RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst,
    input  logic d,
    output logic q
);
    (* async_reg = "true" *) logic [1:0] stages;

    always_ff @(posedge clk or posedge rst)
        if (rst)
            stages <= {2{RESET_VALUE}};
        else
            stages <= {stages[0], d};

    assign q = stages[1];
endmodule
