// Behavioral model of the ECP5 4:1 input gearbox; Q0 is the earliest bit.
module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  D,
    input  SCLK,
    input  ECLK,
    input  RST,
    input  ALIGNWD,
    output logic Q3 = 1'b0,
    output logic Q2 = 1'b0,
    output logic Q1 = 1'b0,
    output logic Q0 = 1'b0
);
    logic rise_bit = 1'b0;
    logic [3:0] shift = 4'b0;
    logic [3:0] word = 4'b0;

    always @(posedge ECLK) rise_bit <= D;

    // WORD ASSEMBLY
    // SCLK is read before the divider updates it, so a low value marks the
    // edge clock cycle on which the next SCLK cycle begins.
    always @(negedge ECLK)
        shift <= {D, rise_bit, shift[3:2]};

    always @(posedge ECLK)
        if (!SCLK)
            word <= shift;

    always @(posedge SCLK or posedge RST)
        if (RST)
            {Q3, Q2, Q1, Q0} <= 4'b0;
        else
            {Q3, Q2, Q1, Q0} <= word;
endmodule
