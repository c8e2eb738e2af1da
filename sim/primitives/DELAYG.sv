// Behavioral model of the ECP5 fixed delay.
module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  A,
    output logic Z = 1'b0
);
    timeunit 1ps;
    timeprecision 1ps;

    parameter real TAP_PS = 25.0;
    parameter real INSERTION_PS = 100.0;

    always @(A)
        Z <= #(INSERTION_PS + DEL_VALUE * TAP_PS) A;
endmodule
