`default_nettype none
// Channel unit of one camera

module channel_unit #(
    parameter L_TABLE = "rtl/common/l_table.mem",
    parameter RECIP_TABLE = "rtl/common/recip_table.mem"
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        flush,

    input  wire        cap_valid,
    output reg         cap_ready,
    input  wire [1:0]  cap_kind,
    input  wire [15:0] cap_data,
    input  wire        cap_sol,

    output wire        sc_valid,
    input  wire        sc_ready,
    output wire [15:0] sc_frame,
    output wire [3:0]  sc_scale,
    output wire [7:0]  sc_row,
    output wire [8:0]  sc_col,
    output wire [79:0] sc_data,

    output reg         frame_start,
    output reg         frame_end,
    output reg         frame_good,
    output reg  [15:0] frame_number,

    output wire        luv0_valid,
    output wire [23:0] luv0_data,
    output wire        luv1_valid,
    output wire [23:0] luv1_data,
    output wire        luv2_valid,
    output wire [23:0] luv2_data
);

    // The geometry header also carries constants of other units
    /* verilator lint_off UNUSEDPARAM */
`include "geometry.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam W0 = IMAGE_WIDTH;
    localparam H0 = IMAGE_HEIGHT;
    localparam W1 = W0 / 2;
    localparam H1 = H0 / 2;
    localparam W2 = W0 / 4;
    localparam H2 = H0 / 4;

    localparam STACK0_WORDS = 3 * W0;
    localparam STACK0_BITS = $clog2(STACK0_WORDS);
    localparam MAGNITUDE0_BITS = $clog2(W0);
    localparam CELL0_WORDS = 3 * W0 / 4;
    localparam CELL0_BITS = $clog2(CELL0_WORDS);
    localparam STACK1_WORDS = 3 * (W1 + W2);
    localparam STACK1_BITS = $clog2(STACK1_WORDS);
    localparam MAGNITUDE1_BITS = $clog2(W1 + W2);
    localparam CELL1_WORDS = 3 * (W1 + W2) / 4;
    localparam CELL1_BITS = $clog2(CELL1_WORDS);

    localparam STACK1_SECOND = 3 * W1;
    localparam CELL1_SECOND = 3 * W1 / 4;

    localparam [10:0] WIDTH0 = W0;
    localparam [9:0]  HEIGHT0 = H0;
    localparam [10:0] WIDTH1 = W1;
    localparam [9:0]  HEIGHT1 = H1;
    localparam [10:0] WIDTH2 = W2;
    localparam [9:0]  HEIGHT2 = H2;
    localparam [STACK1_BITS-1:0] STACK1_BASE = STACK1_SECOND[STACK1_BITS-1:0];
    localparam [MAGNITUDE1_BITS-1:0] MAGNITUDE1_BASE = W1[MAGNITUDE1_BITS-1:0];
    localparam [CELL1_BITS-1:0] CELL1_BASE = CELL1_SECOND[CELL1_BITS-1:0];

    localparam LUV_DEPTH = 16;
    localparam HALF1_DEPTH = 16;
    localparam HALF2_BITS = $clog2(W2);
    localparam HALF2_DEPTH = 1 << HALF2_BITS;
    localparam OUT_DEPTH = 32;

    // Three-cycle slot phase: the color stage issues in phase 2, octave 0
    // in phase 0 and octaves 1 and 2 in phase 1, so the shared table port
    // and the cell output never see two requests in one cycle.
    reg [1:0] phase;

    always @(posedge clk) begin
        if (rst)
            phase <= 2'd0;
        else
            phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end

    // Frame state
    localparam STATE_IDLE = 2'd0;
    localparam STATE_RUN  = 2'd1;
    localparam STATE_SKIP = 2'd2;

    reg [1:0]  state;
    reg [10:0] in_x;
    reg [9:0]  in_y;
    reg        clear_pipe;
    reg        abort;
    reg        take_start;
    reg        end_frame;
    reg        end_good;
    reg        pass_pixel;

    wire color_in_ready;
    wire busy;

    // Registered busy flag for the start decision, because busy gathers flags from pipelines
    // spread over the die. While the front end is idle only a start can make the unit busy, and
    // a start leaves the idle state, so the flag may lag by a cycle. The clear that follows a
    // flush is taken from its own copy, kept apart from the widely used clear_pipe.
    reg busy_q;
    reg clear_copy;

    always @(posedge clk)
        busy_q <= rst || busy;

    (* keep *)
    always @(posedge clk)
        clear_copy <= rst || abort;

    wire start_free = !busy_q && !clear_copy;

    wire is_pixel = cap_kind == 2'd0;
    wire is_start = cap_kind == 2'd1;
    wire pixel_error = (cap_sol != (in_x == 11'd0)) || (in_y == HEIGHT0);
    wire frame_complete = (in_y == HEIGHT0) && (in_x == 11'd0);

    always @(*) begin
        cap_ready = 1'b0;
        abort = 1'b0;
        take_start = 1'b0;
        end_frame = 1'b0;
        end_good = 1'b0;
        pass_pixel = 1'b0;
        if (rst) begin
            abort = 1'b0;
        end else if (flush) begin
            abort = state != STATE_IDLE;
        end else if (cap_valid) begin
            case (state)
                STATE_RUN: begin
                    if (is_pixel) begin
                        cap_ready = pixel_error || color_in_ready;
                        pass_pixel = !pixel_error && color_in_ready;
                        abort = pixel_error;
                    end else if (is_start) begin
                        end_frame = 1'b1;
                        abort = 1'b1;
                    end else begin
                        cap_ready = 1'b1;
                        end_frame = 1'b1;
                        end_good = (cap_kind == 2'd2) && frame_complete;
                        abort = !end_good;
                    end
                end
                STATE_SKIP: begin
                    cap_ready = !is_start;
                    end_frame = !is_pixel;
                end
                default: begin
                    cap_ready = !is_start || start_free;
                    take_start = is_start && start_free;
                end
            endcase
        end
    end

    // The frame number and the pixel position are set by every frame start, so they
    // need no reset
    always @(posedge clk) begin
        if (take_start) begin
            frame_number <= cap_data;
            in_x <= 11'd0;
            in_y <= 10'd0;
        end else if (pass_pixel) begin
            if (in_x == WIDTH0 - 11'd1) begin
                in_x <= 11'd0;
                in_y <= in_y + 10'd1;
            end else begin
                in_x <= in_x + 11'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            clear_pipe <= 1'b1;
            frame_start <= 1'b0;
            frame_end <= 1'b0;
            frame_good <= 1'b0;
        end else begin
            clear_pipe <= abort;
            frame_start <= take_start;
            frame_end <= end_frame;
            frame_good <= end_good;
            if (flush)
                state <= STATE_IDLE;
            else if (take_start)
                state <= STATE_RUN;
            else if (end_frame)
                state <= STATE_IDLE;
            else if (abort)
                state <= STATE_SKIP;
        end
    end

    // Color conversion
    wire        color_issue;
    wire        color_valid;
    wire [23:0] color_luv;
    wire [9:0]  recip_index;
    wire [16:0] recip_value;
    wire [16:0] norm_value;
    reg  [4:0]  luv_reserved;
    wire [5:0]  luv_count;
    wire [5:0]  luv_used = luv_count + {1'b0, luv_reserved};
    reg         luv_free;

    channel_color #(
        .L_TABLE(L_TABLE)
    ) color (
        .clk(clk),
        .clear(clear_pipe),
        .in_valid(pass_pixel),
        .in_ready(color_in_ready),
        .in_pixel(cap_data),
        .issue_allowed(phase == 2'd2 && luv_free),
        .issue(color_issue),
        .recip_index(recip_index),
        .recip_value(recip_value),
        .out_valid(color_valid),
        .out_luv(color_luv)
    );

    always @(posedge clk) begin
        if (clear_pipe)
            luv_reserved <= 5'd0;
        else
            luv_reserved <= luv_reserved + {4'd0, color_issue} - {4'd0, color_valid};
    end

    wire        luv_valid;
    wire [23:0] luv_pixel;
    wire        p0_pop;

    channel_fifo #(
        .WIDTH(24),
        .DEPTH(LUV_DEPTH),
        .ADDR_WIDTH(4)
    ) luv_fifo (
        .clk(clk),
        .clear(clear_pipe),
        .push(color_valid),
        .push_data(color_luv),
        .pop(p0_pop),
        .out_valid(luv_valid),
        .out_data(luv_pixel),
        .count(luv_count)
    );

    // Shared reciprocal table: color on port A, normalization on port B,
    // where NTAB[f] = RTAB[4f] exactly
    wire        p0_norm_read, p1_norm_read;
    wire [7:0]  p0_norm_index, p1_norm_index;
    wire [7:0]  norm_index = p1_norm_read ? p1_norm_index : p0_norm_index;

    channel_table #(
        .WIDTH(17),
        .DEPTH(1024),
        .ADDR_WIDTH(10),
        .FILE(RECIP_TABLE)
    ) recip_table (
        .clk(clk),
        .address_a(recip_index),
        .data_a(recip_value),
        .address_b({norm_index, 2'b00}),
        .data_b(norm_value)
    );

    // A slot that will push into a FIFO claims an entry when it is issued.
    // The free flags are registered, so each is one claim late. Both
    // pipelines claim output entries on consecutive cycles, so every FIFO
    // keeps one entry in reserve.
    reg  [5:0] out_reserved;
    wire [6:0] out_count;
    wire [6:0] out_used = out_count + {1'b0, out_reserved};
    reg        out_free;
    reg  [4:0] half1_reserved;
    wire [5:0] half1_count;
    wire [5:0] half1_used = half1_count + {1'b0, half1_reserved};
    reg        half1_free;
    reg  [HALF2_BITS:0] half2_reserved;
    wire [HALF2_BITS+1:0] half2_count;
    wire [HALF2_BITS+1:0] half2_used = half2_count + {1'b0, half2_reserved};
    reg        half2_free;

    always @(posedge clk) begin
        luv_free <= luv_used < LUV_DEPTH - 1;
        out_free <= out_used < OUT_DEPTH - 1;
        half1_free <= half1_used < HALF1_DEPTH - 1;
        half2_free <= half2_used < HALF2_DEPTH - 1;
    end

    // Octave 0 slot sequence: rows 0..H+2, columns 0..W+1. The slot flags
    // are registered from the counters, so a slot may issue only once they
    // have settled, two cycles after the counters change.
    reg        p0_active;
    reg        p0_settled;
    reg [10:0] p0_x;
    reg [9:0]  p0_r;
    reg        p0_need, p0_cell, p0_half, p0_row_end, p0_frame_end;
    wire [1:0] p0_x_phase = p0_x[1:0] - 2'd2;
    wire [1:0] p0_r_phase = p0_r[1:0] - 2'd3;
    wire       p0_issue = p0_active && p0_settled && (phase == 2'd0) && (!p0_need || luv_valid) &&
                          (!p0_cell || out_free) && (!p0_half || half1_free);

    always @(posedge clk) begin
        p0_need <= (p0_x < WIDTH0) && (p0_r < HEIGHT0);
        p0_cell <= (p0_r >= 10'd3) && (p0_r <= HEIGHT0 + 10'd2) && (p0_x >= 11'd2) &&
                   (p0_x <= WIDTH0 + 11'd1) && (p0_r_phase == 2'd3) && (p0_x_phase == 2'd3);
        p0_half <= (p0_r < HEIGHT0) && p0_r[0] && (p0_x < WIDTH0) && p0_x[0];
        p0_row_end <= p0_x == WIDTH0 + 11'd1;
        p0_frame_end <= p0_r == HEIGHT0 + 10'd2;
        p0_settled <= !(clear_pipe || take_start || p0_issue);
    end

    assign p0_pop = p0_issue && p0_need;

    always @(posedge clk) begin
        if (clear_pipe) begin
            p0_active <= 1'b0;
            p0_x <= 11'd0;
            p0_r <= 10'd0;
        end else if (take_start) begin
            p0_active <= 1'b1;
            p0_x <= 11'd0;
            p0_r <= 10'd0;
        end else if (p0_issue) begin
            if (p0_row_end) begin
                p0_x <= 11'd0;
                p0_r <= p0_r + 10'd1;
                if (p0_frame_end)
                    p0_active <= 1'b0;
            end else begin
                p0_x <= p0_x + 11'd1;
            end
        end
    end

    wire        p0_half_valid;
    wire [23:0] p0_half_pixel;
    wire        p0_cell_valid;
    wire [1:0]  p0_cell_octave;
    wire [7:0]  p0_cell_row;
    wire [8:0]  p0_cell_col;
    wire [79:0] p0_cell_data;

    channel_octave #(
        .STACK_WORDS(STACK0_WORDS),
        .STACK_BITS(STACK0_BITS),
        .MAGNITUDE_WORDS(W0),
        .MAGNITUDE_BITS(MAGNITUDE0_BITS),
        .CELL_WORDS(CELL0_WORDS),
        .CELL_BITS(CELL0_BITS)
    ) octave0 (
        .clk(clk),
        .clear(clear_pipe),
        .slot_valid(p0_issue),
        .slot_x(p0_x),
        .slot_row(p0_r),
        .slot_pixel(luv_pixel),
        .context_width(WIDTH0),
        .context_height(HEIGHT0),
        .context_octave(2'd0),
        .context_half(1'b1),
        .context_stack_base({STACK0_BITS{1'b0}}),
        .context_magnitude_base({MAGNITUDE0_BITS{1'b0}}),
        .context_cell_base({CELL0_BITS{1'b0}}),
        .half_valid(p0_half_valid),
        .half_pixel(p0_half_pixel),
        .norm_read(p0_norm_read),
        .norm_index(p0_norm_index),
        .norm_value(norm_value),
        .cell_valid(p0_cell_valid),
        .cell_octave(p0_cell_octave),
        .cell_row(p0_cell_row),
        .cell_col(p0_cell_col),
        .cell_data(p0_cell_data)
    );

    // Octave 1 pixels from octave 0
    wire        half1_valid;
    wire [23:0] half1_pixel;
    wire        half1_pop;

    channel_fifo #(
        .WIDTH(24),
        .DEPTH(HALF1_DEPTH),
        .ADDR_WIDTH(4)
    ) half1_fifo (
        .clk(clk),
        .clear(clear_pipe),
        .push(p0_half_valid),
        .push_data(p0_half_pixel),
        .pop(half1_pop),
        .out_valid(half1_valid),
        .out_data(half1_pixel),
        .count(half1_count)
    );

    always @(posedge clk) begin
        if (clear_pipe)
            half1_reserved <= 5'd0;
        else
            half1_reserved <= half1_reserved + {4'd0, p0_issue && p0_half} - {4'd0, p0_half_valid};
    end

    // Octave 2 pixels from octave 1
    wire        half2_valid;
    wire [23:0] half2_pixel;
    wire        half2_pop;
    wire        p1_half_valid;
    wire [23:0] p1_half_pixel;

    channel_fifo #(
        .WIDTH(24),
        .DEPTH(HALF2_DEPTH),
        .ADDR_WIDTH(HALF2_BITS)
    ) half2_fifo (
        .clk(clk),
        .clear(clear_pipe),
        .push(p1_half_valid),
        .push_data(p1_half_pixel),
        .pop(half2_pop),
        .out_valid(half2_valid),
        .out_data(half2_pixel),
        .count(half2_count)
    );

    // Octaves 1 and 2 take whole rows in turn. Octave 2 row m needs octave 1
    // row 2m + 1, and octave 1 row 2m + 1 waits until octave 2 row m - 1 is
    // done, so the octave 2 FIFO never holds more than one row.
    reg        p1_active;
    reg        p1_row_active;
    reg        p1_second;
    reg [10:0] p1_x;
    reg [9:0]  p1_r1, p1_r2;
    reg [9:0]  rows2_ready;

    wire ready_second = (p1_r2 < HEIGHT2 + 10'd3) && ((p1_r2 >= HEIGHT2) || (p1_r2 < rows2_ready));
    wire ready_first = (p1_r1 < HEIGHT1 + 10'd3) &&
                       !((p1_r1 < HEIGHT1) && p1_r1[0] && (p1_r2 < {1'b0, p1_r1[9:1]}));
    reg         p1_settled;
    reg         p1_need, p1_cell, p1_half, p1_row_end;
    wire [10:0] p1_w = p1_second ? WIDTH2 : WIDTH1;
    wire [9:0]  p1_h = p1_second ? HEIGHT2 : HEIGHT1;
    wire [9:0]  p1_r = p1_second ? p1_r2 : p1_r1;
    wire [1:0]  p1_x_phase = p1_x[1:0] - 2'd2;
    wire [1:0]  p1_r_phase = p1_r[1:0] - 2'd3;
    wire        p1_source = p1_second ? half2_valid : half1_valid;
    wire        p1_issue = p1_row_active && p1_settled && (phase == 2'd1) && (!p1_need || p1_source) &&
                           (!p1_cell || out_free) && (!p1_half || half2_free);
    wire        p1_start = !p1_row_active && p1_active && (ready_second || ready_first);

    always @(posedge clk) begin
        p1_need <= (p1_x < p1_w) && (p1_r < p1_h);
        p1_cell <= (p1_r >= 10'd3) && (p1_r <= p1_h + 10'd2) && (p1_x >= 11'd2) &&
                   (p1_x <= p1_w + 11'd1) && (p1_r_phase == 2'd3) && (p1_x_phase == 2'd3);
        p1_half <= !p1_second && (p1_r < p1_h) && p1_r[0] && (p1_x < p1_w) && p1_x[0];
        p1_row_end <= p1_x == p1_w + 11'd1;
        p1_settled <= !(clear_pipe || take_start || p1_issue || p1_start);
    end


    assign half1_pop = p1_issue && p1_need && !p1_second;
    assign half2_pop = p1_issue && p1_need && p1_second;

    always @(posedge clk) begin
        if (clear_pipe) begin
            p1_active <= 1'b0;
            p1_row_active <= 1'b0;
            p1_second <= 1'b0;
            p1_x <= 11'd0;
            p1_r1 <= 10'd0;
            p1_r2 <= 10'd0;
            rows2_ready <= 10'd0;
        end else if (take_start) begin
            p1_active <= 1'b1;
            p1_row_active <= 1'b0;
            p1_x <= 11'd0;
            p1_r1 <= 10'd0;
            p1_r2 <= 10'd0;
            rows2_ready <= 10'd0;
        end else if (!p1_row_active) begin
            if (p1_active && ready_second) begin
                p1_second <= 1'b1;
                p1_row_active <= 1'b1;
            end else if (p1_active && ready_first) begin
                p1_second <= 1'b0;
                p1_row_active <= 1'b1;
            end else if (p1_r1 == HEIGHT1 + 10'd3 && p1_r2 == HEIGHT2 + 10'd3) begin
                p1_active <= 1'b0;
            end
        end else if (p1_issue) begin
            if (p1_row_end) begin
                p1_x <= 11'd0;
                p1_row_active <= 1'b0;
                if (p1_second) begin
                    p1_r2 <= p1_r2 + 10'd1;
                end else begin
                    p1_r1 <= p1_r1 + 10'd1;
                    if (p1_r1 < HEIGHT1 && p1_r1[0])
                        rows2_ready <= rows2_ready + 10'd1;
                end
            end else begin
                p1_x <= p1_x + 11'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (clear_pipe)
            half2_reserved <= {(HALF2_BITS+1){1'b0}};
        else
            half2_reserved <= half2_reserved + {{HALF2_BITS{1'b0}}, p1_issue && p1_half} -
                              {{HALF2_BITS{1'b0}}, p1_half_valid};
    end

    wire        p1_cell_valid;
    wire [1:0]  p1_cell_octave;
    wire [7:0]  p1_cell_row;
    wire [8:0]  p1_cell_col;
    wire [79:0] p1_cell_data;

    channel_octave #(
        .STACK_WORDS(STACK1_WORDS),
        .STACK_BITS(STACK1_BITS),
        .MAGNITUDE_WORDS(W1 + W2),
        .MAGNITUDE_BITS(MAGNITUDE1_BITS),
        .CELL_WORDS(CELL1_WORDS),
        .CELL_BITS(CELL1_BITS)
    ) octave12 (
        .clk(clk),
        .clear(clear_pipe),
        .slot_valid(p1_issue),
        .slot_x(p1_x),
        .slot_row(p1_r),
        .slot_pixel(p1_second ? half2_pixel : half1_pixel),
        .context_width(p1_w),
        .context_height(p1_h),
        .context_octave(p1_second ? 2'd2 : 2'd1),
        .context_half(!p1_second),
        .context_stack_base(p1_second ? STACK1_BASE : {STACK1_BITS{1'b0}}),
        .context_magnitude_base(p1_second ? MAGNITUDE1_BASE : {MAGNITUDE1_BITS{1'b0}}),
        .context_cell_base(p1_second ? CELL1_BASE : {CELL1_BITS{1'b0}}),
        .half_valid(p1_half_valid),
        .half_pixel(p1_half_pixel),
        .norm_read(p1_norm_read),
        .norm_index(p1_norm_index),
        .norm_value(norm_value),
        .cell_valid(p1_cell_valid),
        .cell_octave(p1_cell_octave),
        .cell_row(p1_cell_row),
        .cell_col(p1_cell_col),
        .cell_data(p1_cell_data)
    );

    // Output FIFO
    wire        cell_push = p0_cell_valid || p1_cell_valid;
    wire [98:0] cell_entry = p0_cell_valid ?
        {p0_cell_octave, p0_cell_row, p0_cell_col, p0_cell_data} :
        {p1_cell_octave, p1_cell_row, p1_cell_col, p1_cell_data};
    wire        out_valid;
    wire [98:0] out_entry;

    always @(posedge clk) begin
        if (clear_pipe)
            out_reserved <= 6'd0;
        else
            out_reserved <= out_reserved + {5'd0, (p0_issue && p0_cell) || (p1_issue && p1_cell)} -
                            {5'd0, cell_push};
    end

    channel_fifo #(
        .WIDTH(99),
        .DEPTH(OUT_DEPTH),
        .ADDR_WIDTH(5)
    ) out_fifo (
        .clk(clk),
        .clear(rst),
        .push(cell_push),
        .push_data(cell_entry),
        .pop(sc_ready && out_valid),
        .out_valid(out_valid),
        .out_data(out_entry),
        .count(out_count)
    );

    assign sc_valid = out_valid && !rst;
    assign sc_frame = frame_number;
    assign sc_scale = {out_entry[98:97], 2'b00};
    assign sc_row = out_entry[96:89];
    assign sc_col = out_entry[88:80];
    assign sc_data = out_entry[79:0];

    // The unit is busy until every slot of the frame has left the pipelines
    // and the output FIFO is empty.
    reg [5:0] drain;

    always @(posedge clk) begin
        if (rst)
            drain <= 6'd0;
        else if (p0_issue || p1_issue)
            drain <= 6'd63;
        else if (drain != 6'd0)
            drain <= drain - 6'd1;
    end

    assign busy = clear_pipe || p0_active || p1_active || (drain != 6'd0) || (out_count != 7'd0);

    // Debug taps of the three LUV images
    assign luv0_valid = color_valid;
    assign luv0_data = color_luv;
    assign luv1_valid = p0_half_valid;
    assign luv1_data = p0_half_pixel;
    assign luv2_valid = p1_half_valid;
    assign luv2_data = p1_half_pixel;

`ifndef SYNTHESIS
    // Check the phase plan and the FIFO credits
    always @(posedge clk) begin
        if (!rst) begin
            if (p0_norm_read && p1_norm_read) begin
                $display("channel_unit: table port collision");
                $stop;
            end
            if (p0_cell_valid && p1_cell_valid) begin
                $display("channel_unit: cell output collision");
                $stop;
            end
            if (out_count > OUT_DEPTH || luv_count > LUV_DEPTH || half1_count > HALF1_DEPTH ||
                half2_count > HALF2_DEPTH) begin
                $display("channel_unit: FIFO overflow");
                $stop;
            end
        end
    end
`endif

endmodule
`default_nettype wire
