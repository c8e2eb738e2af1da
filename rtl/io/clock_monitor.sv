// Clock activity monitor for a divided port clock, run from the core clock.
module clock_monitor #(
    parameter int TIMEOUT_CYCLES = 64,
    parameter int PRESENT_EDGES = 16
) (
    input  logic clk_monitored,
    input  logic clk_core,
    input  logic rst_core,
    output logic present
);
    // MONITORED SIDE
    // No reset here: the monitored clock may be absent while everything else is in reset.
    logic [2:0] divider = 3'd0;

    always_ff @(posedge clk_monitored)
        divider <= divider + 3'd1;

    // CORE SIDE
    logic level;
    logic level_seen;
    logic [$clog2(TIMEOUT_CYCLES+1)-1:0] idle_count;
    logic [$clog2(PRESENT_EDGES+1)-1:0] edge_count;

    io_bit_sync level_sync (
        .clk(clk_core),
        .rst(rst_core),
        .d  (divider[2]),
        .q  (level)
    );

    always_ff @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            level_seen <= 1'b0;
            idle_count <= '0;
            edge_count <= '0;
            present <= 1'b0;
        end else begin
            level_seen <= level;
            if (level != level_seen) begin
                idle_count <= '0;
                if (32'(edge_count) != PRESENT_EDGES)
                    edge_count <= edge_count + 1'b1;
                else
                    present <= 1'b1;
            end else if (32'(idle_count) != TIMEOUT_CYCLES) begin
                idle_count <= idle_count + 1'b1;
            end else begin
                edge_count <= '0;
                present <= 1'b0;
            end
        end
endmodule
