// Channel unit four-state reset test
`timescale 1ns / 1ps
`default_nettype none

module channel_reset_tb;

    localparam WIDTH = 320;
    localparam ROWS = 8;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         flush = 1'b0;
    reg         cap_valid = 1'b0;
    reg  [1:0]  cap_kind = 2'd0;
    reg  [15:0] cap_data = 16'd0;
    reg         cap_sol = 1'b0;
    reg         sc_ready = 1'b1;

    wire        cap_ready;
    wire        sc_valid;
    wire [15:0] sc_frame;
    wire [3:0]  sc_scale;
    wire [7:0]  sc_row;
    wire [8:0]  sc_col;
    wire [79:0] sc_data;
    wire        frame_start, frame_end, frame_good;
    wire [15:0] frame_number;
    wire        luv0_valid, luv1_valid, luv2_valid;
    wire [23:0] luv0_data, luv1_data, luv2_data;

    channel_unit unit (
        .clk(clk),
        .rst(rst),
        .flush(flush),
        .cap_valid(cap_valid),
        .cap_ready(cap_ready),
        .cap_kind(cap_kind),
        .cap_data(cap_data),
        .cap_sol(cap_sol),
        .sc_valid(sc_valid),
        .sc_ready(sc_ready),
        .sc_frame(sc_frame),
        .sc_scale(sc_scale),
        .sc_row(sc_row),
        .sc_col(sc_col),
        .sc_data(sc_data),
        .frame_start(frame_start),
        .frame_end(frame_end),
        .frame_good(frame_good),
        .frame_number(frame_number),
        .luv0_valid(luv0_valid),
        .luv0_data(luv0_data),
        .luv1_valid(luv1_valid),
        .luv1_data(luv1_data),
        .luv2_valid(luv2_valid),
        .luv2_data(luv2_data)
    );

    always #5 clk = !clk;

    integer cycle = 0;
    integer errors = 0;
    integer cells = 0;
    integer cells_after_reset = 0;
    integer pixels_sent = 0;
    integer seed = 7;
    reg     second_reset_done = 1'b0;

    task report;
        input [8*40-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("channel-reset: FAIL at cycle %0d: %0s is unknown", cycle, what);
        end
    endtask

    // Check every output just before each rising edge. The ready and valid ports must be low
    // and known from the first cycle of reset, the registered pulses once reset has ended.
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (^{cap_ready, sc_valid} === 1'bx)
            report("cap_ready or sc_valid");
        if (rst && (cap_ready || sc_valid)) begin
            errors = errors + 1;
            $display("channel-reset: FAIL at cycle %0d: a port is ready in reset", cycle);
        end
        if (!rst && ^{frame_start, frame_end, frame_good, luv0_valid, luv1_valid, luv2_valid} === 1'bx)
            report("a frame pulse or LUV valid");
        if (sc_valid && ^{sc_frame, sc_scale, sc_row, sc_col, sc_data} === 1'bx)
            report("a valid cell");
        if ((frame_start || frame_end) && ^frame_number === 1'bx)
            report("frame_number with a pulse");
        if (luv0_valid && ^luv0_data === 1'bx)
            report("luv0_data");
        if (luv1_valid && ^luv1_data === 1'bx)
            report("luv1_data");
        if (luv2_valid && ^luv2_data === 1'bx)
            report("luv2_data");
        if (sc_valid && sc_ready) begin
            cells = cells + 1;
            if (second_reset_done)
                cells_after_reset = cells_after_reset + 1;
        end
    end

    // Offer one word from a falling edge until it is taken, and return on a falling edge
    task send;
        input [1:0]  kind;
        input [15:0] data;
        input        sol;
        begin
            cap_valid = 1'b1;
            cap_kind = kind;
            cap_data = data;
            cap_sol = sol;
            #1;
            while (!cap_ready) begin
                @(negedge clk);
                #1;
            end
            @(posedge clk);
            #1;
            cap_valid = 1'b0;
            @(negedge clk);
        end
    endtask

    // Send a frame start and the first rows of a frame
    task send_rows;
        input [15:0] number;
        input integer rows;
        integer x, y;
        begin
            send(2'd1, number, 1'b0);
            for (y = 0; y < rows; y = y + 1)
                for (x = 0; x < WIDTH; x = x + 1) begin
                    send(2'd0, $random(seed), x == 0);
                    pixels_sent = pixels_sent + 1;
                end
        end
    endtask

    initial begin
        // Hold reset for three cycles with every input idle
        repeat (3) @(negedge clk);
        rst = 1'b0;
        $display("channel-reset: reset released, sending %0d rows of frame 1", ROWS);
        send_rows(16'd1, ROWS);
        repeat (2000) @(negedge clk);
        $display("channel-reset: %0d cells so far, reset in mid-traffic at cycle %0d", cells, cycle);

        // Reset while a pixel is offered, then offer a frame start in the first cycle after it
        cap_valid = 1'b1;
        cap_kind = 2'd0;
        cap_data = 16'h8080;
        cap_sol = 1'b0;
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        second_reset_done = 1'b1;
        send_rows(16'd2, ROWS);
        repeat (3000) @(negedge clk);

        $display("channel-reset: %0d cycles, %0d pixels sent, %0d cells, %0d after the second reset",
                 cycle, pixels_sent, cells, cells_after_reset);
        if (cells_after_reset == 0) begin
            errors = errors + 1;
            $display("channel-reset: FAIL, no cell left the unit after the second reset");
        end
        if (errors != 0) begin
            $display("channel-reset: FAILED, %0d errors", errors);
            $fatal(1);
        end
        $display("channel-reset: passed");
        $finish;
    end

endmodule

`default_nettype wire
