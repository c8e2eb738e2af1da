// Behavioral model of the ECP5 edge-clock divider, divide by 2 only.
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output CDIVX
);
    logic divided = 1'b0;
    logic align_seen = 1'b0;
    logic slip = 1'b0;

    initial
        if (DIV != "2.0")
            $fatal(1, "CLKDIVF model supports DIV \"2.0\" only");

    // A rising ALIGNWD holds the output for one extra input cycle.
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            divided <= 1'b0;
            align_seen <= 1'b0;
            slip <= 1'b0;
        end else begin
            align_seen <= ALIGNWD;
            slip <= ALIGNWD & ~align_seen;
            if (!slip)
                divided <= ~divided;
        end
    end

    assign CDIVX = divided;
endmodule
