// Ring admission and retirement
`default_nettype none

module sched_ring (
    input  wire        clk,
    input  wire        rst,

    // New band from the scheduler
    input  wire        band_valid,
    output wire        band_room,
    input  wire [1:0]  band_buffer,
    input  wire [15:0] band_frame,
    input  wire [3:0]  band_scale,
    input  wire [3:0]  band_index,
    input  wire [8:0]  band_width,
    input  wire [8:0]  band_win_cols,
    input  wire [3:0]  band_last_row,
    input  wire [8:0]  band_first_col,
    input  wire [3:0]  band_skip,
    input  wire [3:0]  band_first_row,

    // Frame state per buffer
    input  wire [3:0]  buffer_live,
    input  wire [3:0]  buffer_hold,

    // Share state and the rest of a cut band
    input  wire [19:0] share_wait,
    input  wire [1:0]  camera_waiting,
    input  wire [1:0]  camera_favored,
    input  wire [1:0]  camera_claim,
    input  wire [1:0]  camera_urgent,
    input  wire [3:0]  buffer_urgent,
    input  wire [3:0]  rest_pending,
    output reg         cut_valid,
    output reg  [1:0]  cut_buffer,
    output reg  [3:0]  cut_scale,
    output reg  [3:0]  cut_band,
    output reg  [8:0]  cut_col,
    output reg  [3:0]  cut_row,
    output reg         return_valid,
    output reg  [1:0]  return_buffer,
    output reg  [3:0]  return_scale,
    output reg  [3:0]  return_band,
    output reg  [8:0]  return_col,
    output reg  [3:0]  return_row,
    output reg  [1:0]  ring_waiting,

    // Band reader control
    output reg         start_valid,
    input  wire        start_ready,
    output reg  [1:0]  start_buffer,
    output reg  [3:0]  start_scale,
    output reg  [3:0]  start_band,
    output reg  [4:0]  start_chunk,
    output reg  [5:0]  start_ring_col,
    output reg  [9:0]  ring_limit,
    input  wire [9:0]  cols_ready,
    input  wire        end_valid,
    input  wire [1:0]  end_status,
    output reg         reader_abort,
    input  wire        reader_busy,

    // Windows to the engines
    output reg         win_valid,
    input  wire        win_ready,
    output reg         win_camera,
    output reg  [15:0] win_frame,
    output reg  [3:0]  win_scale,
    output reg  [7:0]  win_row,
    output reg  [8:0]  win_col,
    output reg  [5:0]  win_ring_col,
    output reg  [3:0]  win_ring_row,

    // Done reports, registered by the caller
    input  wire        done_valid,
    input  wire [5:0]  done_ring_col,

    // Events for the frame control
    output reg         load_valid,
    output reg  [1:0]  load_buffer,
    output reg         band_done_valid,
    output reg  [1:0]  band_done_buffer,
    output reg         read_error_valid,
    output reg  [1:0]  read_error_buffer,
    output wire [3:0]  buffer_busy,
    output wire [3:0]  buffer_queued,
    output wire        empty
);

    integer i, j;

    // Band slots, 0 is the band being admitted, the newest is the reader's
    (* mem2reg *) reg        slot_valid     [0:1];
    (* mem2reg *) reg [1:0]  slot_buffer    [0:1];
    (* mem2reg *) reg [15:0] slot_frame     [0:1];
    (* mem2reg *) reg [3:0]  slot_scale     [0:1];
    (* mem2reg *) reg [3:0]  slot_index     [0:1];
    (* mem2reg *) reg [11:0] slot_start     [0:1];
    (* mem2reg *) reg [8:0]  slot_width     [0:1];
    (* mem2reg *) reg [8:0]  slot_win_cols  [0:1];
    (* mem2reg *) reg [3:0]  slot_last_row  [0:1];
    (* mem2reg *) reg [8:0]  slot_first_col [0:1];
    (* mem2reg *) reg [3:0]  slot_skip      [0:1];
    (* mem2reg *) reg [3:0]  slot_first_row [0:1];
    (* mem2reg *) reg        slot_cut       [0:1];
    (* mem2reg *) reg        slot_started   [0:1];
    (* mem2reg *) reg        slot_read_done [0:1];
    (* mem2reg *) reg        slot_read_ok   [0:1];

    // Ring pointers in absolute columns, modulo 4096
    reg [11:0] retire_pointer;
    reg [11:0] alloc_pointer;

    // Ring column state
    (* mem2reg *) reg [4:0]  column_count [0:63];
    reg [63:0] column_closed;

    // Walker over the head band, with its absolute column
    reg [8:0]  walk_col;
    reg [3:0]  walk_row;
    reg [11:0] head_column;

    // Reader band and its buffer
    wire       reader_slot = slot_valid[1];
    wire       reader_band = slot_valid[reader_slot] && !slot_read_done[reader_slot];
    reg  [1:0] reader_buffer;

    // Head band
    wire        head_valid = slot_valid[0];
    wire [1:0]  head_buffer = slot_buffer[0];
    wire        head_camera = head_buffer[1];
    wire        head_live = buffer_live[head_buffer] && !slot_cut[0];
    wire        head_hold = buffer_hold[head_buffer];
    wire [11:0] head_ahead = head_column - retire_pointer;

    // A killed band's column may be skipped once its ring slot is free. The flag is registered
    // and ignored for a cycle after the walker moves, and the retire pointer only advances, so
    // a stale flag can only be low.
    reg         head_in_ring;
    reg         head_moved;
    wire [9:0]  head_cols = !slot_valid[0] || !slot_started[0] ? 10'd0 :
                            slot_read_done[0] ? (slot_read_ok[0] ? {1'b0, slot_width[0]} : 10'd0) :
                            cols_ready;

    // Columns in the ring and the counts the walker needs, all registered. The count only grows
    // within a band and is ignored for a cycle after a band enters the head slot.
    reg  [9:0]  head_ready;
    reg         head_new;

    // The first window column of a band waits until the second chunk is in the ring too, or the
    // band is complete. Alone it would give the engines 16 windows for the whole time the reader
    // spends on the second chunk, which every later window of the band needs.
    reg         head_wide;
    reg  [9:0]  need_window;
    reg  [9:0]  need_tail;

    // Walker position flags, registered with the column
    reg         head_end;
    reg         head_windows;

    // Second window register, so the walker never waits on win_ready
    reg         hold_valid;
    reg         hold_camera;
    reg  [15:0] hold_frame;
    reg  [3:0]  hold_scale;
    reg  [7:0]  hold_row;
    reg  [8:0]  hold_col;
    reg  [5:0]  hold_ring_col;
    reg  [3:0]  hold_ring_row;

    // Ring updates, applied a cycle after the walker decides
    reg         update_load;
    reg         update_close;
    reg  [5:0]  update_column;

    // Cut the head band at the next window once the other camera has been owed engine time for the
    // share wait, at least 4,096 cycles, and hand its rest back to the scheduler. A band of the
    // same camera behind it would take the head in turn, so it is cut too and handed back whole.
    reg        cut_wanted;
    reg        head_admitted;
    reg        wait_camera;
    reg        wait_done;
    reg [19:0] wait_count;
    reg [19:0] wait_limit;
    wire slot_waiting = slot_valid[1] && !slot_cut[1] && buffer_live[slot_buffer[1]];
    wire other_in_slot = slot_waiting && slot_buffer[1][1] != head_camera;
    wire same_in_slot = slot_waiting && slot_buffer[1][1] == head_camera;
    wire other_favored = head_camera ? camera_favored[0] : camera_favored[1];
    wire other_owed = other_favored && ((head_camera ? camera_waiting[0] : camera_waiting[1]) || other_in_slot);
    // A band of an urgent frame of the other camera is put at the head at once, unless the head's
    // camera is owed more than half the engines for a window latency. An urgent head band is cut
    // for the share only when the other camera is urgent too or is owed more than that.
    wire head_urgent = buffer_urgent[head_buffer];
    wire other_urgent = (head_camera ? camera_urgent[0] : camera_urgent[1])
                        || (other_in_slot && buffer_urgent[slot_buffer[1]]);
    wire head_claim = head_camera ? camera_claim[1] : camera_claim[0];
    wire other_claim = head_camera ? camera_claim[0] : camera_claim[1];
    wire cut_now = cut_wanted && head_valid && !head_end && head_live && !head_hold && head_windows
                   && !head_new;

    always @(posedge clk) begin
        wait_limit <= share_wait[19:12] == 8'd0 ? 20'd4096 : share_wait;
        wait_camera <= head_camera;
        ring_waiting <= rst ? 2'b00 : {slot_waiting && slot_buffer[1][1], slot_waiting && !slot_buffer[1][1]};
        if (rst || !head_valid || !other_favored || head_camera != wait_camera) begin
            wait_count <= 20'd0;
            wait_done <= 1'b0;
        end else if (!wait_done) begin
            wait_count <= wait_count + 20'd1;
            wait_done <= wait_count >= wait_limit;
        end
        cut_wanted <= !rst && ((wait_done && other_owed && !(head_urgent && !other_urgent && !other_claim))
                               || (other_urgent && !head_urgent && !head_claim))
                      && !rest_pending[head_buffer] && head_admitted && !slot_cut[0] && !cut_now;
    end

    // Walker decisions
    wire walk_skip = head_valid && !head_end && !head_live && slot_read_done[0] && head_in_ring && !head_moved;
    wire walk_window = head_valid && !head_end && head_live && !head_hold && head_windows && !cut_now
                       && !hold_valid && !head_new && head_ready >= need_window
                       && (walk_col != 9'd0 || head_wide);
    wire walk_tail = head_valid && !head_end && head_live && !head_windows
                     && !head_new && head_ready >= need_tail;
    wire walk_close = walk_skip || walk_tail || (walk_window && walk_row == slot_last_row[0]);
    wire head_finish = head_valid && head_end && slot_read_done[0];

    // Retirement of the oldest column. A column that is closed with no window in use stays so
    // until it retires, so its registered free flag can only be late, never early. The retire
    // decision is registered too, from the flag at the pointer or, while a column retires, at the
    // next one, so columns still retire one a cycle.
    reg  [63:0] column_free;
    reg         retire;
    reg  [11:0] retire_next_pointer;
    wire [5:0]  retire_slot = retire_pointer[5:0];
    wire [5:0]  retire_next_slot = retire_next_pointer[5:0];
    wire        retire_here = retire_pointer != alloc_pointer && column_free[retire_slot];
    wire        retire_ahead = retire_next_pointer != alloc_pointer && column_free[retire_next_slot];

    wire add = band_valid && band_room;
    assign band_room = !start_valid && !reader_band && !(slot_valid[0] && slot_valid[1]);
    wire add_slot = head_finish ? slot_valid[1] : slot_valid[0];

    // Abort the reader's band once its frame is killed. The register holds abort for one cycle
    // after the band ends, while the reader is idle and ignores it, and no new band can be
    // accepted before the cycle after that.
    always @(posedge clk)
        reader_abort <= !rst && reader_band && slot_started[reader_slot]
                        && (!buffer_live[slot_buffer[reader_slot]] || slot_cut[reader_slot]);

    assign buffer_busy[0] = (slot_valid[0] && slot_buffer[0] == 2'd0) || (slot_valid[1] && slot_buffer[1] == 2'd0)
                            || (reader_busy && reader_buffer == 2'd0);
    assign buffer_busy[1] = (slot_valid[0] && slot_buffer[0] == 2'd1) || (slot_valid[1] && slot_buffer[1] == 2'd1)
                            || (reader_busy && reader_buffer == 2'd1);
    assign buffer_busy[2] = (slot_valid[0] && slot_buffer[0] == 2'd2) || (slot_valid[1] && slot_buffer[1] == 2'd2)
                            || (reader_busy && reader_buffer == 2'd2);
    assign buffer_busy[3] = (slot_valid[0] && slot_buffer[0] == 2'd3) || (slot_valid[1] && slot_buffer[1] == 2'd3)
                            || (reader_busy && reader_buffer == 2'd3);

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_queued
            assign buffer_queued[g] = (win_valid && {win_camera, win_frame[0]} == g)
                                      || (hold_valid && {hold_camera, hold_frame[0]} == g);
        end
    endgenerate

    assign empty = !slot_valid[0] && !slot_valid[1] && !start_valid && !win_valid && !hold_valid
                   && retire_pointer == alloc_pointer;

    // Slots, reader handshake and band ends
    always @(posedge clk) begin
        band_done_valid <= 1'b0;
        read_error_valid <= 1'b0;
        if (rst) begin
            slot_valid[0] <= 1'b0;
            slot_valid[1] <= 1'b0;
            slot_cut[0] <= 1'b0;
            slot_cut[1] <= 1'b0;
            start_valid <= 1'b0;
            alloc_pointer <= 12'd0;
            reader_buffer <= 2'd0;
        end else begin
            // band end from the reader
            if (end_valid && slot_valid[reader_slot]) begin
                slot_read_done[reader_slot] <= 1'b1;
                slot_read_ok[reader_slot] <= end_status == 2'd0;
                if (end_status != 2'd0 && buffer_live[slot_buffer[reader_slot]]
                    && !(slot_cut[reader_slot] && end_status == 2'd1)) begin
                    read_error_valid <= 1'b1;
                    read_error_buffer <= slot_buffer[reader_slot];
                end
            end

            if (start_valid && start_ready) begin
                start_valid <= 1'b0;
                slot_started[reader_slot] <= 1'b1;
                reader_buffer <= start_buffer;
            end

            if (cut_now)
                slot_cut[0] <= 1'b1;
            if (cut_now && same_in_slot)
                slot_cut[1] <= 1'b1;

            // retire the head band once walked and read
            if (head_finish) begin
                if (head_live && slot_read_ok[0]) begin
                    band_done_valid <= 1'b1;
                    band_done_buffer <= head_buffer;
                end
                slot_valid[0] <= slot_valid[1];
                slot_buffer[0] <= slot_buffer[1];
                slot_frame[0] <= slot_frame[1];
                slot_scale[0] <= slot_scale[1];
                slot_index[0] <= slot_index[1];
                slot_start[0] <= slot_start[1];
                slot_width[0] <= slot_width[1];
                slot_win_cols[0] <= slot_win_cols[1];
                slot_last_row[0] <= slot_last_row[1];
                slot_first_col[0] <= slot_first_col[1];
                slot_skip[0] <= slot_skip[1];
                slot_first_row[0] <= slot_first_row[1];
                slot_cut[0] <= slot_cut[1];
                slot_started[0] <= slot_started[1] || (start_valid && start_ready);
                slot_read_done[0] <= slot_read_done[1] || (end_valid && reader_slot);
                slot_read_ok[0] <= (end_valid && reader_slot) ? end_status == 2'd0 : slot_read_ok[1];
                slot_valid[1] <= 1'b0;
            end

            // take a new band into the free slot
            if (add) begin
                slot_valid[add_slot] <= 1'b1;
                slot_buffer[add_slot] <= band_buffer;
                slot_frame[add_slot] <= band_frame;
                slot_scale[add_slot] <= band_scale;
                slot_index[add_slot] <= band_index;
                slot_start[add_slot] <= alloc_pointer;
                slot_width[add_slot] <= band_width;
                slot_win_cols[add_slot] <= band_win_cols;
                slot_last_row[add_slot] <= band_last_row;
                slot_first_col[add_slot] <= band_first_col;
                slot_skip[add_slot] <= band_skip;
                slot_first_row[add_slot] <= band_first_row;
                slot_cut[add_slot] <= 1'b0;
                slot_started[add_slot] <= 1'b0;
                slot_read_done[add_slot] <= 1'b0;
                slot_read_ok[add_slot] <= 1'b0;
                alloc_pointer <= alloc_pointer + {3'd0, band_width};
                start_valid <= 1'b1;
                start_buffer <= band_buffer;
                start_scale <= band_scale;
                start_band <= band_index;
                start_chunk <= band_first_col[8:4];
                start_ring_col <= alloc_pointer[5:0] - {band_first_col[5:4], 4'd0};
            end
        end
    end

    // Ring limit of the reader's band, in band columns
    wire [11:0] limit_start = slot_start[reader_slot];
    wire [11:0] limit_room = retire_pointer + 12'd64 - limit_start;
    wire [8:0]  limit_width = slot_width[reader_slot];

    always @(posedge clk) begin
        if (rst)
            ring_limit <= 10'd0;
        else if (limit_room[11])
            ring_limit <= 10'd0;
        else if (limit_room > {3'd0, limit_width})
            ring_limit <= {1'b0, limit_width};
        else
            ring_limit <= limit_room[9:0];
    end

    // Walk the head band's columns and admit its windows
    always @(posedge clk) begin
        head_in_ring <= head_ahead < 12'd64;
        head_moved <= rst || head_finish || walk_skip || walk_tail || walk_window;
        head_ready <= head_cols;
        head_wide <= head_cols > 10'd16 || head_cols == {1'b0, slot_width[0]};
        head_new <= rst || head_finish || (add && !add_slot);
    end

    always @(posedge clk) begin
        load_valid <= 1'b0;
        if (rst) begin
            walk_col <= 9'd0;
            walk_row <= 4'd0;
            head_column <= 12'd0;
            head_end <= 1'b0;
            head_windows <= 1'b1;
            need_window <= 10'd16;
            need_tail <= 10'd1;
        end else begin
            // The next head starts where the allocation stands when no band follows. A rest's
            // columns before its first window column are closed without windows, and that column
            // starts at the rest's first row.
            if (head_finish) begin
                walk_col <= 9'd0;
                walk_row <= slot_valid[1] ? (slot_skip[1] == 4'd0 ? slot_first_row[1] : 4'd0) :
                            (add && band_skip == 4'd0 ? band_first_row : 4'd0);
                head_column <= slot_valid[1] ? slot_start[1] : alloc_pointer;
                head_end <= 1'b0;
                head_windows <= slot_valid[1] ? slot_skip[1] == 4'd0 : !add || band_skip == 4'd0;
                need_window <= 10'd16;
                need_tail <= 10'd1;
            end else if (walk_skip || walk_tail || (walk_window && walk_row == slot_last_row[0])) begin
                walk_col <= walk_col + 9'd1;
                walk_row <= walk_col + 9'd1 == {5'd0, slot_skip[0]} ? slot_first_row[0] : 4'd0;
                head_column <= head_column + 12'd1;
                head_end <= walk_col + 9'd1 == slot_width[0];
                head_windows <= walk_col + 9'd1 >= {5'd0, slot_skip[0]} && walk_col + 9'd1 < slot_win_cols[0];
                need_window <= need_window + 10'd1;
                need_tail <= need_tail + 10'd1;
            end else if (walk_window) begin
                walk_row <= walk_row + 4'd1;
            end else if (add && !add_slot) begin
                walk_row <= band_skip == 4'd0 ? band_first_row : 4'd0;
                head_windows <= band_skip == 4'd0;
            end

            if (walk_window) begin
                load_valid <= 1'b1;
                load_buffer <= head_buffer;
            end
        end
    end

    // Report the rest of a cut band from the column the walker stands at
    always @(posedge clk) begin
        head_admitted <= !rst && !head_finish && (head_admitted || walk_window);
        cut_valid <= !rst && cut_now;
        cut_buffer <= head_buffer;
        cut_scale <= slot_scale[0];
        cut_band <= slot_index[0];
        cut_col <= slot_first_col[0] + walk_col;
        cut_row <= walk_row;
    end

    // Hand back a band of the head's camera from the reader's slot, cut with the head
    always @(posedge clk) begin
        return_valid <= !rst && cut_now && same_in_slot && buffer_live[slot_buffer[1]];
        return_buffer <= slot_buffer[1];
        return_scale <= slot_scale[1];
        return_band <= slot_index[1];
        return_col <= slot_first_col[1] | {5'd0, slot_skip[1]};
        return_row <= slot_first_row[1];
    end

    // Window registers: the offered window and one behind it
    wire out_free = !win_valid || win_ready;

    always @(posedge clk) begin
        if (rst) begin
            win_valid <= 1'b0;
            hold_valid <= 1'b0;
        end else if (out_free) begin
            win_valid <= hold_valid || walk_window;
            hold_valid <= 1'b0;
        end else if (walk_window) begin
            hold_valid <= 1'b1;
        end

        if (out_free && hold_valid) begin
            win_camera <= hold_camera;
            win_frame <= hold_frame;
            win_scale <= hold_scale;
            win_row <= hold_row;
            win_col <= hold_col;
            win_ring_col <= hold_ring_col;
            win_ring_row <= hold_ring_row;
        end else if (out_free) begin
            win_camera <= head_buffer[1];
            win_frame <= slot_frame[0];
            win_scale <= slot_scale[0];
            win_row <= {slot_index[0], walk_row};
            win_col <= slot_first_col[0] + walk_col;
            win_ring_col <= head_column[5:0];
            win_ring_row <= walk_row;
        end

        if (!out_free && walk_window) begin
            hold_camera <= head_buffer[1];
            hold_frame <= slot_frame[0];
            hold_scale <= slot_scale[0];
            hold_row <= {slot_index[0], walk_row};
            hold_col <= slot_first_col[0] + walk_col;
            hold_ring_col <= head_column[5:0];
            hold_ring_row <= walk_row;
        end
    end

    always @(posedge clk) begin
        update_load <= !rst && walk_window;
        update_close <= !rst && walk_close;
        update_column <= head_column[5:0];
    end

    // Count windows in use per ring column and retire columns in order
    always @(posedge clk) begin
        for (j = 0; j < 64; j = j + 1)
            column_free[j] <= !rst && column_closed[j] && column_count[j] == 5'd0
                              && !(retire && retire_slot == j[5:0]);
    end

    always @(posedge clk)
        retire <= !rst && (retire ? retire_ahead : retire_here);

    always @(posedge clk) begin
        if (rst) begin
            retire_pointer <= 12'd0;
            retire_next_pointer <= 12'd1;
            column_closed <= 64'd0;
            for (i = 0; i < 64; i = i + 1)
                column_count[i] <= 5'd0;
        end else begin
            for (i = 0; i < 64; i = i + 1) begin
                if ((update_load && update_column == i[5:0]) != (done_valid && done_ring_col == i[5:0]))
                    column_count[i] <= column_count[i] + ((update_load && update_column == i[5:0]) ? 5'd1 : 5'h1f);
            end
            if (update_close)
                column_closed[update_column] <= 1'b1;
            if (retire) begin
                column_closed[retire_slot] <= 1'b0;
                retire_pointer <= retire_next_pointer;
                retire_next_pointer <= retire_next_pointer + 12'd1;
            end
        end
    end

endmodule

`default_nettype wire
