// Reset synchronizer: asserted asynchronously, released on the second clock edge.
module io_reset_sync (
    input  logic clk,
    input  logic async_reset,
    output logic rst
);
    // Power-up value, so the domain starts in reset even before an edge on async_reset.
    (* async_reg = "true" *) logic [1:0] stages = 2'b11;

    always_ff @(posedge clk or posedge async_reset)
        if (async_reset)
            stages <= 2'b11;
        else
            stages <= {stages[0], 1'b0};

    assign rst = stages[1];
endmodule
