// Band cell smoothing
`default_nettype none

module band_smoother (
    input  wire        clk,
    input  wire        rst,
    input  wire        discard,

    // Unpacked cells, one row of a chunk at a time
    input  wire        token_valid,
    output wire        token_ready,
    input  wire [79:0] token_data,
    input  wire        token_first,
    input  wire        token_last,
    input  wire [1:0]  token_mode,
    input  wire        token_left_pad,
    input  wire        token_right_pad,
    input  wire [4:0]  token_width,
    input  wire [5:0]  token_ring_base,
    input  wire [5:0]  token_ring_row,
    input  wire        token_final,
    // The first cell of a restored row brings the two cells left of it
    input  wire        token_restore,
    input  wire [159:0] token_restore_cells,

    // Window cache ring
    output wire        cache_wr_valid,
    input  wire        cache_wr_ready,
    output wire [5:0]  cache_wr_col,
    output wire [5:0]  cache_wr_row,
    output wire [79:0] cache_wr_data,

    // Chunk written, with its width in band columns
    output wire        chunk_done,
    output wire [4:0]  chunk_done_width,
    output wire        empty
);

    // Row modes. Mode 1 updates the row memories like an emitted row but writes nothing.
    localparam [1:0] MODE_PRIME = 2'd0;
    localparam [1:0] MODE_EMIT  = 2'd2;
    localparam [1:0] MODE_FLUSH = 2'd3;

    // Output register and skid register
    reg        out_valid;
    reg [79:0] out_data;
    reg [5:0]  out_col;
    reg [5:0]  out_row;
    reg        out_chunk_end;
    reg [4:0]  out_width;
    reg        skid_valid;
    reg [79:0] skid_data;
    reg [5:0]  skid_col;
    reg [5:0]  skid_row;
    reg        skid_chunk_end;
    reg [4:0]  skid_width;

    // Every stage moves together while the skid register is free. The skid register takes the one
    // cell that can arrive in the cycle the output stalls, so no ready signal runs back through
    // the adders.
    wire advance = !skid_valid;

    // Horizontal stage
    reg [79:0] left;
    reg [79:0] centre;
    reg        have_pair;
    reg        tail;
    reg [3:0]  column_count;
    reg        h_valid;
    reg [99:0] h_sum;
    reg [3:0]  h_col;
    reg [1:0]  h_mode;
    reg [4:0]  h_width;
    reg [5:0]  h_ring_base;
    reg [5:0]  h_ring_row;
    reg        h_final;

    assign token_ready = advance && !tail;
    wire take = token_valid && token_ready;

    // Sum one row of three cells per channel
    wire        restored = token_restore && !tail;
    wire [79:0] sum_left = restored ? token_restore_cells[79:0] : left;
    wire [79:0] sum_centre = restored ? token_restore_cells[159:80] : centre;
    wire [79:0] right = tail ? centre : token_data;
    wire [99:0] row_sum;
    genvar channel;
    generate
        for (channel = 0; channel < 10; channel = channel + 1) begin : horizontal
            assign row_sum[channel*10 +: 10] = {2'b00, sum_left[channel*8 +: 8]} +
                                               {1'b0, sum_centre[channel*8 +: 8], 1'b0} +
                                               {2'b00, right[channel*8 +: 8]};
        end
    endgenerate

    wire token_real = token_mode != MODE_FLUSH;
    wire token_output = !token_real || (token_first ? token_restore : have_pair);

    // Count the columns of a row, with one more at the right edge of the scale
    always @(posedge clk) begin
        if (rst || discard) begin
            have_pair <= 1'b0;
            tail <= 1'b0;
            column_count <= 4'd0;
            h_valid <= 1'b0;
        end else if (advance) begin
            if (tail) begin
                h_valid <= 1'b1;
                h_col <= column_count;
                tail <= 1'b0;
            end else if (take) begin
                h_valid <= token_output;
                h_col <= token_first ? 4'd0 : column_count;
                column_count <= (token_first ? 4'd0 : column_count) + {3'd0, token_output};
                if (token_real) begin
                    tail <= token_last && token_right_pad;
                    have_pair <= token_first ? token_left_pad || token_restore : 1'b1;
                end
            end else begin
                h_valid <= 1'b0;
            end
        end
    end

    // Shift the three-cell window, the first cell of a row standing in for the one left of it
    always @(posedge clk) begin
        if (advance && (tail || take)) begin
            h_sum <= row_sum;
            if (take) begin
                h_mode <= token_mode;
                h_width <= token_width;
                h_ring_base <= token_ring_base;
                h_ring_row <= token_ring_row;
                h_final <= token_final;
            end
            if (take && token_real) begin
                left <= !token_first ? centre : token_restore ? token_restore_cells[159:80] : token_data;
                centre <= token_data;
            end
        end
    end

    // Vertical stage on two previous rows of the chunk
    reg  [99:0] row_memory_0 [0:15];
    reg  [99:0] row_memory_1 [0:15];
    reg         newer_in_0;
    wire [99:0] row_0 = row_memory_0[h_col];
    wire [99:0] row_1 = row_memory_1[h_col];
    wire [99:0] older = newer_in_0 ? row_1 : row_0;
    wire [99:0] newer = newer_in_0 ? row_0 : row_1;
    // A flush row below the last row of the scale repeats that row
    wire [99:0] below = (h_mode == MODE_FLUSH) ? newer : h_sum;
    wire        row_end = h_col == h_width[3:0] - 4'd1;

    // The four bits below the rounding point are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    wire [79:0] smoothed;
    generate
        for (channel = 0; channel < 10; channel = channel + 1) begin : vertical
            wire [11:0] column_sum = {2'b00, older[channel*10 +: 10]} + {1'b0, newer[channel*10 +: 10], 1'b0} +
                                     {2'b00, below[channel*10 +: 10]} + 12'd8;
            assign smoothed[channel*8 +: 8] = column_sum[11:4];
        end
    endgenerate
    /* verilator lint_on UNUSEDSIGNAL */

    wire step = advance && h_valid;
    wire write_older = step && h_mode != MODE_FLUSH;

    // Write the new row over the older one, or over both at the top of a chunk
    always @(posedge clk) begin
        if (write_older && (h_mode == MODE_PRIME || !newer_in_0)) row_memory_0[h_col] <= h_sum;
        if (write_older && (h_mode == MODE_PRIME || newer_in_0)) row_memory_1[h_col] <= h_sum;
    end

    // Swap the roles of the two rows at the end of every row
    always @(posedge clk) begin
        if (rst)
            newer_in_0 <= 1'b0;
        else if (step && row_end)
            newer_in_0 <= !newer_in_0;
    end

    wire       push = step && (h_mode == MODE_EMIT || h_mode == MODE_FLUSH) && !discard;
    wire [5:0] push_col = h_ring_base + {2'b00, h_col};
    wire       push_chunk_end = h_final && row_end;

    // Output with a skid register
    wire transfer = out_valid && cache_wr_ready && !rst;

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (discard) begin
            // A cell already on offer stays there until it is taken
            skid_valid <= 1'b0;
            if (transfer) out_valid <= 1'b0;
        end else if (!out_valid || cache_wr_ready) begin
            if (skid_valid) begin
                out_valid <= 1'b1;
                out_data <= skid_data;
                out_col <= skid_col;
                out_row <= skid_row;
                out_chunk_end <= skid_chunk_end;
                out_width <= skid_width;
                skid_valid <= 1'b0;
            end else begin
                out_valid <= push;
                out_data <= smoothed;
                out_col <= push_col;
                out_row <= h_ring_row;
                out_chunk_end <= push_chunk_end;
                out_width <= h_width;
            end
        end else if (push) begin
            skid_valid <= 1'b1;
            skid_data <= smoothed;
            skid_col <= push_col;
            skid_row <= h_ring_row;
            skid_chunk_end <= push_chunk_end;
            skid_width <= h_width;
        end
    end

    // Report a chunk as its last cell is taken
    assign chunk_done = transfer && out_chunk_end && !discard;
    assign chunk_done_width = out_width;

    assign cache_wr_valid = out_valid && !rst;
    assign cache_wr_col = out_col;
    assign cache_wr_row = out_row;
    assign cache_wr_data = out_data;
    assign empty = !out_valid && !skid_valid && !h_valid && !tail;

endmodule

`default_nettype wire
