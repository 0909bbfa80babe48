// Detection list mailbox of one camera
`default_nettype none

module mailbox (
    input  wire        clk,
    input  wire        rst,

    input  wire        list_wr_valid,
    input  wire [5:0]  list_wr_index,
    // The zero bits of a box word are not stored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [95:0] list_wr_box,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        list_publish,
    input  wire [15:0] list_pub_frame,
    input  wire [2:0]  list_pub_status,
    input  wire        list_pub_overflow,
    input  wire        list_pub_box_limit,
    input  wire [11:0] list_pub_candidates,
    input  wire [6:0]  list_pub_boxes,

    input  wire        lock_set,
    input  wire        lock_release,

    input  wire        rd_en,
    input  wire [5:0]  rd_box,
    input  wire [3:0]  rd_byte,
    input  wire        rd_header,
    output reg  [7:0]  rd_data,

    output reg         published,
    output reg  [15:0] count_lists,
    output reg  [15:0] count_good,
    output reg  [15:0] count_partial,
    output reg  [15:0] count_bad,
    output reg  [15:0] count_lost,
    output reg  [15:0] count_dropped,

    input  wire        drawn_valid,
    input  wire [15:0] drawn_list_frame,
    input  wire [15:0] drawn_output_frame
);

    localparam STATUS_GOOD    = 3'd0;
    localparam STATUS_PARTIAL = 3'd1;
    localparam STATUS_BAD     = 3'd2;
    localparam STATUS_LOST    = 3'd3;
    localparam STATUS_DROPPED = 3'd4;

    // Two buffers: the host reads front, the candidate unit writes the other
    reg        front;
    reg        locked;
    reg        back_complete;
    reg        has_list;
    reg [15:0] header_frame [0:1];
    reg [2:0]  header_status [0:1];
    reg [1:0]  header_flags [0:1];
    reg [11:0] header_candidates [0:1];
    reg [6:0]  header_boxes [0:1];
    reg [15:0] header_sequence [0:1];

    wire back = !front;
    wire swap_now = list_publish && !locked && !lock_set;
    wire swap_late = back_complete && !locked && !lock_set && !list_wr_valid;

    // Box memory, 72 bits a box, both buffers
    reg [71:0] boxes [0:127];
    reg [71:0] box_word;

    always @(posedge clk) begin
        if (list_wr_valid && !rst)
            boxes[{back, list_wr_index}] <= {list_wr_box[91:64], list_wr_box[58:48], list_wr_box[42:32],
                                             list_wr_box[26:16], list_wr_box[10:0]};
        if (rd_en)
            box_word <= boxes[{front, rd_box}];
    end

    // Publish into the back buffer, and swap unless a read holds the front
    always @(posedge clk) begin
        if (rst) begin
            front <= 1'b0;
            locked <= 1'b0;
            back_complete <= 1'b0;
            has_list <= 1'b0;
            published <= 1'b0;
            count_lists <= 16'd0;
            count_good <= 16'd0;
            count_partial <= 16'd0;
            count_bad <= 16'd0;
            count_lost <= 16'd0;
            count_dropped <= 16'd0;
            header_frame[0] <= 16'd0;
            header_frame[1] <= 16'd0;
            header_status[0] <= 3'd0;
            header_status[1] <= 3'd0;
            header_flags[0] <= 2'd0;
            header_flags[1] <= 2'd0;
            header_candidates[0] <= 12'd0;
            header_candidates[1] <= 12'd0;
            header_boxes[0] <= 7'd0;
            header_boxes[1] <= 7'd0;
            header_sequence[0] <= 16'd0;
            header_sequence[1] <= 16'd0;
        end else begin
            published <= list_publish;

            if (lock_set)
                locked <= 1'b1;
            else if (lock_release)
                locked <= 1'b0;

            if (list_publish) begin
                header_frame[back] <= list_pub_frame;
                header_status[back] <= list_pub_status;
                header_flags[back] <= {list_pub_box_limit, list_pub_overflow};
                header_candidates[back] <= list_pub_candidates;
                header_boxes[back] <= list_pub_boxes;
                header_sequence[back] <= count_lists + 16'd1;
                count_lists <= count_lists + 16'd1;
                case (list_pub_status)
                    STATUS_GOOD:    count_good <= count_good + 16'd1;
                    STATUS_PARTIAL: count_partial <= count_partial + 16'd1;
                    STATUS_BAD:     count_bad <= count_bad + 16'd1;
                    STATUS_LOST:    count_lost <= count_lost + 16'd1;
                    STATUS_DROPPED: count_dropped <= count_dropped + 16'd1;
                    default: ;
                endcase
            end

            // A complete back buffer that a new list starts to overwrite is no longer complete
            if (swap_now || swap_late) begin
                front <= back;
                back_complete <= 1'b0;
                has_list <= 1'b1;
            end else if (list_publish) begin
                back_complete <= 1'b1;
            end else if (list_wr_valid) begin
                back_complete <= 1'b0;
            end
        end
    end

    // Header bytes of the front buffer
    reg [7:0] header_byte;
    reg [3:0] rd_byte_last;
    reg       rd_header_last;
    reg       rd_box_present;

    always @(*) begin
        case (rd_byte_last)
            4'd0:  header_byte = header_frame[front][7:0];
            4'd1:  header_byte = header_frame[front][15:8];
            4'd2:  header_byte = {5'd0, header_status[front]};
            4'd3:  header_byte = {has_list, 5'd0, header_flags[front]};
            4'd4:  header_byte = header_candidates[front][7:0];
            4'd5:  header_byte = {4'd0, header_candidates[front][11:8]};
            4'd6:  header_byte = {1'b0, header_boxes[front]};
            4'd7:  header_byte = {7'd0, drawn_valid};
            4'd8:  header_byte = drawn_list_frame[7:0];
            4'd9:  header_byte = drawn_list_frame[15:8];
            4'd10: header_byte = drawn_output_frame[7:0];
            4'd11: header_byte = drawn_output_frame[15:8];
            4'd12: header_byte = header_sequence[front][7:0];
            4'd13: header_byte = header_sequence[front][15:8];
            default: header_byte = 8'd0;
        endcase
    end

    // Box bytes, rebuilt from the packed word in the order of the list port
    reg [7:0] box_byte;

    always @(*) begin
        case (rd_byte_last)
            4'd0:  box_byte = box_word[7:0];
            4'd1:  box_byte = {5'd0, box_word[10:8]};
            4'd2:  box_byte = box_word[18:11];
            4'd3:  box_byte = {5'd0, box_word[21:19]};
            4'd4:  box_byte = box_word[29:22];
            4'd5:  box_byte = {5'd0, box_word[32:30]};
            4'd6:  box_byte = box_word[40:33];
            4'd7:  box_byte = {5'd0, box_word[43:41]};
            4'd8:  box_byte = box_word[51:44];
            4'd9:  box_byte = box_word[59:52];
            4'd10: box_byte = box_word[67:60];
            4'd11: box_byte = {4'd0, box_word[71:68]};
            default: box_byte = 8'd0;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            rd_byte_last <= 4'd0;
            rd_header_last <= 1'b0;
            rd_box_present <= 1'b0;
            rd_data <= 8'd0;
        end else begin
            if (rd_en) begin
                rd_byte_last <= rd_byte;
                rd_header_last <= rd_header;
                rd_box_present <= {1'b0, rd_box} < header_boxes[front];
            end
            rd_data <= rd_header_last ? header_byte : rd_box_present ? box_byte : 8'd0;
        end
    end

endmodule

`default_nettype wire
