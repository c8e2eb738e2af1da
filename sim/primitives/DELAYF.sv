// Behavioral model of the ECP5 adjustable input or output delay.
module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output logic Z = 1'b0,
    output CFLAG
);
    timeunit 1ps;
    timeprecision 1ps;

    // Tap size and fixed insertion delay are assumed figures, not characterized ones.
    parameter real TAP_PS = 25.0;
    parameter real INSERTION_PS = 100.0;
    localparam integer MAX_TAP = 127;

    integer tap = DEL_VALUE;

    // DIRECTION low moves the delay up, high moves it down.
    always @(posedge MOVE or negedge LOADN)
        if (!LOADN)
            tap <= DEL_VALUE;
        else if (!DIRECTION && tap < MAX_TAP)
            tap <= tap + 1;
        else if (DIRECTION && tap > 0)
            tap <= tap - 1;

    assign CFLAG = (!DIRECTION && tap == MAX_TAP) || (DIRECTION && tap == 0);

    always @(A)
        Z <= #(INSERTION_PS + tap * TAP_PS) A;
endmodule
