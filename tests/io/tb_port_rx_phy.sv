// Receiver testbench: skewed lanes, training, lock and frame delivery.
`timescale 1ps/1ps
module tb_port_rx_phy;
    localparam logic [31:0] EYE = 32'h00FF_00FF;
    localparam logic [31:0] MARK = 32'h0000_00FF;
    localparam int BIT_PS = 2000;
    localparam int FRAME_WORDS = 400;

    // Board skew per pair against the forwarded clock. The second set spreads
    // the pairs over 1.5 UI, the interface limit, with pair 7 a bit early.
    int skew_ps [8] = '{0, 350, -300, 700, -650, 150, 900, -800};
    int skew_set = 0;

    initial
        if ($value$plusargs("skew_set=%d", skew_set) && skew_set == 1)
            skew_ps = '{0, 350, -300, 700, -650, 150, 900, -2100};

    logic rx_clk_pad = 1'b0;
    logic [7:0] rx_data_pad = '0;
    logic retrain = 1'b0;
    logic [7:0] pair_aligned;
    logic eclk_stop = 1'b0;
    logic divider_reset = 1'b0;
    logic rst_rx = 1'b1;
    logic clk_rx;
    logic [31:0] link_word;
    logic locked;

    port_rx_phy dut (
        .rx_clk_pad, .rx_data_pad, .eclk_stop, .divider_reset,
        .clk_rx, .rst_rx, .retrain, .link_word, .locked, .pair_aligned
    );

    // SOURCE
    // Clock edges sit in the middle of each bit at the pins, as our own
    // transmitter sends them. Each UI carries one byte, pair i bit i. The
    // peer sends training sequences of 14 EYE, MARK and a NOLOCK status. Frames
    // start two words after the request, so every lane process agrees on the
    // word sequence whatever its skew.
    logic sending_frames = 1'b0;
    logic [31:0] sent [FRAME_WORDS];
    longint word_count = 0;
    longint frames_from = -1;

    function automatic logic [31:0] word_at(input longint index);
        if (frames_from >= 0 && index >= frames_from && index < frames_from + FRAME_WORDS)
            return sent[index - frames_from];
        return (index % 16 == 14) ? MARK : EYE;
    endfunction

    initial begin
        #(BIT_PS / 2);
        forever
            #(BIT_PS) rx_clk_pad = ~rx_clk_pad;
    end

    initial begin
        #(2000);
        forever begin
            #(4 * BIT_PS);
            word_count++;
            if (sending_frames && frames_from < 0)
                frames_from = word_count + 2;
        end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : source_lanes
        initial begin
            logic [31:0] word;
            #1;
            #(2000 + skew_ps[lane] + 1000 - 1);
            for (longint index = 0; ; index++) begin
                word = word_at(index);
                for (int ui = 0; ui < 4; ui++) begin
                    rx_data_pad[lane] = word[8*ui + lane];
                    #(BIT_PS);
                end
            end
        end
    end

    logic [6:0] center_tap [8];

    for (genvar lane = 0; lane < 8; lane++) begin : taps
        assign center_tap[lane] = dut.align.pairs[lane].center;
    end

    // SEQUENCE
    int errors = 0;
    int received = 0;
    bit frame_started = 1'b0;

    initial begin
        for (int index = 0; index < FRAME_WORDS; index++)
            sent[index] = $urandom;

        // Edge-clock restart as the core-side sequencer runs it.
        #(100ns) eclk_stop = 1'b1;
        #(50ns) divider_reset = 1'b1;
        #(50ns) divider_reset = 1'b0;
        #(50ns) eclk_stop = 1'b0;
        #(100ns) @(posedge clk_rx) rst_rx <= 1'b0;

        fork
            wait (locked);
            #(200us);
        join_any
        if (!locked) begin
            $display("FAIL: receiver did not lock within 200 us");
            $fatal(1);
        end
        $display("locked at %0t ps", $time);
        for (int lane = 0; lane < 8; lane++)
            $display("pair %0d: skew %0d ps, tap %0d, delay %0d bits",
                     lane, skew_ps[lane], center_tap[lane], 16 - dut.align.pair_select[lane]);

        @(posedge clk_rx) sending_frames <= 1'b1;
        #(FRAME_WORDS * 8000 + 2000000);

        if (!frame_started) begin
            $display("FAIL: first frame word never seen");
            errors++;
        end
        if (received != FRAME_WORDS) begin
            $display("FAIL: %0d of %0d frame words received in order", received, FRAME_WORDS);
            errors++;
        end
        if (errors == 0)
            $display("PASS: %0d words received in order after lock", received);
        else
            $fatal(1, "%0d errors", errors);
        $finish;
    end

    // CHECKER
    // Once the first frame word arrives, every following word must be the next one sent.
    always @(posedge clk_rx)
        if (locked) begin
            if (!frame_started && link_word == sent[0]) begin
                frame_started = 1'b1;
                received = 1;
            end else if (frame_started && received < FRAME_WORDS) begin
                if (link_word !== sent[received]) begin
                    if (errors < 5)
                        $display("FAIL: word %0d is %h, expected %h", received, link_word, sent[received]);
                    errors++;
                end
                received++;
            end
        end
endmodule
