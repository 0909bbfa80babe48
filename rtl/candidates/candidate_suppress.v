// Candidate rescale and suppression
`default_nettype none

module candidate_suppress (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [11:0] count,
    output reg         done,
    output reg  [6:0]  boxes,
    output reg         box_limit,

    output wire [10:0] rd_addr,
    input  wire [44:0] rd_data,

    output reg         list_wr_valid,
    output reg  [5:0]  list_wr_index,
    output reg  [95:0] list_wr_box
);

/* verilator lint_off UNUSEDPARAM */
`include "geometry.vh"
/* verilator lint_on UNUSEDPARAM */

    localparam [11:0] WIDTH = IMAGE_WIDTH;
    localparam [11:0] HEIGHT = IMAGE_HEIGHT;
    localparam [6:0]  BOX_LIMIT = 7'd64;

    // Larger and smaller of two coordinates
    function [10:0] larger;
        input [10:0] a;
        input [10:0] b;
        larger = a > b ? a : b;
    endfunction

    function [10:0] smaller;
        input [10:0] a;
        input [10:0] b;
        smaller = a < b ? a : b;
    endfunction

    // Fetch state
    reg        busy;
    reg [11:0] total;
    reg [10:0] last_index;
    reg [11:0] fetch_index;
    reg        fetch_pending;
    reg        fetched;
    reg [44:0] fetched_key;
    reg        go_pending;
    reg [10:0] go_index;

    // Rescale pipeline
    reg        stage_multiply;
    reg        stage1;
    reg        stage2;
    reg        stage3;
    reg        stage4;
    reg [8:0]  operand_col;
    reg [7:0]  operand_row;
    reg [14:0] operand_q;
    reg [27:0] rescale_key;
    reg        rescale_last;
    reg [10:0] rescale_w;
    reg [10:0] rescale_h;

    // Box under test
    reg [10:0] box_x;
    reg [10:0] box_y;
    reg [10:0] box_w;
    reg [10:0] box_h;
    reg [10:0] box_x_end;
    reg [10:0] box_y_end;
    reg [27:0] box_key;
    reg        box_last;
    reg [19:0] box_area;

    // Compare pipeline: read and bound, overlap sides, products, test
    reg [6:0]  kept;
    reg        kept_limit;
    reg [3:0]  read_group;
    reg [4:0]  group_total;
    reg [4:0]  group_next;
    reg [4:0]  phase;
    reg        ending2;
    reg        bound_valid;
    reg [3:0]  bound_present;
    reg [43:0] bound_left;
    reg [43:0] bound_right;
    reg [43:0] bound_top;
    reg [43:0] bound_bottom;
    reg [79:0] bound_area;
    reg        side_valid;
    reg [43:0] side_width;
    reg [51:0] side_triple;
    reg [79:0] side_area;
    reg        product_valid;
    reg [83:0] product_sum;
    reg        test_valid;
    reg        test_hit;
    reg        hit_seen;

    // Fetch the next candidate in order
    wire fetch_issue = busy && !fetched && !fetch_pending && fetch_index != total;
    assign rd_addr = fetch_index[10:0];

    wire ending0 = phase == 5'd2;
    wire ending1 = phase == 5'd1;
    wire go = busy && fetched && (go_pending || ending0);

    // Gate the scale before the factor table. Taken straight from the key register, the
    // table's address register is merged into it and the table lands behind the store output.
    wire [3:0]  fetched_scale = fetched_key[20:17];
    wire [3:0]  table_scale = fetched ? fetched_scale : 4'd0;
    wire [14:0] fetched_q = scale_box_q(table_scale);

    // The rounding shifts drop the low bits of the sums
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] width_sum = {1'b0, fetched_q} + 16'd32;
    wire [15:0] height_sum = {1'b0, fetched_q} + 16'd16;
    /* verilator lint_on UNUSEDSIGNAL */

    // Group reads: group 0 in the cycle before the area product, then one a cycle. Group 0
    // needs only the kept count, which the previous decision has settled by then.
    wire [4:0] groups = {1'b0, kept[5:2]} + {4'd0, kept[1:0] != 2'd0};
    wire       read = (stage2 && groups != 5'd0) || (!stage2 && group_next != group_total);
    wire [5:0] lane_base = {read_group, 2'b00};

    // Kept boxes, four banks of 16: {area, y end, x end, y, x}
    reg  [63:0] bank0 [0:15];
    reg  [63:0] bank1 [0:15];
    reg  [63:0] bank2 [0:15];
    reg  [63:0] bank3 [0:15];
    wire [255:0] entry = {bank3[read_group], bank2[read_group], bank1[read_group], bank0[read_group]};

    // Four multipliers, shared by the rescale in cycles where no group is multiplied
    wire [10:0] mul0_a = stage_multiply ? {2'd0, operand_col} : side_width[10:0];
    wire [14:0] mul0_b = stage_multiply ? operand_q : {2'd0, side_triple[12:0]};
    wire [10:0] mul1_a = stage_multiply ? {3'd0, operand_row} : side_width[21:11];
    wire [14:0] mul1_b = stage_multiply ? operand_q : {2'd0, side_triple[25:13]};
    wire [10:0] mul2_a = stage3 ? box_w : side_width[32:22];
    wire [12:0] mul2_b = stage3 ? {2'd0, box_h} : side_triple[38:26];
    wire [21:0] whole0 = mul0_a * mul0_b;
    wire [21:0] whole1 = mul1_a * mul1_b;
    reg  [21:0] product0;
    reg  [21:0] product1;
    reg  [21:0] product2;
    reg  [21:0] product3;

    always @(posedge clk) begin
        product0 <= whole0;
        product1 <= whole1;
        product2 <= mul2_a * mul2_b;
        product3 <= side_width[43:33] * side_triple[51:39];
    end

    // Box position: x = (col * q + 512) >> 10, and the end cut at the image edge
    wire [11:0] reach_x = {1'b0, product0[20:10]} + {1'b0, rescale_w} + {11'd0, product0[9]};
    wire [11:0] reach_y = {1'b0, product1[20:10]} + {1'b0, rescale_h} + {11'd0, product1[9]};
    wire [10:0] start_x = product0[20:10] + {10'd0, product0[9]};
    wire [10:0] start_y = product1[20:10] + {10'd0, product1[9]};
    wire [11:0] span_x = {1'b0, box_x_end} - {1'b0, box_x};
    wire [11:0] span_y = {1'b0, box_y_end} - {1'b0, box_y};

    // Overlap of each lane, zero when the boxes do not overlap
    reg [47:0] overlap_x;
    reg [47:0] overlap_y;
    reg [3:0]  overlap_ok;
    integer lane;
    integer index;

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            overlap_x[lane * 12 +: 12] = {1'b0, bound_right[lane * 11 +: 11]} - {1'b0, bound_left[lane * 11 +: 11]};
            overlap_y[lane * 12 +: 12] = {1'b0, bound_bottom[lane * 11 +: 11]} - {1'b0, bound_top[lane * 11 +: 11]};
            overlap_ok[lane] = bound_present[lane] && !overlap_x[lane * 12 + 11] && !overlap_y[lane * 12 + 11];
        end
    end

    // Suppression test 3 * I > area_a + area_b of each lane. The lane products are already
    // 3 * I, because the overlap height enters the multiplier tripled.
    wire        lane_hit = (product0 > {1'b0, product_sum[20:0]}) || (product1 > {1'b0, product_sum[41:21]})
                           || (product2 > {1'b0, product_sum[62:42]}) || (product3 > {1'b0, product_sum[83:63]});

    // The area of the box is in the product register in its first group's multiply cycle
    wire [19:0] area_now = stage4 ? product2[19:0] : box_area;

    // Decision on the box under test. The last-candidate and 63-box tests are registered as
    // the box enters the pipeline, so the end test is a few gates and not two comparisons.
    wire decide = busy && ending2;
    wire keep = !(hit_seen || (test_valid && test_hit));
    wire last = box_last;
    wire full = keep && kept_limit;
    wire finish = decide && (last || full);

    always @(posedge clk) begin
        if (decide && keep) begin
            case (kept[1:0])
                2'd0: bank0[kept[5:2]] <= {box_area, box_y_end, box_x_end, box_y, box_x};
                2'd1: bank1[kept[5:2]] <= {box_area, box_y_end, box_x_end, box_y, box_x};
                2'd2: bank2[kept[5:2]] <= {box_area, box_y_end, box_x_end, box_y, box_x};
                default: bank3[kept[5:2]] <= {box_area, box_y_end, box_x_end, box_y, box_x};
            endcase
        end
    end

    // Control, with reset
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            fetch_pending <= 1'b0;
            fetched <= 1'b0;
            go_pending <= 1'b0;
            stage_multiply <= 1'b0;
            stage1 <= 1'b0;
            stage2 <= 1'b0;
            stage3 <= 1'b0;
            stage4 <= 1'b0;
            group_total <= 5'd0;
            group_next <= 5'd0;
            phase <= 5'd0;
            ending2 <= 1'b0;
            bound_valid <= 1'b0;
            side_valid <= 1'b0;
            product_valid <= 1'b0;
            test_valid <= 1'b0;
            test_hit <= 1'b0;
            hit_seen <= 1'b0;
            done <= 1'b0;
            list_wr_valid <= 1'b0;
        end else begin
            done <= 1'b0;
            list_wr_valid <= 1'b0;

            // Start on a closed store
            if (start) begin
                busy <= 1'b1;
                go_pending <= 1'b1;
            end

            // Fetch the next candidate
            if (fetch_issue)
                fetch_pending <= 1'b1;
            if (fetch_pending) begin
                fetch_pending <= 1'b0;
                fetched <= 1'b1;
            end

            // Start the rescale
            if (go) begin
                fetched <= 1'b0;
                go_pending <= 1'b0;
            end else if (ending0) begin
                go_pending <= 1'b1;
            end
            stage_multiply <= go;
            stage1 <= stage_multiply;
            stage2 <= stage1;
            stage3 <= stage2;
            stage4 <= stage3;

            // Count the groups of kept boxes
            if (stage2) begin
                group_total <= groups;
                group_next <= groups != 5'd0 ? 5'd1 : 5'd0;
                phase <= groups + 5'd2;
            end else begin
                if (read)
                    group_next <= group_next + 5'd1;
                if (phase != 5'd0)
                    phase <= phase - 5'd1;
            end
            ending2 <= ending1;

            // Move the lane results down the pipeline
            bound_valid <= read;
            side_valid <= bound_valid;
            product_valid <= side_valid;
            test_valid <= product_valid;
            test_hit <= product_valid && lane_hit;

            if (stage3)
                hit_seen <= 1'b0;
            else if (test_valid && test_hit)
                hit_seen <= 1'b1;

            // Write a kept box to the list
            if (decide && keep)
                list_wr_valid <= 1'b1;

            // Stop at the last candidate or the 64th box
            if (finish) begin
                busy <= 1'b0;
                done <= 1'b1;
                fetched <= 1'b0;
                fetch_pending <= 1'b0;
                go_pending <= 1'b0;
                stage_multiply <= 1'b0;
                stage1 <= 1'b0;
                stage2 <= 1'b0;
                stage3 <= 1'b0;
                stage4 <= 1'b0;
            end
        end
    end

    // Data, loaded before use and never reset
    always @(posedge clk) begin
        // Start on a closed store
        if (start) begin
            total <= count;
            last_index <= count[10:0] - 11'd1;
            fetch_index <= 12'd0;
            go_index <= 11'd0;
            kept <= 7'd0;
            kept_limit <= 1'b0;
            box_limit <= 1'b0;
        end

        // Fetch
        if (fetch_issue)
            fetch_index <= fetch_index + 12'd1;
        if (fetch_pending)
            fetched_key <= rd_data;

        // Rescale: operands, products, position and end, size, then the area
        if (go) begin
            operand_col <= fetched_key[8:0];
            operand_row <= fetched_key[16:9];
            operand_q <= fetched_q;
            rescale_key <= {fetched_key[44], ~fetched_key[43:21], fetched_scale};
            rescale_last <= go_index == last_index;
            rescale_w <= {1'b0, width_sum[15:6]};
            rescale_h <= height_sum[15:5];
            go_index <= go_index + 11'd1;
        end

        if (stage1) begin
            box_x <= start_x;
            box_y <= start_y;
            box_x_end <= reach_x > WIDTH ? WIDTH[10:0] : reach_x[10:0];
            box_y_end <= reach_y > HEIGHT ? HEIGHT[10:0] : reach_y[10:0];
            box_key <= rescale_key;
            box_last <= rescale_last;
        end

        if (stage2) begin
            box_w <= span_x[11] ? 11'd0 : span_x[10:0];
            box_h <= span_y[11] ? 11'd0 : span_y[10:0];
        end

        if (stage4)
            box_area <= product2[19:0];

        // Compare against the kept boxes, four a cycle
        if (stage1)
            read_group <= 4'd0;
        else if (read)
            read_group <= read_group + 4'd1;

        bound_present[0] <= {1'b0, lane_base} < kept;
        bound_present[1] <= {1'b0, lane_base} + 7'd1 < kept;
        bound_present[2] <= {1'b0, lane_base} + 7'd2 < kept;
        bound_present[3] <= {1'b0, lane_base} + 7'd3 < kept;
        for (index = 0; index < 4; index = index + 1) begin
            bound_left[index * 11 +: 11] <= larger(box_x, entry[index * 64 +: 11]);
            bound_top[index * 11 +: 11] <= larger(box_y, entry[index * 64 + 11 +: 11]);
            bound_right[index * 11 +: 11] <= smaller(box_x_end, entry[index * 64 + 22 +: 11]);
            bound_bottom[index * 11 +: 11] <= smaller(box_y_end, entry[index * 64 + 33 +: 11]);
            bound_area[index * 20 +: 20] <= entry[index * 64 + 44 +: 20];
        end

        for (index = 0; index < 4; index = index + 1) begin
            side_width[index * 11 +: 11] <= overlap_ok[index] ? overlap_x[index * 12 +: 11] : 11'd0;
            side_triple[index * 13 +: 13] <= overlap_ok[index] ? {2'd0, overlap_y[index * 12 +: 11]}
                                                                 + {1'b0, overlap_y[index * 12 +: 11], 1'b0} : 13'd0;
            side_area[index * 20 +: 20] <= bound_area[index * 20 +: 20];
            product_sum[index * 21 +: 21] <= {1'b0, area_now} + {1'b0, side_area[index * 20 +: 20]};
        end

        // Keep the box, and flag the 64th box when a held candidate follows it
        if (decide && keep) begin
            kept <= kept + 7'd1;
            kept_limit <= kept == BOX_LIMIT - 7'd2;
            list_wr_index <= kept[5:0];
            list_wr_box <= {4'd0, box_key[3:0], box_key[27:4], 5'd0, box_h, 5'd0, box_w,
                            5'd0, box_y, 5'd0, box_x};
        end

        if (finish) begin
            boxes <= kept + {6'd0, keep};
            box_limit <= full && !last;
        end
    end

endmodule

`default_nettype wire
