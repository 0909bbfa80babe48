// Pyramid writer
`default_nettype none

module pyramid_writer (
    input  wire        clk,
    input  wire        rst,

    // Merged scale cell streams of both cameras
    input  wire        cam0_valid,
    output wire        cam0_ready,
    input  wire [15:0] cam0_frame,
    input  wire [3:0]  cam0_scale,
    input  wire [7:0]  cam0_row,
    input  wire [8:0]  cam0_col,
    input  wire [79:0] cam0_data,

    input  wire        cam1_valid,
    output wire        cam1_ready,
    input  wire [15:0] cam1_frame,
    input  wire [3:0]  cam1_scale,
    input  wire [7:0]  cam1_row,
    input  wire [8:0]  cam1_col,
    input  wire [79:0] cam1_data,

    input  wire [3:0]  drop_buffer,
    input  wire [3:0]  drop_new_frame,

    // SDRAM arbiter client port 0
    output wire        cmd_valid,
    input  wire        cmd_ready,
    output wire        cmd_write,
    output reg  [23:0] cmd_addr,
    output reg  [5:0]  cmd_len,
    output wire        wdata_valid,
    input  wire        wdata_ready,
    output wire [63:0] wdata,
    output wire [7:0]  wmask,
    input  wire        port_up,

    // Frame control
    output reg         row_done_valid,
    output reg         row_done_camera,
    output reg  [15:0] row_done_frame,
    output reg  [3:0]  row_done_scale,
    output reg  [7:0]  row_done_row,
    output reg         frame_written_valid,
    output reg         frame_written_camera,
    output reg  [15:0] frame_written_frame
);

    // Waive warnings from the shared geometry header, whose other tables this unit does not use
    /* verilator lint_off UNUSEDPARAM */
    /* verilator lint_off WIDTHTRUNC */
`include "geometry.vh"
    /* verilator lint_on WIDTHTRUNC */
    /* verilator lint_on UNUSEDPARAM */

    // Each stream (camera and scale) owns 50 staging words, a 30-word half for 24 cells and a
    // 20-word half for 16, so every chunk starts and ends on a cell boundary
    function [9:0] region_base;
        input [4:0] stream;
        region_base = {stream, 5'd0} + {1'b0, stream, 4'd0} + {4'd0, stream, 1'b0};
    endfunction

    function [3:0] stream_scale;
        input [4:0] stream;
        stream_scale = stream >= 5'd10 ? stream[3:0] - 4'd10 : stream[3:0];
    endfunction

    // Group of 40 cells that a column falls in
    function [2:0] cell_group_of;
        input [8:0] col;
        begin
            if (col >= 9'd280)
                cell_group_of = 3'd7;
            else if (col >= 9'd240)
                cell_group_of = 3'd6;
            else if (col >= 9'd200)
                cell_group_of = 3'd5;
            else if (col >= 9'd160)
                cell_group_of = 3'd4;
            else if (col >= 9'd120)
                cell_group_of = 3'd3;
            else if (col >= 9'd80)
                cell_group_of = 3'd2;
            else if (col >= 9'd40)
                cell_group_of = 3'd1;
            else
                cell_group_of = 3'd0;
        end
    endfunction

    // Placement fields of a cell: group, position in the group, last cell of its row
    function [9:0] placement;
        input [3:0] scale;
        input [8:0] col;
        reg   [2:0] group;
        begin
            group = cell_group_of(col);
            placement = {group, col[5:0] - ({group[0], 5'd0} + {group, 3'd0}),
                         col == scale_cells_w(scale) - 9'd1};
        end
    endfunction

    // One input register per camera, which also holds the cell's placement. The cell
    // stage takes at most one cell in three cycles, so a single entry is enough.
    reg          in0_valid, in1_valid;
    reg  [126:0] in0_data, in1_data;
    wire         in0_ready, in1_ready;

    assign cam0_ready = !rst && !in0_valid;
    assign cam1_ready = !rst && !in1_valid;

    always @(posedge clk) begin
        if (rst) begin
            in0_valid <= 1'b0;
            in1_valid <= 1'b0;
        end else begin
            if (cam0_valid && cam0_ready)
                in0_valid <= 1'b1;
            else if (in0_ready)
                in0_valid <= 1'b0;
            if (cam1_valid && cam1_ready)
                in1_valid <= 1'b1;
            else if (in1_ready)
                in1_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (cam0_valid && cam0_ready)
            in0_data <= {placement(cam0_scale, cam0_col), cam0_frame, cam0_scale, cam0_row, cam0_col, cam0_data};
        if (cam1_valid && cam1_ready)
            in1_data <= {placement(cam1_scale, cam1_col), cam1_frame, cam1_scale, cam1_row, cam1_col, cam1_data};
    end

    // Chunk state of the 40 halves, index {stream, half}
    reg  [39:0] half_ready;
    reg  [39:0] half_behind;
    reg  [15:0] stream_frame [0:19];

    // Per stream: discarding until its next frame, and which halves are being filled.
    // Only the cell stage touches these, so they sit in LUT RAM behind a valid bit.
    (* ram_style = "distributed" *) reg [2:0] stream_flags [0:31];
    reg  [19:0] stream_known;

    // Chunk records: row end, row, first word in the row, data words
    (* ram_style = "distributed" *) reg [22:0] half_record [0:63];

    // Send state, declared here because the cell stage reads it
    localparam [1:0] SEND_IDLE = 2'd0;
    localparam [1:0] SEND_LOOK = 2'd1;
    localparam [1:0] SEND_CMD  = 2'd2;
    localparam [1:0] SEND_DATA = 2'd3;

    reg  [1:0]  send_state;
    reg  [5:0]  send_index;

    // Cell stage: a check cycle, then one write per word the cell touches
    localparam [1:0] CELL_EMPTY  = 2'd0;
    localparam [1:0] CELL_CHECK  = 2'd1;
    localparam [1:0] CELL_FIRST  = 2'd2;
    localparam [1:0] CELL_SECOND = 2'd3;

    reg  [1:0]   cell_state;
    reg          cell_camera;
    reg  [15:0]  cell_frame;
    reg  [7:0]   cell_row;
    reg  [79:0]  cell_data;
    reg  [4:0]   cell_stream;
    reg  [2:0]   cell_group;
    reg  [5:0]   cell_position;
    reg          cell_half;
    reg          cell_new_frame;
    reg          cell_row_end;
    reg  [9:0]   cell_address;
    reg          cell_discarding;
    reg  [19:0]  cell_stream_select;
    reg          prefer_camera1;

    wire         cell_done = cell_state == CELL_SECOND || (cell_state == CELL_FIRST && cell_discarding);
    wire         load_camera1 = in1_valid && (!in0_valid || prefer_camera1);
    wire         load = (cell_state == CELL_EMPTY || cell_done) && (in0_valid || in1_valid);
    wire [126:0] load_data = load_camera1 ? in1_data : in0_data;

    assign in0_ready = load && !load_camera1;
    assign in1_ready = load && load_camera1;

    // Decide what the cell does
    wire [5:0]  cell_index = {cell_stream, cell_half};
    reg  [39:0] cell_select;
    integer     stream;

    always @* begin
        for (stream = 0; stream < 20; stream = stream + 1) begin
            cell_select[2*stream] = cell_stream_select[stream] && !cell_half;
            cell_select[2*stream + 1] = cell_stream_select[stream] && cell_half;
        end
    end

    // Look up the stream's state through its one-hot select, which is shallower than a mux
    // on the stream number
    reg  [19:0] stream_ready;
    reg  [39:0] cell_other_select;
    integer     lookup;

    always @* begin
        for (lookup = 0; lookup < 20; lookup = lookup + 1) begin
            stream_ready[lookup] = half_ready[2*lookup] || half_ready[2*lookup + 1];
            cell_other_select[2*lookup] = cell_select[2*lookup + 1];
            cell_other_select[2*lookup + 1] = cell_select[2*lookup];
        end
    end

    // A frame that starts on a stream while its buffer refuses new frames is discarded whole,
    // and the held frame's later cells still pass
    wire [1:0]  cell_buffer = {cell_camera, cell_frame[0]};
    wire        cell_dropped = drop_buffer[cell_buffer] || (cell_new_frame && drop_new_frame[cell_buffer]);
    wire        cell_known = (stream_known & cell_stream_select) != 20'd0;
    wire [2:0]  flags = cell_known ? stream_flags[cell_stream] : 3'd0;
    wire        stream_sending = send_state != SEND_IDLE && send_index[5:1] == cell_stream;
    wire        stream_pending = (stream_ready & cell_stream_select) != 20'd0 || stream_sending;
    wire        cell_chunk_start = cell_position == 6'd0 || cell_position == 6'd24;
    wire        cell_closes = cell_position == 6'd23 || cell_position == 6'd39 || cell_row_end;
    wire        cell_half_ready = (half_ready & cell_select) != 40'd0;
    wire        other_half_ready = (half_ready & cell_other_select) != 40'd0;
    wire        half_free = !cell_half_ready && !(stream_sending && send_index[0] == cell_half);

    // A new frame waits for the stream's previous chunks to leave. The send side only
    // ever frees halves, so a decision taken here still holds in the next cycle.
    wire        check_discard = cell_dropped ||
                                (!cell_new_frame && (flags[2] || (!cell_chunk_start && !(cell_half ? flags[1] : flags[0]))));
    wire        check_wait = cell_new_frame ? stream_pending :
                             (!check_discard && cell_chunk_start && !half_free);
    wire        cell_first_write = cell_state == CELL_FIRST && !cell_discarding;

    // Locate the cell's first word in its region
    wire [5:0]  cell_offset = cell_position + {2'b00, cell_position[5:2]};

    always @(posedge clk) begin
        if (rst) begin
            cell_state <= CELL_EMPTY;
            prefer_camera1 <= 1'b0;
        end else begin
            if (load) begin
                cell_state <= CELL_CHECK;
                prefer_camera1 <= !load_camera1;
            end else if (cell_done) begin
                cell_state <= CELL_EMPTY;
            end else if (cell_state == CELL_CHECK && !check_wait) begin
                cell_state <= CELL_FIRST;
            end else if (cell_state == CELL_FIRST) begin
                cell_state <= CELL_SECOND;
            end
        end
    end

    always @(posedge clk) begin
        if (load) begin
            cell_camera <= load_camera1;
            cell_frame <= load_data[116:101];
            cell_row <= load_data[96:89];
            cell_data <= load_data[79:0];
            cell_stream <= (load_camera1 ? 5'd10 : 5'd0) + {1'b0, load_data[100:97]};
            cell_stream_select <= {10'd0, 10'd1 << load_data[100:97]} << (load_camera1 ? 10 : 0);
            cell_group <= load_data[126:124];
            cell_position <= load_data[123:118];
            cell_half <= load_data[123:118] >= 6'd24;
            cell_new_frame <= load_data[96:80] == 17'd0;
            cell_row_end <= load_data[117];
        end
        if (cell_state == CELL_CHECK) begin
            cell_discarding <= check_discard;
            cell_address <= region_base(cell_stream) + {4'd0, cell_offset};
        end
    end

    // Byte placement: the cell starts at byte 2 * (position mod 4) of its first word, so both
    // words are the first eight bytes rotated by that amount. In the second word, bytes 8 and 9
    // take the two lanes after the rotation point and the padding of a row's end is zero.
    wire [2:0]   cell_byte = {cell_position[1:0], 1'b0};
    wire [63:0]  cell_low = cell_data[63:0];
    reg  [63:0]  rotated;
    reg  [63:0]  second_word;
    reg  [7:0]   first_enable;
    reg  [7:0]   second_enable;
    integer      lane;

    always @* begin
        case (cell_position[1:0])
            2'd0: rotated = cell_low;
            2'd1: rotated = {cell_low[47:0], cell_low[63:48]};
            2'd2: rotated = {cell_low[31:0], cell_low[63:32]};
            default: rotated = {cell_low[15:0], cell_low[63:16]};
        endcase
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (lane[2:0] == cell_byte)
                second_word[8*lane +: 8] = cell_data[71:64];
            else if (lane[2:0] == cell_byte + 3'd1)
                second_word[8*lane +: 8] = cell_data[79:72];
            else if (lane[2:0] > cell_byte + 3'd1)
                second_word[8*lane +: 8] = 8'd0;
            else
                second_word[8*lane +: 8] = rotated[8*lane +: 8];
        end
        first_enable = 8'hff << cell_byte;
        second_enable = cell_row_end ? 8'hff : ~(8'hff << ({1'b0, cell_byte} + 4'd2));
    end

    reg  [7:0]   stage_write_enable;
    reg  [9:0]   stage_write_address;
    reg  [63:0]  stage_write_data;

    always @* begin
        if (cell_state == CELL_SECOND) begin
            stage_write_enable = second_enable;
            stage_write_address = cell_address + 10'd1;
            stage_write_data = second_word;
        end else begin
            stage_write_enable = cell_first_write ? first_enable : 8'd0;
            stage_write_address = cell_address;
            stage_write_data = rotated;
        end
    end

    wire [9:0]  stage_read_address;
    wire [63:0] stage_read_data;

    pyramid_stage_ram stage (
        .clk(clk),
        .write_enable(stage_write_enable),
        .write_address(stage_write_address),
        .write_data(stage_write_data),
        .read_address(stage_read_address),
        .read_data(stage_read_data)
    );

    // Record a closed chunk
    wire [5:0] chunk_base = cell_half ? 6'd30 : 6'd0;
    wire [8:0] chunk_start_word = {1'b0, cell_group, 5'd0} + {2'd0, cell_group, 4'd0} +
                                  {5'd0, cell_group, 1'b0} + {3'd0, chunk_base};
    wire [4:0] chunk_words = cell_offset[4:0] + 5'd2 - chunk_base[4:0];

    always @(posedge clk) begin
        if (cell_state == CELL_SECOND && cell_closes)
            half_record[cell_index] <= {cell_row_end, cell_row, chunk_start_word, chunk_words};
    end

    // Send side: pick a chunk, issue its command, stream its words
    reg  [13:0] send_record;
    reg  [9:0]  send_base;
    reg  [5:0]  send_fetched;
    reg  [5:0]  send_delivered;
    wire        send_free;

    // Chunks of one stream leave in the order they closed. The half being claimed is left
    // out, so the encoder below can work from registers one cycle old.
    reg  [39:0] eligible;
    reg  [39:0] send_after;
    wire [39:0] send_select = 40'd1 << send_index;
    reg  [2:0]  send_group;
    reg  [2:0]  send_local;
    integer half;

    always @* begin
        for (half = 0; half < 40; half = half + 1)
            eligible[half] = half_ready[half] && !(half_behind[half] && half_ready[half ^ 1]) &&
                             !(send_state != SEND_IDLE && send_select[half]);
    end

    function [2:0] first_of_eight;
        input [7:0] bits;
        casez (bits)
            8'b???????1: first_of_eight = 3'd0;
            8'b??????10: first_of_eight = 3'd1;
            8'b?????100: first_of_eight = 3'd2;
            8'b????1000: first_of_eight = 3'd3;
            8'b???10000: first_of_eight = 3'd4;
            8'b??100000: first_of_eight = 3'd5;
            8'b?1000000: first_of_eight = 3'd6;
            default:     first_of_eight = 3'd7;
        endcase
    endfunction

    // Round robin in two register stages: the first bit in each group of eight, above the
    // last half sent and anywhere, then the first group
    reg  [4:0]  group_after;
    reg  [4:0]  group_any;
    reg  [14:0] first_after;
    reg  [14:0] first_any;
    integer group;

    always @(posedge clk) begin
        for (group = 0; group < 5; group = group + 1) begin
            group_after[group] <= !rst && (eligible[8*group +: 8] & send_after[8*group +: 8]) != 8'd0;
            group_any[group] <= !rst && eligible[8*group +: 8] != 8'd0;
            first_after[3*group +: 3] <= first_of_eight(eligible[8*group +: 8] & send_after[8*group +: 8]);
            first_any[3*group +: 3] <= first_of_eight(eligible[8*group +: 8]);
        end
    end

    wire        use_after = group_after != 5'd0;
    wire [2:0]  pick_group = first_of_eight({3'd0, use_after ? group_after : group_any});
    wire [14:0] pick_firsts = use_after ? first_after : first_any;
    wire        send_pick = send_state == SEND_IDLE && port_up && group_any != 5'd0;
    reg  [2:0]  pick_local;

    always @* begin
        case (pick_group)
            3'd0: pick_local = pick_firsts[2:0];
            3'd1: pick_local = pick_firsts[5:3];
            3'd2: pick_local = pick_firsts[8:6];
            3'd3: pick_local = pick_firsts[11:9];
            default: pick_local = pick_firsts[14:12];
        endcase
    end

    wire [5:0]  pick_index = {pick_group, pick_local};

    // Chosen chunk
    wire [4:0]  send_stream = send_index[5:1];
    wire        send_camera = send_stream >= 5'd10;
    wire [3:0]  send_scale = stream_scale(send_stream);
    wire [15:0] send_frame = stream_frame[send_stream];
    wire [1:0]  send_buffer = {send_camera, send_frame[0]};
    wire        send_row_end = send_record[13];
    wire [7:0]  send_row = send_record[12:5];
    wire [5:0]  send_words = {1'b0, send_record[4:0]};
    wire        send_grant = cmd_valid && cmd_ready;

    assign cmd_valid = !rst && send_state == SEND_CMD;
    assign cmd_write = 1'b1;

    always @(posedge clk) begin
        if (rst) begin
            send_state <= SEND_IDLE;
        end else begin
            case (send_state)
                SEND_IDLE: begin
                    if (send_pick)
                        send_state <= SEND_LOOK;
                end
                SEND_LOOK: begin
                    // Free chunks of a dropped buffer without a command
                    if (drop_buffer[send_buffer])
                        send_state <= SEND_IDLE;
                    else
                        send_state <= SEND_CMD;
                end
                SEND_CMD: begin
                    if (send_grant)
                        send_state <= SEND_DATA;
                end
                default: begin
                    if (send_free)
                        send_state <= SEND_IDLE;
                end
            endcase
        end
    end

    integer above;

    always @(posedge clk) begin
        if (rst)
            send_after <= 40'd0;
        else if (send_state == SEND_LOOK)
            for (above = 0; above < 40; above = above + 1)
                send_after[above] <= above[5:3] > send_group ||
                                     (above[5:3] == send_group && above[2:0] > send_local);

        if (send_pick) begin
            send_index <= pick_index;
            send_group <= pick_group;
            send_local <= pick_local;
        end
        if (send_state == SEND_LOOK) begin
            send_record <= {half_record[send_index][22:14], half_record[send_index][4:0]};
            cmd_addr <= {1'b0, send_buffer, send_scale, half_record[send_index][21:14],
                         half_record[send_index][13:5]};
            cmd_len <= {1'b0, half_record[send_index][4:0]} + {5'd0, half_record[send_index][0]};
            send_base <= region_base(send_stream) + (send_index[0] ? 10'd30 : 10'd0);
        end
    end

    // Feed the word queue one read ahead of wdata
    reg  [71:0] word_queue [0:1];
    reg         queue_head;
    reg  [1:0]  queue_count;
    reg         fetch_valid;
    reg         fetch_pad;
    wire        word_taken = wdata_valid && wdata_ready;
    wire        fetching = send_state != SEND_IDLE && send_state != SEND_LOOK;
    wire        fetch = fetching && send_fetched != cmd_len &&
                        {1'b0, queue_count} + {2'd0, fetch_valid} <= 3'd1;

    assign stage_read_address = send_base + {4'd0, send_fetched};
    assign wdata_valid = !rst && send_state == SEND_DATA && queue_count != 2'd0;
    assign wdata = word_queue[queue_head][63:0];
    assign wmask = word_queue[queue_head][71:64];
    assign send_free = send_state == SEND_DATA && word_taken && send_delivered + 6'd1 == cmd_len;

    always @(posedge clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
            queue_count <= 2'd0;
            queue_head <= 1'b0;
        end else begin
            fetch_valid <= fetch;
            queue_count <= queue_count + {1'b0, fetch_valid} - {1'b0, word_taken};
            if (word_taken)
                queue_head <= !queue_head;
        end
    end

    always @(posedge clk) begin
        fetch_pad <= send_fetched >= send_words;
        if (fetch_valid)
            word_queue[queue_head ^ queue_count[0]] <= fetch_pad ? 72'd0 : {8'hff, stage_read_data};
    end

    always @(posedge clk) begin
        if (send_state == SEND_LOOK) begin
            send_fetched <= 6'd0;
            send_delivered <= 6'd0;
        end else begin
            if (fetch)
                send_fetched <= send_fetched + 6'd1;
            if (word_taken)
                send_delivered <= send_delivered + 6'd1;
        end
    end

    // Update chunk state from both sides
    wire       look_drop = send_state == SEND_LOOK && drop_buffer[send_buffer];
    wire       release_half = look_drop || send_free;

    // Stream flags: a new frame clears both halves, a discard marks the stream, a chunk
    // start opens its half and a close shuts it
    reg        flags_write;
    reg  [2:0] flags_next;
    wire [1:0] half_bit = cell_half ? 2'b10 : 2'b01;

    always @* begin
        flags_write = 1'b0;
        flags_next = flags;
        if (cell_state == CELL_FIRST) begin
            if (cell_new_frame) begin
                flags_write = 1'b1;
                flags_next = cell_discarding ? 3'b100 : {1'b0, half_bit};
            end else if (cell_discarding) begin
                flags_write = 1'b1;
                flags_next = 3'b100;
            end else if (cell_chunk_start) begin
                flags_write = 1'b1;
                flags_next = {flags[2], flags[1:0] | half_bit};
            end
        end else if (cell_state == CELL_SECOND && cell_closes) begin
            flags_write = 1'b1;
            flags_next = {flags[2], flags[1:0] & ~half_bit};
        end
    end

    always @(posedge clk) begin
        if (flags_write)
            stream_flags[cell_stream] <= flags_next;
    end

    integer marked;

    always @(posedge clk) begin
        if (rst) begin
            stream_known <= 20'd0;
            half_ready <= 40'd0;
            half_behind <= 40'd0;
        end else begin
            if (flags_write)
                stream_known[cell_stream] <= 1'b1;

            for (marked = 0; marked < 40; marked = marked + 1) begin
                if (cell_state == CELL_SECOND && cell_closes && cell_select[marked]) begin
                    half_ready[marked] <= 1'b1;
                    half_behind[marked] <= other_half_ready ||
                                           (stream_sending && send_index[0] != cell_half);
                end
                if (send_state == SEND_LOOK && send_select[marked])
                    half_ready[marked] <= 1'b0;
                if (release_half && send_select[marked ^ 1])
                    half_behind[marked] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (cell_state == CELL_FIRST && cell_new_frame)
            stream_frame[cell_stream] <= cell_frame;
    end

    // Row and frame reports
    always @(posedge clk) begin
        if (rst)
            row_done_valid <= 1'b0;
        else
            row_done_valid <= send_grant && send_row_end;
        row_done_camera <= send_camera;
        row_done_frame <= send_frame;
        row_done_scale <= send_scale;
        row_done_row <= send_row;
    end

    // Collect the last rows of the ten scales, one tracker per buffer. The frame comparison is
    // registered before the tracker is updated. Reports come at least five cycles apart (command,
    // two data words, idle, look), so a tracker is never compared before its last update.
    reg  [15:0] tracked_frame [0:3];
    reg  [9:0]  tracked_scales [0:3];
    wire [1:0]  report_buffer = {row_done_camera, row_done_frame[0]};
    wire        report_last_row = row_done_row == scale_cells_h(row_done_scale) - 8'd1;

    reg         done_valid;
    reg         done_camera;
    reg  [15:0] done_frame;
    reg  [1:0]  done_buffer;
    reg         done_same;
    reg  [9:0]  done_bit;

    always @(posedge clk) begin
        if (rst)
            done_valid <= 1'b0;
        else
            done_valid <= row_done_valid && report_last_row;
        done_camera <= row_done_camera;
        done_frame <= row_done_frame;
        done_buffer <= report_buffer;
        done_same <= tracked_frame[report_buffer] == row_done_frame;
        done_bit <= 10'd1 << row_done_scale;
    end

    // The frame numbers need no reset, because a cleared tracker gives the same result
    // whether or not its frame matches
    wire [9:0]  done_scales = (done_same ? tracked_scales[done_buffer] : 10'd0) | done_bit;
    integer     tracker;

    always @(posedge clk) begin
        if (done_valid)
            tracked_frame[done_buffer] <= done_frame;
    end

    always @(posedge clk) begin
        if (rst) begin
            frame_written_valid <= 1'b0;
            for (tracker = 0; tracker < 4; tracker = tracker + 1)
                tracked_scales[tracker] <= 10'd0;
        end else begin
            frame_written_valid <= done_valid && done_scales == 10'h3ff;
            if (done_valid)
                tracked_scales[done_buffer] <= done_scales == 10'h3ff ? 10'd0 : done_scales;
        end
        frame_written_camera <= done_camera;
        frame_written_frame <= done_frame;
    end

`ifndef SYNTHESIS
    // Check the spacing of row reports that the tracker relies on
    always @(posedge clk) begin
        if (!rst && row_done_valid && done_valid) begin
            $display("pyramid_writer: row reports one cycle apart");
            $stop;
        end
    end
`endif

endmodule

`default_nettype wire
