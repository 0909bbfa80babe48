// Block RAM model, 36-bit pseudo dual-port mode
`timescale 1ps / 1ps
`default_nettype none

// The netlist of the smoke test names a DP16KD with both data widths at 36 DP16KD_WIDE, because
// the block RAM model of the testbench covers the true dual-port widths only. Port A writes
// 512 words of 36 bits with a byte enable on each of ADA0 to ADA3, and port B reads them. The
// low half of a word travels on DIA and DOA, the high half on DIB and DOB. Word w holds entries
// 2w and 2w + 1 of the INITVAL array of 18-bit entries, as yosys packs the contents.
module DP16KD_WIDE #(
    parameter integer DATA_WIDTH_A = 36,
    parameter integer DATA_WIDTH_B = 36,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    /* verilator lint_off UNUSEDPARAM */
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    /* verilator lint_on UNUSEDPARAM */
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter [319:0] INITVAL_00 = 320'h0, parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0, parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0, parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0, parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0, parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0, parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0, parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0, parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0, parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0, parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0, parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0, parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0, parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0, parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0, parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0, parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0, parameter [319:0] INITVAL_3F = 320'h0
) (
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input  wire ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input  wire ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
    /* verilator lint_on UNUSEDSIGNAL */
);

    // Stop on any configuration outside the modelled mode
    initial begin
        if (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36 || REGMODE_B != "NOREG" ||
            (RESETMODE != "SYNC" && RESETMODE != "ASYNC")) begin
            $display("ERROR DP16KD_WIDE model: widths %0d/%0d, output %s, reset %s are not modelled",
                     DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_B, RESETMODE);
            $finish;
        end
    end

    wire [35:0] write_data = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                              DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
                              DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                              DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [8:0]  write_word = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5};
    wire [3:0]  write_bytes = {ADA3, ADA2, ADA1, ADA0};
    wire [8:0]  read_word = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5};

    // Chip select codes, given as "0bXYZ"
    function [2:0] decode;
        input [8*5-1:0] text;
        decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
    endfunction

    localparam [2:0] SELECT_A = decode(CSDECODE_A);
    localparam [2:0] SELECT_B = decode(CSDECODE_B);

    // Storage, loaded from the INITVAL words (18 data bits in each 20-bit group)
    reg [35:0] memory [0:511];

    function [319:0] initval;
        input integer row;
        case (row)
            8'h00: initval = INITVAL_00; 8'h01: initval = INITVAL_01;
            8'h02: initval = INITVAL_02; 8'h03: initval = INITVAL_03;
            8'h04: initval = INITVAL_04; 8'h05: initval = INITVAL_05;
            8'h06: initval = INITVAL_06; 8'h07: initval = INITVAL_07;
            8'h08: initval = INITVAL_08; 8'h09: initval = INITVAL_09;
            8'h0a: initval = INITVAL_0A; 8'h0b: initval = INITVAL_0B;
            8'h0c: initval = INITVAL_0C; 8'h0d: initval = INITVAL_0D;
            8'h0e: initval = INITVAL_0E; 8'h0f: initval = INITVAL_0F;
            8'h10: initval = INITVAL_10; 8'h11: initval = INITVAL_11;
            8'h12: initval = INITVAL_12; 8'h13: initval = INITVAL_13;
            8'h14: initval = INITVAL_14; 8'h15: initval = INITVAL_15;
            8'h16: initval = INITVAL_16; 8'h17: initval = INITVAL_17;
            8'h18: initval = INITVAL_18; 8'h19: initval = INITVAL_19;
            8'h1a: initval = INITVAL_1A; 8'h1b: initval = INITVAL_1B;
            8'h1c: initval = INITVAL_1C; 8'h1d: initval = INITVAL_1D;
            8'h1e: initval = INITVAL_1E; 8'h1f: initval = INITVAL_1F;
            8'h20: initval = INITVAL_20; 8'h21: initval = INITVAL_21;
            8'h22: initval = INITVAL_22; 8'h23: initval = INITVAL_23;
            8'h24: initval = INITVAL_24; 8'h25: initval = INITVAL_25;
            8'h26: initval = INITVAL_26; 8'h27: initval = INITVAL_27;
            8'h28: initval = INITVAL_28; 8'h29: initval = INITVAL_29;
            8'h2a: initval = INITVAL_2A; 8'h2b: initval = INITVAL_2B;
            8'h2c: initval = INITVAL_2C; 8'h2d: initval = INITVAL_2D;
            8'h2e: initval = INITVAL_2E; 8'h2f: initval = INITVAL_2F;
            8'h30: initval = INITVAL_30; 8'h31: initval = INITVAL_31;
            8'h32: initval = INITVAL_32; 8'h33: initval = INITVAL_33;
            8'h34: initval = INITVAL_34; 8'h35: initval = INITVAL_35;
            8'h36: initval = INITVAL_36; 8'h37: initval = INITVAL_37;
            8'h38: initval = INITVAL_38; 8'h39: initval = INITVAL_39;
            8'h3a: initval = INITVAL_3A; 8'h3b: initval = INITVAL_3B;
            8'h3c: initval = INITVAL_3C; 8'h3d: initval = INITVAL_3D;
            8'h3e: initval = INITVAL_3E; default: initval = INITVAL_3F;
        endcase
    endfunction

    integer init_row;
    integer init_entry;
    reg [319:0] init_bits;

    initial begin
        for (init_row = 0; init_row < 64; init_row = init_row + 1) begin
            init_bits = initval(init_row);
            for (init_entry = 0; init_entry < 16; init_entry = init_entry + 2)
                memory[init_row * 8 + init_entry / 2] = {init_bits[(init_entry + 1) * 20 +: 18],
                                                         init_bits[init_entry * 20 +: 18]};
        end
    end

    // Write port, one enable for each 9-bit byte
    integer byte_index;

    always @(posedge CLKA) begin
        if (CEA && WEA && {CSA2, CSA1, CSA0} == SELECT_A)
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
                if (write_bytes[byte_index])
                    memory[write_word][byte_index * 9 +: 9] <= write_data[byte_index * 9 +: 9];
    end

    // Read port with its reset, which does not wait for the clock enable
    reg [35:0] read_latch;

    initial read_latch = 36'd0;

    generate
        if (RESETMODE == "ASYNC") begin : async_read
            always @(posedge CLKB or posedge RSTB) begin
                if (RSTB)
                    read_latch <= 36'd0;
                else if (CEB && {CSB2, CSB1, CSB0} == SELECT_B)
                    read_latch <= memory[read_word];
            end
        end else begin : sync_read
            always @(posedge CLKB) begin
                if (RSTB)
                    read_latch <= 36'd0;
                else if (CEB && {CSB2, CSB1, CSB0} == SELECT_B)
                    read_latch <= memory[read_word];
            end
        end
    endgenerate

    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0,
            DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_latch;

endmodule

`default_nettype wire
