// SRAM I/O cells: registered address, control and data, forwarded clock.
module sram_io (
    input  logic        clk_sram,
    input  logic        clk_sram_forward,
    input  logic        rst_sram,

    input  logic [19:0] addr,
    input  logic [3:0]  bw_n,
    input  logic        ce_n,
    input  logic        we_n,
    input  logic        adv_ld_n,
    input  logic        oe_n,
    input  logic        cke_n,
    input  logic [35:0] write_data,
    input  logic        write_drive,
    output logic [35:0] read_data,

    output logic        sram_clk,
    output logic [19:0] sram_addr,
    output logic [3:0]  sram_bw_n,
    output logic        sram_ce_n,
    output logic        sram_we_n,
    output logic        sram_adv_ld_n,
    output logic        sram_oe_n,
    output logic        sram_cke_n,
    inout  wire  [35:0] sram_dq
);
    // ADDRESS AND CONTROL
    // The select starts deselected, as the configuration leaves it, because the
    // asynchronous reset may be asserted before the first edge of its clock.
    (* syn_useioff = 1 *) logic [19:0] addr_q;
    (* syn_useioff = 1 *) logic [3:0]  bw_n_q;
    (* syn_useioff = 1 *) logic        ce_n_q = 1'b1;
    (* syn_useioff = 1 *) logic        we_n_q;
    (* syn_useioff = 1 *) logic        adv_ld_n_q;
    (* syn_useioff = 1 *) logic        oe_n_q;
    (* syn_useioff = 1 *) logic        cke_n_q;

    // keep on the I/O cell flops stops synthesis merging equal ones, which
    // would leave one flop driving two pins and unable to sit in either cell.
    // The address flops take rst_sram like the control flops, because I/O cells
    // that share a tile share its LSR, and nextpnr refuses to pack a mix.
    (* keep = 1 *)
    always_ff @(posedge clk_sram or posedge rst_sram)
        if (rst_sram)
            addr_q <= '0;
        else
            addr_q <= addr;

    // In reset the SRAM is deselected, with writes off and outputs disabled.
    (* keep = 1 *)
    always_ff @(posedge clk_sram or posedge rst_sram)
        if (rst_sram) begin
            bw_n_q <= 4'hF;
            ce_n_q <= 1'b1;
            we_n_q <= 1'b1;
            adv_ld_n_q <= 1'b0;
            oe_n_q <= 1'b1;
            cke_n_q <= 1'b0;
        end else begin
            bw_n_q <= bw_n;
            ce_n_q <= ce_n;
            we_n_q <= we_n;
            adv_ld_n_q <= adv_ld_n;
            oe_n_q <= oe_n;
            cke_n_q <= cke_n;
        end

    assign sram_addr = addr_q;
    assign sram_bw_n = bw_n_q;
    assign sram_ce_n = ce_n_q;
    assign sram_we_n = we_n_q;
    assign sram_adv_ld_n = adv_ld_n_q;
    assign sram_oe_n = oe_n_q;
    assign sram_cke_n = cke_n_q;

    // DATA BUS
    // The three flops of one pin share the I/O cell's clock and LSR, so all
    // are reset by rst_sram and clocked on the rising edge of clk_sram. The
    // enable is held as a tristate flag and drives the buffer directly.
    // Read data is captured three cycles after its address left. Half a cycle
    // earlier is too soon, because sram_clk's output path and the input buffer
    // bring the word to the capture flops about 20.7 ns after the address.
    for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : dq
        (* syn_useioff = 1 *) logic out_q;
        (* syn_useioff = 1 *) logic tristate_q;
        (* syn_useioff = 1 *) logic capture_q;
        logic pin_in;

        (* keep = 1 *)
        always_ff @(posedge clk_sram or posedge rst_sram)
            if (rst_sram)
                out_q <= 1'b0;
            else
                out_q <= write_data[bit_index];

        (* keep = 1 *)
        always_ff @(posedge clk_sram or posedge rst_sram)
            if (rst_sram)
                tristate_q <= 1'b1;
            else
                tristate_q <= ~write_drive;

        always_ff @(posedge clk_sram or posedge rst_sram)
            if (rst_sram)
                capture_q <= 1'b0;
            else
                capture_q <= pin_in;

        BB buffer (
            .I(out_q),
            .T(tristate_q),
            .O(pin_in),
            .B(sram_dq[bit_index])
        );

        assign read_data[bit_index] = capture_q;
    end

    // FORWARDED CLOCK
    // clk_sram_forward trails clk_sram by half a period, so the SRAM samples
    // address and write data in the middle of their windows.
    ODDRX1F sram_clock_out (
        .SCLK(clk_sram_forward),
        .RST (1'b0),
        .D0  (1'b1),
        .D1  (1'b0),
        .Q   (sram_clk)
    );
endmodule
