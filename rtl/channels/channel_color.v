`default_nettype none
// YCbCr to LUV conversion

module channel_color #(
    parameter L_TABLE = "rtl/common/l_table.mem"
) (
    input  wire        clk,
    input  wire        clear,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [15:0] in_pixel,

    input  wire        issue_allowed,
    output wire        issue,

    output wire [9:0]  recip_index,
    input  wire [16:0] recip_value,

    output reg         out_valid,
    output reg  [23:0] out_luv
);

    // Collect a pixel pair: Cb comes with the even pixel, Cr with the odd one
    reg [1:0] collect_count;
    reg [7:0] collect_y0, collect_y1, collect_cb, collect_cr;

    reg        pair_valid;
    reg [7:0]  pair_y0, pair_y1;
    reg signed [21:0] pair_red, pair_green_blue, pair_green_red, pair_blue;

    reg        ready_valid;
    reg        ready_second;
    reg [7:0]  ready_y0, ready_y1;
    reg signed [21:0] ready_red, ready_green, ready_blue;

    assign in_ready = collect_count != 2'd2;

    wire take = in_valid && in_ready;
    wire ready_free = !ready_valid || (issue && ready_second);
    wire pair_move = pair_valid && ready_free;
    wire pair_load = (collect_count == 2'd2) && (!pair_valid || pair_move);

    always @(posedge clk) begin
        if (clear) begin
            collect_count <= 2'd0;
            pair_valid <= 1'b0;
            ready_valid <= 1'b0;
            ready_second <= 1'b0;
        end else begin
            if (pair_load)
                collect_count <= 2'd0;
            else if (take)
                collect_count <= collect_count + 2'd1;

            if (pair_load)
                pair_valid <= 1'b1;
            else if (pair_move)
                pair_valid <= 1'b0;

            if (pair_move) begin
                ready_valid <= 1'b1;
                ready_second <= 1'b0;
            end else if (issue) begin
                ready_valid <= !ready_second;
                ready_second <= 1'b1;
            end
        end
    end

    // Chroma terms of the pair: C - 128 is C with its top bit inverted
    wire signed [21:0] b_wide = {{15{!collect_cb[7]}}, collect_cb[6:0]};
    wire signed [21:0] r_wide = {{15{!collect_cr[7]}}, collect_cr[6:0]};
    wire signed [21:0] red_chroma   = r_wide * 22'sd7343;
    wire signed [21:0] green_blue   = b_wide * 22'sd873;
    wire signed [21:0] green_red    = r_wide * 22'sd2183;
    wire signed [21:0] blue_chroma  = b_wide * 22'sd8652;

    always @(posedge clk) begin
        if (take && collect_count == 2'd0) begin
            collect_y0 <= in_pixel[15:8];
            collect_cb <= in_pixel[7:0];
        end
        if (take && collect_count == 2'd1) begin
            collect_y1 <= in_pixel[15:8];
            collect_cr <= in_pixel[7:0];
        end
        if (pair_load) begin
            pair_y0 <= collect_y0;
            pair_y1 <= collect_y1;
            pair_red <= red_chroma;
            pair_green_blue <= green_blue;
            pair_green_red <= green_red;
            pair_blue <= blue_chroma;
        end
    end

    always @(posedge clk) begin
        if (pair_move) begin
            ready_y0 <= pair_y0;
            ready_y1 <= pair_y1;
            ready_red <= pair_red;
            ready_green <= -pair_green_blue - pair_green_red;
            ready_blue <= pair_blue;
        end
    end

    assign issue = ready_valid && issue_allowed;

    // Conversion pipeline, one pixel every three cycles at most
    reg [20:0] pulse;

    always @(posedge clk) begin
        if (clear)
            pulse <= 21'd0;
        else
            pulse <= {pulse[19:0], issue};
    end

    // Luma term
    reg signed [8:0]  stage_y;
    reg signed [21:0] stage_red, stage_green, stage_blue;
    reg signed [21:0] chroma_red, chroma_green, chroma_blue;
    reg signed [22:0] luma;
    wire signed [22:0] y_wide = {{14{stage_y[8]}}, stage_y};
    wire signed [22:0] luma_product = y_wide * 23'sd4769;

    always @(posedge clk) begin
        stage_y <= $signed({1'b0, ready_second ? ready_y1 : ready_y0}) - 9'sd16;
        stage_red <= ready_red;
        stage_green <= ready_green;
        stage_blue <= ready_blue;
        luma <= luma_product;
        chroma_red <= stage_red;
        chroma_green <= stage_green;
        chroma_blue <= stage_blue;
    end

    // RGB with rounding
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [23:0] red_sum, green_sum, blue_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        red_sum <= {luma[22], luma} + {{2{chroma_red[21]}}, chroma_red} + 24'sd2048;
        green_sum <= {luma[22], luma} + {{2{chroma_green[21]}}, chroma_green} + 24'sd2048;
        blue_sum <= {luma[22], luma} + {{2{chroma_blue[21]}}, chroma_blue} + 24'sd2048;
    end

    function [7:0] clamp_rgb;
        input [11:0] shifted;
        begin
            if (shifted[11])
                clamp_rgb = 8'd0;
            else if (shifted[10:0] > 11'd255)
                clamp_rgb = 8'd255;
            else
                clamp_rgb = shifted[7:0];
        end
    endfunction

    reg [7:0] red, green, blue;

    always @(posedge clk) begin
        if (pulse[2]) begin
            red <= clamp_rgb(red_sum[23:12]);
            green <= clamp_rgb(green_sum[23:12]);
            blue <= clamp_rgb(blue_sum[23:12]);
        end
    end

    // XYZ rows on three consecutive cycles through three multipliers. The coefficients are
    // chosen a cycle ahead, so the multipliers take them from registers.
    wire [1:0] next_row = pulse[2] ? 2'd0 : (pulse[3] ? 2'd1 : 2'd2);
    reg  [15:0] coef_red, coef_green, coef_blue;

    always @(posedge clk) begin
        case (next_row)
            2'd0: begin coef_red <= 16'd28329; coef_green <= 16'd22472; coef_blue <= 16'd11733; end
            2'd1: begin coef_red <= 16'd14607; coef_green <= 16'd46493; coef_blue <= 16'd4693; end
            default: begin coef_red <= 16'd1328; coef_green <= 16'd8524; coef_blue <= 16'd61791; end
        endcase
    end

    wire [23:0] red_term   = {16'd0, red} * {8'd0, coef_red};
    wire [23:0] green_term = {16'd0, green} * {8'd0, coef_green};
    wire [23:0] blue_term  = {16'd0, blue} * {8'd0, coef_blue};

    reg [23:0] red_product, green_product, blue_product;

    // Rounding and alignment intermediates drop their low or high bits by design
    /* verilator lint_off UNUSEDSIGNAL */
    reg [24:0] xyz_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        red_product <= red_term;
        green_product <= green_term;
        blue_product <= blue_term;
        xyz_sum <= {1'b0, red_product} + {1'b0, green_product} + {1'b0, blue_product} + 25'd128;
    end

    wire [16:0] xyz_value = xyz_sum[24:8];
    reg  [16:0] cie_x, cie_y;
    reg  [20:0] y_fifteen;

    always @(posedge clk) begin
        if (pulse[5])
            cie_x <= xyz_value;
        if (pulse[6])
            cie_y <= xyz_value;
        y_fifteen <= {xyz_value, 4'd0} - {4'd0, xyz_value};
    end

    // Lightness from the cube-root table
    wire [9:0] l_index = (xyz_value[16:6] > 11'd1023) ? 10'd1023 : xyz_value[15:6];
    reg  [7:0] l_table [0:1023];
    reg  [7:0] l_read, lightness;

    initial $readmemh(L_TABLE, l_table);

    always @(posedge clk) begin
        l_read <= l_table[l_index];
        lightness <= l_read;
    end

    // Reciprocal of D = X + 15Y + 3Z, leading one first
    reg [20:0] denominator;
    reg [20:0] denominator_d1;
    reg [4:0]  lead;
    reg [20:0] coarse;
    reg [1:0]  fine_shift;
    reg [9:0]  fraction;

    function [4:0] leading_one;
        input [20:0] value;
        integer bit_index;
        begin
            leading_one = 5'd0;
            for (bit_index = 0; bit_index < 21; bit_index = bit_index + 1)
                if (value[bit_index])
                    leading_one = bit_index[4:0];
        end
    endfunction

    wire [4:0]  normal_shift = 5'd20 - lead;
    wire [20:0] coarse_shifted = denominator_d1 << {normal_shift[4:2], 2'b00};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] fine_shifted = coarse << fine_shift;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        denominator <= {4'd0, cie_x} + y_fifteen + {3'd0, xyz_value, 1'b0} + {4'd0, xyz_value};
        denominator_d1 <= denominator;
        lead <= leading_one(denominator);
        coarse <= coarse_shifted;
        fine_shift <= normal_shift[1:0];
        fraction <= fine_shifted[19:10];
    end

    assign recip_index = fraction;

    // Carry X, Y, the leading-one position, the zero flag and L to the multipliers
    reg [84:0] x_delay;
    reg [67:0] y_delay;
    reg [19:0] lead_delay;
    reg [8:0]  zero_delay;
    reg [95:0] light_delay;

    always @(posedge clk) begin
        x_delay <= {x_delay[67:0], cie_x};
        y_delay <= {y_delay[50:0], cie_y};
        lead_delay <= {lead_delay[14:0], lead};
        zero_delay <= {zero_delay[7:0], denominator == 21'd0};
        light_delay <= {light_delay[87:0], lightness};
    end

    // u = 4X/D and v = 9Y/D with 14 fractional bits
    wire [33:0] x_recip = {17'd0, x_delay[84:68]} * {17'd0, recip_value};
    wire [33:0] y_recip = {17'd0, y_delay[67:51]} * {17'd0, recip_value};

    reg [33:0] u_product;
    reg [37:0] v_product, v_nine;

    always @(posedge clk) begin
        u_product <= x_recip;
        v_product <= {4'd0, y_recip};
        v_nine <= v_product + {v_product[34:0], 3'b000};
    end

    // Share one shifter between u and v. Both shift by the leading-one position plus two,
    // because u = 4 * (X * R) >> (p + 2) is X * R >> p exactly. The u product enters in the
    // cycle before v (pulse[15] marks the v cycle), and u waits a cycle to line up with v.
    // The shift is loaded in the cycle before u and held for both.
    wire        shift_v = pulse[15];
    wire [37:0] shift_input = shift_v ? v_nine : {2'b00, u_product, 2'b00};
    reg  [5:0]  shift_amount;
    reg  [37:0] shift_coarse;
    reg  [1:0]  shift_fine;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [37:0] shift_result = shift_coarse >> shift_fine;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [17:0] u_early, u_value, v_value;

    always @(posedge clk) begin
        if (pulse[13])
            shift_amount <= {1'b0, lead_delay[19:15]} + 6'd2;
        shift_coarse <= shift_input >> {shift_amount[5:2], 2'b00};
        shift_fine <= shift_amount[1:0];
        u_early <= shift_result[17:0];
        u_value <= u_early;
        v_value <= shift_result[17:0];
    end

    // U and V scaled by L
    reg signed [17:0] u_delta, v_delta;
    reg [16:0] light_gain;
    wire [16:0] light_product = {9'd0, light_delay[71:64]} * 17'd308;
    wire signed [35:0] u_scaled = $signed({19'd0, light_gain}) * $signed({{18{u_delta[17]}}, u_delta});
    wire signed [35:0] v_scaled = $signed({19'd0, light_gain}) * $signed({{18{v_delta[17]}}, v_delta});
    reg signed [35:0] u_term, v_term;
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [36:0] u_offset, v_offset;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        u_delta <= zero_delay[8] ? -18'sd3241 : $signed(u_value) - 18'sd3241;
        v_delta <= zero_delay[8] ? -18'sd7673 : $signed(v_value) - 18'sd7673;
        light_gain <= light_product;
        u_term <= u_scaled;
        v_term <= v_scaled;
        u_offset <= {u_term[35], u_term} + 37'sd87672604;
        v_offset <= {v_term[35], v_term} + 37'sd133227406;
    end

    function [7:0] clamp_uv;
        input [16:0] shifted;
        begin
            if (shifted[16])
                clamp_uv = 8'd0;
            else if (shifted[15:0] > 16'd255)
                clamp_uv = 8'd255;
            else
                clamp_uv = shifted[7:0];
        end
    endfunction

    always @(posedge clk) begin
        if (clear)
            out_valid <= 1'b0;
        else
            out_valid <= pulse[20];
        out_luv <= {clamp_uv(v_offset[36:20]), clamp_uv(u_offset[36:20]), light_delay[95:88]};
    end

endmodule
`default_nettype wire
