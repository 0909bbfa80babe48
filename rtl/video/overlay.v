// Box overlay and video output
`default_nettype none

module overlay (
    input  wire        clk,
    input  wire        rst,

    input  wire [15:0] in_data,
    input  wire        in_hsync,
    input  wire        in_vsync,
    input  wire        in_de,

    output reg  [15:0] out_data,
    output reg         out_hsync,
    output reg         out_vsync,
    output reg         out_de,

    input  wire [15:0] frame_number,

    output reg         list_req,
    input  wire [25:0] list_info,
    input  wire        list_ack,

    output wire        box_rd_en,
    output wire [7:0]  box_rd_addr,
    input  wire [25:0] box_rd_data,

    input  wire        enable_async,
    input  wire [23:0] color_async,

    output reg         report_req,
    output reg  [32:0] report_info,
    input  wire        report_ack,

    output reg         late_toggle
);

/* verilator lint_off UNUSEDPARAM */
`include "geometry.vh"
/* verilator lint_on UNUSEDPARAM */

    localparam [11:0] WIDTH = IMAGE_WIDTH;
    localparam [10:0] HEIGHT = IMAGE_HEIGHT;
    localparam integer WORD_COUNT = (IMAGE_WIDTH + 31) / 32;
    localparam [5:0] WORDS = WORD_COUNT[5:0];

    // Box footprint of a scale. The rounding shifts drop the low bits of the sums.
    /* verilator lint_off UNUSEDSIGNAL */
    function [21:0] box_size;
        input [3:0] scale;
        reg [14:0] q;
        reg [15:0] width_sum;
        reg [15:0] height_sum;
        begin
            q = scale_box_q(scale);
            width_sum = {1'b0, q} + 16'd32;
            height_sum = {1'b0, q} + 16'd16;
            box_size = {1'b0, width_sum[15:6], height_sum[15:5]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Synchronize the core's handshakes and settings
    wire        list_ack_sync;
    wire        report_ack_sync;
    wire        enable_sync;
    wire [23:0] color_sync;
    reg  [23:0] color_last;

    sync_bits #(.WIDTH(27)) sync_in (
        .clk (clk),
        .d   ({list_ack, report_ack, enable_async, color_async}),
        .q   ({list_ack_sync, report_ack_sync, enable_sync, color_sync})
    );

    // Line position
    reg [11:0] column;
    reg [10:0] rows_seen;
    reg        line_parity;
    reg        line_draw;

    // Detect DE and VSYNC edges
    reg  de_last;
    reg  vsync_last;
    wire de_rise = in_de && !de_last;
    wire vsync_rise = in_vsync && !vsync_last;

    // Frame settings. At vertical sync the core is asked for its newest list, which arrives
    // with the acknowledge a few cycles later.
    reg [1:0]  list_slot;
    reg [6:0]  list_count;
    reg        frame_draw;
    reg        frame_enable;
    reg [15:0] output_frame;
    reg [23:0] color;

    wire        ask_list = vsync_rise && !list_req && !list_ack_sync;
    wire        take_list = list_req && list_ack_sync;
    wire [15:0] list_age = output_frame - list_info[22:7];
    // A list is published after its own frame, so an age of 0 can only be a list from before a
    // restart of the frame numbers, and it is not drawn
    wire        next_draw = frame_enable && list_info[25] && list_age != 16'd0 && list_age <= 16'd2 &&
                            rows_seen == 11'd0;

    wire [11:0] column_now = de_rise ? 12'd0 : column;

    // Builder status
    reg        build_busy;
    reg        build_ok;
    reg [10:0] build_row;
    wire       build_start;
    wire [10:0] build_target;

    wire row_ready = build_ok && !build_busy && build_row == rows_seen && rows_seen < HEIGHT;
    wire row_draw = frame_draw && row_ready;
    wire draw_now = de_rise ? row_draw : line_draw;
    wire parity_now = de_rise ? rows_seen[0] : line_parity;

    assign build_start = (take_list && rows_seen == 11'd0) || (vsync_rise && !ask_list)
                         || (de_rise && rows_seen + 11'd1 < HEIGHT);
    assign build_target = de_rise ? rows_seen + 11'd1 : 11'd0;

    always @(posedge clk) begin
        if (rst) begin
            de_last <= 1'b0;
            vsync_last <= 1'b0;
            list_req <= 1'b0;
            list_slot <= 2'd0;
            list_count <= 7'd0;
            frame_draw <= 1'b0;
            frame_enable <= 1'b0;
            output_frame <= 16'd0;
            color <= 24'd0;
            color_last <= 24'd0;
            column <= 12'd0;
            rows_seen <= 11'd0;
            line_parity <= 1'b0;
            line_draw <= 1'b0;
        end else begin
            de_last <= in_de;
            vsync_last <= in_vsync;
            color_last <= color_sync;

            // Ask for the newest list and take the settings at vertical sync. A list that
            // arrives after the first line has started is taken but not drawn.
            if (ask_list)
                list_req <= 1'b1;
            else if (take_list)
                list_req <= 1'b0;

            if (take_list) begin
                list_slot <= list_info[24:23];
                list_count <= list_info[6:0];
                frame_draw <= next_draw;
            end else if (vsync_rise) begin
                frame_draw <= 1'b0;
            end

            if (vsync_rise) begin
                frame_enable <= enable_sync;
                output_frame <= frame_number;
                if (color_sync == color_last)
                    color <= color_sync;
            end

            // Count columns and rows
            if (in_de)
                column <= column_now + 12'd1;

            if (vsync_rise)
                rows_seen <= 11'd0;
            else if (de_rise && rows_seen != 11'h7ff)
                rows_seen <= rows_seen + 11'd1;

            if (de_rise) begin
                line_parity <= rows_seen[0];
                line_draw <= row_draw;
            end
        end
    end

    // Report the list drawn on each output frame
    reg        report_pending;
    reg [32:0] report_latest;

    always @(posedge clk) begin
        if (rst) begin
            report_req <= 1'b0;
            report_info <= 33'd0;
            report_pending <= 1'b0;
            report_latest <= 33'd0;
        end else begin
            if (take_list) begin
                report_latest <= {next_draw, list_info[22:7], output_frame};
                report_pending <= 1'b1;
            end else if (!report_req && !report_ack_sync && report_pending) begin
                report_req <= 1'b1;
                report_info <= report_latest;
                report_pending <= 1'b0;
            end

            if (report_req && report_ack_sync)
                report_req <= 1'b0;
        end
    end

    // Span mask, two lines of one bit per pixel
    (* ram_style = "block" *) reg [31:0] mask [0:127];
    reg  [31:0] mask_rd_data;
    wire        mask_rd_en;
    wire [6:0]  mask_rd_addr;
    reg         mask_wr_en;
    reg  [6:0]  mask_wr_addr;
    reg  [31:0] mask_wr_data;

    always @(posedge clk) begin
        if (mask_rd_en)
            mask_rd_data <= mask[mask_rd_addr];
        if (mask_wr_en)
            mask[mask_wr_addr] <= mask_wr_data;
    end

    // Read a mask word every 32 pixels, ahead of the builder
    wire output_read = in_de && draw_now && column_now[4:0] == 5'd0;

    // Box fetch pipeline: fetch, load, limit, span
    reg  [6:0]  fetch_index;
    reg         fetch_pending;
    reg         load_valid;
    reg  [10:0] load_x;
    reg  [10:0] load_y;
    reg  [10:0] load_width;
    reg  [10:0] load_height;
    reg         limit_valid;
    reg  [10:0] limit_x0;
    reg  [10:0] limit_x1;
    reg  [10:0] limit_y0;
    reg  [10:0] limit_y1;
    reg         span_valid;
    reg  [10:0] span_a_start;
    reg  [10:0] span_a_end;
    reg  [10:0] span_b_start;
    reg  [10:0] span_b_end;

    wire [21:0] fetched_size = box_size(box_rd_data[25:22]);

    // Painter state
    reg         clearing;
    reg  [5:0]  clear_word;
    reg         painting;
    reg         paint_second;
    reg  [10:0] paint_start;
    reg  [10:0] paint_end;
    reg  [5:0]  paint_word;
    reg  [10:0] next_start;
    reg  [10:0] next_end;
    reg         build_parity;

    wire [5:0]  paint_last_word = paint_end[10:5] - {5'd0, paint_end[4:0] == 5'd0};
    wire        paint_op = painting && !clearing && !output_read;
    wire        span_done = paint_word == paint_last_word;
    wire        box_done = span_done && (paint_second || next_start >= next_end);
    wire        painter_free = !clearing && (!painting || (paint_op && box_done));
    wire        advance = !span_valid || painter_free;
    wire        fetch_now = advance && fetch_index != list_count;

    assign box_rd_en = fetch_now;
    assign box_rd_addr = {list_slot, fetch_index[5:0]};

    // Bits of the current word covered by the span
    wire [4:0]  low_bit = paint_word == paint_start[10:5] ? paint_start[4:0] : 5'd0;
    wire [4:0]  high_bit = paint_word == paint_last_word ? paint_end[4:0] - 5'd1 : 5'd31;
    wire [31:0] paint_bits = (32'hffffffff << low_bit) & (32'hffffffff >> (5'd31 - high_bit));

    // Span arithmetic of the limited box
    wire [10:0] target_row = build_row;
    wire        box_active = target_row < limit_y1 && target_row >= limit_y0;
    wire        box_edge_row = target_row < limit_y0 + 11'd2 || target_row + 11'd2 >= limit_y1;
    wire [10:0] left_end = limit_x0 + 11'd2 < limit_x1 ? limit_x0 + 11'd2 : limit_x1;
    wire [10:0] right_start = limit_x1 >= limit_x0 + 11'd2 ? limit_x1 - 11'd2 : limit_x0;
    wire        span_any = box_active && limit_x0 < limit_x1;
    wire [11:0] x_sum = {1'b0, load_x} + {1'b0, load_width};
    wire [11:0] y_sum = {1'b0, load_y} + {1'b0, load_height};

    // Run the builder
    reg        rmw_valid;
    reg  [6:0] rmw_addr;
    reg [31:0] rmw_bits;
    reg        last_write_valid;
    reg  [6:0] last_write_addr;
    reg [31:0] last_write_data;

    // Take a word still being written from the write stage, because the RAM read of it was
    // issued before the write landed
    wire [31:0] rmw_old = mask_wr_en && mask_wr_addr == rmw_addr ? mask_wr_data
                        : last_write_valid && last_write_addr == rmw_addr ? last_write_data
                        : mask_rd_data;

    assign mask_rd_en = output_read || paint_op;
    assign mask_rd_addr = output_read ? {parity_now, column_now[10:5]} : {build_parity, paint_word};

    wire build_idle = !clearing && !painting && !span_valid && !limit_valid && !load_valid
                      && !fetch_pending && fetch_index == list_count && !rmw_valid;

    always @(posedge clk) begin
        if (rst) begin
            build_busy <= 1'b0;
            build_ok <= 1'b0;
            build_row <= 11'd0;
            build_parity <= 1'b0;
            late_toggle <= 1'b0;
            clearing <= 1'b0;
            clear_word <= 6'd0;
            fetch_index <= 7'd0;
            fetch_pending <= 1'b0;
            load_valid <= 1'b0;
            limit_valid <= 1'b0;
            span_valid <= 1'b0;
            painting <= 1'b0;
            paint_second <= 1'b0;
            rmw_valid <= 1'b0;
            last_write_valid <= 1'b0;
            mask_wr_en <= 1'b0;
            mask_wr_addr <= 7'd0;
            mask_wr_data <= 32'd0;
        end else if (build_start) begin
            // A start while busy abandons the late row
            if (build_busy && de_rise)
                late_toggle <= ~late_toggle;
            build_busy <= 1'b1;
            build_ok <= 1'b0;
            build_row <= build_target;
            build_parity <= build_target[0];
            clearing <= 1'b1;
            clear_word <= 6'd0;
            fetch_index <= 7'd0;
            fetch_pending <= 1'b0;
            load_valid <= 1'b0;
            limit_valid <= 1'b0;
            span_valid <= 1'b0;
            painting <= 1'b0;
            paint_second <= 1'b0;
            rmw_valid <= 1'b0;
            last_write_valid <= 1'b0;
            mask_wr_en <= 1'b0;
        end else begin
            // Clear the target line first
            if (clearing) begin
                clear_word <= clear_word + 6'd1;
                if (clear_word == WORDS - 6'd1)
                    clearing <= 1'b0;
            end

            // Fetch boxes while the span stage can move. The RAM keeps its last word until the
            // next fetch, so a stalled load stage still finds it there.
            if (advance) begin
                fetch_pending <= fetch_now;
                load_valid <= fetch_pending;
                limit_valid <= load_valid;
                span_valid <= limit_valid && span_any;
                if (fetch_now)
                    fetch_index <= fetch_index + 7'd1;
            end
            if (advance) begin
                load_x <= box_rd_data[10:0];
                load_y <= box_rd_data[21:11];
                load_width <= fetched_size[21:11];
                load_height <= fetched_size[10:0];
                limit_x0 <= load_x;
                limit_y0 <= load_y;
                limit_x1 <= x_sum > WIDTH ? WIDTH[10:0] : x_sum[10:0];
                limit_y1 <= y_sum > {1'b0, HEIGHT} ? HEIGHT : y_sum[10:0];
                span_a_start <= limit_x0;
                span_a_end <= box_edge_row ? limit_x1 : left_end;
                span_b_start <= box_edge_row ? limit_x1 : right_start;
                span_b_end <= limit_x1;
            end

            // Paint the spans word by word
            if (painter_free && span_valid && !clearing) begin
                painting <= 1'b1;
                paint_second <= 1'b0;
                paint_start <= span_a_start;
                paint_end <= span_a_end;
                paint_word <= span_a_start[10:5];
                next_start <= span_b_start;
                next_end <= span_b_end;
            end else if (paint_op && box_done) begin
                painting <= 1'b0;
            end else if (paint_op && span_done) begin
                paint_second <= 1'b1;
                paint_start <= next_start;
                paint_end <= next_end;
                paint_word <= next_start[10:5];
            end else if (paint_op) begin
                paint_word <= paint_word + 6'd1;
            end

            // Merge each word with what is already in the line
            rmw_valid <= paint_op;
            rmw_addr <= {build_parity, paint_word};
            rmw_bits <= paint_bits;

            mask_wr_en <= clearing || rmw_valid;
            mask_wr_addr <= clearing ? {build_parity, clear_word} : rmw_addr;
            mask_wr_data <= clearing ? 32'd0 : rmw_old | rmw_bits;

            last_write_valid <= mask_wr_en;
            last_write_addr <= mask_wr_addr;
            last_write_data <= mask_wr_data;

            if (build_busy && build_idle && !mask_wr_en) begin
                build_busy <= 1'b0;
                build_ok <= 1'b1;
            end
        end
    end

    // Draw stages: take the mask word, then pick the pixel's bit
    reg        draw_fresh;
    reg        draw_pixel;
    reg [4:0]  draw_column;
    reg [15:0] draw_data;
    reg        draw_hsync;
    reg        draw_vsync;
    reg        draw_de;
    reg [31:0] mask_hold;
    reg        pick_pixel;
    reg [4:0]  pick_column;
    reg [15:0] pick_data;
    reg        pick_hsync;
    reg        pick_vsync;
    reg        pick_de;

    wire mask_bit = mask_hold[pick_column];

    always @(posedge clk) begin
        if (rst) begin
            draw_fresh <= 1'b0;
            draw_pixel <= 1'b0;
            draw_column <= 5'd0;
            draw_data <= 16'd0;
            draw_hsync <= 1'b0;
            draw_vsync <= 1'b0;
            draw_de <= 1'b0;
            mask_hold <= 32'd0;
            pick_pixel <= 1'b0;
            pick_column <= 5'd0;
            pick_data <= 16'd0;
            pick_hsync <= 1'b0;
            pick_vsync <= 1'b0;
            pick_de <= 1'b0;
            out_data <= 16'd0;
            out_hsync <= 1'b0;
            out_vsync <= 1'b0;
            out_de <= 1'b0;
        end else begin
            draw_fresh <= output_read;
            draw_pixel <= in_de && draw_now && column_now < WIDTH;
            draw_column <= column_now[4:0];
            draw_data <= in_data;
            draw_hsync <= in_hsync;
            draw_vsync <= in_vsync;
            draw_de <= in_de;

            if (draw_fresh)
                mask_hold <= mask_rd_data;
            pick_pixel <= draw_pixel;
            pick_column <= draw_column;
            pick_data <= draw_data;
            pick_hsync <= draw_hsync;
            pick_vsync <= draw_vsync;
            pick_de <= draw_de;

            out_hsync <= pick_hsync;
            out_vsync <= pick_vsync;
            out_de <= pick_de;
            if (pick_pixel && mask_bit)
                out_data <= {color[23:16], pick_column[0] ? color[7:0] : color[15:8]};
            else
                out_data <= pick_data;
        end
    end

endmodule

`default_nettype wire
