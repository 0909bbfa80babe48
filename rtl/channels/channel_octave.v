`default_nettype none
// Octave channel pipeline

module channel_octave #(
    parameter STACK_WORDS = 3840,
    parameter STACK_BITS = 12,
    parameter MAGNITUDE_WORDS = 1280,
    parameter MAGNITUDE_BITS = 11,
    parameter CELL_WORDS = 960,
    parameter CELL_BITS = 10
) (
    input  wire                      clk,
    input  wire                      clear,

    input  wire                      slot_valid,
    input  wire [10:0]               slot_x,
    input  wire [9:0]                slot_row,
    input  wire [23:0]               slot_pixel,
    input  wire [10:0]               context_width,
    input  wire [9:0]                context_height,
    input  wire [1:0]                context_octave,
    input  wire                      context_half,
    input  wire [STACK_BITS-1:0]     context_stack_base,
    input  wire [MAGNITUDE_BITS-1:0] context_magnitude_base,
    input  wire [CELL_BITS-1:0]      context_cell_base,

    output reg                       half_valid,
    output wire [23:0]               half_pixel,

    output wire                      norm_read,
    output wire [7:0]                norm_index,
    input  wire [16:0]               norm_value,

    output reg                       cell_valid,
    output reg  [1:0]                cell_octave,
    output reg  [7:0]                cell_row,
    output reg  [8:0]                cell_col,
    output reg  [79:0]               cell_data
);

    // Slot pulse line: pulse[t-1] is set t cycles after an issue. Slots are
    // issued at least three cycles apart, so each stage sees one slot at a
    // time and a channel stage holds its slot for exactly three cycles.
    reg [39:0] pulse;

    always @(posedge clk) begin
        if (clear)
            pulse <= 40'd0;
        else
            pulse <= {pulse[38:0], slot_valid};
    end

    // Decode slot position at issue
    wire [10:0] x = slot_x;
    wire [9:0]  r = slot_row;
    wire [10:0] w = context_width;
    wire [9:0]  h = context_height;
    wire [10:0] x_cell = x - 11'd2;
    wire [9:0]  r_cell = r - 10'd3;

    wire [15:0] x_wide = {5'd0, x};

    // Address arithmetic is wider than any address
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] x_triple = {x_wide[14:0], 1'b0} + x_wide;
    wire [15:0] cell_triple = {6'd0, x_cell[10:2], 1'b0} + {7'd0, x_cell[10:2]};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [STACK_BITS-1:0] issue_stack_address = context_stack_base + x_triple[STACK_BITS-1:0];
    wire [MAGNITUDE_BITS-1:0] issue_magnitude_address =
        context_magnitude_base + x_wide[MAGNITUDE_BITS-1:0] - {{(MAGNITUDE_BITS-1){1'b0}}, 1'b1};
    wire [CELL_BITS-1:0] issue_cell_address = context_cell_base + cell_triple[CELL_BITS-1:0];

    wire issue_inside     = x < w;
    wire issue_write      = (x != 11'd0) && (x <= w);
    wire issue_top_smooth = r == 10'd1;
    wire issue_bot_smooth = r >= h;
    wire issue_left       = x == 11'd1;
    wire issue_right      = x == w;
    wire issue_top_grad   = r == 10'd2;
    wire issue_bot_grad   = r == h + 10'd1;
    wire issue_half_row   = context_half && (r < h) && r[0];
    wire issue_half       = issue_half_row && issue_inside && x[0];
    wire issue_top_norm   = r == 10'd3;
    wire issue_bot_norm   = r == h + 10'd2;
    wire issue_left_norm  = x == 11'd2;
    wire issue_right_norm = x == w + 11'd1;
    wire issue_cell       = (r >= 10'd3) && (r <= h + 10'd2) && (x >= 11'd2) && (x <= w + 11'd1);

    // Hold issue fields for the stack stages
    reg [STACK_BITS-1:0] hold_a_address;
    reg [23:0] hold_a_pixel;
    reg hold_a_inside, hold_a_write, hold_a_top_smooth, hold_a_bot_smooth;
    reg hold_a_left, hold_a_right, hold_a_top_grad, hold_a_bot_grad;
    reg hold_a_half;

    always @(posedge clk) begin
        if (slot_valid) begin
            hold_a_address <= issue_stack_address;
            hold_a_pixel <= slot_pixel;
            hold_a_inside <= issue_inside;
            hold_a_write <= issue_write;
            hold_a_top_smooth <= issue_top_smooth;
            hold_a_bot_smooth <= issue_bot_smooth;
            hold_a_left <= issue_left;
            hold_a_right <= issue_right;
            hold_a_top_grad <= issue_top_grad;
            hold_a_bot_grad <= issue_bot_grad;
            hold_a_half <= issue_half;
        end
    end

    reg [STACK_BITS-1:0] hold_b_address;
    reg [23:0] hold_b_pixel;
    reg hold_b_inside, hold_b_write, hold_b_top_smooth, hold_b_bot_smooth;
    reg hold_b_left, hold_b_right, hold_b_top_grad, hold_b_bot_grad;
    reg hold_b_half;

    always @(posedge clk) begin
        if (pulse[0]) begin
            hold_b_address <= hold_a_address;
            hold_b_pixel <= hold_a_pixel;
            hold_b_inside <= hold_a_inside;
            hold_b_write <= hold_a_write;
            hold_b_top_smooth <= hold_a_top_smooth;
            hold_b_bot_smooth <= hold_a_bot_smooth;
            hold_b_left <= hold_a_left;
            hold_b_right <= hold_a_right;
            hold_b_top_grad <= hold_a_top_grad;
            hold_b_bot_grad <= hold_a_bot_grad;
            hold_b_half <= hold_a_half;
        end
    end

    // Channel streams: L, U and V on three consecutive cycles
    wire       read_valid = pulse[1] | pulse[2] | pulse[3];
    wire [1:0] read_channel = pulse[1] ? 2'd0 : (pulse[2] ? 2'd1 : 2'd2);
    wire [1:0] d_channel = pulse[3] ? 2'd0 : (pulse[4] ? 2'd1 : 2'd2);
    wire       e_valid = pulse[4] | pulse[5] | pulse[6];
    wire       f_valid = pulse[5] | pulse[6] | pulse[7];
    wire [1:0] f_channel = pulse[5] ? 2'd0 : (pulse[6] ? 2'd1 : 2'd2);
    wire       i_valid = pulse[8] | pulse[9] | pulse[10];
    wire       i_first = pulse[8];

    // Read the row stack: P(r-1), P(r-2), S(r-2), S(r-3) of one channel
    wire [35:0] stack_read_data;
    wire [35:0] stack_write_data;
    reg  [STACK_BITS-1:0] hold_f_address;
    reg  hold_f_write;

    channel_ram #(
        .WIDTH(36),
        .DEPTH(STACK_WORDS),
        .ADDR_WIDTH(STACK_BITS)
    ) stack_ram (
        .clk(clk),
        .write_enable(f_valid && hold_f_write),
        .write_address(hold_f_address + {{(STACK_BITS-2){1'b0}}, f_channel}),
        .write_data(stack_write_data),
        .read_enable(read_valid && hold_b_inside),
        .read_address(hold_b_address + {{(STACK_BITS-2){1'b0}}, read_channel}),
        .read_data(stack_read_data)
    );

    // Hold slot flags for the smoothing stages
    reg [23:0] hold_d_pixel;
    reg [STACK_BITS-1:0] hold_d_address;
    reg hold_d_top_smooth, hold_d_bot_smooth, hold_d_write, hold_d_top_grad, hold_d_bot_grad;
    reg hold_e_left, hold_e_right, hold_e_half;
    reg hold_f_left, hold_f_right, hold_f_top_grad, hold_f_bot_grad;

    always @(posedge clk) begin
        if (pulse[2]) begin
            hold_d_pixel <= hold_b_pixel;
            hold_d_address <= hold_b_address;
            hold_d_top_smooth <= hold_b_top_smooth;
            hold_d_bot_smooth <= hold_b_bot_smooth;
            hold_d_write <= hold_b_write;
            hold_d_top_grad <= hold_b_top_grad;
            hold_d_bot_grad <= hold_b_bot_grad;
        end
        if (pulse[3]) begin
            hold_e_left <= hold_b_left;
            hold_e_right <= hold_b_right;
            hold_e_half <= hold_b_half;
        end
        if (pulse[4]) begin
            hold_f_address <= hold_d_address - {{(STACK_BITS-2){1'b0}}, 2'd3};
            hold_f_write <= hold_d_write;
            hold_f_left <= hold_e_left;
            hold_f_right <= hold_e_right;
            hold_f_top_grad <= hold_d_top_grad;
            hold_f_bot_grad <= hold_d_bot_grad;
        end
    end

    // Vertical sum and half-size pair sum
    wire [7:0] pixel_now = (d_channel == 2'd0) ? hold_d_pixel[7:0] :
                           (d_channel == 2'd1) ? hold_d_pixel[15:8] : hold_d_pixel[23:16];
    wire [7:0] stack_p1 = stack_read_data[35:28];
    wire [7:0] stack_p2 = stack_read_data[27:20];
    wire [7:0] above = hold_d_top_smooth ? stack_p1 : stack_p2;
    wire [7:0] below = hold_d_bot_smooth ? stack_p1 : pixel_now;

    reg [9:0] e_vertical;
    reg [8:0] e_pair;
    reg [7:0] e_p0, e_p1;
    reg [9:0] e_s2, e_s3;

    always @(posedge clk) begin
        e_vertical <= {2'b00, above} + {1'b0, stack_p1, 1'b0} + {2'b00, below};
        e_pair <= {1'b0, stack_p1} + {1'b0, pixel_now};
        e_p0 <= pixel_now;
        e_p1 <= stack_p1;
        e_s2 <= stack_read_data[19:10];
        e_s3 <= stack_read_data[9:0];
    end

    // Column history, newest entry in the low bits
    reg [59:0] vertical_history;
    reg [26:0] pair_history;
    reg [31:0] p0_history, p1_history;
    reg [69:0] s2_history, s3_history;

    always @(posedge clk) begin
        if (e_valid) begin
            vertical_history <= {vertical_history[49:0], e_vertical};
            pair_history <= {pair_history[17:0], e_pair};
            p0_history <= {p0_history[23:0], e_p0};
            p1_history <= {p1_history[23:0], e_p1};
            s2_history <= {s2_history[59:0], e_s2};
            s3_history <= {s3_history[59:0], e_s3};
        end
    end

    // Smooth horizontally: S(q, x-1) from V(x-2), V(x-1), V(x)
    wire [9:0] v_centre = vertical_history[29:20];
    wire [9:0] v_left   = hold_e_left ? v_centre : vertical_history[59:50];
    wire [9:0] v_right  = hold_e_right ? v_centre : e_vertical;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] smooth_sum = {2'b00, v_left} + {1'b0, v_centre, 1'b0} + {2'b00, v_right} + 12'd2;
    /* verilator lint_on UNUSEDSIGNAL */

    // Average the pixel pair of the half-size image
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] half_sum = {1'b0, pair_history[26:18]} + {1'b0, e_pair} + 10'd2;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [7:0] half_l, half_u, half_v;
    wire [1:0] e_channel = pulse[4] ? 2'd0 : (pulse[5] ? 2'd1 : 2'd2);

    always @(posedge clk) begin
        if (e_valid && e_channel == 2'd0)
            half_l <= half_sum[9:2];
        if (e_valid && e_channel == 2'd1)
            half_u <= half_sum[9:2];
        if (e_valid && e_channel == 2'd2)
            half_v <= half_sum[9:2];
    end

    always @(posedge clk) begin
        if (clear)
            half_valid <= 1'b0;
        else
            half_valid <= pulse[6] && hold_e_half;
    end

    assign half_pixel = {half_v, half_u, half_l};

    reg [9:0] f_smooth;

    always @(posedge clk)
        f_smooth <= smooth_sum[11:2];

    // Write back the stack word of the previous column
    assign stack_write_data = {p0_history[31:24], p1_history[31:24], f_smooth, s2_history[39:30]};

    // Gradient at (r-2, x-1)
    wire [9:0] s_centre = s2_history[39:30];
    wire [9:0] s_below  = hold_f_bot_grad ? s_centre : f_smooth;
    wire [9:0] s_above  = hold_f_top_grad ? s_centre : s3_history[39:30];
    wire [9:0] s_right  = hold_f_right ? s_centre : s2_history[9:0];
    wire [9:0] s_left   = hold_f_left ? s_centre : s2_history[69:60];

    reg signed [10:0] g_gx, g_gy;

    always @(posedge clk) begin
        g_gx <= $signed({1'b0, s_right}) - $signed({1'b0, s_left});
        g_gy <= $signed({1'b0, s_below}) - $signed({1'b0, s_above});
    end

    // Keep the cell's smoothed LUV, S(r-3, x-2)
    reg [29:0] cell_luv;

    always @(posedge clk) begin
        if (f_valid && f_channel == 2'd0)
            cell_luv[9:0] <= s3_history[69:60];
        if (f_valid && f_channel == 2'd1)
            cell_luv[19:10] <= s3_history[69:60];
        if (f_valid && f_channel == 2'd2)
            cell_luv[29:20] <= s3_history[69:60];
    end

    // Squared magnitude per channel
    reg [20:0] h_gx2, h_gy2;
    reg signed [10:0] h_gx, h_gy;
    reg [20:0] i_energy;
    reg signed [10:0] i_gx, i_gy;

    wire signed [21:0] gx_wide = {{11{g_gx[10]}}, g_gx};
    wire signed [21:0] gy_wide = {{11{g_gy[10]}}, g_gy};

    // Squares stay below 2^20
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [21:0] gx_square = gx_wide * gx_wide;
    wire signed [21:0] gy_square = gy_wide * gy_wide;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        h_gx2 <= gx_square[20:0];
        h_gy2 <= gy_square[20:0];
        h_gx <= g_gx;
        h_gy <= g_gy;
        i_energy <= h_gx2 + h_gy2;
        i_gx <= h_gx;
        i_gy <= h_gy;
    end

    // Select the strongest channel, L before U before V on a tie
    reg [20:0] best_energy;
    reg signed [10:0] best_gx, best_gy;

    always @(posedge clk) begin
        if (i_valid && (i_first || i_energy > best_energy)) begin
            best_energy <= i_energy;
            best_gx <= i_gx;
            best_gy <= i_gy;
        end
    end

    // Fold the vector into the upper half plane
    wire fold = best_gy[10] || (best_gy == 11'sd0 && best_gx[10]);
    wire signed [11:0] fold_gx = fold ? -{best_gx[10], best_gx} : {best_gx[10], best_gx};
    wire signed [11:0] fold_gy = fold ? -{best_gy[10], best_gy} : {best_gy[10], best_gy};

    // Vectoring CORDIC, one iteration a cycle
    function [9:0] arctangent;
        input integer index;
        case (index)
            0: arctangent = 10'd384;
            1: arctangent = 10'd227;
            2: arctangent = 10'd120;
            3: arctangent = 10'd61;
            4: arctangent = 10'd31;
            5: arctangent = 10'd15;
            6: arctangent = 10'd8;
            7: arctangent = 10'd4;
            8: arctangent = 10'd2;
            9: arctangent = 10'd1;
            default: arctangent = 10'd0;
        endcase
    endfunction

    // Sums of the angle steps first to first + 4 for every set of turns, ten bits each
    function [319:0] turn_sums;
        input integer first;
        integer entry, index;
        begin
            turn_sums = 320'd0;
            for (entry = 0; entry < 32; entry = entry + 1)
                for (index = 0; index < 5; index = index + 1)
                    if (entry[index])
                        turn_sums[10*entry +: 10] = turn_sums[10*entry +: 10] + arctangent(first + index);
        end
    endfunction

    localparam [319:0] UPPER_SUMS = turn_sums(0);
    localparam [319:0] LOWER_SUMS = turn_sums(5);

    // |x| and |y| stay below 1.65 * 4 * 1020 * sqrt(2) = 9502, so 15 bits suffice.
    // Each step is one adder with a carry-in, which adds when y >= 0 and subtracts
    // when y < 0. The final y and the low bits of the final x are not used. The angle
    // is not accumulated. Each step records its turn instead, and the angle
    // z = 853 - 2 * (sum of the steps taken while y < 0) is formed once at the end.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [179:0] cordic_x;
    reg [179:0] cordic_y;
    reg [120:0] cordic_turns;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        cordic_x[14:0] <= {fold_gy[11], fold_gy[11:0], 2'b00};
        cordic_y[14:0] <= -{fold_gx[11], fold_gx[11:0], 2'b00};
        cordic_turns[10:0] <= 11'd0;
    end

    genvar step;
    generate
        for (step = 0; step < 11; step = step + 1) begin : rotate
            wire [14:0] x_in = cordic_x[15*step +: 15];
            wire [14:0] y_in = cordic_y[15*step +: 15];
            wire        turn = y_in[14];
            wire [14:0] x_shift = $signed(x_in) >>> step;
            wire [14:0] y_shift = $signed(y_in) >>> step;

            // Low bit carries the carry-in only
            /* verilator lint_off UNUSEDSIGNAL */
            wire [15:0] x_sum = {x_in, 1'b1} + {y_shift ^ {15{turn}}, turn};
            wire [15:0] y_sum = {y_in, 1'b1} + {x_shift ^ {15{!turn}}, !turn};
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                cordic_x[15*step+15 +: 15] <= x_sum[15:1];
                cordic_y[15*step+15 +: 15] <= y_sum[15:1];
            end

            // The last step's angle is zero, so its turn is not needed
            if (step < 10) begin : record
                always @(posedge clk)
                    cordic_turns[11*step+11 +: 11] <= cordic_turns[11*step +: 11] | ({10'd0, turn} << step);
            end
        end
    endgenerate

    // Sum the steps of the recorded turns
    wire [9:0] turns = cordic_turns[119:110];
    reg  [9:0] turned;

    always @(posedge clk)
        turned <= UPPER_SUMS[10*turns[4:0] +: 10] + LOWER_SUMS[10*turns[9:5] +: 10];

    // Magnitude and orientation, where the angle is 768 + z
    wire signed [12:0] angle = 13'sd1621 - $signed({2'b00, turned, 1'b0});
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [12:0] angle_wrapped = angle[12] ? angle + 13'sd1536 :
                                       (angle >= 13'sd1536) ? angle - 13'sd1536 : angle;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [11:0] m_now;
    reg [10:0] theta_now;

    always @(posedge clk) begin
        m_now <= cordic_x[178:167];
        theta_now <= angle_wrapped[10:0];
    end

    // Fetch the late slot fields
    wire [MAGNITUDE_BITS+4:0] late_data;
    wire [CELL_BITS+23:0]     cell_fields;

    channel_queue #(
        .WIDTH(MAGNITUDE_BITS + 5)
    ) late_queue (
        .clk(clk),
        .clear(clear),
        .write_enable(slot_valid),
        .write_data({issue_magnitude_address, issue_write, issue_top_norm, issue_bot_norm,
                     issue_left_norm, issue_right_norm}),
        .read_enable(pulse[21]),
        .read_data(late_data)
    );

    channel_queue #(
        .WIDTH(CELL_BITS + 24)
    ) cell_queue (
        .clk(clk),
        .clear(clear),
        .write_enable(slot_valid),
        .write_data({issue_cell_address, issue_cell, r_cell[1:0], x_cell[1:0], r_cell[9:2],
                     x_cell[10:2], context_octave}),
        .read_enable(pulse[33]),
        .read_data(cell_fields)
    );

    reg [MAGNITUDE_BITS-1:0] hold_m_address;
    reg hold_m_write, hold_m_top, hold_m_bot, hold_m_left, hold_m_right;
    reg hold_n_left, hold_n_right;

    always @(posedge clk) begin
        if (pulse[21]) begin
            hold_m_address <= late_data[MAGNITUDE_BITS+4:5];
            hold_m_write <= late_data[4];
            hold_m_top <= late_data[3];
            hold_m_bot <= late_data[2];
            hold_m_left <= late_data[1];
            hold_m_right <= late_data[0];
        end
        if (pulse[23]) begin
            hold_n_left <= hold_m_left;
            hold_n_right <= hold_m_right;
        end
    end

    // Magnitude stack: M(c-1), M(c-2), theta(c-1) of each column
    wire [34:0] magnitude_read_data;

    channel_ram #(
        .WIDTH(35),
        .DEPTH(MAGNITUDE_WORDS),
        .ADDR_WIDTH(MAGNITUDE_BITS)
    ) magnitude_ram (
        .clk(clk),
        .write_enable(pulse[24] && hold_m_write),
        .write_address(hold_m_address),
        .write_data({m_now, magnitude_read_data[34:23], theta_now}),
        .read_enable(pulse[22] && hold_m_write),
        .read_address(hold_m_address),
        .read_data(magnitude_read_data)
    );

    // Vertical magnitude sum at (n, x-1)
    wire [11:0] m_centre = magnitude_read_data[34:23];
    wire [11:0] m_above  = hold_m_top ? m_centre : magnitude_read_data[22:11];
    wire [11:0] m_below  = hold_m_bot ? m_centre : m_now;

    reg [13:0] vm_now;
    reg [11:0] m_previous, m_pixel;
    reg [10:0] theta_previous, theta_pixel;

    always @(posedge clk) begin
        vm_now <= {2'b00, m_above} + {1'b0, m_centre, 1'b0} + {2'b00, m_below};
        m_pixel <= m_previous;
        theta_pixel <= theta_previous;
        if (pulse[24]) begin
            m_previous <= m_centre;
            theta_previous <= magnitude_read_data[10:0];
        end
    end

    // Smooth the magnitude horizontally at (n, x-2)
    reg [27:0] vm_history;

    always @(posedge clk) begin
        if (pulse[25])
            vm_history <= {vm_history[13:0], vm_now};
    end

    wire [13:0] vm_centre = vm_history[13:0];
    wire [13:0] vm_left   = hold_n_left ? vm_centre : vm_history[27:14];
    wire [13:0] vm_right  = hold_n_right ? vm_centre : vm_now;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] vm_sum = {2'b00, vm_left} + {1'b0, vm_centre, 1'b0} + {2'b00, vm_right} + 16'd8;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [11:0] smooth_m;
    reg [11:0] divisor;
    reg [11:0] divisor_d;
    reg [3:0]  lead;
    reg [7:0]  fraction;

    function [3:0] leading_one;
        input [11:0] value;
        integer bit_index;
        begin
            leading_one = 4'd0;
            for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
                if (value[bit_index])
                    leading_one = bit_index[3:0];
        end
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] divisor_normal = divisor_d << (4'd11 - lead);
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        smooth_m <= vm_sum[15:4];
        divisor <= smooth_m + 12'd16;
        divisor_d <= divisor;
        lead <= leading_one(divisor);
        fraction <= divisor_normal[10:3];
    end

    // Look up 2^24 / (256 + f) in the reciprocal table
    assign norm_read = pulse[29];
    assign norm_index = fraction;

    // Carry M, theta and the shift to the multiply
    reg [71:0] m_delay;
    reg [87:0] theta_delay;
    reg [15:0] lead_delay;

    always @(posedge clk) begin
        m_delay <= {m_delay[59:0], m_pixel};
        theta_delay <= {theta_delay[76:0], theta_pixel};
        lead_delay <= {lead_delay[11:0], lead};
    end

    // Normalize: Mn = min(255, M * NTAB >> (p + 10))
    reg [28:0] norm_product;
    reg [7:0]  m_norm;
    wire [28:0] norm_shifted = norm_product >> (5'd10 + {1'b0, lead_delay[15:12]});
    wire [28:0] norm_full = {17'd0, m_delay[71:60]} * {12'd0, norm_value};

    always @(posedge clk) begin
        norm_product <= norm_full;
        m_norm <= (norm_shifted > 29'd255) ? 8'd255 : norm_shifted[7:0];
    end

    // Split between the two nearest orientation bins
    wire [7:0] weight_high = theta_delay[84:77];
    wire [8:0] weight_low = 9'd256 - {1'b0, weight_high};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] share_full = {9'd0, m_norm} * {8'd0, weight_low};
    /* verilator lint_on UNUSEDSIGNAL */

    reg [15:0] share_low;
    reg [7:0]  share_m;
    reg [2:0]  share_bin;
    reg [15:0] part_low, part_high;
    reg [7:0]  part_m;
    reg [2:0]  part_bin;

    always @(posedge clk) begin
        share_low <= share_full[15:0];
        share_m <= m_norm;
        share_bin <= theta_delay[87:85];
        part_low <= share_low;
        part_high <= {share_m, 8'd0} - share_low;
        part_m <= share_m;
        part_bin <= share_bin;
    end

    // Smoothed LUV of the pixel, queued until its contributions are ready
    wire [29:0] queued_luv;

    channel_queue #(
        .WIDTH(30)
    ) luv_queue (
        .clk(clk),
        .clear(clear),
        .write_enable(pulse[8]),
        .write_data(cell_luv),
        .read_enable(pulse[33]),
        .read_data(queued_luv)
    );

    reg [29:0] part_luv;

    always @(posedge clk) begin
        if (pulse[33])
            part_luv <= queued_luv;
    end

    // Hold one pixel's contributions for its three cell words
    reg [15:0] add_low, add_high;
    reg [7:0]  add_m;
    reg [2:0]  add_bin_low, add_bin_high;
    reg [29:0] add_luv;

    always @(posedge clk) begin
        if (pulse[35]) begin
            add_low <= part_low;
            add_high <= part_high;
            add_m <= part_m;
            add_bin_low <= part_bin;
            add_bin_high <= (part_bin == 3'd5) ? 3'd0 : part_bin + 3'd1;
            add_luv <= part_luv;
        end
    end

    // Cell fields of the slot
    reg [CELL_BITS-1:0] hold_r_address;
    reg hold_r_cell;
    reg [1:0] hold_r_row_phase, hold_r_col_phase;
    reg [7:0] hold_r_row;
    reg [8:0] hold_r_col;
    reg [1:0] hold_r_octave;

    always @(posedge clk) begin
        if (pulse[33]) begin
            hold_r_address <= cell_fields[CELL_BITS+23:24];
            hold_r_cell <= cell_fields[23];
            hold_r_row_phase <= cell_fields[22:21];
            hold_r_col_phase <= cell_fields[20:19];
            hold_r_row <= cell_fields[18:11];
            hold_r_col <= cell_fields[10:2];
            hold_r_octave <= cell_fields[1:0];
        end
    end

    wire       cell_read_valid = pulse[34] | pulse[35] | pulse[36];
    wire [1:0] cell_read_word = pulse[34] ? 2'd0 : (pulse[35] ? 2'd1 : 2'd2);
    wire       cell_read = hold_r_cell && hold_r_col_phase == 2'd0 && hold_r_row_phase != 2'd0;

    reg [CELL_BITS-1:0] hold_s_address;
    reg hold_s_cell;
    reg [1:0] hold_s_row_phase, hold_s_col_phase;
    reg [7:0] hold_s_row;
    reg [8:0] hold_s_col;
    reg [1:0] hold_s_octave;

    always @(posedge clk) begin
        if (pulse[35]) begin
            hold_s_address <= hold_r_address;
            hold_s_cell <= hold_r_cell;
            hold_s_row_phase <= hold_r_row_phase;
            hold_s_col_phase <= hold_r_col_phase;
            hold_s_row <= hold_r_row;
            hold_s_col <= hold_r_col;
            hold_s_octave <= hold_r_octave;
        end
    end

    reg [CELL_BITS-1:0] hold_t_address;
    reg hold_t_write, hold_t_emit;
    reg [7:0] hold_t_row;
    reg [8:0] hold_t_col;
    reg [1:0] hold_t_octave;

    always @(posedge clk) begin
        if (pulse[36]) begin
            hold_t_address <= hold_s_address;
            hold_t_write <= hold_s_cell && hold_s_col_phase == 2'd3 && hold_s_row_phase != 2'd3;
            hold_t_emit <= hold_s_cell && hold_s_col_phase == 2'd3 && hold_s_row_phase == 2'd3;
            hold_t_row <= hold_s_row;
            hold_t_col <= hold_s_col;
            hold_t_octave <= hold_s_octave;
        end
    end

    // Cell sums: word 0 {O0, O1, L}, word 1 {O2, O3, U}, word 2 {O4, M, V}
    wire       add_valid = pulse[36] | pulse[37] | pulse[38];
    wire [1:0] add_word = pulse[36] ? 2'd0 : (pulse[37] ? 2'd1 : 2'd2);
    wire       store_valid = pulse[37] | pulse[38] | pulse[39];
    wire [1:0] store_word = pulse[37] ? 2'd0 : (pulse[38] ? 2'd1 : 2'd2);
    wire [53:0] cell_read_data;
    reg  [161:0] sum_history;
    wire [53:0] sum_now = sum_history[53:0];

    channel_ram #(
        .WIDTH(54),
        .DEPTH(CELL_WORDS),
        .ADDR_WIDTH(CELL_BITS)
    ) cell_ram (
        .clk(clk),
        .write_enable(store_valid && hold_t_write),
        .write_address(hold_t_address + {{(CELL_BITS-2){1'b0}}, store_word}),
        .write_data(sum_now),
        .read_enable(cell_read_valid && cell_read),
        .read_address(hold_r_address + {{(CELL_BITS-2){1'b0}}, cell_read_word}),
        .read_data(cell_read_data)
    );

    function [15:0] bin_share;
        input [2:0] bin;
        input [2:0] bin_low, bin_high;
        input [15:0] low, high;
        bin_share = (bin_low == bin) ? low : ((bin_high == bin) ? high : 16'd0);
    endfunction

    wire [15:0] add_a = bin_share({add_word, 1'b0}, add_bin_low, add_bin_high, add_low, add_high);
    wire [15:0] add_b = (add_word == 2'd2) ? {8'd0, add_m} :
                        bin_share({add_word, 1'b1}, add_bin_low, add_bin_high, add_low, add_high);
    wire [9:0]  add_c = (add_word == 2'd0) ? add_luv[9:0] :
                        (add_word == 2'd1) ? add_luv[19:10] : add_luv[29:20];

    wire [53:0] sum_base = (hold_s_col_phase != 2'd0) ? sum_history[161:108] :
                           (hold_s_row_phase == 2'd0) ? 54'd0 : cell_read_data;
    wire [53:0] sum_next = {sum_base[53:34] + {4'd0, add_a},
                            sum_base[33:14] + {4'd0, add_b},
                            sum_base[13:0] + {4'd0, add_c}};

    always @(posedge clk) begin
        if (add_valid)
            sum_history <= {sum_history[107:0], sum_next};
    end

    // Quantize an emitted cell
    // (sum + 1024) >> 11 saturated, from bits 20 to 10 of the sum
    function [7:0] saturate_orient;
        input [10:0] high;
        reg [10:0] rounded;
        begin
            rounded = {1'b0, high[10:1]} + {10'd0, high[0]};
            saturate_orient = (rounded > 11'd255) ? 8'd255 : rounded[7:0];
        end
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] luv_rounded = sum_now[13:0] + 14'd32;
    wire [7:0]  orient_high = saturate_orient({1'b0, sum_now[53:44]});
    wire [7:0]  orient_low = saturate_orient({1'b0, sum_now[33:24]});
    wire [20:0] m_rounded = {1'b0, sum_now[33:14]} + 21'd4;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [7:0]  byte_l, byte_u, byte_v, byte_m;
    reg  [7:0]  byte_o0, byte_o1, byte_o2, byte_o3, byte_o4;
    reg  [20:0] orient_total;
    reg  [11:0] m_total;

    // Sum the five stored orientation bins over the three words with one adder
    wire [20:0] orient_base = (store_word == 2'd0) ? 21'd0 : orient_total;
    wire [19:0] orient_second = (store_word == 2'd2) ? 20'd0 : sum_now[33:14];

    always @(posedge clk) begin
        if (store_valid && hold_t_emit) begin
            orient_total <= orient_base + {1'b0, sum_now[53:34]} + {1'b0, orient_second};
            case (store_word)
                2'd0: begin
                    byte_l <= luv_rounded[13:6];
                    byte_o0 <= orient_high;
                    byte_o1 <= orient_low;
                end
                2'd1: begin
                    byte_u <= luv_rounded[13:6];
                    byte_o2 <= orient_high;
                    byte_o3 <= orient_low;
                end
                default: begin
                    byte_v <= luv_rounded[13:6];
                    byte_o4 <= orient_high;
                    byte_m <= (m_rounded[20:3] > 18'd255) ? 8'd255 : m_rounded[10:3];
                    m_total <= sum_now[25:14];
                end
            endcase
        end
    end

    // The sixth bin is 256 * sum(Mn) less the other five
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] o5_full = {1'b0, m_total, 8'd0} - orient_total;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [10:0] o5_high;
    reg        emit_d1, emit_d2;
    reg [7:0]  emit_row_d1, emit_row_d2;
    reg [8:0]  emit_col_d1, emit_col_d2;
    reg [1:0]  emit_octave_d1, emit_octave_d2;

    always @(posedge clk) begin
        o5_high <= o5_full[20:10];
        emit_row_d1 <= hold_t_row;
        emit_col_d1 <= hold_t_col;
        emit_octave_d1 <= hold_t_octave;
        emit_row_d2 <= emit_row_d1;
        emit_col_d2 <= emit_col_d1;
        emit_octave_d2 <= emit_octave_d1;
    end

    always @(posedge clk) begin
        if (clear) begin
            emit_d1 <= 1'b0;
            emit_d2 <= 1'b0;
            cell_valid <= 1'b0;
        end else begin
            emit_d1 <= pulse[39] && hold_t_emit;
            emit_d2 <= emit_d1;
            cell_valid <= emit_d2;
        end
    end

    always @(posedge clk) begin
        cell_data <= {saturate_orient(o5_high), byte_o4, byte_o3, byte_o2, byte_o1, byte_o0,
                      byte_m, byte_v, byte_u, byte_l};
        cell_row <= emit_row_d2;
        cell_col <= emit_col_d2;
        cell_octave <= emit_octave_d2;
    end

endmodule
`default_nettype wire
