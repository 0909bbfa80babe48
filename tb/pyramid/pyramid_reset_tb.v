// Pyramid units four-state reset test
`timescale 1ns / 1ps
`default_nettype none

module pyramid_reset_tb;

    localparam ENTRIES = 112;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg  [1:0]   oct_valid = 2'b00;
    reg  [31:0]  oct_frame = 32'd0;
    reg  [7:0]   oct_scale = 8'd0;
    reg  [15:0]  oct_row = 16'd0;
    reg  [17:0]  oct_col = 18'd0;
    reg  [159:0] oct_data = 160'd0;
    reg          cmd_ready = 1'b0;
    reg          wdata_ready = 1'b0;

    wire [1:0]   oct_ready;
    wire [1:0]   sc_valid;
    wire [1:0]   sc_ready;
    wire [31:0]  sc_frame;
    wire [7:0]   sc_scale;
    wire [15:0]  sc_row;
    wire [17:0]  sc_col;
    wire [159:0] sc_data;
    wire         cmd_valid, cmd_write;
    wire [23:0]  cmd_addr;
    wire [5:0]   cmd_len;
    wire         wdata_valid;
    wire [63:0]  wdata;
    wire [7:0]   wmask;
    wire         row_done_valid, row_done_camera;
    wire [15:0]  row_done_frame;
    wire [3:0]   row_done_scale;
    wire [7:0]   row_done_row;
    wire         frame_written_valid, frame_written_camera;
    wire [15:0]  frame_written_frame;

    pyramid_tb_top units (
        .clk(clk),
        .rst(rst),
        .oct_valid(oct_valid),
        .oct_ready(oct_ready),
        .oct_frame(oct_frame),
        .oct_scale(oct_scale),
        .oct_row(oct_row),
        .oct_col(oct_col),
        .oct_data(oct_data),
        .sc_valid(sc_valid),
        .sc_ready(sc_ready),
        .sc_frame(sc_frame),
        .sc_scale(sc_scale),
        .sc_row(sc_row),
        .sc_col(sc_col),
        .sc_data(sc_data),
        .drop_buffer(4'd0),
        .drop_new_frame(4'd0),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_write(cmd_write),
        .cmd_addr(cmd_addr),
        .cmd_len(cmd_len),
        .wdata_valid(wdata_valid),
        .wdata_ready(wdata_ready),
        .wdata(wdata),
        .wmask(wmask),
        .port_up(1'b1),
        .row_done_valid(row_done_valid),
        .row_done_camera(row_done_camera),
        .row_done_frame(row_done_frame),
        .row_done_scale(row_done_scale),
        .row_done_row(row_done_row),
        .frame_written_valid(frame_written_valid),
        .frame_written_camera(frame_written_camera),
        .frame_written_frame(frame_written_frame)
    );

    always #5 clk = !clk;

    // Rows in channel-unit order: a row of octave o + 1 after the two rows of octave o above it
    reg [1:0] order_octave [0:ENTRIES-1];
    reg [7:0] order_row [0:ENTRIES-1];
    integer   entries = 0;
    integer   row0, row1;

    initial begin
        for (row0 = 0; row0 < 64; row0 = row0 + 1) begin
            order_octave[entries] = 2'd0;
            order_row[entries] = row0;
            entries = entries + 1;
            if (row0 % 2 == 1) begin
                row1 = (row0 - 1) / 2;
                order_octave[entries] = 2'd1;
                order_row[entries] = row1;
                entries = entries + 1;
                if (row1 % 2 == 1) begin
                    order_octave[entries] = 2'd2;
                    order_row[entries] = (row1 - 1) / 2;
                    entries = entries + 1;
                end
            end
        end
    end

    function [8:0] octave_width;
        input [1:0] octave;
        octave_width = octave == 2'd0 ? 9'd80 : (octave == 2'd1 ? 9'd40 : 9'd20);
    endfunction

    integer cycle = 0;
    integer errors = 0;
    integer commands = 0;
    integer words = 0;
    integer written = 0;
    integer written_after_reset = 0;
    integer seed = 11;
    reg     second_reset_done = 1'b0;
    reg     driving = 1'b0;

    task report;
        input [8*40-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("pyramid-reset: FAIL at cycle %0d: %0s is unknown", cycle, what);
            if ($test$plusargs("stop_on_error"))
                $fatal(1);
        end
    endtask

    // Check the outputs as sampled at each rising edge. Ready and valid ports must be low and
    // known from the first cycle of reset, everything else once reset has ended.
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (^{oct_ready, cmd_valid, wdata_valid} === 1'bx)
            report("oct_ready, cmd_valid or wdata_valid");
        if (rst && (oct_ready != 2'b00 || cmd_valid || wdata_valid)) begin
            errors = errors + 1;
            $display("pyramid-reset: FAIL at cycle %0d: a port is ready in reset", cycle);
        end
        if (!rst) begin
            if (^{sc_valid, sc_ready, cmd_write, row_done_valid, frame_written_valid} === 1'bx)
                report("a stream handshake or report valid");
            if (sc_valid[0] && ^{sc_frame[15:0], sc_scale[3:0], sc_row[7:0], sc_col[8:0], sc_data[79:0]} === 1'bx)
                report("a cell of camera 0");
            if (sc_valid[1] && ^{sc_frame[31:16], sc_scale[7:4], sc_row[15:8], sc_col[17:9], sc_data[159:80]} === 1'bx)
                report("a cell of camera 1");
            if (cmd_valid && ^{cmd_addr, cmd_len} === 1'bx)
                report("a command");
            if (wdata_valid && ^{wdata, wmask} === 1'bx)
                report("a write word");
            if (row_done_valid && ^{row_done_camera, row_done_frame, row_done_scale, row_done_row} === 1'bx)
                report("a row report");
            if (frame_written_valid && ^{frame_written_camera, frame_written_frame} === 1'bx)
                report("a frame report");
        end
        if (cmd_valid && cmd_ready)
            commands = commands + 1;
        if (wdata_valid && wdata_ready)
            words = words + 1;
        if (frame_written_valid) begin
            written = written + 1;
            if (second_reset_done)
                written_after_reset = written_after_reset + 1;
        end
    end

    // Slow client port, grants at random
    always @(posedge clk) begin
        cmd_ready <= ($random(seed) & 1) == 0;
        wdata_ready <= ($random(seed) & 3) != 0;
    end

    // Octave cell sources, one per camera, each restarting at a frame start after a reset
    reg  [15:0] frame_of [0:1];
    integer     entry_of [0:1];
    reg  [8:0]  col_of [0:1];
    reg  [1:0]  frames_left [0:1];
    integer     camera;

    task present;
        input integer side;
        begin
            oct_frame[16*side +: 16] <= frame_of[side];
            oct_scale[4*side +: 4] <= {order_octave[entry_of[side]], 2'b00};
            oct_row[8*side +: 8] <= order_row[entry_of[side]];
            oct_col[9*side +: 9] <= col_of[side];
            oct_data[80*side +: 80] <= {$random(seed), $random(seed), $random(seed)};
            oct_valid[side] <= frames_left[side] != 2'd0;
        end
    endtask

    task restart;
        input [15:0] first_frame;
        input [1:0]  frames;
        begin
            for (camera = 0; camera < 2; camera = camera + 1) begin
                frame_of[camera] = first_frame + 16'd100 * camera;
                entry_of[camera] = 0;
                col_of[camera] = 9'd0;
                frames_left[camera] = frames;
                present(camera);
            end
        end
    endtask

    always @(posedge clk) begin
        if (driving && !rst) begin
            for (camera = 0; camera < 2; camera = camera + 1) begin
                if (oct_valid[camera] && oct_ready[camera]) begin
                    if (col_of[camera] + 9'd1 < octave_width(order_octave[entry_of[camera]])) begin
                        col_of[camera] = col_of[camera] + 9'd1;
                    end else begin
                        col_of[camera] = 9'd0;
                        if (entry_of[camera] + 1 < ENTRIES) begin
                            entry_of[camera] = entry_of[camera] + 1;
                        end else begin
                            entry_of[camera] = 0;
                            frame_of[camera] = frame_of[camera] + 16'd1;
                            frames_left[camera] = frames_left[camera] - 2'd1;
                        end
                    end
                    present(camera);
                end
            end
        end
    end

    initial begin
        // Hold reset for three cycles with every input idle
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        restart(16'd10, 2'd1);
        driving <= 1'b1;
        $display("pyramid-reset: reset released, one frame a camera");
        wait (commands >= 200);
        $display("pyramid-reset: %0d commands, reset in mid-traffic at cycle %0d", commands, cycle);

        // Reset with cells offered, then offer a new frame in the first cycle after it
        rst <= 1'b1;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        second_reset_done = 1'b1;
        restart(16'd20, 2'd1);
        wait (written_after_reset >= 2 || cycle > 1000000);
        repeat (100) @(posedge clk);

        $display("pyramid-reset: %0d cycles, %0d commands, %0d words, %0d frames written, %0d after the second reset",
                 cycle, commands, words, written, written_after_reset);
        if (written_after_reset < 2) begin
            errors = errors + 1;
            $display("pyramid-reset: FAIL, %0d of 2 frames written after the second reset", written_after_reset);
        end
        if (errors != 0) begin
            $display("pyramid-reset: FAILED, %0d errors", errors);
            $fatal(1);
        end
        $display("pyramid-reset: passed");
        $finish;
    end

endmodule

`default_nettype wire
