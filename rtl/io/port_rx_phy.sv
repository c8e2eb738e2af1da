// Port receiver: forwarded-clock capture, per-pair deskew, word and pair alignment.
module port_rx_phy #(
    parameter logic [31:0] EYE = 32'h00FF_00FF,
    parameter logic [31:0] MARK = 32'h0000_00FF,
    parameter logic [31:0] LOCKED_STATUS = 32'h0F0F_0F0F,
    parameter int SETTLE_CYCLES = 8,
    parameter int CHECK_CYCLES = 16,
    parameter int GOOD_CYCLES = 10,
    parameter int VERIFY_CYCLES = 48
) (
    input  logic        rx_clk_pad,
    input  logic [7:0]  rx_data_pad,

    // edge-clock restart, from the core domain
    input  logic        eclk_stop,
    input  logic        divider_reset,

    output logic        clk_rx,
    input  logic        rst_rx,

    input  logic        retrain,
    output logic [31:0] link_word,
    output logic        locked,
    output logic [7:0]  pair_aligned
);
    // EDGE CLOCK AND DIVIDER
    logic eclk;

    ECLKSYNCB eclk_sync (
        .ECLKI(rx_clk_pad),
        .STOP (eclk_stop),
        .ECLKO(eclk)
    );

    CLKDIVF #(
        .DIV("2.0")
    ) divider (
        .CLKI   (eclk),
        .RST    (divider_reset),
        .ALIGNWD(1'b0),
        .CDIVX  (clk_rx)
    );

    // GEARBOXES
    logic            delay_loadn;
    logic [7:0]      delay_move;
    logic [7:0][3:0] pair_bits;

    for (genvar pair = 0; pair < 8; pair++) begin : pairs
        logic delayed;

        DELAYF #(
            .DEL_MODE ("USER_DEFINED"),
            .DEL_VALUE(0)
        ) delay (
            .A        (rx_data_pad[pair]),
            .LOADN    (delay_loadn),
            .MOVE     (delay_move[pair]),
            .DIRECTION(1'b0),
            .Z        (delayed),
            .CFLAG    ()
        );

        IDDRX2F gearbox (
            .D      (delayed),
            .SCLK   (clk_rx),
            .ECLK   (eclk),
            .RST    (divider_reset),
            .ALIGNWD(1'b0),
            .Q0     (pair_bits[pair][0]),
            .Q1     (pair_bits[pair][1]),
            .Q2     (pair_bits[pair][2]),
            .Q3     (pair_bits[pair][3])
        );
    end

    // TRAINING AND ALIGNMENT
    port_rx_align #(
        .EYE          (EYE),
        .MARK         (MARK),
        .LOCKED_STATUS(LOCKED_STATUS),
        .SETTLE_CYCLES(SETTLE_CYCLES),
        .CHECK_CYCLES (CHECK_CYCLES),
        .GOOD_CYCLES  (GOOD_CYCLES),
        .VERIFY_CYCLES(VERIFY_CYCLES)
    ) align (
        .clk_rx,
        .rst_rx,
        .retrain,
        .pair_bits,
        .delay_loadn,
        .delay_move,
        .link_word,
        .locked,
        .pair_aligned
    );
endmodule
