// Behavioral model of the ECP5 edge-clock synchronizer and gate.
module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);
    logic [1:0] stop_sync = 2'b00;

    // The gate only changes while the clock is low, so ECLKO never glitches.
    always @(negedge ECLKI)
        stop_sync <= {stop_sync[0], STOP};

    assign ECLKO = ECLKI & ~stop_sync[1];
endmodule
