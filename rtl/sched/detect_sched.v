// Frame control, band scheduler and ring admission
`default_nettype none

module detect_sched #(
    parameter DRAIN_BITS = 16
) (
    input  wire         clk,
    input  wire         rst,

    // Host settings and status
    input  wire         detect_enable,
    output reg          detect_idle,
    input  wire [23:0]  close_timer,

    // Camera events
    input  wire [1:0]   camera_rst,
    input  wire [1:0]   cam_lost,
    input  wire [1:0]   frame_start,
    input  wire [1:0]   frame_end,
    input  wire [1:0]   frame_good,
    input  wire [31:0]  frame_number,
    output reg  [1:0]   channel_flush,

    // Pyramid writer
    input  wire         row_done_valid,
    input  wire         row_done_camera,
    input  wire [15:0]  row_done_frame,
    input  wire [3:0]   row_done_scale,
    input  wire [7:0]   row_done_row,
    input  wire         frame_written_valid,
    input  wire         frame_written_camera,
    input  wire [15:0]  frame_written_frame,
    output reg  [3:0]   drop_buffer,
    output reg  [3:0]   drop_new_frame,

    // SDRAM arbiter client port 1
    input  wire         cmd_rst,
    output wire         cmd_valid,
    input  wire         cmd_ready,
    output wire         cmd_write,
    output wire [23:0]  cmd_addr,
    output wire [5:0]   cmd_len,
    input  wire         rdata_valid,
    input  wire [63:0]  rdata,
    input  wire         rdata_error,
    input  wire         port_up,
    input  wire         sdram_reset_seen,

    // Window cache ring
    output wire         cache_wr_valid,
    input  wire         cache_wr_ready,
    output wire [5:0]   cache_wr_col,
    output wire [5:0]   cache_wr_row,
    output wire [79:0]  cache_wr_data,

    // Engines
    output reg          win_valid,
    input  wire         win_ready,
    output reg          win_camera,
    output reg  [15:0]  win_frame,
    output reg  [3:0]   win_scale,
    output reg  [7:0]   win_row,
    output reg  [8:0]   win_col,
    output reg  [5:0]   win_ring_col,
    output reg  [3:0]   win_ring_row,
    input  wire         done_valid,
    input  wire [5:0]   done_ring_col,
    input  wire         done_camera,
    // Only the parity is needed, which with the camera names the buffer
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  done_frame,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          flush_valid,
    output reg          flush_camera,
    output reg  [15:0]  flush_frame,
    input  wire         flush_done,
    input  wire         engines_idle,

    // Candidate units
    output reg          close_valid,
    input  wire         close_ready,
    output reg          close_camera,
    output reg  [15:0]  close_frame,
    output reg  [2:0]   close_status,

    output wire [63:0]  counters
);

    /* verilator lint_off UNUSEDPARAM */
    /* verilator lint_off UNUSEDSIGNAL */
`include "geometry.vh"
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_on UNUSEDPARAM */

    // Ring and reader signals used by the frame logic ahead of their instances
    wire        end_valid, reader_abort, reader_busy;
    wire        ring_win_valid;
    wire [47:0] ring_win;
    wire        ring_win_ready;
    reg         spare_valid;
    reg  [47:0] spare_win;

    localparam [1:0] BUFFER_FREE   = 2'd0;
    localparam [1:0] BUFFER_OPEN   = 2'd1;
    localparam [1:0] BUFFER_KILLED = 2'd2;
    localparam [1:0] BUFFER_CLOSED = 2'd3;

    localparam [2:0] STATUS_GOOD    = 3'd0;
    localparam [2:0] STATUS_PARTIAL = 3'd1;
    localparam [2:0] STATUS_BAD     = 3'd2;
    localparam [2:0] STATUS_LOST    = 3'd3;
    localparam [2:0] STATUS_DROPPED = 3'd4;

    localparam [5:0] TOTAL_BANDS = {2'd0, scale_bands(4'd0)} + {2'd0, scale_bands(4'd1)}
                                   + {2'd0, scale_bands(4'd2)} + {2'd0, scale_bands(4'd3)}
                                   + {2'd0, scale_bands(4'd4)} + {2'd0, scale_bands(4'd5)}
                                   + {2'd0, scale_bands(4'd6)} + {2'd0, scale_bands(4'd7)}
                                   + {2'd0, scale_bands(4'd8)} + {2'd0, scale_bands(4'd9)};

    integer b, c, e, f, h, j, l, o, p;

    // Register the inputs
    reg        enable_q;
    reg [1:0]  start_q, end_q, good_q, gone_q, lost_q;
    reg [31:0] number_q;
    reg        row_valid_q, row_camera_q;
    reg [15:0] row_frame_q;
    reg [3:0]  row_scale_q;
    reg [7:0]  row_row_q;
    reg        written_valid_q, written_camera_q;
    reg [15:0] written_frame_q;
    reg        done_valid_q, done_camera_q, done_parity_q;
    reg [5:0]  done_col_q;
    reg        flush_done_q, sdram_reset_q, port_up_q, engines_idle_q;

    always @(posedge clk) begin
        if (rst) begin
            enable_q <= 1'b0;
            start_q <= 2'd0;
            end_q <= 2'd0;
            gone_q <= 2'b11;
            lost_q <= 2'b11;
            row_valid_q <= 1'b0;
            written_valid_q <= 1'b0;
            done_valid_q <= 1'b0;
            flush_done_q <= 1'b0;
            sdram_reset_q <= 1'b0;
            port_up_q <= 1'b0;
            engines_idle_q <= 1'b0;
        end else begin
            enable_q <= detect_enable;
            start_q <= frame_start;
            end_q <= frame_end;
            gone_q <= cam_lost | camera_rst;
            lost_q <= cam_lost;
            row_valid_q <= row_done_valid;
            written_valid_q <= frame_written_valid;
            done_valid_q <= done_valid;
            flush_done_q <= flush_done;
            sdram_reset_q <= sdram_reset_seen;
            port_up_q <= port_up;
            engines_idle_q <= engines_idle;
        end
        good_q <= frame_good;
        number_q <= frame_number;
        row_camera_q <= row_done_camera;
        row_frame_q <= row_done_frame;
        row_scale_q <= row_done_scale;
        row_row_q <= row_done_row;
        written_camera_q <= frame_written_camera;
        written_frame_q <= frame_written_frame;
        done_camera_q <= done_camera;
        done_parity_q <= done_frame[0];
        done_col_q <= done_ring_col;
    end

    // Buffer state
    (* mem2reg *) reg [1:0]  state       [0:3];
    (* mem2reg *) reg [15:0] frame       [0:3];
    (* mem2reg *) reg [2:0]  status      [0:3];
    (* mem2reg *) reg [10:0] windows     [0:3];
    (* mem2reg *) reg [5:0]  bands_left  [0:3];
    (* mem2reg *) reg [23:0] timer       [0:3];
    (* mem2reg *) reg [DRAIN_BITS-1:0] drain [0:3];
    reg [3:0]  ended, written, stopped, flush_wanted, close_wanted, close_sent, unsettled;

    // Registered tests of the counts, each set from the count's next value
    reg [3:0]  windows_idle, bands_clear, timer_zero;

    // Capture state per camera
    reg [1:0]  capturing, taken, newest_parity;
    (* mem2reg *) reg [15:0] capture_frame [0:1];

    // Close order of each camera, an entry for each frame start that opens or drops a frame with
    // a dropped flag and the frame number, camera c in entries 8c to 8c + 7
    (* mem2reg *) reg [16:0] order_entry [0:15];
    (* mem2reg *) reg [3:0]  order_write [0:1];
    (* mem2reg *) reg [3:0]  order_read  [0:1];

    // Counters per camera: dropped, partial, bad, lost
    (* mem2reg *) reg [7:0]  count_dropped [0:1];
    (* mem2reg *) reg [7:0]  count_partial [0:1];
    (* mem2reg *) reg [7:0]  count_bad     [0:1];
    (* mem2reg *) reg [7:0]  count_lost    [0:1];

    assign counters = {count_lost[1], count_bad[1], count_partial[1], count_dropped[1],
                       count_lost[0], count_bad[0], count_partial[0], count_dropped[0]};

    // Ring and scheduler wires
    wire [3:0]  buffer_busy;
    wire [3:0]  ring_queued;
    wire [3:0]  buffer_queued;
    wire        ring_empty;
    wire        slice_empty;
    wire        load_valid, band_done_valid, read_error_valid;
    wire [1:0]  load_buffer, band_done_buffer, read_error_buffer;
    wire        pick_valid;
    wire [1:0]  pick_buffer;
    wire [3:0]  pick_scale, pick_band;
    wire [8:0]  pick_width, pick_win_cols;
    wire [3:0]  pick_last_row;
    wire [8:0]  pick_first_col;
    wire [3:0]  pick_skip;
    wire [3:0]  pick_first_row;
    wire        band_room;
    wire        cut_valid;
    wire [1:0]  cut_buffer;
    wire [3:0]  cut_scale, cut_band;
    wire [8:0]  cut_col;
    wire [3:0]  cut_row;
    wire        return_valid;
    wire [1:0]  return_buffer;
    wire [3:0]  return_scale, return_band;
    wire [8:0]  return_col;
    wire [3:0]  return_row;
    wire [3:0]  rest_pending;
    wire [1:0]  camera_waiting, camera_favored, camera_claim, camera_urgent, ring_waiting;
    reg  [11:0] flight0, flight1;
    reg         flush_active;
    reg  [1:0]  flush_buffer;

    // A frame whose close timer would fire before a window admitted now is scored is late: it is
    // offered no band and the ring skips the rest of its bands as for a killed frame, so the
    // engines go to frames whose windows can still be scored. Skipped bands are not counted done,
    // so a late frame only closes good if its bands were all done before; otherwise its timer
    // closes it partial.
    reg [3:0] late;
    reg [3:0] urgent;

    wire [3:0] buffer_live;
    wire [3:0] buffer_eligible;
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_live
            assign buffer_live[g] = state[g] == BUFFER_OPEN && !late[g];
            assign buffer_eligible[g] = state[g] == BUFFER_OPEN && !late[g] && !stopped[g];
        end
    endgenerate

    wire take = pick_valid && band_room && buffer_eligible[pick_buffer];

    // Window loads and done reports per buffer
    wire [3:0] window_loaded, window_done;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_windows
            assign window_loaded[g] = load_valid && load_buffer == g;
            assign window_done[g] = done_valid_q && {done_camera_q, done_parity_q} == g;
        end
    endgenerate

    // Disabled frames close together once every window of them is done
    wire stop_drained = (!stopped[0] || windows_idle[0]) && (!stopped[1] || windows_idle[1])
                        && (!stopped[2] || windows_idle[2]) && (!stopped[3] || windows_idle[3]);

    // Per-buffer events
    reg [3:0] open_now, drop_now, kill_now, good_close;
    (* mem2reg *) reg [2:0] kill_status [0:3];

    always @(*) begin
        for (e = 0; e < 4; e = e + 1) begin
            f = e / 2;
            open_now[e] = 1'b0;
            drop_now[e] = 1'b0;
            kill_now[e] = 1'b0;
            kill_status[e] = STATUS_PARTIAL;
            good_close[e] = 1'b0;

            // frame start
            if (start_q[f] && number_q[16*f] == e[0]) begin
                if (enable_q && state[e] == BUFFER_FREE && !unsettled[e])
                    open_now[e] = 1'b1;
                else
                    drop_now[e] = 1'b1;
            end

            if (state[e] == BUFFER_OPEN) begin
                good_close[e] = ended[e] && written[e] && bands_clear[e] && windows_idle[e];

                // close timer and disable
                if (((ended[e] && timer_zero[e]) || (stopped[e] && stop_drained)) && !good_close[e]) begin
                    kill_now[e] = 1'b1;
                    kill_status[e] = STATUS_PARTIAL;
                end

                // bad end, frame start inside the frame, read error, SDRAM reset
                if ((capturing[f] && taken[f] && capture_frame[f][0] == e[0]
                     && ((end_q[f] && !good_q[f]) || start_q[f]))
                    || (read_error_valid && read_error_buffer == e[1:0])
                    || sdram_reset_q) begin
                    kill_now[e] = 1'b1;
                    kill_status[e] = STATUS_BAD;
                end

                // loss or reset of the camera in mid-frame
                if (gone_q[f] && capturing[f] && taken[f] && capture_frame[f][0] == e[0]) begin
                    kill_now[e] = 1'b1;
                    kill_status[e] = lost_q[f] ? STATUS_LOST : STATUS_BAD;
                end

                if (kill_now[e])
                    good_close[e] = 1'b0;
            end
        end
    end

    // Kills by status, for the counters
    reg [3:0] kills_partial, kills_bad, kills_lost;

    always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
            kills_partial[j] = kill_now[j] && kill_status[j] == STATUS_PARTIAL;
            kills_bad[j] = kill_now[j] && kill_status[j] == STATUS_BAD;
            kills_lost[j] = kill_now[j] && kill_status[j] == STATUS_LOST;
        end
    end

    // Drops of frame starts while enabled
    wire [1:0] dropped = {enable_q && (drop_now[2] || drop_now[3]), enable_q && (drop_now[0] || drop_now[1])};
    wire [1:0] opened = {open_now[2] || open_now[3], open_now[0] || open_now[1]};

    // Closes of one camera leave in the order of its frame starts, because the candidate unit
    // ends a frame's collection at its close. At most two entries belong to opened frames, whose
    // buffers are held until their closes are taken. A drop gets an entry only while fewer than
    // six closes of its camera wait, so an opened frame always finds room.
    reg [1:0]  order_push;
    (* mem2reg *) reg [3:0] order_used [0:1];

    always @(*) begin
        for (o = 0; o < 2; o = o + 1) begin
            order_used[o] = order_write[o] - order_read[o];
            order_push[o] = opened[o] || (dropped[o] && order_used[o] < 4'd6);
        end
    end

    // Register each camera's oldest entry and whether it can close. The test is held low in the
    // cycle of a close, because the entry only leaves the queue with it.
    (* mem2reg *) reg [16:0] order_head [0:1];
    reg [1:0]  order_ready;
    wire       close_pick_camera = !order_ready[0];
    wire       close_pick_valid = order_ready != 2'b00;
    wire [16:0] close_pick = order_head[close_pick_camera];
    wire [1:0] close_pick_buffer = {close_pick_camera, close_pick[0]};

    wire       close_free = !close_valid || close_ready;
    wire       close_issue = close_free && close_pick_valid;

    always @(posedge clk) begin
        for (p = 0; p < 2; p = p + 1) begin
            order_head[p] <= order_entry[{p[0], order_read[p][2:0]}];
            order_ready[p] <= !rst && order_used[p] != 4'd0 && !(close_issue && close_pick_camera == p[0])
                              && (order_entry[{p[0], order_read[p][2:0]}][16]
                                  || close_wanted[{p[0], order_entry[{p[0], order_read[p][2:0]}][0]}]);
        end
    end

    reg  [2:0] close_source;

    always @(posedge clk) begin
        if (rst) begin
            close_valid <= 1'b0;
            close_camera <= 1'b0;
            close_frame <= 16'd0;
            close_status <= 3'd0;
            close_source <= 3'd0;
        end else begin
            if (close_valid && close_ready)
                close_valid <= 1'b0;
            if (close_issue) begin
                close_valid <= 1'b1;
                close_source <= {close_pick[16], close_pick_buffer};
                close_camera <= close_pick_camera;
                close_frame <= close_pick[15:0];
                close_status <= close_pick[16] ? STATUS_DROPPED : status[close_pick_buffer];
            end
        end
    end

    // Flush sequencer: one frame at a time, because the engines report no frame with flush_done
    reg        flush_pick_valid;
    reg [1:0]  flush_pick;

    always @(*) begin
        flush_pick_valid = 1'b0;
        flush_pick = 2'd0;
        for (h = 3; h >= 0; h = h - 1) begin
            if (flush_wanted[h] && !buffer_queued[h]) begin
                flush_pick_valid = 1'b1;
                flush_pick = h[1:0];
            end
        end
    end

    // Frame control
    always @(posedge clk) begin
        flush_valid <= 1'b0;
        if (rst) begin
            for (b = 0; b < 4; b = b + 1) begin
                state[b] <= BUFFER_FREE;
                frame[b] <= 16'd0;
                status[b] <= STATUS_GOOD;
                windows[b] <= 11'd0;
                bands_left[b] <= 6'd0;
                timer[b] <= 24'd0;
                drain[b] <= {DRAIN_BITS{1'b0}};
            end
            ended <= 4'd0;
            written <= 4'd0;
            stopped <= 4'd0;
            flush_wanted <= 4'd0;
            close_wanted <= 4'd0;
            close_sent <= 4'd0;
            unsettled <= 4'd0;
            capturing <= 2'd0;
            taken <= 2'd0;
            newest_parity <= 2'd0;
            windows_idle <= 4'hf;
            bands_clear <= 4'hf;
            timer_zero <= 4'hf;
            flush_active <= 1'b0;
            flush_buffer <= 2'd0;
            flush_camera <= 1'b0;
            flush_frame <= 16'd0;
            drop_buffer <= 4'hf;
            drop_new_frame <= 4'h0;
            channel_flush <= 2'd0;
            for (c = 0; c < 2; c = c + 1) begin
                order_write[c] <= 4'd0;
                order_read[c] <= 4'd0;
                capture_frame[c] <= 16'd0;
                count_dropped[c] <= 8'd0;
                count_partial[c] <= 8'd0;
                count_bad[c] <= 8'd0;
                count_lost[c] <= 8'd0;
            end
        end else begin
            channel_flush <= gone_q;

            // capture state
            for (c = 0; c < 2; c = c + 1) begin
                if (start_q[c]) begin
                    capturing[c] <= 1'b1;
                    capture_frame[c] <= number_q[16*c +: 16];
                    taken[c] <= open_now[2*c] || open_now[2*c+1];
                    if (open_now[2*c] || open_now[2*c+1])
                        newest_parity[c] <= number_q[16*c];
                    if (dropped[c])
                        count_dropped[c] <= count_dropped[c] + 8'd1;
                end else if (end_q[c] || gone_q[c]) begin
                    capturing[c] <= 1'b0;
                end
                count_partial[c] <= count_partial[c] + {6'd0, kills_partial[2*c+1 -: 2] == 2'b11,
                                                        ^kills_partial[2*c+1 -: 2]};
                count_bad[c] <= count_bad[c] + {6'd0, kills_bad[2*c+1 -: 2] == 2'b11, ^kills_bad[2*c+1 -: 2]};
                count_lost[c] <= count_lost[c] + {6'd0, kills_lost[2*c+1 -: 2] == 2'b11, ^kills_lost[2*c+1 -: 2]};
            end

            // queue the closes in frame order
            for (c = 0; c < 2; c = c + 1) begin
                if (order_push[c]) begin
                    order_entry[{c[0], order_write[c][2:0]}] <= {!opened[c], number_q[16*c +: 16]};
                    order_write[c] <= order_write[c] + 4'd1;
                end
                if (close_issue && close_pick_camera == c[0])
                    order_read[c] <= order_read[c] + 4'd1;
            end

            for (b = 0; b < 4; b = b + 1) begin
                c = b / 2;

                // windows in flight
                windows[b] <= windows[b] + {10'd0, window_loaded[b]} - {10'd0, window_done[b]};
                windows_idle[b] <= (windows[b] == 11'd0 && window_loaded[b] == window_done[b])
                                   || (windows[b] == 11'd1 && window_done[b] && !window_loaded[b]);

                // close timer, started at a good end
                if (state[b] == BUFFER_OPEN && capturing[c] && taken[c] && capture_frame[c][0] == b[0]
                    && end_q[c] && good_q[c]) begin
                    ended[b] <= 1'b1;
                    timer[b] <= close_timer;
                    timer_zero[b] <= close_timer == 24'd0;
                end else if (timer[b] != 24'd0) begin
                    timer[b] <= timer[b] - 24'd1;
                    timer_zero[b] <= timer[b] == 24'd1;
                end

                if (written_valid_q && {written_camera_q, written_frame_q[0]} == b[1:0]
                    && state[b] == BUFFER_OPEN && frame[b] == written_frame_q)
                    written[b] <= 1'b1;

                if (band_done_valid && band_done_buffer == b[1:0]) begin
                    bands_left[b] <= bands_left[b] - 6'd1;
                    bands_clear[b] <= bands_left[b] == 6'd1;
                end

                if (!enable_q && state[b] == BUFFER_OPEN)
                    stopped[b] <= 1'b1;

                // open, kill, close and release
                if (open_now[b]) begin
                    state[b] <= BUFFER_OPEN;
                    frame[b] <= number_q[16*c +: 16];
                    status[b] <= STATUS_GOOD;
                    bands_left[b] <= TOTAL_BANDS;
                    bands_clear[b] <= 1'b0;
                    ended[b] <= 1'b0;
                    written[b] <= 1'b0;
                    stopped[b] <= 1'b0;
                    close_sent[b] <= 1'b0;
                end else if (kill_now[b]) begin
                    state[b] <= BUFFER_KILLED;
                    status[b] <= kill_status[b];
                    flush_wanted[b] <= 1'b1;
                end else if (good_close[b]) begin
                    state[b] <= BUFFER_CLOSED;
                    close_wanted[b] <= 1'b1;
                end else if (state[b] == BUFFER_KILLED && !flush_wanted[b] && windows_idle[b]) begin
                    state[b] <= BUFFER_CLOSED;
                    close_wanted[b] <= 1'b1;
                end else if (state[b] == BUFFER_CLOSED && close_sent[b] && !buffer_busy[b]) begin
                    state[b] <= BUFFER_FREE;
                end

                if (close_issue && !close_pick[16] && close_pick_buffer == b[1:0])
                    close_wanted[b] <= 1'b0;
                if (close_valid && close_ready && close_source == {1'b0, b[1:0]})
                    close_sent[b] <= 1'b1;

                // A killed frame that was not fully written may still have a write command in
                // flight, so its buffer waits for the drain time after its capture has ended.
                if (drop_now[b] || (kill_now[b] && !written[b])) begin
                    unsettled[b] <= 1'b1;
                    drain[b] <= {DRAIN_BITS{1'b0}};
                end else if (capturing[c] && capture_frame[c][0] == b[0]) begin
                    drain[b] <= {DRAIN_BITS{1'b0}};
                end else if (unsettled[b] && port_up_q) begin
                    drain[b] <= drain[b] + {{(DRAIN_BITS-1){1'b0}}, 1'b1};
                    if (drain[b] == {DRAIN_BITS{1'b1}})
                        unsettled[b] <= 1'b0;
                end

                drop_buffer[b] <= !(state[b] == BUFFER_OPEN && !written[b]) || kill_now[b];

                // Refuse new frames of this parity from a drop until the next open, so the cells
                // of a frame that was not taken never reach the older frame held in the buffer
                if (open_now[b])
                    drop_new_frame[b] <= 1'b0;
                else if (drop_now[b])
                    drop_new_frame[b] <= 1'b1;
            end

            // flush one killed frame at a time
            if (flush_active) begin
                if (flush_done_q) begin
                    flush_active <= 1'b0;
                    flush_wanted[flush_buffer] <= 1'b0;
                end
            end else if (flush_pick_valid) begin
                if (windows_idle[flush_pick]) begin
                    flush_wanted[flush_pick] <= 1'b0;
                end else begin
                    flush_active <= 1'b1;
                    flush_buffer <= flush_pick;
                    flush_valid <= 1'b1;
                    flush_camera <= flush_pick[1];
                    flush_frame <= frame[flush_pick];
                end
            end
        end
    end

    // Window latency, sampled from the admission of a window in the first row of a ring column to
    // the first done report of that column. No other window of the column can be in the engines
    // then, since the column was retired before its band took it. A flush may remove the sampled
    // window, so it ends the sample. A frame is late once its timer is below the latency and an
    // eighth.
    reg        probe_active;
    reg [5:0]  probe_col;
    reg [23:0] probe_count;
    reg [23:0] latency;
    reg [24:0] late_sum;
    reg [23:0] late_limit;
    reg [24:0] urgent_sum;
    reg [23:0] urgent_limit;

    always @(posedge clk) begin
        if (rst) begin
            probe_active <= 1'b0;
            probe_count <= 24'd0;
            latency <= 24'd0;
        end else if (probe_active) begin
            probe_count <= probe_count + {23'd0, probe_count != 24'hffffff};
            if (done_valid_q && done_col_q == probe_col) begin
                probe_active <= 1'b0;
                latency <= probe_count;
            end else if (flush_active) begin
                probe_active <= 1'b0;
            end
        end else if (win_valid && win_ready && win_ring_row == 4'd0 && !flush_active) begin
            probe_active <= 1'b1;
            probe_count <= 24'd2;
        end
        if (!probe_active)
            probe_col <= win_ring_col;
        late_sum <= {1'b0, latency} + {4'd0, latency[23:3]};
        late_limit <= late_sum[24] ? 24'hffffff : late_sum[23:0];
        urgent_sum <= {1'b0, late_limit} + {1'b0, latency};
        urgent_limit <= urgent_sum[24] ? 24'hffffff : urgent_sum[23:0];
        for (l = 0; l < 4; l = l + 1) begin
            if (rst || open_now[l])
                late[l] <= 1'b0;
            else if (state[l] == BUFFER_OPEN && ended[l] && timer[l] != 24'd0 && timer[l] <= late_limit)
                late[l] <= 1'b1;
            urgent[l] <= !rst && !open_now[l] && state[l] == BUFFER_OPEN && ended[l] && timer[l] != 24'd0
                         && timer[l] <= urgent_limit && !late[l];
        end
    end

    // Windows of each camera in the engines, for the share
    always @(posedge clk) begin
        flight0 <= {1'b0, windows[0]} + {1'b0, windows[1]};
        flight1 <= {1'b0, windows[2]} + {1'b0, windows[3]};
    end

    // Idle once disabled and drained
    always @(posedge clk) begin
        if (rst)
            detect_idle <= 1'b0;
        else
            detect_idle <= !enable_q && !detect_enable && state[0] == BUFFER_FREE && state[1] == BUFFER_FREE
                           && state[2] == BUFFER_FREE && state[3] == BUFFER_FREE && ring_empty && slice_empty
                           && !reader_busy && engines_idle_q && !close_valid
                           && order_write[0] == order_read[0] && order_write[1] == order_read[1]
                           && !flush_active && flush_wanted == 4'd0;
    end

    // Band tables and choice
    wire [3:0] buffer_open = open_now;

    sched_pick pick (
        .clk             (clk),
        .rst             (rst),
        .buffer_open     (buffer_open),
        .row_valid       (row_valid_q && state[{row_camera_q, row_frame_q[0]}] == BUFFER_OPEN
                          && frame[{row_camera_q, row_frame_q[0]}] == row_frame_q),
        .row_buffer      ({row_camera_q, row_frame_q[0]}),
        .row_scale       (row_scale_q),
        .row_row         (row_row_q),
        .buffer_eligible (buffer_eligible),
        .newest_parity   (newest_parity),
        .flight0         (flight0),
        .flight1         (flight1),
        .latency         (latency),
        .ring_waiting    (ring_waiting),
        .buffer_urgent   (urgent),
        .camera_urgent   (camera_urgent),
        .camera_claim    (camera_claim),
        .cut_valid       (cut_valid),
        .cut_buffer      (cut_buffer),
        .cut_scale       (cut_scale),
        .cut_band        (cut_band),
        .cut_col         (cut_col),
        .cut_row         (cut_row),
        .rest_pending    (rest_pending),
        .return_valid    (return_valid),
        .return_buffer   (return_buffer),
        .return_scale    (return_scale),
        .return_band     (return_band),
        .return_col      (return_col),
        .return_row      (return_row),
        .camera_waiting  (camera_waiting),
        .camera_favored  (camera_favored),
        .pick_valid      (pick_valid),
        .pick_buffer     (pick_buffer),
        .pick_scale      (pick_scale),
        .pick_band       (pick_band),
        .pick_width      (pick_width),
        .pick_win_cols   (pick_win_cols),
        .pick_last_row   (pick_last_row),
        .pick_first_col  (pick_first_col),
        .pick_skip       (pick_skip),
        .pick_first_row  (pick_first_row),
        .take            (take)
    );

    // Ring admission and retirement
    wire        start_valid, start_ready;
    wire [1:0]  start_buffer;
    wire [3:0]  start_scale, start_band;
    wire [4:0]  start_chunk;
    wire [5:0]  start_ring_col;
    wire [9:0]  ring_limit, cols_ready;
    wire [1:0]  end_status;

    sched_ring ring (
        .clk               (clk),
        .rst               (rst),
        .band_valid        (take),
        .band_room         (band_room),
        .band_buffer       (pick_buffer),
        .band_frame        (frame[pick_buffer]),
        .band_scale        (pick_scale),
        .band_index        (pick_band),
        .band_width        (pick_width),
        .band_win_cols     (pick_win_cols),
        .band_last_row     (pick_last_row),
        .band_first_col    (pick_first_col),
        .band_skip         (pick_skip),
        .band_first_row    (pick_first_row),
        .buffer_live       (buffer_live),
        .buffer_hold       (stopped),
        .share_wait        (close_timer[23:4]),
        .camera_waiting    (camera_waiting),
        .camera_favored    (camera_favored),
        .camera_claim      (camera_claim),
        .camera_urgent     (camera_urgent),
        .buffer_urgent     (urgent),
        .rest_pending      (rest_pending),
        .cut_valid         (cut_valid),
        .cut_buffer        (cut_buffer),
        .cut_scale         (cut_scale),
        .cut_band          (cut_band),
        .cut_col           (cut_col),
        .cut_row           (cut_row),
        .return_valid      (return_valid),
        .return_buffer     (return_buffer),
        .return_scale      (return_scale),
        .return_band       (return_band),
        .return_col        (return_col),
        .return_row        (return_row),
        .ring_waiting      (ring_waiting),
        .start_valid       (start_valid),
        .start_ready       (start_ready),
        .start_buffer      (start_buffer),
        .start_scale       (start_scale),
        .start_band        (start_band),
        .start_chunk       (start_chunk),
        .start_ring_col    (start_ring_col),
        .ring_limit        (ring_limit),
        .cols_ready        (cols_ready),
        .end_valid         (end_valid),
        .end_status        (end_status),
        .reader_abort      (reader_abort),
        .reader_busy       (reader_busy),
        .win_valid         (ring_win_valid),
        .win_ready         (ring_win_ready),
        .win_camera        (ring_win[47]),
        .win_frame         (ring_win[46:31]),
        .win_scale         (ring_win[30:27]),
        .win_row           (ring_win[26:19]),
        .win_col           (ring_win[18:10]),
        .win_ring_col      (ring_win[9:4]),
        .win_ring_row      (ring_win[3:0]),
        .done_valid        (done_valid_q),
        .done_ring_col     (done_col_q),
        .load_valid        (load_valid),
        .load_buffer       (load_buffer),
        .band_done_valid   (band_done_valid),
        .band_done_buffer  (band_done_buffer),
        .read_error_valid  (read_error_valid),
        .read_error_buffer (read_error_buffer),
        .buffer_busy       (buffer_busy),
        .buffer_queued     (ring_queued),
        .empty             (ring_empty)
    );

    // Window output slice. The engines sit across the die from the ring, so the window stream
    // leaves through a register pair with a registered ready on the ring side. A window in the
    // slice counts as queued, so a flush of its frame waits until the engines have taken it.
    assign ring_win_ready = !spare_valid;
    wire slice_free = !win_valid || win_ready;

    always @(posedge clk) begin
        if (rst) begin
            win_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (slice_free) begin
            win_valid <= spare_valid || ring_win_valid;
            spare_valid <= 1'b0;
        end else if (ring_win_valid && !spare_valid) begin
            spare_valid <= 1'b1;
        end

        if (slice_free)
            {win_camera, win_frame, win_scale, win_row, win_col, win_ring_col, win_ring_row}
                <= spare_valid ? spare_win : ring_win;
        if (!slice_free && !spare_valid)
            spare_win <= ring_win;
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_queued
            assign buffer_queued[g] = ring_queued[g] || (win_valid && {win_camera, win_frame[0]} == g)
                                      || (spare_valid && {spare_win[47], spare_win[31]} == g);
        end
    endgenerate

    assign slice_empty = !win_valid && !spare_valid;

    band_reader reader (
        .clk            (clk),
        .rst            (rst),
        .start_valid    (start_valid),
        .start_ready    (start_ready),
        .start_buffer   (start_buffer),
        .start_scale    (start_scale),
        .start_band     (start_band),
        .start_chunk    (start_chunk),
        .start_ring_col (start_ring_col),
        .ring_limit     (ring_limit),
        .cols_ready     (cols_ready),
        .end_valid      (end_valid),
        .end_status     (end_status),
        .abort          (reader_abort),
        .busy           (reader_busy),
        .cmd_rst        (cmd_rst),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .cmd_write      (cmd_write),
        .cmd_addr       (cmd_addr),
        .cmd_len        (cmd_len),
        .rdata_valid    (rdata_valid),
        .rdata          (rdata),
        .rdata_error    (rdata_error),
        .port_up        (port_up),
        .cache_wr_valid (cache_wr_valid),
        .cache_wr_ready (cache_wr_ready),
        .cache_wr_col   (cache_wr_col),
        .cache_wr_row   (cache_wr_row),
        .cache_wr_data  (cache_wr_data)
    );

endmodule

`default_nettype wire
