// Tree tables
`default_nettype none

module tree_tables (
    input  wire           clk,
    input  wire           rst,
    input  wire           phase,

    input  wire [8*11-1:0] read_addr,
    output wire [4*144-1:0] read_data,

    input  wire           idle,
    input  wire           wr_valid,
    output reg            wr_ready,
    input  wire [10:0]    wr_addr,
    input  wire [143:0]   wr_data
);

    // accept writes only while no window is in flight
    reg         write_pending;
    reg [10:0]  write_addr;
    reg [143:0] write_data;

    always @(posedge clk) begin
        if (rst) begin
            wr_ready <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            wr_ready <= idle;
            write_pending <= wr_valid & wr_ready;
        end
        if (wr_valid & wr_ready) begin
            write_addr <= wr_addr;
            write_data <= wr_data;
        end
    end

    // Each port alternates between two engines. An engine registers its address in its own phase,
    // so the port shows it in the other phase.
    genvar copy, block;
    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : g_copy
            wire [10:0] addr_a = write_pending ? write_addr
                               : (phase ? read_addr[(4*copy+0)*11 +: 11] : read_addr[(4*copy+1)*11 +: 11]);
            wire [10:0] addr_b = phase ? read_addr[(4*copy+2)*11 +: 11] : read_addr[(4*copy+3)*11 +: 11];
            wire [143:0] data_a, data_b;

            for (block = 0; block < 16; block = block + 1) begin : g_block
                wire [8:0] out_a, out_b;
                /* verilator lint_off PINCONNECTEMPTY */
                // the upper nine output bits carry nothing in the 9-bit mode
                DP16KD #(
                    .DATA_WIDTH_A(9), .DATA_WIDTH_B(9),
                    .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
                    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
                    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
                    .RESETMODE("SYNC"), .GSR("DISABLED")
                ) ram (
                    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
                    .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0),
                    .DIA8(write_data[9*block+8]), .DIA7(write_data[9*block+7]), .DIA6(write_data[9*block+6]),
                    .DIA5(write_data[9*block+5]), .DIA4(write_data[9*block+4]), .DIA3(write_data[9*block+3]),
                    .DIA2(write_data[9*block+2]), .DIA1(write_data[9*block+1]), .DIA0(write_data[9*block+0]),
                    .ADA13(addr_a[10]), .ADA12(addr_a[9]), .ADA11(addr_a[8]), .ADA10(addr_a[7]),
                    .ADA9(addr_a[6]), .ADA8(addr_a[5]), .ADA7(addr_a[4]), .ADA6(addr_a[3]),
                    .ADA5(addr_a[2]), .ADA4(addr_a[1]), .ADA3(addr_a[0]),
                    .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
                    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(write_pending), .RSTA(1'b0),
                    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
                    .DOA8(out_a[8]), .DOA7(out_a[7]), .DOA6(out_a[6]),
                    .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]), .DOA2(out_a[2]),
                    .DOA1(out_a[1]), .DOA0(out_a[0]),
                    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
                    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
                    .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
                    .ADB13(addr_b[10]), .ADB12(addr_b[9]), .ADB11(addr_b[8]), .ADB10(addr_b[7]),
                    .ADB9(addr_b[6]), .ADB8(addr_b[5]), .ADB7(addr_b[4]), .ADB6(addr_b[3]),
                    .ADB5(addr_b[2]), .ADB4(addr_b[1]), .ADB3(addr_b[0]),
                    .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
                    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0),
                    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                    .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(), .DOB11(), .DOB10(), .DOB9(),
                    .DOB8(out_b[8]), .DOB7(out_b[7]), .DOB6(out_b[6]),
                    .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]), .DOB2(out_b[2]),
                    .DOB1(out_b[1]), .DOB0(out_b[0])
                );
                /* verilator lint_on PINCONNECTEMPTY */
                assign data_a[9*block +: 9] = out_a;
                assign data_b[9*block +: 9] = out_b;
            end

            assign read_data[(2*copy+0)*144 +: 144] = data_a;
            assign read_data[(2*copy+1)*144 +: 144] = data_b;
        end
    endgenerate

endmodule

`default_nettype wire
