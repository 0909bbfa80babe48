// Sensor capture
`default_nettype none

module capture (
    input  wire        clk,
    input  wire        rst,

    input  wire [15:0] sensor_data,
    input  wire        sensor_hsync,
    input  wire        sensor_vsync,
    input  wire        sensor_de,

    output reg         fifo_valid,
    input  wire        fifo_ready,
    output reg  [18:0] fifo_data,

    output reg  [15:0] frame_number,
    output reg  [2:0]  fault_cause
);

/* verilator lint_off UNUSEDPARAM */
`include "geometry.vh"
/* verilator lint_on UNUSEDPARAM */

    localparam KIND_PIXEL = 2'd0;
    localparam KIND_START = 2'd1;
    localparam KIND_GOOD  = 2'd2;
    localparam KIND_BAD   = 2'd3;

    localparam FAULT_SHORT    = 3'd1;
    localparam FAULT_LONG     = 3'd2;
    localparam FAULT_HSYNC    = 3'd3;
    localparam FAULT_VSYNC    = 3'd4;
    localparam FAULT_LINES    = 3'd5;
    localparam FAULT_OVERFLOW = 3'd6;

    localparam HUNT  = 3'd0;
    localparam SYNC  = 3'd1;
    localparam OPEN  = 3'd2;
    localparam DONE  = 3'd3;
    localparam CLOSE = 3'd4;

    localparam [11:0] LAST_COLUMN = IMAGE_WIDTH;
    localparam [10:0] LAST_LINE = IMAGE_HEIGHT - 1;

    reg [2:0]  state;
    reg        de_last;
    reg        vsync_last;
    reg        hsync_seen;
    reg [11:0] column;
    reg [10:0] line;

    wire de_rise    = sensor_de && !de_last;
    wire de_fall    = !sensor_de && de_last;
    wire vsync_rise = sensor_vsync && !vsync_last;
    wire vsync_fall = !sensor_vsync && vsync_last;

    // Output register is free when empty or being taken
    wire out_free = !fifo_valid || fifo_ready;

    // End words carry the number of the open frame
    wire [15:0] open_frame = frame_number - 16'd1;

    // Choose this cycle's word and next state
    reg        emit;
    reg [1:0]  emit_kind;
    reg        emit_sol;
    reg [15:0] emit_data;
    reg [2:0]  state_next;
    reg [2:0]  fault;
    reg        new_line;
    reg        next_pixel;
    reg        line_done;

    always @(*) begin
        emit = 1'b0;
        emit_kind = KIND_PIXEL;
        emit_sol = 1'b0;
        emit_data = open_frame;
        state_next = state;
        fault = 3'd0;
        new_line = 1'b0;
        next_pixel = 1'b0;
        line_done = 1'b0;

        case (state)
            HUNT: begin
                if (vsync_rise)
                    state_next = SYNC;
            end

            SYNC: begin
                if (vsync_fall) begin
                    emit = 1'b1;
                    emit_kind = KIND_START;
                    emit_data = frame_number;
                    fault = out_free ? 3'd0 : FAULT_OVERFLOW;
                    state_next = out_free ? OPEN : HUNT;
                end
            end

            OPEN: begin
                if (vsync_rise) begin
                    emit = 1'b1;
                    emit_kind = KIND_BAD;
                    fault = FAULT_LINES;
                    state_next = SYNC;
                end else if (de_rise && !hsync_seen) begin
                    emit = 1'b1;
                    emit_kind = KIND_BAD;
                    fault = FAULT_HSYNC;
                    state_next = HUNT;
                end else if (de_rise) begin
                    emit = 1'b1;
                    emit_sol = 1'b1;
                    emit_data = sensor_data;
                    new_line = 1'b1;
                end else if (sensor_de && column == LAST_COLUMN) begin
                    emit = 1'b1;
                    emit_kind = KIND_BAD;
                    fault = FAULT_LONG;
                    state_next = HUNT;
                end else if (sensor_de) begin
                    emit = 1'b1;
                    emit_data = sensor_data;
                    next_pixel = 1'b1;
                end else if (de_fall && column != LAST_COLUMN) begin
                    emit = 1'b1;
                    emit_kind = KIND_BAD;
                    fault = FAULT_SHORT;
                    state_next = HUNT;
                end else if (de_fall && line == LAST_LINE) begin
                    emit = 1'b1;
                    emit_kind = KIND_GOOD;
                    state_next = DONE;
                end else if (de_fall) begin
                    line_done = 1'b1;
                end

                // A lost word breaks the frame, and its end is sent when there is room
                if (emit && !out_free) begin
                    fault = FAULT_OVERFLOW;
                    state_next = CLOSE;
                end
            end

            DONE: begin
                if (vsync_rise) begin
                    state_next = SYNC;
                end else if (de_rise) begin
                    emit = 1'b1;
                    emit_kind = KIND_START;
                    emit_data = frame_number;
                    fault = FAULT_VSYNC;
                    state_next = out_free ? CLOSE : HUNT;
                end
            end

            default: begin
                if (out_free) begin
                    emit = 1'b1;
                    emit_kind = KIND_BAD;
                    state_next = HUNT;
                end
            end
        endcase
    end

    // Advance the frame state
    always @(posedge clk) begin
        if (rst) begin
            state <= HUNT;
            de_last <= 1'b0;
            vsync_last <= 1'b0;
            hsync_seen <= 1'b0;
            column <= 12'd0;
            line <= 11'd0;
            frame_number <= 16'd0;
            fault_cause <= 3'd0;
        end else begin
            state <= state_next;
            de_last <= sensor_de;
            vsync_last <= sensor_vsync;

            if (sensor_hsync)
                hsync_seen <= 1'b1;
            else if (de_fall || vsync_rise)
                hsync_seen <= 1'b0;

            if (new_line)
                column <= 12'd1;
            else if (next_pixel)
                column <= column + 12'd1;

            if (state == SYNC)
                line <= 11'd0;
            else if (line_done)
                line <= line + 11'd1;

            if (emit && out_free && emit_kind == KIND_START)
                frame_number <= frame_number + 16'd1;

            if (fault != 3'd0)
                fault_cause <= fault;
        end
    end

    // Hold the output word until the FIFO takes it
    always @(posedge clk) begin
        if (rst) begin
            fifo_valid <= 1'b0;
            fifo_data <= 19'd0;
        end else if (out_free) begin
            fifo_valid <= emit;
            if (emit)
                fifo_data <= {emit_kind, emit_sol, emit_data};
        end
    end

endmodule

`default_nettype wire
