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

    // Windows of each camera in the engines, the sampled window latency, bands behind the ring's
    // head, and urgent frames
    input  wire [11:0] flight0,
    input  wire [11:0] flight1,
    input  wire [23:0] latency,
    input  wire [1:0]  ring_waiting,
    input  wire [3:0]  buffer_urgent,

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

    // Share state for the ring: cameras with a waiting band, the camera owed engine time, the
    // camera owed more than half the engines for a window latency, and urgent cameras
    output reg  [1:0]  camera_waiting,
    output reg  [1:0]  camera_favored,
    output reg  [1:0]  camera_claim,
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

    // Share: the balance counts engine time, in window-cycles, up for camera 0's windows in the
    // engines while camera 1 waits and down for camera 1's while camera 0 waits, so only contended
    // time is shared. Its sign and its claim bits are registered for the choice and the ring.
    reg signed [31:0] balance;
    reg               balance_up, balance_down;
    reg               claim_up, claim_down;
    reg               last_camera;
    reg  [1:0]        settle;

    // A camera whose next band belongs to an urgent frame goes first, unless the other camera is
    // owed more than half the engines for a window latency: that frame can take one more engine
    // fill before it is late, and the balance still counts its windows.
    wire camera0_urgent = buffer_urgent[camera0_buffer];
    wire camera1_urgent = buffer_urgent[camera1_buffer];
    wire urgent_first1 = camera1_urgent && !camera0_urgent && !claim_down;
    wire urgent_first0 = camera0_urgent && !camera1_urgent && !claim_up;
    wire choose_camera1 = camera0_any && camera1_any ?
                          (urgent_first1 || (!urgent_first0 && (balance_up || (!balance_down && !last_camera)))) :
                          camera1_any;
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

    // Tell the ring which camera is owed engine time, so it can cut a band that holds the head
    always @(posedge clk) begin
        camera_waiting <= rst ? 2'b00 : {camera1_any, camera0_any};
        camera_favored <= rst ? 2'b00 : {balance_up, balance_down};
        camera_claim <= rst ? 2'b00 : {claim_up, claim_down};
        camera_urgent <= rst ? 2'b00 : {camera1_any && camera1_urgent, camera0_any && camera0_urgent};
    end

    // Step the balance by the windows in the engines of each camera while the other camera has a
    // band waiting in the scheduler or in the reader's slot. The step is registered, and the sum
    // saturates at the ends of its range.
    wire camera0_waiting = camera0_any || ring_waiting[0];
    wire camera1_waiting = camera1_any || ring_waiting[1];
    reg  signed [12:0] step_up, step_down;
    reg  signed [13:0] balance_step;

    always @(posedge clk) begin
        step_up <= camera1_waiting && !rst ? $signed({1'b0, flight0}) : 13'sd0;
        step_down <= camera0_waiting && !rst ? $signed({1'b0, flight1}) : 13'sd0;
        balance_step <= {step_up[12], step_up} - {step_down[12], step_down};
    end

    wire signed [32:0] balance_sum = {balance[31], balance} + {{19{balance_step[13]}}, balance_step};
    wire               balance_over = balance_sum[32] != balance_sum[31];

    // Half the engines' 128 home windows for one sampled window latency, the claim that urgency
    // gives way to. The threshold and the comparisons are registered.
    reg signed [31:0] claim_limit;

    always @(posedge clk) begin
        claim_limit <= $signed({2'b00, latency, 6'd0});
        if (rst) begin
            balance <= 32'sd0;
            balance_up <= 1'b0;
            balance_down <= 1'b0;
            claim_up <= 1'b0;
            claim_down <= 1'b0;
            last_camera <= 1'b1;
        end else begin
            if (take)
                last_camera <= pick_buffer[1];
            if (balance_over)
                balance <= balance_sum[32] ? 32'sh80000000 : 32'sh7fffffff;
            else
                balance <= balance_sum[31:0];
            balance_up <= balance > 32'sd0;
            balance_down <= balance < 32'sd0;
            claim_up <= balance > claim_limit;
            claim_down <= balance < -claim_limit;
        end
    end

endmodule

`default_nettype wire
