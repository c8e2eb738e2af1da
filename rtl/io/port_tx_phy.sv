// Port transmitter: 4:1 output gearing and a centered forwarded clock.
module port_tx_phy #(
    // 40 taps of an assumed 25 ps give 1 ns, a quarter of the 250 MHz clock.
    parameter int CLOCK_DELAY_TAPS = 40
) (
    input  logic        clk_tx_edge,

    // edge-clock restart, from the core domain
    input  logic        eclk_stop,
    input  logic        divider_reset,

    output logic        clk_tx,
    input  logic        rst_tx,

    input  logic [31:0] link_word,

    output logic        tx_clk_pad,
    output logic [7:0]  tx_data_pad
);
    // EDGE CLOCK AND DIVIDER
    logic eclk;

    ECLKSYNCB eclk_sync (
        .ECLKI(clk_tx_edge),
        .STOP (eclk_stop),
        .ECLKO(eclk)
    );

    CLKDIVF #(
        .DIV("2.0")
    ) divider (
        .CLKI   (eclk),
        .RST    (divider_reset),
        .ALIGNWD(1'b0),
        .CDIVX  (clk_tx)
    );

    // DATA
    // In reset the phy sends training sequences with NOLOCK itself, because the link behind it
    // is held in reset and the peer must see this side untrained rather than a dead link.
    logic [31:0] word;
    logic [3:0]  training_word = 4'd0;  // free-running, so it needs no reset

    always_ff @(posedge clk_tx) begin
        training_word <= training_word + 1'b1;
        if (!rst_tx)
            word <= link_word;
        else if (training_word == 4'd14)
            word <= zhpf_pkg::WORD_MARK;
        else
            word <= zhpf_pkg::WORD_NOLOCK;
    end

    // Each UI carries one byte, byte 0 first, and pair i carries bit i of it.
    for (genvar lane = 0; lane < 8; lane++) begin : lanes
        ODDRX2F gearbox (
            .SCLK(clk_tx),
            .ECLK(eclk),
            .RST (divider_reset),
            .D0  (word[lane]),
            .D1  (word[8+lane]),
            .D2  (word[16+lane]),
            .D3  (word[24+lane]),
            .Q   (tx_data_pad[lane])
        );
    end

    // FORWARDED CLOCK
    // The pattern 1010 gives a clock whose edges sit on the data transitions.
    // The fixed output delay then moves them to the center of each bit.
    logic clock_pattern;

    ODDRX2F clock_gearbox (
        .SCLK(clk_tx),
        .ECLK(eclk),
        .RST (divider_reset),
        .D0  (1'b1),
        .D1  (1'b0),
        .D2  (1'b1),
        .D3  (1'b0),
        .Q   (clock_pattern)
    );

    DELAYG #(
        .DEL_MODE ("USER_DEFINED"),
        .DEL_VALUE(CLOCK_DELAY_TAPS)
    ) clock_delay (
        .A(clock_pattern),
        .Z(tx_clk_pad)
    );
endmodule
