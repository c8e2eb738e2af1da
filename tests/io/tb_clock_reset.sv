// Clock and reset testbench: PLL frequencies, port reset ordering and clock-loss relock.
`timescale 1ps/1ps
module tb_clock_reset;
    logic ref_clk = 1'b0;
    logic reset_n;
    logic clk_core, clk_tx_a_edge, clk_tx_b_edge, clk_sram, clk_sram_forward, clk_beo, clk_beo_forward;
    logic clk_rx_a = 1'b0, clk_rx_b = 1'b0, clk_tx_a = 1'b0, clk_tx_b = 1'b0, clk_bei = 1'b0;
    logic rst_core, rst_sram, rst_beo, rst_bei, rst_rx_a, rst_tx_a, rst_rx_b, rst_tx_b;
    logic [1:0] port_reset_request, port_core_reset, port_ready, port_rx_clock_present;
    logic [1:0] rx_eclk_stop, rx_divider_reset, tx_eclk_stop, tx_divider_reset;
    logic rst_bei_bus, rst_core_pin, bei_clock_present;
    logic [3:0] pll_locked, pll_lock_lost;

    clock_reset dut (.*);

    // The link supervisor is stood in for by a request that follows clock loss.
    assign port_reset_request = ~port_rx_clock_present;

    // CLOCKS
    logic rx_a_running = 1'b1;

    initial forever #(5000) ref_clk = ~ref_clk;
    initial forever #(3750) clk_bei = ~clk_bei;
    initial forever #(4000) clk_rx_b = ~clk_rx_b;
    initial forever begin
        #(4100);
        if (rx_a_running)
            clk_rx_a = ~clk_rx_a;
    end
    always @(posedge clk_tx_a_edge) clk_tx_a <= ~clk_tx_a;
    always @(posedge clk_tx_b_edge) clk_tx_b <= ~clk_tx_b;

    // FREQUENCY CHECK
    int errors = 0;

    logic [6:0] period_ok;

    period_meter #(.NAME("core"),         .EXPECTED_PS(11111.1)) core_meter    (.clk(clk_core),         .ok(period_ok[0]));
    period_meter #(.NAME("tx_a edge"),    .EXPECTED_PS(4000.0))  tx_a_meter    (.clk(clk_tx_a_edge),    .ok(period_ok[1]));
    period_meter #(.NAME("tx_b edge"),    .EXPECTED_PS(4000.0))  tx_b_meter    (.clk(clk_tx_b_edge),    .ok(period_ok[2]));
    period_meter #(.NAME("sram"),         .EXPECTED_PS(8000.0))  sram_meter    (.clk(clk_sram),         .ok(period_ok[3]));
    period_meter #(.NAME("sram forward"), .EXPECTED_PS(8000.0))  forward_meter (.clk(clk_sram_forward), .ok(period_ok[4]));
    period_meter #(.NAME("beo"),          .EXPECTED_PS(7500.0))  beo_meter     (.clk(clk_beo),          .ok(period_ok[5]));
    period_meter #(.NAME("beo forward"),  .EXPECTED_PS(7500.0))  beo_fw_meter  (.clk(clk_beo_forward),  .ok(period_ok[6]));

    // ORDERING CHECK
    // The core side must be in reset whenever a port domain is, and both
    // port domains must be out of reset before the core side leaves it.
    realtime core_asserted, rx_asserted, rx_released, core_released;

    always @(posedge clk_core)
        if (reset_n && !rst_core && !port_core_reset[0] && (rst_rx_a || rst_tx_a)) begin
            $display("FAIL: port A link domain in reset while its core side runs, at %0t", $time);
            errors++;
        end

    always @(posedge port_core_reset[0]) core_asserted = $realtime;
    always @(posedge rst_rx_a) rx_asserted = $realtime;
    always @(negedge rst_rx_a) rx_released = $realtime;
    always @(negedge port_core_reset[0]) core_released = $realtime;

    bit watch_port_b = 0;
    always @(negedge port_ready[1])
        if (watch_port_b) begin
            $display("FAIL: port B left its ready state during port A's clock loss");
            errors++;
        end

    // SEQUENCE
    realtime stopped_at;

    initial begin
        // Driven from X so that every asynchronous reset sees an edge.
        #(1) reset_n = 1'b0;
        #(200ns) reset_n = 1'b1;

        #(20us);
        if (period_ok !== 7'h7F) begin
            $display("FAIL: PLL output periods %b", period_ok);
            errors++;
        end

        fork
            wait (port_ready === 2'b11);
            #(50us);
        join_any
        if (port_ready !== 2'b11)
            $fatal(1, "FAIL: ports not ready 50 us after reset");
        $display("both ports ready at %0t ps", $time);
        watch_port_b = 1;

        // Clock loss on port A.
        rx_a_running = 1'b0;
        stopped_at = $realtime;
        wait (port_rx_clock_present[0] === 1'b0);
        $display("clock loss seen after %0.0f ns", ($realtime - stopped_at) / 1000.0);
        if ($realtime - stopped_at > 1.0e6) begin
            $display("FAIL: clock loss took longer than 1 us to see");
            errors++;
        end
        #(5us);
        if (!(core_asserted < rx_asserted)) begin
            $display("FAIL: core side not reset before the rx domain");
            errors++;
        end

        // Relock.
        rx_a_running = 1'b1;
        fork
            wait (port_ready[0] === 1'b1);
            #(50us);
        join_any
        #(1ns);
        if (port_ready[0] !== 1'b1) begin
            $display("FAIL: port A did not come back after its clock returned");
            errors++;
        end else if (!(rx_released < core_released)) begin
            $display("FAIL: core side released before the rx domain (core %0t, rx %0t, asserted core %0t rx %0t)", core_released, rx_released, core_asserted, rx_asserted);
            errors++;
        end else
            $display("port A ready again at %0t ps, rx released %0.0f ns before the core side",
                     $time, (core_released - rx_released) / 1000.0);

        if (errors != 0)
            $fatal(1, "%0d errors", errors);
        $display("PASS: clocks, reset ordering and relock");
        $finish;
    end
endmodule

// Average period over 100 cycles after 50 warm-up cycles.
module period_meter #(
    parameter string NAME = "",
    parameter real EXPECTED_PS = 1.0
) (
    input  logic clk,
    output logic ok
);
    realtime first;
    real period;

    initial begin
        ok = 1'b0;
        repeat (50) @(posedge clk);
        first = $realtime;
        repeat (100) @(posedge clk);
        period = ($realtime - first) / 100.0;
        ok = period > EXPECTED_PS * 0.995 && period < EXPECTED_PS * 1.005;
        $display("%s period %0.1f ps, expected %0.1f ps", NAME, period, EXPECTED_PS);
    end
endmodule
