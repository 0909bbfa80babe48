// ECP5 cell simulation models
`timescale 1ps / 1ps
`default_nettype none

`ifdef PDET_SIM_CELLS

// Output DDR register. D0 leaves on the rising edge and D1 on the falling edge, both taken at
// the rising edge.
module ODDRX1F #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg first;
    reg second;

    initial begin
        first = 1'b0;
        second = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= D0;
            second <= D1;
        end
    end

    assign Q = SCLK ? first : second;

endmodule

// I/O cell registers with synchronous reset (IX) or preset (JX)
module OFS1P3IX #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire CD,
    output reg  Q
);

    initial Q = 1'b0;

    always @(posedge SCLK) begin
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
    end

endmodule

module OFS1P3JX #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire PD,
    output reg  Q
);

    initial Q = 1'b1;

    always @(posedge SCLK) begin
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;
    end

endmodule

module IFS1P3IX #(
    /* verilator lint_off UNUSEDPARAM */
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire D,
    input  wire SP,
    input  wire SCLK,
    input  wire CD,
    output reg  Q
);

    initial Q = 1'b0;

    always @(posedge SCLK) begin
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
    end

endmodule

// Bidirectional buffer, driving the pad while T is low
module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);

    assign B = T ? 1'bz : I;
    assign O = B;

endmodule

// True dual-port 18 Kbit block RAM. Widths 1, 2, 4, 9 and 18 are modelled on each port, with
// byte enables on AD1 and AD0 at width 18. The array is 1024 words of 18 bits. Narrow ports of
// 4 bits and less use only the 16 data bits of each word (bits 8 and 17 hold parity). A read
// that meets a write of the other port on one address returns the old word.
module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    /* verilator lint_off UNUSEDPARAM */
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    /* verilator lint_on UNUSEDPARAM */
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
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
);

    // Check the configuration once
    initial begin
        if (!(DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 ||
              DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) ||
            !(DATA_WIDTH_B == 1 || DATA_WIDTH_B == 2 || DATA_WIDTH_B == 4 ||
              DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18)) begin
            $display("ERROR DP16KD model: data width %0d/%0d is not modelled", DATA_WIDTH_A,
                     DATA_WIDTH_B);
            $finish;
        end
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC") begin
            $display("ERROR DP16KD model: reset mode %s is not modelled", RESETMODE);
            $finish;
        end
    end

    wire [17:0] di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                        ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                        ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    // Chip select codes, given as "0bXYZ"
    function [2:0] decode;
        input [8*5-1:0] text;
        decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
    endfunction

    localparam [2:0] SELECT_A = decode(CSDECODE_A);
    localparam [2:0] SELECT_B = decode(CSDECODE_B);

    wire enable_a = CEA && {CSA2, CSA1, CSA0} == SELECT_A;
    wire enable_b = CEB && {CSB2, CSB1, CSB0} == SELECT_B;

    // Storage, initialized from the INITVAL words (18 data bits in each 20-bit group)
    reg [17:0] memory [0:1023];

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
    integer init_word;
    reg [319:0] init_bits;

    initial begin
        for (init_row = 0; init_row < 64; init_row = init_row + 1) begin
            init_bits = initval(init_row);
            for (init_word = 0; init_word < 16; init_word = init_word + 1)
                memory[init_row * 16 + init_word] = init_bits[init_word * 20 +: 18];
        end
    end

    // Word and bit of data bit b of the entry at an address. Widths of 4 and less skip the
    // parity bits 8 and 17 of each word.
    function [9:0] word_of;
        input integer width;
        input [13:0] address;
        input integer position;
        integer data_bit;
        begin
            if (width == 18) begin
                word_of = address[13:4];
            end else if (width == 9) begin
                word_of = address[13:4];
            end else begin
                data_bit = (address >> (width == 4 ? 2 : width == 2 ? 1 : 0)) * width + position;
                word_of = data_bit[13:4];
            end
        end
    endfunction

    function [4:0] bit_of;
        input integer width;
        input [13:0] address;
        input integer position;
        integer data_bit;
        begin
            if (width == 18) begin
                bit_of = position[4:0];
            end else if (width == 9) begin
                bit_of = address[3] ? 5'd9 + position[4:0] : position[4:0];
            end else begin
                data_bit = (address >> (width == 4 ? 2 : width == 2 ? 1 : 0)) * width + position;
                bit_of = data_bit[3:0] < 4'd8 ? {1'b0, data_bit[3:0]} : {1'b0, data_bit[3:0]} + 5'd1;
            end
        end
    endfunction

    // Read the entry at an address, right aligned
    function [17:0] read_entry;
        input integer width;
        input [13:0] address;
        integer position;
        begin
            read_entry = 18'd0;
            if (width == 18)
                read_entry = memory[address[13:4]];
            else if (width == 9)
                read_entry[8:0] = address[3] ? memory[address[13:4]][17:9] : memory[address[13:4]][8:0];
            else
                for (position = 0; position < width; position = position + 1)
                    read_entry[position] = memory[word_of(width, address, position)][bit_of(width, address, position)];
        end
    endfunction

    // Port A
    reg [17:0] latch_a;
    reg [17:0] out_a;
    integer    position_a;

    initial begin
        latch_a = 18'd0;
        out_a = 18'd0;
    end

    task access_a;
        begin
            if (enable_a) begin
                if (WEA) begin
                    for (position_a = 0; position_a < DATA_WIDTH_A; position_a = position_a + 1)
                        if (DATA_WIDTH_A != 18 || (position_a < 9 ? ADA0 : ADA1))
                            memory[word_of(DATA_WIDTH_A, ad_a, position_a)][bit_of(DATA_WIDTH_A, ad_a, position_a)] <= di_a[position_a];
                    if (WRITEMODE_A == "WRITETHROUGH")
                        latch_a <= di_a;
                    else if (WRITEMODE_A == "READBEFOREWRITE")
                        latch_a <= read_entry(DATA_WIDTH_A, ad_a);
                end else begin
                    latch_a <= read_entry(DATA_WIDTH_A, ad_a);
                end
            end
            if (OCEA)
                out_a <= latch_a;
        end
    endtask

    generate
        if (RESETMODE == "ASYNC") begin : async_a
            always @(posedge CLKA or posedge RSTA) begin
                if (RSTA) begin
                    latch_a <= 18'd0;
                    out_a <= 18'd0;
                end else begin
                    access_a;
                end
            end
        end else begin : sync_a
            always @(posedge CLKA) begin
                if (RSTA) begin
                    latch_a <= 18'd0;
                    out_a <= 18'd0;
                end else begin
                    access_a;
                end
            end
        end
    endgenerate

    wire [17:0] do_a = REGMODE_A == "OUTREG" ? out_a : latch_a;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = do_a;

    // Port B
    reg [17:0] latch_b;
    reg [17:0] out_b;
    integer    position_b;

    initial begin
        latch_b = 18'd0;
        out_b = 18'd0;
    end

    task access_b;
        begin
            if (enable_b) begin
                if (WEB) begin
                    for (position_b = 0; position_b < DATA_WIDTH_B; position_b = position_b + 1)
                        if (DATA_WIDTH_B != 18 || (position_b < 9 ? ADB0 : ADB1))
                            memory[word_of(DATA_WIDTH_B, ad_b, position_b)][bit_of(DATA_WIDTH_B, ad_b, position_b)] <= di_b[position_b];
                    if (WRITEMODE_B == "WRITETHROUGH")
                        latch_b <= di_b;
                    else if (WRITEMODE_B == "READBEFOREWRITE")
                        latch_b <= read_entry(DATA_WIDTH_B, ad_b);
                end else begin
                    latch_b <= read_entry(DATA_WIDTH_B, ad_b);
                end
            end
            if (OCEB)
                out_b <= latch_b;
        end
    endtask

    generate
        if (RESETMODE == "ASYNC") begin : async_b
            always @(posedge CLKB or posedge RSTB) begin
                if (RSTB) begin
                    latch_b <= 18'd0;
                    out_b <= 18'd0;
                end else begin
                    access_b;
                end
            end
        end else begin : sync_b
            always @(posedge CLKB) begin
                if (RSTB) begin
                    latch_b <= 18'd0;
                    out_b <= 18'd0;
                end else begin
                    access_b;
                end
            end
        end
    endgenerate

    wire [17:0] do_b = REGMODE_B == "OUTREG" ? out_b : latch_b;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = do_b;

endmodule

`endif

`default_nettype wire
