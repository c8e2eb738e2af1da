// Behavioral model of the ECP5 4:1 output gearbox; D0 leaves first.
module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  SCLK,
    input  ECLK,
    input  RST,
    input  D3,
    input  D2,
    input  D1,
    input  D0,
    output logic Q = 1'b0
);
    logic [3:0] pending = 4'b0;
    logic [3:0] shift = 4'b0;

    // SCLK is read before the divider updates it. A high value is mid-cycle,
    // where D is stable; a low value starts the next output word.
    always @(posedge ECLK or posedge RST) begin
        if (RST) begin
            pending <= 4'b0;
            shift <= 4'b0;
            Q <= 1'b0;
        end else if (SCLK) begin
            pending <= {D3, D2, D1, D0};
            Q <= shift[2];
        end else begin
            Q <= pending[0];
            shift <= pending;
        end
    end

    always @(negedge ECLK)
        if (!RST)
            Q <= SCLK ? shift[1] : shift[3];
endmodule
