// Port reset and edge-clock restart sequencing, run from the core clock.
module port_reset_sequencer #(
    parameter int STEP_CYCLES = 8
) (
    input  logic clk_core,
    input  logic rst_core,
    input  logic reset_request,
    input  logic rx_clock_present,
    input  logic tx_pll_locked,
    input  logic rx_released,
    input  logic tx_released,
    output logic core_reset,
    output logic link_reset,
    output logic rx_eclk_stop,
    output logic rx_divider_reset,
    output logic tx_eclk_stop,
    output logic tx_divider_reset,
    output logic ready
);
    typedef enum logic [3:0] {
        CORE_RESET,
        LINK_RESET,
        WAIT_CLOCKS,
        CLOCK_STOP,
        DIVIDER_RESET,
        DIVIDER_RELEASE,
        CLOCK_START,
        RELEASE_LINK,
        RELEASE_CORE,
        RUN
    } state_t;

    state_t state;
    logic [$clog2(STEP_CYCLES+1)-1:0] step;
    logic step_done;
    logic tx_restart_pending;
    logic tx_restart;

    assign step_done = (32'(step) == STEP_CYCLES);

    // STATE MACHINE
    always_ff @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            state <= CORE_RESET;
            step <= '0;
            tx_restart_pending <= 1'b1;
            tx_restart <= 1'b0;
        end else begin
            step <= step_done ? step : step + 1'b1;

            case (state)
                CORE_RESET:
                    if (step_done) begin
                        state <= LINK_RESET;
                        step <= '0;
                    end
                LINK_RESET:
                    if (step_done) begin
                        state <= WAIT_CLOCKS;
                        step <= '0;
                    end
                WAIT_CLOCKS:
                    if (!reset_request && rx_clock_present && tx_pll_locked) begin
                        state <= CLOCK_STOP;
                        step <= '0;
                        tx_restart <= tx_restart_pending;
                    end
                CLOCK_STOP:
                    if (step_done) begin
                        state <= DIVIDER_RESET;
                        step <= '0;
                    end
                DIVIDER_RESET:
                    if (step_done) begin
                        state <= DIVIDER_RELEASE;
                        step <= '0;
                    end
                DIVIDER_RELEASE:
                    if (step_done) begin
                        state <= CLOCK_START;
                        step <= '0;
                    end
                CLOCK_START:
                    if (step_done) begin
                        state <= RELEASE_LINK;
                        step <= '0;
                        tx_restart <= 1'b0;
                        tx_restart_pending <= 1'b0;
                    end
                RELEASE_LINK:
                    if (rx_released && tx_released) begin
                        state <= RELEASE_CORE;
                        step <= '0;
                    end
                RELEASE_CORE:
                    if (step_done) begin
                        state <= RUN;
                        step <= '0;
                    end
                default: ;
            endcase

            // A new request, a lost tx PLL or a restart without a clock starts over.
            if (state != CORE_RESET && state != LINK_RESET &&
                (reset_request || !tx_pll_locked ||
                 (state != WAIT_CLOCKS && !rx_clock_present && state != RUN))) begin
                state <= CORE_RESET;
                step <= '0;
            end

            // The restart flag is cleared only when CLOCK_START ends, so a tx
            // restart cut short by any of the above is run again in full.
            if (!tx_pll_locked)
                tx_restart_pending <= 1'b1;
        end

    // OUTPUTS
    // A restart cut short drops RST on the first CORE_RESET edge but keeps STOP
    // until CORE_RESET ends, so the divider and gearboxes leave reset with the
    // edge clock still stopped and never on the same edge as STOP.
    logic restart_stop;
    logic stop_hold;

    assign restart_stop = (state == CLOCK_STOP || state == DIVIDER_RESET || state == DIVIDER_RELEASE);
    assign stop_hold = (state == CORE_RESET) && !step_done;

    // Registered, because link_reset, the clock stop and the divider reset act
    // asynchronously in other domains and must not glitch. The link stays in
    // reset through CORE_RESET after power-up, and is held there only from
    // LINK_RESET on after a run, so the core side always goes first.
    always_ff @(posedge clk_core or posedge rst_core)
        if (rst_core) begin
            core_reset <= 1'b1;
            link_reset <= 1'b1;
            rx_eclk_stop <= 1'b0;
            rx_divider_reset <= 1'b0;
            tx_eclk_stop <= 1'b0;
            tx_divider_reset <= 1'b0;
            ready <= 1'b0;
        end else begin
            core_reset <= (state != RUN);
            link_reset <= (state == CORE_RESET) ? link_reset :
                          (state != RELEASE_LINK && state != RELEASE_CORE && state != RUN);
            rx_eclk_stop <= restart_stop || (stop_hold && rx_eclk_stop);
            rx_divider_reset <= (state == DIVIDER_RESET);
            tx_eclk_stop <= (tx_restart && restart_stop) || (stop_hold && tx_eclk_stop);
            tx_divider_reset <= tx_restart && (state == DIVIDER_RESET);
            ready <= (state == RUN);
        end
endmodule
