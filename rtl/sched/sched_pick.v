// Band tables and band choice
`default_nettype none

module sched_pick (
    input  wire        clk,
    input  wire        rst,

    // Table updates
    input  wire [3:0]  buffer_open,
    input  wire        row_valid,
    input  wire [1:0]  row_buffer,
    input  wire [3:0]  row_scale,
    input  wire [7:0]  row_row,

    // Order and eligibility
    input  wire [3:0]  buffer_eligible,
    input  wire [1:0]  newest_parity,

    // Window admissions per camera, windows flushed unscored, and bands behind the ring's head
    input  wire        load_valid,
    input  wire        load_camera,
    input  wire [1:0]  ring_waiting,
    input  wire [3:0]  buffer_urgent,
    input  wire        credit_valid,
    input  wire        credit_camera,
    input  wire [10:0] credit_count,

    // Rest of a band cut at the head of the ring, from its first window column
    input  wire        cut_valid,
    input  wire [1:0]  cut_buffer,
    input  wire [3:0]  cut_scale,
    input  wire [3:0]  cut_band,
    input  wire [8:0]  cut_col,
    input  wire [3:0]  cut_row,
    output reg  [3:0]  rest_pending,

    // Band of the cut band's camera handed back whole from behind the ring's head
    input  wire        return_valid,
    input  wire [1:0]  return_buffer,
    input  wire [3:0]  return_scale,
    input  wire [3:0]  return_band,
    input  wire [8:0]  return_col,
    input  wire [3:0]  return_row,

    // Share state for the ring: cameras with a waiting band, and the camera owed windows
    output reg  [1:0]  camera_waiting,
    output reg  [1:0]  camera_favored,
    output reg  [1:0]  camera_urgent,

    // Choice, registered
    output reg         pick_valid,
    output reg  [1:0]  pick_buffer,
    output reg  [3:0]  pick_scale,
    output reg  [3:0]  pick_band,
    output reg  [8:0]  pick_width,
    output reg  [8:0]  pick_win_cols,
    output reg  [3:0]  pick_last_row,
    output reg  [8:0]  pick_first_col,
    output reg  [3:0]  pick_skip,
    output reg  [3:0]  pick_first_row,
    input  wire        take
);

    /* verilator lint_off UNUSEDPARAM */
    /* verilator lint_off UNUSEDSIGNAL */
`include "geometry.vh"
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_on UNUSEDPARAM */

    localparam SCALES = 10;

    integer b, e, h, k, m, n, q, r;

    // Whether the registered choice is the rest of a cut band
    reg pick_rest;

    (* mem2reg *) reg [3:0] ready   [0:4*SCALES-1];
    (* mem2reg *) reg [3:0] started [0:4*SCALES-1];

    // Bands of a scale readable once its row has been written. Band n needs the row below it,
    // row min(16n + 47, cells_h - 1), and rows arrive in order, so the count depends on the row
    // alone.
    function [3:0] bands_ready;
        input [3:0] scale;
        input [7:0] row;
        // Only the sixteens of the row offset are used
        /* verilator lint_off UNUSEDSIGNAL */
        reg [7:0] past;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            past = row - 8'd47;
            if (row >= scale_cells_h(scale) - 8'd1)
                bands_ready = scale_bands(scale);
            else if (row < 8'd47)
                bands_ready = 4'd0;
            else if ({1'b0, past[7:4]} + 5'd1 > {1'b0, scale_bands(scale)})
                bands_ready = scale_bands(scale);
            else
                bands_ready = past[7:4] + 4'd1;
        end
    endfunction

    // Register the row report and its count
    reg       row_hit;
    reg [5:0] row_entry;
    reg [3:0] row_count;

    always @(posedge clk) begin
        row_hit <= row_valid && !rst;
        row_entry <= {1'b0, row_buffer, 3'd0} + {3'd0, row_buffer, 1'b0} + {2'd0, row_scale};
        row_count <= bands_ready(row_scale, row_row);
    end

    wire [5:0] take_entry = {1'b0, pick_buffer, 3'd0} + {3'd0, pick_buffer, 1'b0} + {2'd0, pick_scale};

    // A rest never starts at the band's first window, so a returned band at column 0, row 0 was
    // a whole band and goes back to its count. It was the last band started in its scale. The
    // entry is decoded a cycle ahead, inside the choice's hold-off, to keep the adder of the
    // entry number out of the count's enable.
    wire       return_rest = return_col != 9'd0 || return_row != 4'd0;
    wire [5:0] return_entry = {1'b0, return_buffer, 3'd0} + {3'd0, return_buffer, 1'b0} + {2'd0, return_scale};
    reg  [4*SCALES-1:0] return_hit;
    reg  [4*SCALES-1:0] take_hit;

    always @(posedge clk)
        for (e = 0; e < 4 * SCALES; e = e + 1)
            return_hit[e] <= !rst && return_valid && !return_rest && {26'd0, return_entry} == e;

    always @(*)
        for (h = 0; h < 4 * SCALES; h = h + 1)
            take_hit[h] = take && !pick_rest && {26'd0, take_entry} == h;

    // Count ready bands from row reports, and started bands from takes and returns
    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            for (k = 0; k < SCALES; k = k + 1) begin
                if (rst || buffer_open[b]) begin
                    ready[b*SCALES+k] <= 4'd0;
                    started[b*SCALES+k] <= 4'd0;
                end else begin
                    if (row_hit && {26'd0, row_entry} == b * SCALES + k && row_count > ready[b*SCALES+k])
                        ready[b*SCALES+k] <= row_count;
                    if (take_hit[b*SCALES+k] && !return_hit[b*SCALES+k])
                        started[b*SCALES+k] <= started[b*SCALES+k] + 4'd1;
                    else if (return_hit[b*SCALES+k] && !take_hit[b*SCALES+k])
                        started[b*SCALES+k] <= started[b*SCALES+k] - 4'd1;
                end
            end
        end
    end

    // Stage 1: first scale with a waiting band, per buffer
    reg [3:0] found_any;
    (* mem2reg *) reg [3:0] found_scale [0:3];
    (* mem2reg *) reg [3:0] found_band  [0:3];
    reg [3:0] buffer_any;
    (* mem2reg *) reg [3:0] buffer_scale [0:3];
    (* mem2reg *) reg [3:0] buffer_band  [0:3];

    always @(*) begin
        for (m = 0; m < 4; m = m + 1) begin
            found_any[m] = 1'b0;
            found_scale[m] = 4'd0;
            found_band[m] = 4'd0;
            for (n = SCALES - 1; n >= 0; n = n - 1) begin
                if (started[m*SCALES+n] != ready[m*SCALES+n]) begin
                    found_any[m] = 1'b1;
                    found_scale[m] = n[3:0];
                    found_band[m] = started[m*SCALES+n];
                end
            end
        end
    end

    // A cut band's rest goes before any other band of its buffer
    (* mem2reg *) reg [3:0] rest_scale [0:3];
    (* mem2reg *) reg [3:0] rest_band  [0:3];
    (* mem2reg *) reg [8:0] rest_col   [0:3];
    (* mem2reg *) reg [3:0] rest_row   [0:3];
    reg [3:0] buffer_rest;
    (* mem2reg *) reg [8:0] buffer_col [0:3];
    (* mem2reg *) reg [3:0] buffer_row [0:3];

    always @(posedge clk) begin
        for (q = 0; q < 4; q = q + 1) begin
            buffer_any[q] <= !rst && (found_any[q] || rest_pending[q]) && buffer_eligible[q] && !buffer_open[q];
            buffer_rest[q] <= rest_pending[q];
            buffer_scale[q] <= rest_pending[q] ? rest_scale[q] : found_scale[q];
            buffer_band[q] <= rest_pending[q] ? rest_band[q] : found_band[q];
            buffer_col[q] <= rest_pending[q] ? rest_col[q] : 9'd0;
            buffer_row[q] <= rest_pending[q] ? rest_row[q] : 4'd0;
        end
    end

    // Hold one rest per buffer until it is taken again
    always @(posedge clk) begin
        for (r = 0; r < 4; r = r + 1) begin
            if (rst || buffer_open[r]) begin
                rest_pending[r] <= 1'b0;
            end else if (cut_valid && cut_buffer == r[1:0]) begin
                rest_pending[r] <= 1'b1;
                rest_scale[r] <= cut_scale;
                rest_band[r] <= cut_band;
                rest_col[r] <= cut_col;
                rest_row[r] <= cut_row;
            end else if (return_valid && return_rest && return_buffer == r[1:0]) begin
                rest_pending[r] <= 1'b1;
                rest_scale[r] <= return_scale;
                rest_band[r] <= return_band;
                rest_col[r] <= return_col;
                rest_row[r] <= return_row;
            end else if (take && pick_rest && pick_buffer == r[1:0]) begin
                rest_pending[r] <= 1'b0;
            end
        end
    end

    // Look up the geometry here, so the ring loads a new band from the choice registers alone.
    // With the tables in the ring, synthesis folded the choice register into them and left the
    // choice logic and the tables in one cycle.
    (* mem2reg *) reg [8:0] buffer_width    [0:3];
    (* mem2reg *) reg [8:0] buffer_win_cols [0:3];
    (* mem2reg *) reg [3:0] buffer_last_row [0:3];
    reg [7:0] rows_left;

    // A rest is read from the chunk that holds its first window column
    always @(*) begin
        for (m = 0; m < 4; m = m + 1) begin
            buffer_width[m] = scale_cells_w(buffer_scale[m]) - {buffer_col[m][8:4], 4'd0};
            buffer_win_cols[m] = scale_win_cols(buffer_scale[m]) - {buffer_col[m][8:4], 4'd0};
            rows_left = scale_win_rows(buffer_scale[m]) - {buffer_band[m], 4'd0};
            buffer_last_row[m] = rows_left >= 8'd16 ? 4'd15 : rows_left[3:0] - 4'd1;
        end
    end

    // Stage 2: older frame of each camera first, then the share between cameras
    wire [1:0] older0 = {1'b0, ~newest_parity[0]};
    wire [1:0] newer0 = {1'b0, newest_parity[0]};
    wire [1:0] older1 = {1'b1, ~newest_parity[1]};
    wire [1:0] newer1 = {1'b1, newest_parity[1]};
    wire       camera0_any = buffer_any[older0] || buffer_any[newer0];
    wire       camera1_any = buffer_any[older1] || buffer_any[newer1];
    wire [1:0] camera0_buffer = buffer_any[older0] ? older0 : newer0;
    wire [1:0] camera1_buffer = buffer_any[older1] ? older1 : newer1;

    // Share: balance counts camera 0 windows up and camera 1 windows down while the other camera
    // waits, so only contended time is shared
    reg signed [13:0] balance;
    reg               last_camera;
    reg  [1:0]        settle;

    // A camera whose next band belongs to an urgent frame goes first, whatever the balance: that
    // frame can take one more engine fill before it is late. The balance still counts its windows.
    wire camera0_urgent = buffer_urgent[camera0_buffer];
    wire camera1_urgent = buffer_urgent[camera1_buffer];
    wire choose_camera1 = camera0_any && camera1_any ?
                          (camera0_urgent != camera1_urgent ? camera1_urgent :
                           (balance > 14'sd0 || (balance == 14'sd0 && !last_camera))) : camera1_any;
    wire [1:0] choice = choose_camera1 ? camera1_buffer : camera0_buffer;

    // Hold the choice off for three cycles after a take, a cut or a return, until both stages show
    // the new count
    always @(posedge clk) begin
        if (rst) begin
            pick_valid <= 1'b0;
            pick_buffer <= 2'd0;
            pick_scale <= 4'd0;
            pick_band <= 4'd0;
            pick_width <= 9'd0;
            pick_win_cols <= 9'd0;
            pick_last_row <= 4'd0;
            pick_first_col <= 9'd0;
            pick_skip <= 4'd0;
            pick_first_row <= 4'd0;
            pick_rest <= 1'b0;
            settle <= 2'd0;
        end else begin
            if (take || cut_valid || return_valid)
                settle <= 2'd3;
            else if (settle != 2'd0)
                settle <= settle - 2'd1;
            pick_valid <= (camera0_any || camera1_any) && !take && !cut_valid && !return_valid && settle == 2'd0;
            pick_buffer <= choice;
            pick_scale <= buffer_scale[choice];
            pick_band <= buffer_band[choice];
            pick_width <= buffer_width[choice];
            pick_win_cols <= buffer_win_cols[choice];
            pick_last_row <= buffer_last_row[choice];
            pick_first_col <= {buffer_col[choice][8:4], 4'd0};
            pick_skip <= buffer_col[choice][3:0];
            pick_first_row <= buffer_row[choice];
            pick_rest <= buffer_rest[choice];
        end
    end

    // Tell the ring which camera is owed windows, so it can cut a band that holds the head
    always @(posedge clk) begin
        camera_waiting <= rst ? 2'b00 : {camera1_any, camera0_any};
        camera_favored <= rst ? 2'b00 : {balance > 14'sd0, balance < 14'sd0};
        camera_urgent <= rst ? 2'b00 : {camera1_any && camera1_urgent, camera0_any && camera0_urgent};
    end

    // Give back only flushed windows that the balance counted. The windows in the engines are a
    // camera's latest admissions, so the credit is limited to its run of counted admissions, and
    // a camera that ran alone gets nothing back. The limited credit is registered.
    reg  [10:0] counted_run0, counted_run1;
    reg         refund_valid;
    reg         refund_camera;
    reg  [10:0] refund_count;
    wire [10:0] credit_run = credit_camera ? counted_run1 : counted_run0;

    always @(posedge clk) begin
        refund_valid <= !rst && credit_valid;
        refund_camera <= credit_camera;
        refund_count <= credit_count < credit_run ? credit_count : credit_run;
    end

    // Step the balance by each admission while the other camera has a band waiting, and by each
    // limited credit a cycle late. The credit is registered with the admission's -1, 0 and +1
    // already added, so one adder remains.
    wire camera0_waiting = camera0_any || ring_waiting[0];
    wire camera1_waiting = camera1_any || ring_waiting[1];
    wire load_down = load_valid && load_camera && camera0_waiting;
    wire load_up = load_valid && !load_camera && camera1_waiting;

    always @(posedge clk) begin
        if (rst) begin
            counted_run0 <= 11'd0;
            counted_run1 <= 11'd0;
        end else if (load_valid) begin
            if (!load_camera)
                counted_run0 <= !load_up ? 11'd0 : counted_run0 + {10'd0, counted_run0 != 11'h7ff};
            else
                counted_run1 <= !load_down ? 11'd0 : counted_run1 + {10'd0, counted_run1 != 11'h7ff};
        end
    end

    wire signed [15:0] refund_count_signed = $signed({5'd0, refund_count});
    wire signed [15:0] credit_step = !refund_valid ? 16'sd0 :
                                     refund_camera ? refund_count_signed : -refund_count_signed;
    reg  signed [15:0] step_down, step_zero, step_up;

    always @(posedge clk) begin
        step_down <= credit_step - 16'sd1;
        step_zero <= credit_step;
        step_up <= credit_step + 16'sd1;
    end

    wire signed [15:0] balance_step = load_down ? step_down : load_up ? step_up : step_zero;
    wire signed [15:0] balance_sum = {{2{balance[13]}}, balance} + balance_step;
    wire               balance_over = balance_sum[15:13] != 3'b000 && balance_sum[15:13] != 3'b111;

    always @(posedge clk) begin
        if (rst) begin
            balance <= 14'sd0;
            last_camera <= 1'b1;
        end else begin
            if (take)
                last_camera <= pick_buffer[1];
            if (balance_over)
                balance <= balance_sum[15] ? -14'sd8192 : 14'sd8191;
            else
                balance <= balance_sum[13:0];
        end
    end

endmodule

`default_nettype wire
