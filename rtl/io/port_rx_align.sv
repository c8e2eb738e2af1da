// Word training and alignment behind the receive gearboxes: eye search, centering, pair alignment.
module port_rx_align #(
    parameter logic [31:0] EYE = 32'h00FF_00FF,
    parameter logic [31:0] MARK = 32'h0000_00FF,
    parameter logic [31:0] LOCKED_STATUS = 32'h0F0F_0F0F,
    parameter int SETTLE_CYCLES = 8,
    parameter int CHECK_CYCLES = 16,
    parameter int GOOD_CYCLES = 10,
    parameter int VERIFY_CYCLES = 48
) (
    input  logic            clk_rx,
    input  logic            rst_rx,
    input  logic            retrain,
    input  logic [7:0][3:0] pair_bits,       // gearbox outputs, Q0 in bit 0

    output logic            delay_loadn,
    output logic [7:0]      delay_move,

    output logic [31:0]     link_word,
    output logic            locked,
    output logic [7:0]      pair_aligned
);
    localparam int TAPS = 128;
    localparam int PAIRS = 8;
    localparam int SEQUENCE_WORDS = 16;

    // TRAINING CONTROL
    typedef enum logic [3:0] {
        SCAN_LOAD,
        SCAN_SETTLE,
        SCAN_CHECK,
        SCAN_MOVE,
        CENTER_LOAD,
        CENTER_MOVE,
        CENTER_WAIT,
        MARK_SEARCH,
        MARK_WINDOW,
        ARRIVE,
        ALIGN,
        VERIFY,
        LOCKED
    } state_t;

    state_t state;
    logic [6:0] tap;
    logic [6:0] count;
    logic [1:0] window;
    logic       delay_move_all;
    logic [PAIRS-1:0] pair_has_eye;
    logic [PAIRS-1:0] pair_marked;
    logic [PAIRS-1:0] pair_mark_now;
    logic [1:0] mark_offset [PAIRS];
    logic [1:0] mark_arrival [PAIRS];
    logic [1:0] latest_arrival;
    logic       eye_all;
    logic [4:0] pair_select [PAIRS];   // history index of the pair's output bits
    logic [31:0] aligned_word;
    logic [5:0] mark_count;
    logic       word_is_fill;
    logic       word_is_mark;

    // PAIRS
    for (genvar pair = 0; pair < PAIRS; pair++) begin : pairs
        logic [3:0]  bits;
        logic [19:0] history;
        logic [3:0]  out_bits;
        logic        alternating_even;
        logic        alternating_odd;
        logic [3:0]  mark_match;
        logic [4:0]  even_count;
        logic [4:0]  odd_count;
        logic        good;
        logic        good_phase;
        logic [6:0]  run_start;
        logic [7:0]  run_length;
        logic        run_phase;
        logic [6:0]  best_start;
        logic [7:0]  best_length;
        logic        run_longer;         // run_length >= best_length, a cycle old
        logic [6:0]  center;             // registered, read only a cycle after the eye is final

        assign bits = pair_bits[pair];

        // Bits are kept in arrival order, oldest at bit 0. Q0 is the earliest.
        always_ff @(posedge clk_rx)
            history <= {bits, history[19:4]};

        // Each UI carries one byte, and pair i carries bit i of it.
        assign out_bits = history[pair_select[pair] +: 4];
        for (genvar ui = 0; ui < 4; ui++) begin : bytes
            assign aligned_word[8*ui + pair] = out_bits[ui];
        end

        // EYE shows 1, 0, 1, 0 on every pair. Sampled a bit late it shows
        // 0, 1, 0, 1. The other fill words never show the opposite phase.
        // MARK shows 1, 0, 0, 0, and nothing else does at the word boundary.
        always_ff @(posedge clk_rx) begin
            alternating_even <= (history[19:16] == 4'b0101);
            alternating_odd <= (history[19:16] == 4'b1010);
            for (int offset = 0; offset < 4; offset++)
                mark_match[offset] <= (history[16-offset +: 4] == 4'b0001);
        end

        always_ff @(posedge clk_rx)
            center <= best_start + 7'(best_length >> 1);
        assign pair_has_eye[pair] = (best_length != 0);
        assign pair_mark_now[pair] = |mark_match;

        // MOVE is edge sensitive, so it comes straight from a flop.
        always_ff @(posedge clk_rx)
            if (rst_rx)
                delay_move[pair] <= 1'b0;
            else
                delay_move[pair] <= delay_move_all && (state == SCAN_MOVE || count < center);

        // EYE SEARCH
        // A tap is good when one phase is seen on enough words of the check
        // and the other never. The longest run of good taps with one phase
        // is the eye.
        always_comb begin
            good = 1'b0;
            good_phase = 1'b0;
            if (32'(even_count) >= GOOD_CYCLES && odd_count == 0)
                good = 1'b1;
            else if (32'(odd_count) >= GOOD_CYCLES && even_count == 0) begin
                good = 1'b1;
                good_phase = 1'b1;
            end
        end

        // The lengths change only in a move, and a move is never the cycle
        // after another, so the compare is taken from a register.
        always_ff @(posedge clk_rx)
            run_longer <= run_length >= best_length;

        always_ff @(posedge clk_rx)
            if (rst_rx || state == SCAN_LOAD) begin
                even_count <= '0;
                odd_count <= '0;
                run_start <= '0;
                run_length <= '0;
                run_phase <= 1'b0;
                best_start <= '0;
                best_length <= '0;
            end else if (state == SCAN_SETTLE) begin
                even_count <= '0;
                odd_count <= '0;
            end else if (state == SCAN_CHECK) begin
                even_count <= even_count + 5'(alternating_even);
                odd_count <= odd_count + 5'(alternating_odd);
            end else if (state == SCAN_MOVE || (state == CENTER_LOAD && tap == 7'(TAPS - 1))) begin
                if (good && run_length != 0 && good_phase == run_phase) begin
                    run_length <= run_length + 1'b1;
                    if (run_longer) begin
                        best_start <= run_start;
                        best_length <= run_length + 1'b1;
                    end
                end else if (good) begin
                    run_start <= tap;
                    run_length <= 8'd1;
                    run_phase <= good_phase;
                    if (best_length == 0) begin
                        best_start <= tap;
                        best_length <= 8'd1;
                    end
                end else begin
                    run_length <= '0;
                end
            end

        // MARK SEARCH
        // The first pair to show MARK opens a four-word window. Each pair
        // records the bit offset at which it saw MARK and the word of the
        // window in which it did.
        always_ff @(posedge clk_rx)
            if (rst_rx || state == SCAN_LOAD) begin
                pair_marked[pair] <= 1'b0;
                mark_offset[pair] <= '0;
                mark_arrival[pair] <= '0;
            end else if (((state == MARK_SEARCH && 32'(count) >= SETTLE_CYCLES) || state == MARK_WINDOW) &&
                         !pair_marked[pair] && |mark_match) begin
                pair_marked[pair] <= 1'b1;
                mark_arrival[pair] <= (state == MARK_SEARCH) ? 2'd0 : window;
                for (int offset = 3; offset >= 0; offset--)
                    if (mark_match[offset])
                        mark_offset[pair] <= 2'(offset);
            end
    end

    // PAIR ALIGNMENT
    // Every pair is delayed to the latest arrival, so MARK leaves all eight
    // in the same word. A pair's delay in bits is its offset plus four per
    // word it arrived early, at most 3 + 4 x 3 = 15. The latest arrival is
    // registered in ARRIVE, after the window has closed, and used in ALIGN.
    logic [PAIRS-1:0] arrival_high, arrival_low;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : arrivals
        assign arrival_high[pair] = mark_arrival[pair][1];
        assign arrival_low[pair] = mark_arrival[pair][0] && (mark_arrival[pair][1] == |arrival_high);
    end

    always_ff @(posedge clk_rx) begin
        latest_arrival <= {|arrival_high, |arrival_low};
        eye_all <= &pair_has_eye;
    end

    // Checked on the registered word, one stage later, to keep the mux and
    // the compares in separate cycles.
    always_ff @(posedge clk_rx) begin
        word_is_fill <= (link_word == EYE) || (link_word == MARK) || (link_word == LOCKED_STATUS);
        word_is_mark <= (link_word == MARK);
    end
    assign pair_aligned = locked ? '1 : (pair_has_eye & pair_marked);

    // STATE MACHINE
    always_ff @(posedge clk_rx)
        if (rst_rx) begin
            state <= SCAN_LOAD;
            tap <= '0;
            count <= '0;
            window <= '0;
            delay_loadn <= 1'b0;
            delay_move_all <= 1'b0;
            mark_count <= '0;
            locked <= 1'b0;
            for (int pair = 0; pair < PAIRS; pair++)
                pair_select[pair] <= 5'd16;
        end else begin
            delay_loadn <= 1'b1;
            delay_move_all <= 1'b0;
            count <= count + 1'b1;

            case (state)
                SCAN_LOAD: begin
                    delay_loadn <= 1'b0;
                    tap <= '0;
                    count <= '0;
                    locked <= 1'b0;
                    state <= SCAN_SETTLE;
                end
                SCAN_SETTLE:
                    if (32'(count) == SETTLE_CYCLES - 1) begin
                        count <= '0;
                        state <= SCAN_CHECK;
                    end
                SCAN_CHECK:
                    if (32'(count) == CHECK_CYCLES - 1) begin
                        count <= '0;
                        if (tap == 7'(TAPS - 1)) begin
                            state <= CENTER_LOAD;
                        end else begin
                            delay_move_all <= 1'b1;
                            state <= SCAN_MOVE;
                        end
                    end
                SCAN_MOVE: begin
                    tap <= tap + 1'b1;
                    count <= '0;
                    state <= SCAN_SETTLE;
                end
                // The last tap is judged in this cycle and does not count towards eye_all.
                CENTER_LOAD:
                    if (eye_all) begin
                        delay_loadn <= 1'b0;
                        tap <= '0;
                        count <= '0;
                        state <= CENTER_MOVE;
                    end else begin
                        state <= SCAN_LOAD;
                    end
                // Each pair steps up once per two cycles until it reaches its center.
                CENTER_MOVE: begin
                    delay_move_all <= 1'b1;
                    count <= count;
                    state <= CENTER_WAIT;
                end
                CENTER_WAIT:
                    if (count == 7'(TAPS - 1)) begin
                        count <= '0;
                        state <= MARK_SEARCH;
                    end else begin
                        state <= CENTER_MOVE;
                    end
                // Wait for the delays to settle, then for a whole sequence at most.
                MARK_SEARCH:
                    if (32'(count) < SETTLE_CYCLES) begin
                        window <= '0;
                    end else if (|pair_mark_now) begin
                        window <= 2'd1;
                        state <= MARK_WINDOW;
                    end else if (32'(count) == SETTLE_CYCLES + 2 * SEQUENCE_WORDS) begin
                        state <= SCAN_LOAD;
                    end
                MARK_WINDOW:
                    if (window == 2'd3) begin
                        if (&(pair_marked | pair_mark_now))
                            state <= ARRIVE;
                        else
                            state <= SCAN_LOAD;
                    end else begin
                        window <= window + 1'b1;
                    end
                ARRIVE:
                    state <= ALIGN;
                ALIGN: begin
                    for (int pair = 0; pair < PAIRS; pair++)
                        pair_select[pair] <= 5'd16 - ({3'd0, mark_offset[pair]} + {1'b0, latest_arrival - mark_arrival[pair], 2'b00});
                    count <= '0;
                    mark_count <= '0;
                    state <= VERIFY;
                end
                // After the history refills, every word must be a fill word
                // and MARK must come once per sequence.
                VERIFY:
                    if (32'(count) >= SETTLE_CYCLES) begin
                        if (!word_is_fill)
                            state <= SCAN_LOAD;
                        else if (word_is_mark)
                            mark_count <= mark_count + 1'b1;
                        if (32'(count) == SETTLE_CYCLES + VERIFY_CYCLES - 1) begin
                            if (32'(mark_count) + 32'(word_is_mark) == VERIFY_CYCLES / SEQUENCE_WORDS) begin
                                locked <= 1'b1;
                                state <= LOCKED;
                            end else begin
                                state <= SCAN_LOAD;
                            end
                        end
                    end
                LOCKED:
                    count <= count;
                default:
                    state <= SCAN_LOAD;
            endcase

            if (retrain)
                state <= SCAN_LOAD;
        end

    // OUTPUT WORD
    always_ff @(posedge clk_rx)
        link_word <= aligned_word;
endmodule
