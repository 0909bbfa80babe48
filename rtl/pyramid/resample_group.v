// Intermediate-scale resampler group
`default_nettype none

module resample_group (
    input  wire        clk,
    input  wire        rst,

    // Octave cells of one camera
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [15:0] in_frame,
    input  wire [3:0]  in_scale,
    input  wire [7:0]  in_row,
    input  wire [8:0]  in_col,
    input  wire [79:0] in_data,

    // Cells of all ten scales
    output wire        out_valid,
    input  wire        out_ready,
    output wire [15:0] out_frame,
    output wire [3:0]  out_scale,
    output wire [7:0]  out_row,
    output wire [8:0]  out_col,
    output wire [79:0] out_data
);

    // Waive warnings from the shared geometry header, whose other tables this unit does not use
    /* verilator lint_off UNUSEDPARAM */
    /* verilator lint_off WIDTHTRUNC */
`include "geometry.vh"
    /* verilator lint_on WIDTHTRUNC */
    /* verilator lint_on UNUSEDPARAM */

    // Ring layout: three rows per octave, then the O5 bytes eight to a word
    localparam [10:0] WIDTH0 = {2'b00, scale_cells_w(4'd0)};
    localparam [10:0] WIDTH1 = {2'b00, scale_cells_w(4'd4)};
    localparam [10:0] WIDTH2 = {2'b00, scale_cells_w(4'd8)};
    localparam [10:0] BASE0 = 11'd0;
    localparam [10:0] BASE1 = BASE0 + 11'd3 * WIDTH0;
    localparam [10:0] BASE2 = BASE1 + 11'd3 * WIDTH1;
    localparam [10:0] SPARE_BASE = BASE2 + 11'd3 * WIDTH2;

    // Resampled scales in priority order, octave 0 sources first
    function [3:0] target_scale;
        input [2:0] index;
        case (index)
            3'd0: target_scale = 4'd1;
            3'd1: target_scale = 4'd2;
            3'd2: target_scale = 4'd3;
            3'd3: target_scale = 4'd5;
            3'd4: target_scale = 4'd6;
            3'd5: target_scale = 4'd7;
            default: target_scale = 4'd9;
        endcase
    endfunction

    function [1:0] target_octave;
        input [2:0] index;
        case (scale_source(target_scale(index)))
            4'd0: target_octave = 2'd0;
            4'd4: target_octave = 2'd1;
            default: target_octave = 2'd2;
        endcase
    endfunction

    function [6:0] octave_targets;
        input [1:0] octave;
        integer index;
        begin
            octave_targets = 7'd0;
            for (index = 0; index < 7; index = index + 1)
                if (target_octave(index[2:0]) == octave)
                    octave_targets[index] = 1'b1;
        end
    endfunction

    function [10:0] octave_base;
        input [1:0] octave;
        case (octave)
            2'd0: octave_base = BASE0;
            2'd1: octave_base = BASE1;
            default: octave_base = BASE2;
        endcase
    endfunction

    function [10:0] octave_width;
        input [1:0] octave;
        case (octave)
            2'd0: octave_width = WIDTH0;
            2'd1: octave_width = WIDTH1;
            default: octave_width = WIDTH2;
        endcase
    endfunction

    function [10:0] slot_base;
        input [1:0] octave;
        input [1:0] slot;
        case ({octave, slot})
            4'b0000: slot_base = BASE0;
            4'b0001: slot_base = BASE0 + WIDTH0;
            4'b0010: slot_base = BASE0 + 11'd2 * WIDTH0;
            4'b0100: slot_base = BASE1;
            4'b0101: slot_base = BASE1 + WIDTH1;
            4'b0110: slot_base = BASE1 + 11'd2 * WIDTH1;
            4'b1000: slot_base = BASE2;
            4'b1001: slot_base = BASE2 + WIDTH2;
            4'b1010: slot_base = BASE2 + 11'd2 * WIDTH2;
            default: slot_base = BASE0;
        endcase
    endfunction

    function [7:0] source_last_row;
        input [2:0] index;
        source_last_row = scale_cells_h(scale_source(target_scale(index))) - 8'd1;
    endfunction

    function [8:0] source_last_col;
        input [2:0] index;
        source_last_col = scale_cells_w(scale_source(target_scale(index))) - 9'd1;
    endfunction

    // Clamped centre of a destination cell on the source grid as {x0, fraction}.
    // The argument is the accumulator (2j + 1) * step shifted right by one.
    // The bits below the fraction are dropped by the format.
    /* verilator lint_off UNUSEDSIGNAL */
    function [16:0] sample_position;
        input [25:0] half;
        input [8:0]  source_last;
        reg   [25:0] centred;
        begin
            centred = half - 26'd32768;
            if (half < 26'd32768)
                sample_position = 17'd0;
            else if (centred > {1'b0, source_last, 16'd0})
                sample_position = {source_last, 8'd0};
            else
                sample_position = centred[24:8];
        end
    endfunction

    // Fraction of the first destination row, whose y0 is always zero
    function [7:0] first_fraction;
        input [2:0] index;
        reg   [16:0] position;
        begin
            position = sample_position({8'd0, scale_step_y(target_scale(index)) >> 1},
                                       {1'b0, source_last_row(index)});
            first_fraction = position[7:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Per-octave input state
    reg  [7:0]  rows_done [0:2];
    reg  [15:0] octave_frame [0:2];
    reg  [1:0]  input_slot [0:2];
    reg  [10:0] input_base [0:2];

    // Per-scale row state
    reg  [6:0]  target_active;
    reg  [7:0]  target_row [0:6];
    reg  [25:0] target_accumulator [0:6];
    reg  [7:0]  target_y0 [0:6];
    reg  [7:0]  target_fy [0:6];
    reg  [1:0]  target_slot [0:6];
    reg  [6:0]  target_ready;

    // Engine state read by the input stage
    reg         row_open;
    reg  [2:0]  row_index;
    reg  [1:0]  row_octave;
    reg         read_valid;
    reg         read_last;
    reg  [2:0]  read_index;
    reg  [1:0]  read_octave;

    // Input cell register
    reg         take_valid;
    reg         take_second;
    reg  [15:0] take_frame;
    reg  [3:0]  take_scale;
    reg  [7:0]  take_row;
    reg  [8:0]  take_col;
    reg  [79:0] take_data;
    reg  [10:0] take_address;

    wire [1:0]  take_octave = take_scale[3:2];
    reg         take_store;
    reg         take_new_frame;
    reg  [6:0]  take_targets;

    assign in_ready = !rst && (!take_valid || take_second);

    // Check that every row the cell would overwrite has been used
    reg [6:0] slot_busy;
    integer check;

    always @* begin
        for (check = 0; check < 7; check = check + 1)
            slot_busy[check] = take_targets[check] && target_active[check] &&
                               {1'b0, take_row} > {1'b0, target_y0[check]} + 9'd2;
    end

    // Register the slot check. Rows only move forward while a cell waits here, so a result one
    // cycle old can hold a cell back but never lets it overwrite a row in use.
    reg  slot_clear;

    always @(posedge clk)
        slot_clear <= slot_busy == 7'd0;

    // A new frame waits until the engine has finished every row it can still make.
    // The ready flags lag a row completion by one cycle, so the check waits one cycle too.
    reg  take_settled;
    wire octave_in_use = (row_open && row_octave == take_octave) ||
                         (read_valid && read_octave == take_octave);
    wire frame_clear = !octave_in_use && (target_ready & take_targets) == 7'd0;
    wire take_allowed = !take_store || (take_settled && (take_new_frame ? frame_clear : slot_clear));

    // Forward the cell and store its first nine bytes one cycle after the check passes.
    // Nothing but this stage can make a passed check fail again, so the result is registered.
    reg  take_go;
    wire forward_request = take_valid && !take_second && take_go;
    wire forward_grant;
    // The address is registered in the check cycle, which every cell spends before it moves
    wire [10:0] take_row_base = take_new_frame ? octave_base(take_octave) : input_base[take_octave];
    reg  [10:0] take_cell_address;
    wire        take_row_end = {2'b00, take_col} == octave_width(take_octave) - 11'd1;

    always @(posedge clk) begin
        take_settled <= take_valid && !take_second && !(in_valid && in_ready);

        if (rst || (in_valid && in_ready))
            take_go <= 1'b0;
        else if (take_valid && !take_second && take_allowed)
            take_go <= 1'b1;

        if (rst) begin
            take_valid <= 1'b0;
            take_second <= 1'b0;
        end else begin
            if (in_valid && in_ready) begin
                take_valid <= 1'b1;
                take_second <= 1'b0;
            end else if (take_second) begin
                take_valid <= 1'b0;
                take_second <= 1'b0;
            end else if (forward_grant) begin
                take_second <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (in_valid && in_ready) begin
            take_frame <= in_frame;
            take_scale <= in_scale;
            // Decode the scale on the way in, which keeps the decode off the checks of the next cycles
            take_store <= in_scale[1:0] == 2'd0 && in_scale[3:2] != 2'd3;
            take_targets <= octave_targets(in_scale[3:2]);
            take_row <= in_row;
            take_col <= in_col;
            take_data <= in_data;
            take_new_frame <= in_row == 8'd0 && in_col == 9'd0;
        end
        take_cell_address <= take_row_base + {2'b00, take_col};
        if (forward_grant)
            take_address <= take_cell_address;
    end

    // Write the main word, then the O5 byte into its lane
    reg  [7:0]  ram_write_enable;
    reg  [10:0] ram_write_address;
    reg  [71:0] ram_write_data;

    always @* begin
        if (take_second) begin
            ram_write_enable = take_store ? (8'd1 << take_address[2:0]) : 8'd0;
            ram_write_address = SPARE_BASE + {3'd0, take_address[10:3]};
            ram_write_data = {8{1'b0, take_data[79:72]}};
        end else begin
            ram_write_enable = (forward_grant && take_store) ? 8'hff : 8'd0;
            ram_write_address = take_cell_address;
            ram_write_data = take_data[71:0];
        end
    end

    wire [10:0] ram_read_address;
    wire [71:0] ram_read_data;

    resample_ram ring (
        .clk(clk),
        .write_enable(ram_write_enable),
        .write_address(ram_write_address),
        .write_data(ram_write_data),
        .read_address(ram_read_address),
        .read_data(ram_read_data)
    );

    // Flag rows whose source rows are complete. The flags and plan_valid need no reset of their
    // own. The reset clears target_active, so they are clear two cycles after it, before any use:
    // the filter picks no row until beat first reaches 9, and a new frame waits for take_settled.
    integer rated;

    always @(posedge clk) begin
        for (rated = 0; rated < 7; rated = rated + 1) begin
            target_ready[rated] <= target_active[rated] &&
                (target_y0[rated] == source_last_row(rated[2:0]) ?
                    target_y0[rated] : target_y0[rated] + 8'd1)
                < rows_done[target_octave(rated[2:0])];
        end
    end

    // Engine: one cell in ten cycles, one channel a cycle
    reg  [3:0]  beat;
    wire        period_end = beat == 4'd9;

    reg  [2:0]  credits;
    reg  [3:0]  row_scale;
    reg  [15:0] row_frame;
    reg  [7:0]  row_number;
    reg  [7:0]  row_fy;
    reg  [10:0] row_base0;
    reg  [10:0] row_base1;
    reg  [8:0]  row_source_last;
    reg  [8:0]  row_target_last;
    reg  [17:0] row_step;
    reg  [8:0]  row_gain_luv;
    reg  [8:0]  row_gain_mag;
    reg  [8:0]  row_gain_orient;
    reg  [8:0]  row_col;
    reg  [26:0] row_accumulator;

    // Find the column taps of the next cell
    reg  [8:0]  next_x0;
    reg  [8:0]  next_x1;
    reg  [7:0]  next_fx;
    reg  [10:0] next_address_00, next_address_01, next_address_10, next_address_11;
    reg  [10:0] next_spare_00, next_spare_01, next_spare_10, next_spare_11;
    reg  [16:0] next_position;

    always @(posedge clk) begin
        next_position <= sample_position(row_accumulator[26:1], row_source_last);
        next_x0 <= next_position[16:8];
        next_x1 <= next_position[16:8] == row_source_last ? next_position[16:8] :
                   next_position[16:8] + 9'd1;
        next_fx <= next_position[7:0];
        next_address_00 <= row_base0 + {2'b00, next_x0};
        next_address_01 <= row_base0 + {2'b00, next_x1};
        next_address_10 <= row_base1 + {2'b00, next_x0};
        next_address_11 <= row_base1 + {2'b00, next_x1};
        next_spare_00 <= SPARE_BASE + {3'd0, next_address_00[10:3]};
        next_spare_01 <= SPARE_BASE + {3'd0, next_address_01[10:3]};
        next_spare_10 <= SPARE_BASE + {3'd0, next_address_10[10:3]};
        next_spare_11 <= SPARE_BASE + {3'd0, next_address_11[10:3]};
    end

    // Plan the next row every cycle from registers only. Its inputs change only at the end of
    // a period, and the plan is used there, so a plan one cycle old is still exact.
    reg         plan_valid;
    reg  [2:0]  plan_index;
    reg         row_at_last;
    wire [6:0]  exclude = (row_open ? (7'd1 << row_index) : 7'd0) |
                          (read_valid && read_last ? (7'd1 << read_index) : 7'd0);
    wire [6:0]  candidates = target_ready & ~exclude;
    reg  [2:0]  first_candidate;
    integer scan;

    always @* begin
        first_candidate = 3'd0;
        for (scan = 6; scan >= 0; scan = scan - 1)
            if (candidates[scan])
                first_candidate = scan[2:0];
    end

    always @(posedge clk) begin
        plan_valid <= candidates != 7'd0;
        plan_index <= first_candidate;
        row_at_last <= row_col == row_target_last;
    end

    wire        issue = period_end && row_open && credits != 3'd0;
    wire        issue_last = issue && row_at_last;
    wire        advance = period_end && read_valid && read_last;
    wire        pick = period_end && (!row_open || issue_last) && plan_valid;
    reg         row_load;

    always @(posedge clk) begin
        if (rst) begin
            beat <= 4'd0;
            row_open <= 1'b0;
            row_load <= 1'b0;
        end else begin
            beat <= period_end ? 4'd0 : beat + 4'd1;
            row_load <= pick;
            if (pick)
                row_open <= 1'b1;
            else if (issue_last)
                row_open <= 1'b0;
        end
    end

    // Load the row context in the cycle after the pick, well before its first issue
    wire [1:0]  load_octave = row_octave;
    wire [3:0]  load_scale = target_scale(row_index);
    wire [7:0]  load_y0 = target_y0[row_index];
    wire [1:0]  load_slot0 = target_slot[row_index];
    wire [1:0]  load_slot1 = load_y0 == source_last_row(row_index) ? load_slot0 :
                             (load_slot0 == 2'd2 ? 2'd0 : load_slot0 + 2'd1);

    // Look up the row bases a cycle later still, after the slot choice is registered
    reg         row_place;
    reg  [1:0]  place_octave;
    reg  [1:0]  place_slot0;
    reg  [1:0]  place_slot1;

    always @(posedge clk) begin
        row_place <= row_load;
        if (row_load) begin
            place_octave <= load_octave;
            place_slot0 <= load_slot0;
            place_slot1 <= load_slot1;
        end
        if (row_place) begin
            row_base0 <= slot_base(place_octave, place_slot0);
            row_base1 <= slot_base(place_octave, place_slot1);
        end
    end

    always @(posedge clk) begin
        // Keep the octave of the picked row in a register of its own, which the input stage's
        // new-frame check reads across the unit
        if (pick) begin
            row_index <= plan_index;
            row_octave <= target_octave(plan_index);
        end

        if (row_load) begin
            row_scale <= load_scale;
            row_frame <= octave_frame[load_octave];
            row_number <= target_row[row_index];
            row_fy <= target_fy[row_index];
            row_source_last <= source_last_col(row_index);
            row_target_last <= scale_cells_w(load_scale) - 9'd1;
            row_step <= scale_step_x(load_scale);
            row_gain_luv <= scale_gain_luv(load_scale);
            row_gain_mag <= scale_gain_mag(load_scale);
            row_gain_orient <= scale_gain_orient(load_scale);
            row_col <= 9'd0;
            row_accumulator <= {9'd0, scale_step_x(load_scale)};
        end else if (issue) begin
            row_col <= row_col + 9'd1;
            row_accumulator <= row_accumulator + {8'd0, row_step, 1'b0};
        end
    end

    // Prepare the next row of the scale being read
    reg  [25:0] advance_accumulator;
    reg  [7:0]  advance_y0;
    reg  [7:0]  advance_fy;
    reg  [1:0]  advance_slot;
    reg  [7:0]  advance_row;
    reg         advance_active;
    wire [1:0]  advance_step = advance_y0[1:0] - target_y0[read_index][1:0];

    // Source rows never exceed 8 bits, so bit 16 of the position is always zero
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] advance_position = sample_position({1'b0, advance_accumulator[25:1]},
                                                   {1'b0, source_last_row(read_index)});
    /* verilator lint_on UNUSEDSIGNAL */

    // The advance is used ten cycles after read_index changes, so each step has its own register
    reg  [15:0] advance_sample;

    always @(posedge clk) begin
        advance_accumulator <= target_accumulator[read_index] +
                               {7'd0, scale_step_y(target_scale(read_index)), 1'b0};
        advance_sample <= advance_position[15:0];
        advance_y0 <= advance_sample[15:8];
        advance_fy <= advance_sample[7:0];
        advance_row <= target_row[read_index] + 8'd1;
        advance_active <= target_row[read_index] + 8'd1 < scale_cells_h(target_scale(read_index));
        case ({target_slot[read_index], advance_step})
            4'b00_00, 4'b01_10, 4'b10_01: advance_slot <= 2'd0;
            4'b00_01, 4'b01_00, 4'b10_10: advance_slot <= 2'd1;
            default:                      advance_slot <= 2'd2;
        endcase
    end

    // Advance a scale after its row's last read, restart an octave's scales on a new frame
    integer octave;
    integer target;

    always @(posedge clk) begin
        if (rst) begin
            target_active <= 7'd0;
            for (octave = 0; octave < 3; octave = octave + 1) begin
                rows_done[octave] <= 8'd0;
                input_slot[octave] <= 2'd0;
                input_base[octave] <= octave_base(octave[1:0]);
            end
        end else begin
            if (advance) begin
                target_active[read_index] <= advance_active;
                target_row[read_index] <= advance_row;
                target_accumulator[read_index] <= advance_accumulator;
                target_y0[read_index] <= advance_y0;
                target_fy[read_index] <= advance_fy;
                target_slot[read_index] <= advance_slot;
            end

            if (forward_grant && take_store && take_new_frame) begin
                rows_done[take_octave] <= 8'd0;
                octave_frame[take_octave] <= take_frame;
                input_slot[take_octave] <= 2'd0;
                input_base[take_octave] <= octave_base(take_octave);
                for (target = 0; target < 7; target = target + 1) begin
                    if (take_targets[target]) begin
                        target_active[target] <= 1'b1;
                        target_row[target] <= 8'd0;
                        target_accumulator[target] <= {8'd0, scale_step_y(target_scale(target[2:0]))};
                        target_y0[target] <= 8'd0;
                        target_fy[target] <= first_fraction(target[2:0]);
                        target_slot[target] <= 2'd0;
                    end
                end
            end

            // Count a source row once its O5 bytes are written too
            if (take_second && take_store && take_row_end) begin
                rows_done[take_octave] <= take_row + 8'd1;
                input_slot[take_octave] <= input_slot[take_octave] == 2'd2 ? 2'd0 :
                                           input_slot[take_octave] + 2'd1;
                input_base[take_octave] <= input_slot[take_octave] == 2'd2 ? octave_base(take_octave) :
                                           input_base[take_octave] + octave_width(take_octave);
            end
        end
    end

    // Read four main words, then four O5 words
    reg  [15:0] read_frame;
    reg  [3:0]  read_scale;
    reg  [7:0]  read_row;
    reg  [8:0]  read_col;
    reg  [7:0]  read_fx;
    reg  [7:0]  read_fy;
    reg  [26:0] read_gains;
    reg  [2:0]  read_lane_00;
    reg  [10:0] read_address_01, read_address_10, read_address_11;
    reg  [10:0] read_spare_00, read_spare_01, read_spare_10, read_spare_11;
    reg  [10:0] read_pointer;

    assign ram_read_address = read_pointer;

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            read_last <= 1'b0;
        end else if (period_end) begin
            read_valid <= issue;
            read_last <= issue_last;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            read_index <= row_index;
            read_octave <= row_octave;
            read_frame <= row_frame;
            read_scale <= row_scale;
            read_row <= row_number;
            read_col <= row_col;
            read_fx <= next_fx;
            read_fy <= row_fy;
            read_gains <= {row_gain_orient, row_gain_mag, row_gain_luv};
            read_lane_00 <= next_address_00[2:0];
            read_address_01 <= next_address_01;
            read_address_10 <= next_address_10;
            read_address_11 <= next_address_11;
            read_spare_00 <= next_spare_00;
            read_spare_01 <= next_spare_01;
            read_spare_10 <= next_spare_10;
            read_spare_11 <= next_spare_11;
        end

        case (beat)
            4'd9: read_pointer <= next_address_00;
            4'd0: read_pointer <= read_address_01;
            4'd1: read_pointer <= read_address_10;
            4'd2: read_pointer <= read_address_11;
            4'd3: read_pointer <= read_spare_00;
            4'd4: read_pointer <= read_spare_01;
            4'd5: read_pointer <= read_spare_10;
            4'd6: read_pointer <= read_spare_11;
            default: ;
        endcase
    end

    // Register every ring word before any selection, because the block RAM's clock-to-output
    // takes half the period
    reg  [71:0] ring_word;

    always @(posedge clk)
        ring_word <= ram_read_data;

    // Collect the four source cells as their words return. The last O5 byte arrives with the
    // end of the period and goes straight into the work set.
    reg  [71:0] stage_cell_00, stage_cell_01, stage_cell_10, stage_cell_11;
    reg  [7:0]  stage_spare_00, stage_spare_01, stage_spare_10;
    reg  [7:0]  spare_byte;
    reg  [2:0]  spare_lane;

    always @* begin
        case (beat)
            4'd6: spare_lane = read_lane_00;
            4'd7: spare_lane = read_address_01[2:0];
            4'd8: spare_lane = read_address_10[2:0];
            default: spare_lane = read_address_11[2:0];
        endcase

        case (spare_lane)
            3'd0: spare_byte = ring_word[7:0];
            3'd1: spare_byte = ring_word[16:9];
            3'd2: spare_byte = ring_word[25:18];
            3'd3: spare_byte = ring_word[34:27];
            3'd4: spare_byte = ring_word[43:36];
            3'd5: spare_byte = ring_word[52:45];
            3'd6: spare_byte = ring_word[61:54];
            default: spare_byte = ring_word[70:63];
        endcase
    end

    always @(posedge clk) begin
        case (beat)
            4'd2: stage_cell_00 <= ring_word;
            4'd3: stage_cell_01 <= ring_word;
            4'd4: stage_cell_10 <= ring_word;
            4'd5: stage_cell_11 <= ring_word;
            4'd6: stage_spare_00 <= spare_byte;
            4'd7: stage_spare_01 <= spare_byte;
            4'd8: stage_spare_10 <= spare_byte;
            default: ;
        endcase
    end

    // Work set
    reg         work_valid;
    reg  [79:0] work_cell_00, work_cell_01, work_cell_10, work_cell_11;
    reg  [15:0] work_frame;
    reg  [3:0]  work_scale;
    reg  [7:0]  work_row;
    reg  [8:0]  work_col;
    reg  [7:0]  work_fx;
    reg  [7:0]  work_fy;
    reg  [26:0] work_gains;

    always @(posedge clk) begin
        if (rst)
            work_valid <= 1'b0;
        else if (period_end)
            work_valid <= read_valid;
    end

    always @(posedge clk) begin
        if (period_end) begin
            work_cell_00 <= {stage_spare_00, stage_cell_00};
            work_cell_01 <= {stage_spare_01, stage_cell_01};
            work_cell_10 <= {stage_spare_10, stage_cell_10};
            work_cell_11 <= {spare_byte, stage_cell_11};
            work_frame <= read_frame;
            work_scale <= read_scale;
            work_row <= read_row;
            work_col <= read_col;
            work_fx <= read_fx;
            work_fy <= read_fy;
            work_gains <= read_gains;
        end
    end

    // Select the channel and take the horizontal differences
    wire [6:0] channel_bit = {beat[2:0], 3'b000} + (beat[3] ? 7'd64 : 7'd0);
    wire [7:0] tap00 = work_cell_00[channel_bit +: 8];
    wire [7:0] tap01 = work_cell_01[channel_bit +: 8];
    wire [7:0] tap10 = work_cell_10[channel_bit +: 8];
    wire [7:0] tap11 = work_cell_11[channel_bit +: 8];

    reg        f1_valid, f1_last;
    reg  [7:0] f1_top, f1_bottom;
    reg  [8:0] f1_top_delta, f1_bottom_delta;
    reg  [7:0] f1_fx, f1_fy;
    reg  [8:0] f1_gain;

    always @(posedge clk) begin
        f1_valid <= !rst && work_valid;
        f1_last <= period_end;
        f1_top <= tap00;
        f1_bottom <= tap10;
        f1_top_delta <= {1'b0, tap01} - {1'b0, tap00};
        f1_bottom_delta <= {1'b0, tap11} - {1'b0, tap10};
        f1_fx <= work_fx;
        f1_fy <= work_fy;
        if (beat < 4'd3)
            f1_gain <= work_gains[8:0];
        else if (beat == 4'd3)
            f1_gain <= work_gains[17:9];
        else
            f1_gain <= work_gains[26:18];
    end

    // Keep the tags of the cell whose last channel enters the filter
    reg  [36:0] result_tags;

    always @(posedge clk) begin
        if (period_end)
            result_tags <= {work_frame, work_scale, work_row, work_col};
    end

    // Multiply by fx
    reg               f2_valid, f2_last;
    reg        [7:0]  f2_top, f2_bottom;
    reg signed [17:0] f2_top_product, f2_bottom_product;
    reg        [7:0]  f2_fy;
    reg        [8:0]  f2_gain;

    always @(posedge clk) begin
        f2_valid <= !rst && f1_valid;
        f2_last <= f1_last;
        f2_top <= f1_top;
        f2_bottom <= f1_bottom;
        f2_top_product <= $signed(f1_top_delta) * $signed({1'b0, f1_fx});
        f2_bottom_product <= $signed(f1_bottom_delta) * $signed({1'b0, f1_fx});
        f2_fy <= f1_fy;
        f2_gain <= f1_gain;
    end

    // Form h0 and h1
    reg        f3_valid, f3_last;
    reg [15:0] f3_h0, f3_h1;
    reg [7:0]  f3_fy;
    reg [8:0]  f3_gain;
    // h0 and h1 lie in 0..65280, so the top two bits of each sum are zero
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [17:0] h0_sum = $signed({2'b00, f2_top, 8'd0}) + f2_top_product;
    wire signed [17:0] h1_sum = $signed({2'b00, f2_bottom, 8'd0}) + f2_bottom_product;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        f3_valid <= !rst && f2_valid;
        f3_last <= f2_last;
        f3_h0 <= h0_sum[15:0];
        f3_h1 <= h1_sum[15:0];
        f3_fy <= f2_fy;
        f3_gain <= f2_gain;
    end

    // Take the vertical difference
    reg        f4_valid, f4_last;
    reg [15:0] f4_h0;
    reg [16:0] f4_delta;
    reg [7:0]  f4_fy;
    reg [8:0]  f4_gain;

    always @(posedge clk) begin
        f4_valid <= !rst && f3_valid;
        f4_last <= f3_last;
        f4_h0 <= f3_h0;
        f4_delta <= {1'b0, f3_h1} - {1'b0, f3_h0};
        f4_fy <= f3_fy;
        f4_gain <= f3_gain;
    end

    // Multiply by fy
    reg               f5_valid, f5_last;
    reg        [15:0] f5_h0;
    reg signed [25:0] f5_product;
    reg        [8:0]  f5_gain;

    always @(posedge clk) begin
        f5_valid <= !rst && f4_valid;
        f5_last <= f4_last;
        f5_h0 <= f4_h0;
        f5_product <= $signed(f4_delta) * $signed({1'b0, f4_fy});
        f5_gain <= f4_gain;
    end

    // Form v
    reg        f6_valid, f6_last;
    reg [23:0] f6_value;
    reg [8:0]  f6_gain;
    // v lies in 0..16711680, so the top two bits of the sum are zero
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [25:0] value_sum = $signed({2'b00, f5_h0, 8'd0}) + f5_product;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        f6_valid <= !rst && f5_valid;
        f6_last <= f5_last;
        f6_value <= value_sum[23:0];
        f6_gain <= f5_gain;
    end

    // Apply the gain in two halves, one multiplier each
    reg        f7_valid, f7_last;
    reg [20:0] f7_high, f7_low;

    always @(posedge clk) begin
        f7_valid <= !rst && f6_valid;
        f7_last <= f6_last;
        f7_high <= f6_value[23:12] * f6_gain;
        f7_low <= f6_value[11:0] * f6_gain;
    end

    // Round
    reg        f8_valid, f8_last;
    reg [9:0]  f8_sum;

    // The low 24 bits of the rounded product only carry into the result
    /* verilator lint_off UNUSEDSIGNAL */
    wire [33:0] rounded = {1'b0, f7_high, 12'd0} + {13'd0, f7_low} + 34'd8388608;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        f8_valid <= !rst && f7_valid;
        f8_last <= f7_last;
        f8_sum <= rounded[33:24];
    end

    // Saturate and shift the byte into the result cell
    wire [7:0]  result_byte = f8_sum[9:8] != 2'd0 ? 8'hff : f8_sum[7:0];
    reg  [71:0] result_shift;

    always @(posedge clk) begin
        if (f8_valid)
            result_shift <= {result_byte, result_shift[71:8]};
    end

    // Result queue, one credit per entry taken at issue
    reg  [116:0] queue [0:3];
    reg  [1:0]   queue_head;
    reg  [1:0]   queue_tail;
    reg  [2:0]   queue_count;
    wire         queue_push = f8_valid && f8_last;
    wire         queue_pop;
    wire         queue_nonempty = queue_count != 3'd0;

    always @(posedge clk) begin
        if (queue_push)
            queue[queue_tail] <= {result_tags, result_byte, result_shift};
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
            credits <= 3'd4;
        end else begin
            if (queue_push)
                queue_tail <= queue_tail + 2'd1;
            if (queue_pop)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
            credits <= credits - {2'd0, issue} + {2'd0, queue_pop};
        end
    end

    // Merge forwarded and resampled cells, alternating when both wait
    reg          prefer_queue;
    wire         merge_ready;
    wire         take_queue = queue_nonempty && (prefer_queue || !forward_request);
    wire         merge_valid = queue_nonempty || forward_request;
    wire [116:0] merge_data = take_queue ? queue[queue_head] :
                              {take_frame, take_scale, take_row, take_col, take_data};

    assign queue_pop = merge_ready && take_queue;
    assign forward_grant = merge_ready && forward_request && !take_queue;

    always @(posedge clk) begin
        if (rst)
            prefer_queue <= 1'b0;
        else if (merge_ready && merge_valid)
            prefer_queue <= !take_queue;
    end

    // Output register. It refills every other cycle at most, which is still faster than the writer takes cells.
    reg          output_valid;
    reg  [116:0] output_data;

    assign merge_ready = !rst && !output_valid;
    assign out_valid = !rst && output_valid;
    assign {out_frame, out_scale, out_row, out_col, out_data} = output_data;

    always @(posedge clk) begin
        if (rst)
            output_valid <= 1'b0;
        else if (merge_valid && merge_ready)
            output_valid <= 1'b1;
        else if (out_ready)
            output_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (merge_valid && merge_ready)
            output_data <= merge_data;
    end

endmodule

`default_nettype wire
