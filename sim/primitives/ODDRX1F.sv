// Behavioral model of the ECP5 2:1 output register.
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output logic Q = 1'b0
);
    logic second = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            Q <= 1'b0;
            second <= 1'b0;
        end else begin
            Q <= D0;
            second <= D1;
        end

    always @(negedge SCLK)
        if (!RST)
            Q <= second;
endmodule
