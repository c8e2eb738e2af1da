// Clock and reset testbench: PLL frequencies, reset ordering, relock and interrupted edge-clock restarts.
`timescale 1ps/1ps
module tb_clock_reset;
    logic ref_clk = 1'b0;
    logic reset_n;
    logic clk_core, clk_tx_a_edge, clk_tx_b_edge, clk_sram, clk_sram_forward, clk_beo, clk_beo_forward;
    logic clk_rx_a = 1'b0, clk_rx_b = 1'b0, clk_tx_b = 1'b0, clk_bei = 1'b0;
    logic clk_tx_a;
    logic rst_core, rst_sram, rst_beo, rst_bei, rst_rx_a, rst_tx_a, rst_rx_b, rst_tx_b;
    logic [1:0] port_reset_request, port_core_reset, port_ready, port_rx_clock_present;
    logic [1:0] rx_eclk_stop, rx_divider_reset, tx_eclk_stop, tx_divider_reset;
    logic rst_bei_bus, rst_core_pin, bei_clock_present;
    logic [3:0] pll_locked, pll_lock_lost;

    clock_reset dut (.*);

    // The link supervisor is stood in for by a request that follows clock loss.
    logic request_a = 1'b0;

    assign port_reset_request = ~port_rx_clock_present | {1'b0, request_a};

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
    always @(posedge clk_tx_b_edge) clk_tx_b <= ~clk_tx_b;

    // PORT A TRANSMITTER
    // Port A's tx clock comes from the transmitter and its primitive models, so
    // the edge-clock restart is seen at the STOP and RST pins.
    port_tx_phy tx_a_phy (
        .clk_tx_edge(clk_tx_a_edge),
        .eclk_stop(tx_eclk_stop[0]), .divider_reset(tx_divider_reset[0]),
        .clk_tx(clk_tx_a), .rst_tx(rst_tx_a), .link_word(32'd0),
        .tx_clk_pad(), .tx_data_pad()
    );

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

    // RESTART CHECK
    logic tx_a_lock_fault = 1'b0;

    restart_watch #(.NAME("port A tx, at the primitives")) tx_a_watch (
        .stop(tx_a_phy.eclk_sync.STOP), .divider_reset(tx_a_phy.divider.RST),
        .required(tx_a_lock_fault), .ready(port_ready[0]));

    restart_watch #(.NAME("port A rx")) rx_a_watch (
        .stop(rx_eclk_stop[0]), .divider_reset(rx_divider_reset[0]),
        .required(port_core_reset[0]), .ready(port_ready[0]));

    restart_watch #(.NAME("port B tx")) tx_b_watch (
        .stop(tx_eclk_stop[1]), .divider_reset(tx_divider_reset[1]),
        .required(1'b0), .ready(port_ready[1]));

    restart_watch #(.NAME("port B rx")) rx_b_watch (
        .stop(rx_eclk_stop[1]), .divider_reset(rx_divider_reset[1]),
        .required(port_core_reset[1]), .ready(port_ready[1]));

    always @(tx_a_lock_fault) dut.pll_left.lock_fault = tx_a_lock_fault;

    // The step that the first port A reset after arming cut short, from the state before the edge.
    localparam logic [3:0] CORE_RESET = 4'd0, WAIT_CLOCKS = 4'd2, CLOCK_STOP = 4'd3, CLOCK_START = 4'd6;

    logic [3:0] sequencer_state, state_before, interrupted_in;
    bit armed = 1'b0;

    function automatic string state_name(input logic [3:0] state);
        case (state)
            4'd0: return "CORE_RESET";
            4'd1: return "LINK_RESET";
            4'd2: return "WAIT_CLOCKS";
            4'd3: return "CLOCK_STOP";
            4'd4: return "DIVIDER_RESET";
            4'd5: return "DIVIDER_RELEASE";
            4'd6: return "CLOCK_START";
            default: return $sformatf("state %0d", state);
        endcase
    endfunction

    assign sequencer_state = dut.ports[0].sequencer.state;

    always @(posedge clk_core) begin
        if (armed && sequencer_state == CORE_RESET && state_before != CORE_RESET) begin
            interrupted_in = state_before;
            armed = 1'b0;
        end
        state_before = sequencer_state;
    end

    // SEQUENCE
    realtime stopped_at, detect_latency, lock_cleared_at, lock_to_restart;
    realtime interrupt_offset, lead;
    string cause_name;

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
        detect_latency = $realtime - stopped_at;
        $display("clock loss seen after %0.0f ns", detect_latency / 1000.0);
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

        // Interrupted restarts.
        // Every case starts a tx restart of port A by taking PLL L's lock away,
        // then cuts it short in one step by a reset request, a lost receive
        // clock or a second lost lock, about three core cycles into the step.
        for (int cause = 0; cause < 3; cause++)
            for (logic [3:0] target = CLOCK_STOP; target <= CLOCK_START; target++) begin
                cause_name = cause == 0 ? "reset request" : cause == 1 ? "lost tx lock" : "lost receive clock";
                tx_a_lock_fault = 1'b1;
                wait (sequencer_state == WAIT_CLOCKS);
                #(1us);

                if (cause < 2) begin
                    tx_a_lock_fault = 1'b0;
                    lock_cleared_at = $realtime;
                    wait (sequencer_state == CLOCK_STOP);
                    lock_to_restart = $realtime - lock_cleared_at;
                    wait (sequencer_state == target);
                    repeat (2) @(posedge clk_core);
                    armed = 1'b1;
                    if (cause == 0) begin
                        request_a = 1'b1;
                        repeat (2) @(posedge clk_core);
                        request_a = 1'b0;
                    end else begin
                        tx_a_lock_fault = 1'b1;
                        #(1us);
                        tx_a_lock_fault = 1'b0;
                    end
                end else begin
                    // The watchdog sees the loss a fixed time after the last edge, so
                    // the clock is stopped that long before the middle of the step,
                    // counted from the lock return measured in the cases before.
                    interrupt_offset = ((target - CLOCK_STOP) * 9 + 4.5) * 11111.1;
                    lead = detect_latency - lock_to_restart - interrupt_offset;
                    fork
                        begin
                            if (lead < 0) #(-lead);
                            rx_a_running = 1'b0;
                        end
                        begin
                            if (lead > 0) #(lead);
                            tx_a_lock_fault = 1'b0;
                            wait (dut.tx_lock_core[0] === 1'b1);
                            armed = 1'b1;
                        end
                    join
                    wait (port_rx_clock_present[0] === 1'b0);
                    #(2us);
                    rx_a_running = 1'b1;
                end

                fork
                    wait (!armed);
                    #(20us);
                join_any
                if (armed) begin
                    $display("FAIL: no %s seen by the sequencer", cause_name);
                    errors++;
                    armed = 1'b0;
                end else if (interrupted_in != target) begin
                    $display("FAIL: %s meant for %s came in %s", cause_name, state_name(target), state_name(interrupted_in));
                    errors++;
                end

                fork
                    wait (port_ready[0] === 1'b1);
                    #(50us);
                join_any
                if (port_ready[0] !== 1'b1) begin
                    $display("FAIL: port A not ready 50 us after a %s in %s", cause_name, state_name(target));
                    errors++;
                end else
                    $display("%s in %s: port A ready again at %0t ps", cause_name, state_name(target), $time);
                #(2us);
            end

        errors += tx_a_watch.errors + rx_a_watch.errors + tx_b_watch.errors + rx_b_watch.errors;
        if (errors != 0)
            $fatal(1, "%0d errors", errors);
        $display("PASS: clocks, reset ordering, relock and %0d completed tx restarts of port A", tx_a_watch.completed);
        $finish;
    end
endmodule

// Edge-clock restart order at STOP and RST.
// A STOP window without RST is a restart cut short, so the port still owes a full one.
module restart_watch #(
    parameter string NAME = "",
    parameter real MIN_GAP_PS = 88000.0   // 8 core periods, less rounding
) (
    input  logic stop,
    input  logic divider_reset,
    input  logic required,
    input  logic ready
);
    int errors = 0;
    int completed = 0;
    bit owed = 1'b0;
    bit reset_seen = 1'b0;
    realtime stop_raised, stop_released, reset_raised, reset_released;

    always @(posedge required) owed = 1'b1;

    always @(posedge stop) begin
        owed = 1'b1;
        reset_seen = 1'b0;
        stop_raised = $realtime;
    end

    // Each judgement waits 1 ps, so that an edge of the other pin in the same
    // time step is seen whatever order the simulator runs the blocks in.
    always @(posedge divider_reset) begin
        reset_raised = $realtime;
        #1;
        if (stop !== 1'b1 || reset_raised - stop_raised < MIN_GAP_PS) begin
            $display("FAIL: %s RST asserted %0.1f ns after STOP rose, STOP %b, at %0t", NAME,
                     (reset_raised - stop_raised) / 1000.0, stop, $time);
            errors++;
        end else
            reset_seen = 1'b1;
    end

    always @(negedge divider_reset) reset_released = $realtime;

    always @(negedge stop) begin
        stop_released = $realtime;
        #1;
        if (reset_seen) begin
            if (divider_reset !== 1'b0 || stop_released - reset_released < MIN_GAP_PS) begin
                $display("FAIL: %s STOP released %0.1f ns after RST, RST %b, at %0t", NAME,
                         divider_reset === 1'b0 ? (stop_released - reset_released) / 1000.0 : 0.0,
                         divider_reset, $time);
                errors++;
            end else begin
                completed++;
                owed = 1'b0;
            end
        end
    end

    always @(posedge ready)
        if (owed) begin
            $display("FAIL: %s ready without a completed edge-clock restart, at %0t", NAME, $time);
            errors++;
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
