// I/O ring with placeholder logic behind it, for place-and-route checks of the pinout.
module io_ring_top (
    input  logic        ref_clk,
    input  logic        reset_n,

    input  logic        port_a_rx_clk,
    input  logic [7:0]  port_a_rx_data,
    output logic        port_a_tx_clk,
    output logic [7:0]  port_a_tx_data,

    input  logic        port_b_rx_clk,
    input  logic [7:0]  port_b_rx_data,
    output logic        port_b_tx_clk,
    output logic [7:0]  port_b_tx_data,

    input  logic        bei_clk,
    input  logic [63:0] bei_data,
    input  logic [7:0]  bei_parity,
    input  logic        bei_valid,
    input  logic        bei_header,
    output logic        bei_stop,

    output logic        beo_clk,
    output logic [63:0] beo_data,
    output logic [7:0]  beo_parity,
    output logic        beo_valid,
    output logic        beo_header,
    input  logic        beo_stop,

    output logic        sram_clk,
    output logic [19:0] sram_addr,
    inout  wire  [35:0] sram_dq,
    output logic [3:0]  sram_bw_n,
    output logic        sram_ce_n,
    output logic        sram_we_n,
    output logic        sram_adv_ld_n,
    output logic        sram_oe_n,
    output logic        sram_cke_n
);
    // CLOCKS AND RESETS
    logic clk_core, clk_tx_a_edge, clk_tx_b_edge, clk_sram, clk_sram_forward, clk_beo, clk_beo_forward;
    logic clk_rx_a, clk_tx_a, clk_rx_b, clk_tx_b;
    logic rst_core, rst_sram, rst_beo, rst_bei, rst_rx_a, rst_tx_a, rst_rx_b, rst_tx_b;
    logic rst_bei_bus;
    logic [1:0] port_reset_request, port_core_reset, port_ready, port_rx_clock_present;
    logic [1:0] rx_eclk_stop, rx_divider_reset, tx_eclk_stop, tx_divider_reset;

    clock_reset clocks (
        .ref_clk, .reset_n,
        .clk_core, .clk_tx_a_edge, .clk_tx_b_edge, .clk_sram, .clk_sram_forward, .clk_beo, .clk_beo_forward,
        .clk_rx_a, .clk_tx_a, .clk_rx_b, .clk_tx_b, .clk_bei(bei_clk),
        .rst_core, .rst_sram, .rst_beo, .rst_bei, .rst_rx_a, .rst_tx_a, .rst_rx_b, .rst_tx_b, .rst_bei_bus,
        .port_reset_request, .port_core_reset, .port_ready, .port_rx_clock_present,
        .rx_eclk_stop, .rx_divider_reset, .tx_eclk_stop, .tx_divider_reset
    );

    assign port_reset_request = ~port_rx_clock_present;

    // PORTS
    logic [31:0] rx_word_a, rx_word_b, tx_word_a, tx_word_b;
    logic rx_locked_a, rx_locked_b;

    port_rx_phy rx_a (
        .rx_clk_pad(port_a_rx_clk), .rx_data_pad(port_a_rx_data),
        .eclk_stop(rx_eclk_stop[0]), .divider_reset(rx_divider_reset[0]),
        .clk_rx(clk_rx_a), .rst_rx(rst_rx_a), .retrain(1'b0), .link_word(rx_word_a),
        .locked(rx_locked_a), .pair_aligned()
    );

    port_rx_phy rx_b (
        .rx_clk_pad(port_b_rx_clk), .rx_data_pad(port_b_rx_data),
        .eclk_stop(rx_eclk_stop[1]), .divider_reset(rx_divider_reset[1]),
        .clk_rx(clk_rx_b), .rst_rx(rst_rx_b), .retrain(1'b0), .link_word(rx_word_b),
        .locked(rx_locked_b), .pair_aligned()
    );

    port_tx_phy tx_a (
        .clk_tx_edge(clk_tx_a_edge),
        .eclk_stop(tx_eclk_stop[0]), .divider_reset(tx_divider_reset[0]),
        .clk_tx(clk_tx_a), .rst_tx(rst_tx_a), .link_word(tx_word_a),
        .tx_clk_pad(port_a_tx_clk), .tx_data_pad(port_a_tx_data)
    );

    port_tx_phy tx_b (
        .clk_tx_edge(clk_tx_b_edge),
        .eclk_stop(tx_eclk_stop[1]), .divider_reset(tx_divider_reset[1]),
        .clk_tx(clk_tx_b), .rst_tx(rst_tx_b), .link_word(tx_word_b),
        .tx_clk_pad(port_b_tx_clk), .tx_data_pad(port_b_tx_data)
    );

    // PLACEHOLDER LOGIC
    // Each receiver's word folds into one bit that crosses to its transmitter,
    // which sends a counter mixed with it. This only keeps the cells alive.
    logic rx_fold_a, rx_fold_b, fold_at_tx_a, fold_at_tx_b;

    always_ff @(posedge clk_rx_a) rx_fold_a <= ^rx_word_a ^ rx_locked_a;
    always_ff @(posedge clk_rx_b) rx_fold_b <= ^rx_word_b ^ rx_locked_b;

    io_bit_sync fold_sync_a (.clk(clk_tx_a), .rst(rst_tx_a), .d(rx_fold_a), .q(fold_at_tx_a));
    io_bit_sync fold_sync_b (.clk(clk_tx_b), .rst(rst_tx_b), .d(rx_fold_b), .q(fold_at_tx_b));

    always_ff @(posedge clk_tx_a)
        if (rst_tx_a) tx_word_a <= '0;
        else tx_word_a <= tx_word_a + {31'd0, 1'b1} + {fold_at_tx_a, 31'd0};

    always_ff @(posedge clk_tx_b)
        if (rst_tx_b) tx_word_b <= '0;
        else tx_word_b <= tx_word_b + {31'd0, 1'b1} + {fold_at_tx_b, 31'd0};

    // BACK-END BUS
    logic [63:0] bei_data_q, beo_data_d;
    logic [7:0] bei_parity_q, beo_parity_d;
    logic bei_valid_q, bei_header_q, beo_stop_sync, bei_fold, bei_fold_at_beo;

    backend_io backend (
        .clk_bei(bei_clk), .rst_bei, .rst_bei_bus,
        .bei_data_pad(bei_data), .bei_parity_pad(bei_parity), .bei_valid_pad(bei_valid),
        .bei_header_pad(bei_header), .bei_stop_pad(bei_stop),
        .bei_data(bei_data_q), .bei_parity(bei_parity_q), .bei_valid(bei_valid_q),
        .bei_header(bei_header_q), .bei_stop(port_core_reset[0]),
        .clk_beo, .clk_beo_forward, .rst_beo,
        .beo_data(beo_data_d), .beo_parity(beo_parity_d), .beo_valid(~beo_stop_sync),
        .beo_header(bei_fold_at_beo), .beo_stop(beo_stop_sync),
        .beo_clk_pad(beo_clk), .beo_data_pad(beo_data), .beo_parity_pad(beo_parity),
        .beo_valid_pad(beo_valid), .beo_header_pad(beo_header), .beo_stop_pad(beo_stop)
    );

    always_ff @(posedge bei_clk)
        bei_fold <= ^{bei_data_q, bei_parity_q, bei_valid_q, bei_header_q};

    io_bit_sync bei_fold_sync (.clk(clk_beo), .rst(rst_beo), .d(bei_fold), .q(bei_fold_at_beo));

    always_ff @(posedge clk_beo)
        if (rst_beo) begin
            beo_data_d <= '0;
            beo_parity_d <= '0;
        end else begin
            beo_data_d <= {beo_data_d[62:0], ~beo_data_d[63] ^ beo_data_d[61]};
            beo_parity_d <= beo_parity_d + 8'd1;
        end

    // SRAM
    logic [19:0] sram_address;
    logic [35:0] sram_read_data, sram_write_data;

    sram_io sram (
        .clk_sram, .clk_sram_forward, .rst_sram,
        .addr(sram_address), .bw_n(sram_address[3:0]), .ce_n(1'b0), .we_n(sram_address[4]),
        .adv_ld_n(1'b0), .oe_n(~sram_address[4]), .cke_n(1'b0),
        .write_data(sram_write_data), .write_drive(~sram_address[4]), .read_data(sram_read_data),
        .sram_clk, .sram_addr, .sram_bw_n, .sram_ce_n, .sram_we_n, .sram_adv_ld_n,
        .sram_oe_n, .sram_cke_n, .sram_dq
    );

    always_ff @(posedge clk_sram)
        if (rst_sram) begin
            sram_address <= '0;
            sram_write_data <= '0;
        end else begin
            sram_address <= sram_address + 20'd1;
            sram_write_data <= sram_write_data ^ sram_read_data ^ {16'd0, sram_address};
        end
endmodule
