// Behavioral model of the ECP5 block RAM in the configurations that synth_ecp5 writes.
module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
           ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
           DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
           ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
           DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    localparam [64*320-1:0] INIT = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };
    localparam bit WIDE = DATA_WIDTH_A == 36;

    initial begin
        if (!(DATA_WIDTH_A inside {1, 2, 4, 9, 18, 36}) || !(DATA_WIDTH_B inside {1, 2, 4, 9, 18, 36}))
            $fatal(1, "DP16KD model supports widths 1, 2, 4, 9, 18 and 36 only");
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "DP16KD model supports REGMODE NOREG only");
        if (WIDE != (DATA_WIDTH_B == 36))
            $fatal(1, "DP16KD model supports width 36 on both ports together only");
    end

    // STORAGE
    // 1,024 rows of two 9-bit bytes, loaded from INITVAL as synthesis lays it out. A 36-bit
    // word w takes rows 2w and 2w+1, and the 1-, 2- and 4-bit modes use the eight data bits of
    // each byte.
    logic [17:0] rows [1024];

    initial
        for (int row = 0; row < 1024; row++)
            rows[row] = INIT[(row / 16) * 320 + (row % 16) * 20 +: 18];

    // PINS
    wire [1:0][17:0] data_in = {{DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                                 DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0},
                                {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                                 DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0}};
    wire [1:0][13:0] address = {{ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                                 ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0},
                                {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                                 ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0}};
    wire [1:0] clock = {CLKBMUX == "INV" ? ~CLKB : CLKB, CLKAMUX == "INV" ? ~CLKA : CLKA};
    wire [1:0] enable = {CEB, CEA};
    wire [1:0] write = {WEB, WEA};
    wire [1:0] reset = {RSTB, RSTA};

    // The decode string is "0bXYZ", so bit 0 of each character is its digit.
    wire [1:0] selected = {{CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]},
                           {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]}};

    wire [1:0][17:0] data_out;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
           DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out[0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
           DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out[1];

    // WORD ACCESS
    function automatic logic [17:0] word(input integer width, input logic [17:0] row, input logic [13:0] at);
        case (width)
            1:       return 18'(row[9 * at[3] + at[2:0]]);
            2:       return 18'(row[9 * at[3] + 2 * at[2:1] +: 2]);
            4:       return 18'(row[9 * at[3] + 4 * at[2] +: 4]);
            9:       return 18'(row[9 * at[3] +: 9]);
            default: return row;
        endcase
    endfunction

    // In the 18-bit mode ADx1 and ADx0 are the byte write enables.
    function automatic logic [17:0] merge(input integer width, input logic [17:0] row, input logic [13:0] at,
                                          input logic [17:0] data);
        logic [17:0] result;
        result = row;
        case (width)
            1: result[9 * at[3] + at[2:0]] = data[0];
            2: result[9 * at[3] + 2 * at[2:1] +: 2] = data[1:0];
            4: result[9 * at[3] + 4 * at[2] +: 4] = data[3:0];
            9: result[9 * at[3] +: 9] = data[8:0];
            default: begin
                if (at[0]) result[8:0] = data[8:0];
                if (at[1]) result[17:9] = data[17:9];
            end
        endcase
        return result;
    endfunction

    // TRUE DUAL PORT
    if (!WIDE) begin : dual
        for (genvar port = 0; port < 2; port++) begin : ports
            localparam integer WIDTH = port ? DATA_WIDTH_B : DATA_WIDTH_A;
            localparam MODE = port ? WRITEMODE_B : WRITEMODE_A;
            logic [17:0] held = '0;
            wire [9:0] index = address[port][13:4];
            wire [17:0] merged = merge(WIDTH, rows[index], address[port], data_in[port]);
            wire [17:0] old_word = word(WIDTH, rows[index], address[port]);
            wire [17:0] written = MODE == "WRITETHROUGH" ? word(WIDTH, merged, address[port]) :
                                  MODE == "READBEFOREWRITE" ? old_word : held;

            assign data_out[port] = held;

            if (RESETMODE == "ASYNC") begin : asynchronous
                always @(posedge clock[port] or posedge reset[port])
                    if (reset[port])
                        held <= '0;
                    else if (enable[port] && selected[port]) begin
                        if (write[port])
                            rows[index] <= merged;
                        held <= write[port] ? written : old_word;
                    end
            end else begin : synchronous
                // A synchronous reset also blocks the write.
                always @(posedge clock[port])
                    if (reset[port])
                        held <= '0;
                    else if (enable[port] && selected[port]) begin
                        if (write[port])
                            rows[index] <= merged;
                        held <= write[port] ? written : old_word;
                    end
            end
        end
    end

    // 36-BIT PSEUDO DUAL PORT
    // Port A writes bytes 0 to 3 under ADA3 to ADA0, and port B reads onto both output buses.
    else begin : pseudo
        wire [9:0] write_row = {address[0][13:5], 1'b0};
        wire [9:0] read_row = {address[1][13:5], 1'b0};

        always @(posedge clock[0])
            if (enable[0] && write[0] && selected[0]) begin
                rows[write_row]     <= merge(18, rows[write_row], {12'b0, address[0][1:0]}, data_in[0]);
                rows[write_row + 1] <= merge(18, rows[write_row + 1], {12'b0, address[0][3:2]}, data_in[1]);
            end

        wire [35:0] read_word = {rows[read_row + 1], rows[read_row]};
        logic [35:0] held = '0;

        assign data_out = held;

        if (RESETMODE == "ASYNC") begin : asynchronous
            always @(posedge clock[1] or posedge reset[1])
                if (reset[1])
                    held <= '0;
                else if (enable[1] && selected[1])
                    held <= read_word;
        end else begin : synchronous
            always @(posedge clock[1])
                if (reset[1])
                    held <= '0;
                else if (enable[1] && selected[1])
                    held <= read_word;
        end
    end
endmodule
