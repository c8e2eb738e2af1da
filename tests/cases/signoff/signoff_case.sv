// Small design with every clock source and I/O register kind of the adapter, for the sign-off checks' self-test.
module signoff_case (
    input  logic       ref_clk,
    input  logic       reset_n,

    input  logic       port_b_rx_clk,
    input  logic [1:0] port_b_rx_data,
    output logic       port_b_tx_data,

    input  logic       bei_clk,
    input  logic [1:0] bei_data,
    output logic       bei_stop,

    output logic       sram_clk,
    output logic       sram_addr,
    output logic       sram_we_n,
    inout  wire  [1:0] sram_dq
);
    // CLOCKS
    logic clk_tx_edge, clk_sram, clk_sram_forward, lock;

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
    ) pll (
        .CLKI(ref_clk), .CLKFB(clk_tx_edge), .RST(~reset_n), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_tx_edge), .CLKOS(clk_sram), .CLKOS2(clk_sram_forward), .CLKOS3(),
        .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    logic tx_eclk, clk_tx, rx_eclk, clk_rx;
    logic rx_eclk_stop, rx_divider_reset;

    ECLKSYNCB tx_eclk_sync (.ECLKI(clk_tx_edge), .STOP(1'b0), .ECLKO(tx_eclk));
    CLKDIVF #(.DIV("2.0")) tx_divider (.CLKI(tx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_tx));

    ECLKSYNCB rx_eclk_sync (.ECLKI(port_b_rx_clk), .STOP(rx_eclk_stop), .ECLKO(rx_eclk));
    CLKDIVF #(.DIV("2.0")) rx_divider (.CLKI(rx_eclk), .RST(rx_divider_reset), .ALIGNWD(1'b0), .CDIVX(clk_rx));

    // RESETS
    logic [1:0] sram_reset_stages = 2'b11;
    logic rst_sram;

    always_ff @(posedge clk_sram or negedge lock)
        if (!lock) sram_reset_stages <= 2'b11;
        else sram_reset_stages <= {sram_reset_stages[0], 1'b0};

    assign rst_sram = sram_reset_stages[1];

    // EDGE-CLOCK RESTART, SRAM DOMAIN
    // The receive edge clock is stopped and its divider reset from flops of another clock, as the
    // adapter's port reset sequencer does from the core clock.
    logic [3:0] restart_step;

    always_ff @(posedge clk_sram or posedge rst_sram)
        if (rst_sram) begin
            restart_step <= 4'd0;
            rx_eclk_stop <= 1'b1;
            rx_divider_reset <= 1'b1;
        end else begin
            restart_step <= restart_step + {3'd0, restart_step != 4'd15};
            rx_eclk_stop <= restart_step < 4'd12;
            rx_divider_reset <= restart_step < 4'd8;
        end

    // RECEIVE, RX DOMAIN
    logic [3:0] rx_bits [2];
    logic [1:0] rx_move;

    for (genvar pair = 0; pair < 2; pair++) begin : pairs
        logic delayed;

        DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
            .A(port_b_rx_data[pair]), .LOADN(1'b1), .MOVE(rx_move[pair]), .DIRECTION(1'b0),
            .Z(delayed), .CFLAG()
        );

        IDDRX2F gearbox (
            .D(delayed), .SCLK(clk_rx), .ECLK(rx_eclk), .RST(1'b0), .ALIGNWD(1'b0),
            .Q0(rx_bits[pair][0]), .Q1(rx_bits[pair][1]), .Q2(rx_bits[pair][2]), .Q3(rx_bits[pair][3])
        );
    end

    logic [7:0] rx_word;
    logic rx_toggle;

    always_ff @(posedge clk_rx) begin
        rx_word <= {rx_bits[1], rx_bits[0]};
        rx_move <= rx_word[1:0];
        rx_toggle <= rx_toggle ^ rx_word[7];
    end

    // BLOCK RAM, RX TO SRAM
    logic [15:0] block [512];
    logic [8:0]  rx_address;
    logic [8:0]  sram_address;
    logic [15:0] block_read;

    always_ff @(posedge clk_rx) begin
        rx_address <= rx_address + 9'd1;
        block[rx_address] <= {rx_word, rx_word};
    end

    always_ff @(posedge clk_sram)
        block_read <= block[sram_address];

    // LUT RAM, TX TO SRAM
    logic [3:0] lut_ram [16];
    logic [3:0] tx_address, sram_lut_address, lut_read;
    logic [31:0] tx_count;

    always_ff @(posedge clk_tx) begin
        tx_count <= tx_count + 32'd1;
        tx_address <= tx_address + 4'd1;
        lut_ram[tx_address] <= tx_count[7:4];
    end

    assign lut_read = lut_ram[sram_lut_address];

    // TRANSMIT
    ODDRX2F tx_gearbox (
        .SCLK(clk_tx), .ECLK(tx_eclk), .RST(1'b0),
        .D0(tx_count[0]), .D1(tx_count[8]), .D2(tx_count[16]), .D3(tx_count[24]), .Q(port_b_tx_data)
    );

    // BACK-END INPUT
    (* syn_useioff = 1 *) logic [1:0] bei_capture;
    logic [1:0] bei_word;
    logic bei_fold;

    (* keep = 1 *)
    always_ff @(posedge bei_clk) bei_capture <= bei_data;

    always_ff @(posedge bei_clk) begin
        bei_word <= bei_capture;
        bei_fold <= ^bei_word;
    end

    // SRAM DOMAIN
    (* syn_useioff = 1 *) logic address_q;
    (* syn_useioff = 1 *) logic we_n_q;
    logic [1:0] rx_toggle_sync, bei_fold_sync;
    logic [3:0] lut_sample;
    logic [1:0] read_data;
    logic       hold_first, hold_second;

    always_ff @(posedge clk_sram) begin
        rx_toggle_sync <= {rx_toggle_sync[0], rx_toggle};
        bei_fold_sync <= {bei_fold_sync[0], bei_fold};
        sram_address <= sram_address + {8'd0, rx_toggle_sync[1]};
        sram_lut_address <= sram_lut_address + 4'd1;
        lut_sample <= lut_read;
        hold_first <= ^block_read ^ ^lut_sample ^ bei_fold_sync[1];
        hold_second <= hold_first;
    end

    (* keep = 1 *)
    always_ff @(posedge clk_sram or posedge rst_sram)
        if (rst_sram) begin
            address_q <= 1'b0;
            we_n_q <= 1'b1;
        end else begin
            address_q <= hold_second ^ read_data[0];
            we_n_q <= read_data[1];
        end

    for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : dq
        (* syn_useioff = 1 *) logic out_q;
        (* syn_useioff = 1 *) logic tristate_q;
        (* syn_useioff = 1 *) logic capture_q;
        logic pin_in;

        (* keep = 1 *)
        always_ff @(posedge clk_sram or posedge rst_sram)
            if (rst_sram) out_q <= 1'b0;
            else out_q <= hold_second;

        (* keep = 1 *)
        always_ff @(posedge clk_sram or posedge rst_sram)
            if (rst_sram) tristate_q <= 1'b1;
            else tristate_q <= read_data[1];

        always_ff @(posedge clk_sram or posedge rst_sram) if (rst_sram) capture_q <= 1'b0; else capture_q <= pin_in;

        BB buffer (.I(out_q), .T(tristate_q), .O(pin_in), .B(sram_dq[bit_index]));

        assign read_data[bit_index] = capture_q;
    end

    // A falling-edge fabric flop, which nextpnr writes with its own clock edge.
    logic falling_sample;

    always_ff @(negedge clk_sram)
        falling_sample <= hold_first;

    assign sram_addr = address_q;
    assign sram_we_n = we_n_q;
    assign bei_stop = falling_sample;

    ODDRX1F sram_clock_out (.SCLK(clk_sram_forward), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));
endmodule
