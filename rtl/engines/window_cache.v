// Window cache and crossbar
`default_nettype none

module window_cache #(
    parameter ENGINES = 8
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire                  cache_wr_valid,
    output reg                   cache_wr_ready,
    input  wire [5:0]            cache_wr_col,
    input  wire [5:0]            cache_wr_row,
    input  wire [79:0]           cache_wr_data,

    input  wire [ENGINES-1:0]    req_valid,
    input  wire [ENGINES*4-1:0]  req_bank,
    input  wire [ENGINES*10-1:0] req_word,
    input  wire [ENGINES-1:0]    req_byte,
    output reg  [ENGINES-1:0]    lost,
    output reg  [ENGINES*8-1:0]  rsp_data
);

    // register the accepted cell
    reg        w0_valid;
    reg [5:0]  w0_col, w0_row;
    reg [79:0] w0_data;

    always @(posedge clk) begin
        if (rst) begin
            cache_wr_ready <= 1'b0;
            w0_valid <= 1'b0;
        end else begin
            cache_wr_ready <= 1'b1;
            w0_valid <= cache_wr_valid & cache_wr_ready;
        end
        w0_col <= cache_wr_col;
        w0_row <= cache_wr_row;
        w0_data <= cache_wr_data;
    end

    // place the cell: pair p of (col, row) goes to bank (col + row + p) mod 16
    reg        w1_valid;
    reg [2:0]  w1_base;
    reg [9:0]  w1_word;
    reg [15:0] w1_mask;
    reg [79:0] w1_data;

    wire [3:0]  w0_base = w0_col[3:0] + w0_row[3:0];
    wire [9:0]  w0_col_offset = (w0_col[5:4] == 2'd0) ? 10'd0 :
                                (w0_col[5:4] == 2'd1) ? 10'd235 :
                                (w0_col[5:4] == 2'd2) ? 10'd470 : 10'd705;
    wire [9:0]  w0_word = w0_col_offset + {2'b00, w0_row, 2'b00} + {4'b0000, w0_row};
    wire [31:0] w0_mask_wide = {16'h0000, 16'h001f} << w0_base;

    always @(posedge clk) begin
        w1_valid <= w0_valid & ~rst;
        w1_base <= w0_base[2:0];
        w1_word <= w0_word;
        w1_mask <= w0_mask_wide[15:0] | w0_mask_wide[31:16];
        w1_data <= w0_data;
    end

    // drive port B of each written bank in the cycle after the reads were arbitrated
    reg [15:0]      w2_enable;
    reg [16*10-1:0] w2_word;
    reg [16*16-1:0] w2_data;
    reg [16*10-1:0] bank_word;
    reg [16*16-1:0] bank_data;
    reg [2:0]       pair;

    integer b;
    always @(*) begin
        for (b = 0; b < 16; b = b + 1) begin
            // banks outside the cell's five are masked off, so the pair index can wrap at eight
            pair = b[2:0] - w1_base[2:0];
            bank_word[b*10 +: 10] = w1_word + {7'd0, pair};
            bank_data[b*16 +: 16] = (pair > 3'd4) ? 16'h0000 : w1_data[pair*16 +: 16];
        end
    end

    always @(posedge clk) begin
        w2_enable <= (w1_valid & ~rst) ? w1_mask : 16'h0000;
        w2_word <= bank_word;
        w2_data <= bank_data;
    end

    // rotate the priority: order_next[i*ENGINES+j] is set when engine j wins over engine i in the
    // arbitration of the next cycle
    reg [2:0] rotation;
    reg [ENGINES*ENGINES-1:0] order_next;
    reg [2:0] pos_i, pos_j;

    integer i, j;
    always @(*) begin
        for (i = 0; i < ENGINES; i = i + 1)
            for (j = 0; j < ENGINES; j = j + 1) begin
                pos_i = i[2:0] - rotation - 3'd1;
                pos_j = j[2:0] - rotation - 3'd1;
                order_next[i*ENGINES+j] = (i != j) && (pos_j < pos_i);
            end
    end

    always @(posedge clk) begin
        rotation <= rst ? 3'd0 : rotation + 3'd1;
    end

    // Register the requests next to the arbiter, because the engines are placed far from it. The bank
    // comparisons, the priority order of the next cycle and the write hold of each request's bank are
    // registered with them, so the arbitration starts from registers. A fetch then returns five
    // cycles after the engine's request register, and a lost request is reported two cycles after it.
    reg [ENGINES-1:0]         fetch_valid;
    reg [ENGINES*4-1:0]       fetch_bank;
    reg [ENGINES*10-1:0]      fetch_word;
    reg [ENGINES-1:0]         fetch_byte;
    reg [ENGINES*ENGINES-1:0] fetch_ahead;
    reg [16*ENGINES-1:0]      fetch_hot;
    reg [ENGINES-1:0]         fetch_hold;

    wire [15:0] w0_mask = w0_mask_wide[15:0] | w0_mask_wide[31:16];
    integer fi, fj, fb;

    always @(posedge clk) begin
        fetch_valid <= rst ? {ENGINES{1'b0}} : req_valid;
        fetch_bank <= req_bank;
        fetch_word <= req_word;
        fetch_byte <= req_byte;
        for (fi = 0; fi < ENGINES; fi = fi + 1) begin
            for (fj = 0; fj < ENGINES; fj = fj + 1)
                fetch_ahead[fi*ENGINES+fj] <= order_next[fi*ENGINES+fj] & req_valid[fj] &
                                              (req_bank[fi*4 +: 4] == req_bank[fj*4 +: 4]);
            for (fb = 0; fb < 16; fb = fb + 1)
                fetch_hot[fb*ENGINES+fi] <= ~rst & req_valid[fi] & (req_bank[fi*4 +: 4] == fb[3:0]);
            fetch_hold[fi] <= w0_valid & ~rst & w0_mask[req_bank[fi*4 +: 4]];
        end
    end

    // arbitrate: the first requester of a bank takes port A, the second port B unless a write holds it
    reg [ENGINES-1:0]    grant_b;
    reg [ENGINES-1:0]    win_a, win_b, second;
    reg [ENGINES*4-1:0]  bank_d;
    reg [ENGINES*10-1:0] word_d;
    reg [ENGINES-1:0]    byte_d;
    reg [ENGINES-2:0]    others;
    reg [15:0]           write_hold;
    reg                  any_low, any_high, two_low, two_high;

    function at_least_two;
        input [3:0] bits;
        at_least_two = (bits[0] & (bits[1] | bits[2] | bits[3])) | (bits[1] & (bits[2] | bits[3])) |
                       (bits[2] & bits[3]);
    endfunction

    // Count the requesters ahead of each engine on its bank in two groups of at most four. The other
    // engines are indexed from the loop variables alone, because yosys makes latches of a bit
    // select that depends on a variable counted inside the loop.
    integer ai, aj;
    always @(*) begin
        write_hold = w1_valid ? w1_mask : 16'h0000;
        for (ai = 0; ai < ENGINES; ai = ai + 1) begin
            for (aj = 0; aj < ENGINES - 1; aj = aj + 1)
                others[aj] = fetch_ahead[ai*ENGINES + (aj < ai ? aj : aj + 1)];
            any_low = |others[3:0];
            any_high = |others[ENGINES-2:4];
            two_low = at_least_two(others[3:0]);
            two_high = at_least_two({{(9-ENGINES){1'b0}}, others[ENGINES-2:4]});
            win_a[ai] = fetch_valid[ai] & ~any_low & ~any_high;
            second[ai] = fetch_valid[ai] & (any_low | any_high) & ~two_low & ~two_high & ~(any_low & any_high);
            win_b[ai] = second[ai] & ~fetch_hold[ai];
        end
    end

    // Register each grant already decoded by bank, so the address of a bank port is a plain
    // AND-OR of the granted words. A written bank has no port B grant, so its write address is ORed in.
    reg [16*ENGINES-1:0] port_a, port_b;
    integer di, db;

    always @(posedge clk) begin
        grant_b <= rst ? {ENGINES{1'b0}} : win_b;
        lost <= rst ? {ENGINES{1'b0}} : fetch_valid & ~win_a & ~win_b;
        for (db = 0; db < 16; db = db + 1)
            for (di = 0; di < ENGINES; di = di + 1) begin
                port_a[db*ENGINES+di] <= ~rst & win_a[di] & fetch_hot[db*ENGINES+di];
                port_b[db*ENGINES+di] <= ~rst & second[di] & ~write_hold[db] & fetch_hot[db*ENGINES+di];
            end
        bank_d <= fetch_bank;
        word_d <= fetch_word;
        byte_d <= fetch_byte;
    end

    // steer granted addresses to the bank ports
    reg [16*10-1:0] addr_a, addr_b;
    reg [15:0]      byte_a, byte_b;

    integer sb, si;
    always @(*) begin
        for (sb = 0; sb < 16; sb = sb + 1) begin
            addr_a[sb*10 +: 10] = 10'd0;
            addr_b[sb*10 +: 10] = w2_enable[sb] ? w2_word[sb*10 +: 10] : 10'd0;
            byte_a[sb] = 1'b0;
            byte_b[sb] = 1'b0;
            for (si = 0; si < ENGINES; si = si + 1) begin
                addr_a[sb*10 +: 10] = addr_a[sb*10 +: 10] | ({10{port_a[sb*ENGINES+si]}} & word_d[si*10 +: 10]);
                addr_b[sb*10 +: 10] = addr_b[sb*10 +: 10] | ({10{port_b[sb*ENGINES+si]}} & word_d[si*10 +: 10]);
                byte_a[sb] = byte_a[sb] | (port_a[sb*ENGINES+si] & byte_d[si]);
                byte_b[sb] = byte_b[sb] | (port_b[sb*ENGINES+si] & byte_d[si]);
            end
        end
    end

    // track each engine's port to the output register
    reg [ENGINES*5-1:0] track1, track2;
    reg [15:0] byte_a1, byte_a2, byte_b1, byte_b2;

    reg [ENGINES*5-1:0] track0;

    integer ti;
    always @(*)
        for (ti = 0; ti < ENGINES; ti = ti + 1)
            track0[ti*5 +: 5] = {grant_b[ti], bank_d[ti*4 +: 4]};

    always @(posedge clk) begin
        track1 <= track0;
        track2 <= track1;
        byte_a1 <= byte_a;
        byte_a2 <= byte_a1;
        byte_b1 <= byte_b;
        byte_b2 <= byte_b1;
    end

    // instantiate the banks
    wire [16*18-1:0] out_a, out_b;
    genvar bank;
    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
            wire [9:0]  ra = addr_a[bank*10 +: 10];
            wire [9:0]  rb = addr_b[bank*10 +: 10];
            wire [15:0] wd = w2_data[bank*16 +: 16];
            wire        we = w2_enable[bank];
            wire [17:0] qa, qb;
            DP16KD #(
                .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
                .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
                .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
                .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
                .RESETMODE("SYNC"), .GSR("DISABLED")
            ) ram (
                .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
                .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0),
                .DIA5(1'b0), .DIA4(1'b0), .DIA3(1'b0), .DIA2(1'b0), .DIA1(1'b0), .DIA0(1'b0),
                .ADA13(ra[9]), .ADA12(ra[8]), .ADA11(ra[7]), .ADA10(ra[6]), .ADA9(ra[5]),
                .ADA8(ra[4]), .ADA7(ra[3]), .ADA6(ra[2]), .ADA5(ra[1]), .ADA4(ra[0]),
                .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
                .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(1'b0), .RSTA(1'b0),
                .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                .DOA17(qa[17]), .DOA16(qa[16]), .DOA15(qa[15]), .DOA14(qa[14]), .DOA13(qa[13]),
                .DOA12(qa[12]), .DOA11(qa[11]), .DOA10(qa[10]), .DOA9(qa[9]), .DOA8(qa[8]),
                .DOA7(qa[7]), .DOA6(qa[6]), .DOA5(qa[5]), .DOA4(qa[4]), .DOA3(qa[3]),
                .DOA2(qa[2]), .DOA1(qa[1]), .DOA0(qa[0]),
                .DIB17(1'b0), .DIB16(wd[15]), .DIB15(wd[14]), .DIB14(wd[13]), .DIB13(wd[12]),
                .DIB12(wd[11]), .DIB11(wd[10]), .DIB10(wd[9]), .DIB9(wd[8]), .DIB8(1'b0),
                .DIB7(wd[7]), .DIB6(wd[6]), .DIB5(wd[5]), .DIB4(wd[4]), .DIB3(wd[3]),
                .DIB2(wd[2]), .DIB1(wd[1]), .DIB0(wd[0]),
                .ADB13(rb[9]), .ADB12(rb[8]), .ADB11(rb[7]), .ADB10(rb[6]), .ADB9(rb[5]),
                .ADB8(rb[4]), .ADB7(rb[3]), .ADB6(rb[2]), .ADB5(rb[1]), .ADB4(rb[0]),
                .ADB3(1'b0), .ADB2(1'b0), .ADB1(we), .ADB0(we),
                .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(we), .RSTB(1'b0),
                .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                .DOB17(qb[17]), .DOB16(qb[16]), .DOB15(qb[15]), .DOB14(qb[14]), .DOB13(qb[13]),
                .DOB12(qb[12]), .DOB11(qb[11]), .DOB10(qb[10]), .DOB9(qb[9]), .DOB8(qb[8]),
                .DOB7(qb[7]), .DOB6(qb[6]), .DOB5(qb[5]), .DOB4(qb[4]), .DOB3(qb[3]),
                .DOB2(qb[2]), .DOB1(qb[1]), .DOB0(qb[0])
            );
            assign out_a[bank*18 +: 18] = qa;
            assign out_b[bank*18 +: 18] = qb;
        end
    endgenerate

    // pick the byte at each port, then each engine's port
    reg [32*8-1:0] port_value;
    reg [4:0]      select;

    integer pb;
    always @(*) begin
        for (pb = 0; pb < 16; pb = pb + 1) begin
            port_value[pb*8 +: 8]      = byte_a2[pb] ? out_a[pb*18+9 +: 8] : out_a[pb*18 +: 8];
            port_value[(16+pb)*8 +: 8] = byte_b2[pb] ? out_b[pb*18+9 +: 8] : out_b[pb*18 +: 8];
        end
    end

    reg [ENGINES*8-1:0] engine_value;

    integer ei;
    always @(*) begin
        for (ei = 0; ei < ENGINES; ei = ei + 1) begin
            select = track2[ei*5 +: 5];
            engine_value[ei*8 +: 8] = port_value[select*8 +: 8];
        end
    end

    always @(posedge clk)
        rsp_data <= engine_value;

endmodule

`default_nettype wire
