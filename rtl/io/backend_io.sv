// Back-end bus I/O cells: input capture, output launch and forwarded clock.
module backend_io (
    // INPUT BUS, bei domain
    input  logic        clk_bei,
    input  logic        rst_bei,
    input  logic        rst_bei_bus,                // also while bei_clk is absent
    input  logic [63:0] bei_data_pad,
    input  logic [7:0]  bei_parity_pad,
    input  logic        bei_valid_pad,
    input  logic        bei_header_pad,
    output logic        bei_stop_pad,

    output logic [63:0] bei_data,
    output logic [7:0]  bei_parity,
    output logic        bei_valid,
    output logic        bei_header,
    input  logic        bei_stop,

    // OUTPUT BUS, beo domain
    input  logic        clk_beo,
    input  logic        clk_beo_forward,
    input  logic        rst_beo,
    input  logic [63:0] beo_data,
    input  logic [7:0]  beo_parity,
    input  logic        beo_valid,
    input  logic        beo_header,
    output logic        beo_stop,

    output logic        beo_clk_pad,
    output logic [63:0] beo_data_pad,
    output logic [7:0]  beo_parity_pad,
    output logic        beo_valid_pad,
    output logic        beo_header_pad,
    input  logic        beo_stop_pad
);
    // INPUT CAPTURE
    (* syn_useioff = 1 *) logic [63:0] bei_data_q;
    (* syn_useioff = 1 *) logic [7:0]  bei_parity_q;
    (* syn_useioff = 1 *) logic        bei_valid_q;
    (* syn_useioff = 1 *) logic        bei_header_q;
    (* syn_useioff = 1 *) logic        bei_stop_q;

    always_ff @(posedge clk_bei) begin
        bei_data_q <= bei_data_pad;
        bei_parity_q <= bei_parity_pad;
        bei_valid_q <= bei_valid_pad;
        bei_header_q <= bei_header_pad;
    end

    // The sender is held off while the bei domain is in reset or its clock is absent.
    (* keep = 1 *)
    always_ff @(posedge clk_bei or posedge rst_bei_bus)
        if (rst_bei_bus)
            bei_stop_q <= 1'b1;
        else
            bei_stop_q <= bei_stop;

    // One fabric stage after the I/O cells, so the bus can reach logic placed
    // away from the top edge within a cycle. Its valid is kept while bei_clk
    // is stopped, because a beat captured before the stop belongs to a message
    // the receiver has partly taken.
    always_ff @(posedge clk_bei) begin
        bei_data <= bei_data_q;
        bei_parity <= bei_parity_q;
        bei_header <= bei_header_q;
    end

    always_ff @(posedge clk_bei or posedge rst_bei)
        if (rst_bei)
            bei_valid <= 1'b0;
        else
            bei_valid <= bei_valid_q;

    assign bei_stop_pad = bei_stop_q;

    // OUTPUT LAUNCH
    // The bus spans bank 1 on the top edge and bank 6 on the left edge, so a
    // fabric stage in front of the I/O cells lets the placer split the route.
    // keep stops synthesis merging equal I/O cell flops, which would then
    // drive two pins and fit in neither cell.
    logic [63:0] beo_data_stage;
    logic [7:0]  beo_parity_stage;
    logic        beo_valid_stage = 1'b0;    // the configuration's value, as for the select of the SRAM
    logic        beo_header_stage;

    (* syn_useioff = 1 *) logic [63:0] beo_data_q;
    (* syn_useioff = 1 *) logic [7:0]  beo_parity_q;
    (* syn_useioff = 1 *) logic        beo_valid_q = 1'b0;
    (* syn_useioff = 1 *) logic        beo_header_q;

    always_ff @(posedge clk_beo) begin
        beo_data_stage <= beo_data;
        beo_parity_stage <= beo_parity;
    end

    (* keep = 1 *)
    always_ff @(posedge clk_beo) begin
        beo_data_q <= beo_data_stage;
        beo_parity_q <= beo_parity_stage;
    end

    (* keep = 1 *)
    always_ff @(posedge clk_beo or posedge rst_beo)
        if (rst_beo) begin
            beo_valid_stage <= 1'b0;
            beo_valid_q <= 1'b0;
            beo_header_stage <= 1'b0;
            beo_header_q <= 1'b0;
        end else begin
            beo_valid_stage <= beo_valid;
            beo_valid_q <= beo_valid_stage;
            beo_header_stage <= beo_header;
            beo_header_q <= beo_header_stage;
        end

    assign beo_data_pad = beo_data_q;
    assign beo_parity_pad = beo_parity_q;
    assign beo_valid_pad = beo_valid_q;
    assign beo_header_pad = beo_header_q;

    // FLOW CONTROL IN
    // beo_stop is taken as asynchronous; the first stage sits in the I/O cell.
    (* syn_useioff = 1 *) logic beo_stop_pin_q;
    logic beo_stop_meta;

    always_ff @(posedge clk_beo or posedge rst_beo)
        if (rst_beo) begin
            beo_stop_pin_q <= 1'b1;
            beo_stop_meta <= 1'b1;
            beo_stop <= 1'b1;
        end else begin
            beo_stop_pin_q <= beo_stop_pad;
            beo_stop_meta <= beo_stop_pin_q;
            beo_stop <= beo_stop_meta;
        end

    // FORWARDED CLOCK
    ODDRX1F beo_clock_out (
        .SCLK(clk_beo_forward),
        .RST (1'b0),
        .D0  (1'b1),
        .D1  (1'b0),
        .Q   (beo_clk_pad)
    );
endmodule
