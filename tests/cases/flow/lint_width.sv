// Scratch unit with a width mismatch that lint must report.
module lint_width (
    input  logic       clk,
    input  logic [7:0] value,
    output logic [3:0] low
);
    always_ff @(posedge clk) low <= value;
endmodule
