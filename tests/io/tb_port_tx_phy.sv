// Transmitter testbench: word order on the pads and forwarded-clock centering.
`timescale 1ps/1ps
module tb_port_tx_phy;
    localparam int WORDS_NEEDED = 200;
    localparam int MARGIN_PS = 800;

    logic clk_tx_edge = 1'b0;
    logic eclk_stop = 1'b0;
    logic divider_reset = 1'b0;
    logic clk_tx;
    logic rst_tx = 1'b1;
    logic [31:0] link_word = '0;
    logic tx_clk_pad;
    logic [7:0] tx_data_pad;

    port_tx_phy dut (
        .clk_tx_edge, .eclk_stop, .divider_reset, .clk_tx, .rst_tx,
        .link_word, .tx_clk_pad, .tx_data_pad
    );

    // 250 MHz from the local PLL
    initial forever #(2000) clk_tx_edge = ~clk_tx_edge;

    // SOURCE
    always @(posedge clk_tx)
        if (rst_tx)
            link_word <= 32'h1234_0000;
        else
            link_word <= link_word + 1;

    // CHECKER
    // Each forwarded-clock edge samples one bit per lane. Words are rebuilt
    // at all four bit phases, and one phase must show the counter.
    logic [7:0] columns [4];
    logic [31:0] last_word [4];
    int run [4] = '{0, 0, 0, 0};
    longint edges = 0;
    realtime last_transition [8];
    realtime worst_setup = 1.0e9;
    realtime worst_hold = 1.0e9;
    realtime last_clock_edge = 0;
    bit checking = 0;
    int best_run = 0;

    // training in reset: MARK every 16 words, EYE (equal to NOLOCK) between
    bit training_check = 0;
    int since_mark [4] = '{-1, -1, -1, -1};
    int good_sequences [4] = '{0, 0, 0, 0};
    int best_sequences = 0;

    for (genvar lane = 0; lane < 8; lane++) begin : transitions
        always @(tx_data_pad[lane]) begin
            if (checking && ($realtime - last_clock_edge) < worst_hold)
                worst_hold = $realtime - last_clock_edge;
            last_transition[lane] = $realtime;
        end
    end

    always @(tx_clk_pad) begin
        logic [31:0] word;
        int phase;
        last_clock_edge = $realtime;
        if (checking)
            for (int lane = 0; lane < 8; lane++)
                if (($realtime - last_transition[lane]) < worst_setup)
                    worst_setup = $realtime - last_transition[lane];
        columns[0] = columns[1];
        columns[1] = columns[2];
        columns[2] = columns[3];
        columns[3] = tx_data_pad;
        edges++;
        for (int lane = 0; lane < 8; lane++)
            for (int ui = 0; ui < 4; ui++)
                word[8*ui + lane] = columns[ui][lane];
        phase = int'(edges % 4);
        if (word == last_word[phase] + 1)
            run[phase]++;
        else
            run[phase] = 0;
        last_word[phase] = word;
        if (run[phase] > best_run)
            best_run = run[phase];
        if (training_check) begin
            if (word == 32'h0000_00FF) begin
                if (since_mark[phase] == 15)
                    good_sequences[phase]++;
                since_mark[phase] = 0;
            end else if (word == 32'h00FF_00FF && since_mark[phase] >= 0) begin
                since_mark[phase]++;
            end else begin
                since_mark[phase] = -1;
                good_sequences[phase] = 0;
            end
            if (good_sequences[phase] > best_sequences)
                best_sequences = good_sequences[phase];
        end
    end

    // SEQUENCE
    initial begin
        #(50ns) eclk_stop = 1'b1;
        #(50ns) divider_reset = 1'b1;
        #(50ns) divider_reset = 1'b0;
        #(50ns) eclk_stop = 1'b0;
        #(100ns) training_check = 1;
        #(3us) training_check = 0;
        $display("training sequences in reset: %0d in a row", best_sequences);
        if (best_sequences < 16)
            $fatal(1, "FAIL: %0d training sequences with NOLOCK in reset, 16 needed", best_sequences);
        @(posedge clk_tx) rst_tx <= 1'b0;
        #(200ns) checking = 1;
        #(WORDS_NEEDED * 8ns + 1us);

        $display("longest counter run %0d words, worst setup %0.0f ps, worst hold %0.0f ps",
                 best_run, worst_setup, worst_hold);
        if (best_run < WORDS_NEEDED)
            $fatal(1, "FAIL: counter seen for %0d words, %0d needed", best_run, WORDS_NEEDED);
        if (worst_setup < MARGIN_PS || worst_hold < MARGIN_PS)
            $fatal(1, "FAIL: forwarded clock not centered, margin below %0d ps", MARGIN_PS);
        $display("PASS: %0d words in order, clock centered", best_run);
        $finish;
    end
endmodule
