// Behavioral model of the ECP5 EHXPLLL for simulation only.
module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  CLKI, CLKFB,
    input  PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  STDBY, PLLWAKESYNC, RST,
    input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output logic CLKOP = 1'b0,
    output logic CLKOS = 1'b0,
    output logic CLKOS2 = 1'b0,
    output logic CLKOS3 = 1'b0,
    output logic LOCK = 1'b0,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);
    timeunit 1ps;
    timeprecision 1ps;

    // LOCK rises after this many stable reference cycles; the real lock time is longer.
    localparam integer LOCK_CYCLES = 64;

    // FEEDBACK DIVIDER
    localparam integer FEEDBACK_OUTPUT_DIV =
        (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = 1'b0;

    // A testbench sets this to take lock away, as a reference or supply fault
    // would; lock returns LOCK_CYCLES reference cycles after it is cleared.
    logic lock_fault = 1'b0;

    realtime input_period = 0;
    realtime last_edge = 0;
    realtime vco_period = 0;
    integer stable_edges = 0;

    // REFERENCE MEASUREMENT
    always @(posedge CLKI or posedge RST) begin
        if (RST || lock_fault) begin
            stable_edges <= 0;
            LOCK <= 1'b0;
        end else begin
            if (last_edge > 0) begin
                input_period = $realtime - last_edge;
                vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_OUTPUT_DIV);
            end
            last_edge = $realtime;
            if (stable_edges < LOCK_CYCLES)
                stable_edges <= stable_edges + 1;
            else
                LOCK <= 1'b1;
        end
    end

    // REFERENCE LOSS
    always begin
        #(1us);
        if (LOCK && ($realtime - last_edge) > 4 * input_period)
            LOCK <= 1'b0;
    end

    function automatic realtime phase_delay(input integer cphase, input integer fphase, input integer div);
        return ((cphase - (div - 1)) + fphase / 8.0) * vco_period;
    endfunction

    // OUTPUT DIVIDERS
    // Every output starts from the LOCK edge, so relative phases hold.
    initial if (CLKOP_ENABLE == "ENABLED") forever begin
        wait (LOCK);
        #(phase_delay(CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_DIV));
        while (LOCK) begin
            CLKOP = 1'b1;
            #(vco_period * CLKOP_DIV / 2.0);
            CLKOP = 1'b0;
            #(vco_period * CLKOP_DIV / 2.0);
        end
    end

    initial if (CLKOS_ENABLE == "ENABLED") forever begin
        wait (LOCK);
        #(phase_delay(CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_DIV));
        while (LOCK) begin
            CLKOS = 1'b1;
            #(vco_period * CLKOS_DIV / 2.0);
            CLKOS = 1'b0;
            #(vco_period * CLKOS_DIV / 2.0);
        end
    end

    initial if (CLKOS2_ENABLE == "ENABLED") forever begin
        wait (LOCK);
        #(phase_delay(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV));
        while (LOCK) begin
            CLKOS2 = 1'b1;
            #(vco_period * CLKOS2_DIV / 2.0);
            CLKOS2 = 1'b0;
            #(vco_period * CLKOS2_DIV / 2.0);
        end
    end

    initial if (CLKOS3_ENABLE == "ENABLED") forever begin
        wait (LOCK);
        #(phase_delay(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV));
        while (LOCK) begin
            CLKOS3 = 1'b1;
            #(vco_period * CLKOS3_DIV / 2.0);
            CLKOS3 = 1'b0;
            #(vco_period * CLKOS3_DIV / 2.0);
        end
    end
endmodule
