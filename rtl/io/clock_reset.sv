// Clock generation and reset sequencing for the eight clock domains.
module clock_reset #(
    parameter int STEP_CYCLES = 8
) (
    input  logic       ref_clk,
    input  logic       reset_n,

    output logic       clk_core,
    output logic       clk_tx_a_edge,
    output logic       clk_tx_b_edge,
    output logic       clk_sram,
    output logic       clk_sram_forward,
    output logic       clk_beo,
    output logic       clk_beo_forward,

    input  logic       clk_rx_a,
    input  logic       clk_tx_a,
    input  logic       clk_rx_b,
    input  logic       clk_tx_b,
    input  logic       clk_bei,

    output logic       rst_core,
    output logic       rst_sram,
    output logic       rst_beo,
    output logic       rst_bei,
    output logic       rst_rx_a,
    output logic       rst_tx_a,
    output logic       rst_rx_b,
    output logic       rst_tx_b,
    output logic       rst_bei_bus,              // bus side of bei, also while bei_clk is absent
    output logic       rst_core_pin,             // core domain, from the reset pin alone

    // clock state, in the core domain
    output logic       bei_clock_present,
    output logic [3:0] pll_locked,               // PLL C, L, R, B
    output logic [3:0] pll_lock_lost,            // one cycle per loss of lock

    // port hooks, index 0 is port A, all in the core domain
    input  logic [1:0] port_reset_request,
    output logic [1:0] port_core_reset,
    output logic [1:0] port_ready,
    output logic [1:0] port_rx_clock_present,
    output logic [1:0] rx_eclk_stop,
    output logic [1:0] rx_divider_reset,
    output logic [1:0] tx_eclk_stop,
    output logic [1:0] tx_divider_reset
);
    logic lock_core, lock_left, lock_right, lock_bottom;
    logic feedback_left, feedback_right;
    logic pll_reset;

    assign pll_reset = ~reset_n;

    // PLL C, LOWER LEFT: CORE 90 MHZ
    // The BEL attributes pin each PLL to its corner. PLL C takes the reference
    // on its dedicated input pin, and the edge clocks of banks 7 and 2 can only
    // be reached from the PLL on the same side.
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    EHXPLLL #(
        .CLKI_DIV     (10),
        .CLKFB_DIV    (9),
        .CLKOP_DIV    (7),
        .CLKOP_CPHASE (6),
        .CLKOP_FPHASE (0),
        .CLKOP_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) pll_core (
        .CLKI(ref_clk), .CLKFB(clk_core), .RST(pll_reset), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_core), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(lock_core), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // PLL L, UPPER LEFT: PORT A TRANSMIT EDGE CLOCK 250 MHZ
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .CLKI_DIV     (2),
        .CLKFB_DIV    (5),
        .CLKOP_DIV    (2),
        .CLKOP_CPHASE (1),
        .CLKOP_FPHASE (0),
        .CLKOP_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) pll_left (
        .CLKI(ref_clk), .CLKFB(feedback_left), .RST(pll_reset), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(feedback_left), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(lock_left), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    assign clk_tx_a_edge = feedback_left;

    // PLL R, UPPER RIGHT: PORT B TRANSMIT 250 MHZ, SRAM 125 MHZ AND ITS FORWARDED CLOCK
    // CLKOS2 runs 4 ns (two VCO periods) behind CLKOS. FPHASE trims it in 0.25 ns steps.
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    EHXPLLL #(
        .CLKI_DIV      (2),
        .CLKFB_DIV     (5),
        .CLKOP_DIV     (2),
        .CLKOP_CPHASE  (1),
        .CLKOP_FPHASE  (0),
        .CLKOS_DIV     (4),
        .CLKOS_CPHASE  (3),
        .CLKOS_FPHASE  (0),
        .CLKOS2_DIV    (4),
        .CLKOS2_CPHASE (5),
        .CLKOS2_FPHASE (0),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS2_ENABLE ("ENABLED"),
        .FEEDBK_PATH   ("CLKOP")
    ) pll_right (
        .CLKI(ref_clk), .CLKFB(feedback_right), .RST(pll_reset), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(feedback_right), .CLKOS(clk_sram), .CLKOS2(clk_sram_forward), .CLKOS3(),
        .LOCK(lock_right), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    assign clk_tx_b_edge = feedback_right;

    // PLL B, LOWER RIGHT: BACK-END OUTPUT 133.33 MHZ AND FORWARDED CLOCK
    // CLKOS runs 3.75 ns (half a period) behind CLKOP, two VCO periods and a half.
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    EHXPLLL #(
        .CLKI_DIV     (3),
        .CLKFB_DIV    (4),
        .CLKOP_DIV    (5),
        .CLKOP_CPHASE (4),
        .CLKOP_FPHASE (0),
        .CLKOS_DIV    (5),
        .CLKOS_CPHASE (6),
        .CLKOS_FPHASE (4),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOS_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) pll_bottom (
        .CLKI(ref_clk), .CLKFB(clk_beo), .RST(pll_reset), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_beo), .CLKOS(clk_beo_forward), .CLKOS2(), .CLKOS3(),
        .LOCK(lock_bottom), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // FREE-STANDING DOMAINS
    // A fault of the core, sram or beo clock resets all of them: the state in
    // the core, the SRAM controller and the back-end staging can't be rebuilt
    // piecemeal.
    logic adapter_fault;
    assign adapter_fault = ~reset_n | ~lock_core | ~lock_right | ~lock_bottom;

    io_reset_sync core_reset_sync (.clk(clk_core), .async_reset(adapter_fault), .rst(rst_core));
    io_reset_sync sram_reset_sync (.clk(clk_sram), .async_reset(adapter_fault), .rst(rst_sram));
    io_reset_sync beo_reset_sync  (.clk(clk_beo),  .async_reset(adapter_fault), .rst(rst_beo));
    io_reset_sync bei_reset_sync  (.clk(clk_bei),  .async_reset(adapter_fault), .rst(rst_bei));

    // BEI CLOCK WATCHDOG
    // Only bei_stop's output flop follows the watchdog. The input stages, the
    // back-end unit's bei state and its crossings keep their values while the
    // clock is absent and go on when it returns, so no beat captured before
    // the stop is lost and no pointer moves on one side of a crossing alone.
    clock_monitor bei_monitor (
        .clk_monitored(clk_bei),
        .clk_core     (clk_core),
        .rst_core     (rst_core),
        .present      (bei_clock_present)
    );

    io_reset_sync bei_bus_reset_sync (.clk(clk_bei), .async_reset(adapter_fault | ~bei_clock_present), .rst(rst_bei_bus));

    // PLL LOCK
    // The loss count must outlive the adapter reset that a loss of PLL C, R or B
    // causes, so this part is reset by the pin alone. Lock is seen through a
    // reset synchronizer, which holds the unlocked state while the core clock
    // itself is stopped; the loss is counted on the first core edge after that.
    logic [3:0] lock_all, unlocked, unlocked_seen;

    assign lock_all = {lock_bottom, lock_right, lock_left, lock_core};

    io_reset_sync pin_reset_sync (.clk(clk_core), .async_reset(~reset_n), .rst(rst_core_pin));

    for (genvar pll = 0; pll < 4; pll++) begin : lock_watch
        io_reset_sync unlocked_sync (.clk(clk_core), .async_reset(~lock_all[pll]), .rst(unlocked[pll]));
    end

    always_ff @(posedge clk_core or posedge rst_core_pin)
        if (rst_core_pin) begin
            unlocked_seen <= '1;
            pll_lock_lost <= '0;
        end else begin
            unlocked_seen <= unlocked;
            pll_lock_lost <= unlocked & ~unlocked_seen;
        end

    assign pll_locked = ~unlocked;

    // PORT DOMAINS
    logic [1:0] clk_rx, clk_tx, rst_rx, rst_tx;
    logic [1:0] tx_lock_core;
    logic [1:0] link_reset;

    assign clk_rx = {clk_rx_b, clk_rx_a};
    assign clk_tx = {clk_tx_b, clk_tx_a};
    assign {rst_rx_b, rst_rx_a} = rst_rx;
    assign {rst_tx_b, rst_tx_a} = rst_tx;

    io_bit_sync lock_left_sync  (.clk(clk_core), .rst(rst_core), .d(lock_left),  .q(tx_lock_core[0]));
    io_bit_sync lock_right_sync (.clk(clk_core), .rst(rst_core), .d(lock_right), .q(tx_lock_core[1]));

    for (genvar port = 0; port < 2; port++) begin : ports
        logic rx_released, tx_released;

        clock_monitor rx_monitor (
            .clk_monitored(clk_rx[port]),
            .clk_core     (clk_core),
            .rst_core     (rst_core),
            .present      (port_rx_clock_present[port])
        );

        // The PLL lock reaches the tx domain only through the sequencer, so
        // the core side of the port is still reset first.
        io_reset_sync rx_reset_sync (.clk(clk_rx[port]), .async_reset(~reset_n | link_reset[port]), .rst(rst_rx[port]));
        io_reset_sync tx_reset_sync (.clk(clk_tx[port]), .async_reset(~reset_n | link_reset[port]), .rst(rst_tx[port]));

        io_bit_sync rx_released_sync (.clk(clk_core), .rst(rst_core), .d(~rst_rx[port]), .q(rx_released));
        io_bit_sync tx_released_sync (.clk(clk_core), .rst(rst_core), .d(~rst_tx[port]), .q(tx_released));

        port_reset_sequencer #(
            .STEP_CYCLES(STEP_CYCLES)
        ) sequencer (
            .clk_core        (clk_core),
            .rst_core        (rst_core),
            .reset_request   (port_reset_request[port]),
            .rx_clock_present(port_rx_clock_present[port]),
            .tx_pll_locked   (tx_lock_core[port]),
            .rx_released     (rx_released),
            .tx_released     (tx_released),
            .core_reset      (port_core_reset[port]),
            .link_reset      (link_reset[port]),
            .rx_eclk_stop    (rx_eclk_stop[port]),
            .rx_divider_reset(rx_divider_reset[port]),
            .tx_eclk_stop    (tx_eclk_stop[port]),
            .tx_divider_reset(tx_divider_reset[port]),
            .ready           (port_ready[port])
        );
    end
endmodule
