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
    input  wire        rd_previous,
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
    output reg         close_valid,
    output reg  [15:0] close_frame,
    output reg  [2:0]  close_status,

    input  wire        drawn_valid,
    input  wire [15:0] drawn_list_frame,
    input  wire [15:0] drawn_output_frame
);

    localparam STATUS_GOOD    = 3'd0;
    localparam STATUS_PARTIAL = 3'd1;
    localparam STATUS_BAD     = 3'd2;
    localparam STATUS_LOST    = 3'd3;
    localparam STATUS_DROPPED = 3'd4;

    // Header word: sequence, boxes, candidates, box limit, overflow, partial, frame
    localparam HEADER_BITS = 54;

    // Five slots of 64 boxes. The host reads newest and previous, the candidate unit writes fill,
    // and held and held_previous keep the lists published while a read locks the view.
    reg [2:0]  newest_slot;
    reg [2:0]  previous_slot;
    reg [2:0]  held_slot;
    reg [2:0]  held_previous_slot;
    reg [2:0]  fill_slot;
    reg [1:0]  held_count;
    reg        newest_valid;
    reg        previous_valid;
    reg        locked;
    reg [HEADER_BITS-1:0] newest_header;
    reg [HEADER_BITS-1:0] previous_header;
    reg [HEADER_BITS-1:0] held_header;
    reg [HEADER_BITS-1:0] held_previous_header;

    // Only good and partial lists take a slot
    wire keep = list_publish && list_pub_status <= STATUS_PARTIAL;
    wire hold = locked || lock_set;
    wire direct = keep && !hold && held_count == 2'd0;
    wire push = keep && !direct;
    wire merge = !keep && !hold && held_count != 2'd0;
    wire [HEADER_BITS-1:0] incoming_header = {count_lists + 16'd1, list_pub_boxes, list_pub_candidates,
                                              list_pub_box_limit, list_pub_overflow, list_pub_status[0],
                                              list_pub_frame};

    // Box memory, 72 bits a box
    reg [71:0] boxes [0:319];
    reg [71:0] box_word;
    wire [2:0] read_slot = rd_previous ? previous_slot : newest_slot;

    always @(posedge clk) begin
        if (list_wr_valid && !rst)
            boxes[{fill_slot, list_wr_index}] <= {list_wr_box[91:64], list_wr_box[58:48], list_wr_box[42:32],
                                                  list_wr_box[26:16], list_wr_box[10:0]};
        if (rd_en)
            box_word <= boxes[{read_slot, rd_box}];
    end

    // Count every list, and keep the last close of any status
    always @(posedge clk) begin
        if (rst) begin
            locked <= 1'b0;
            published <= 1'b0;
            count_lists <= 16'd0;
            count_good <= 16'd0;
            count_partial <= 16'd0;
            count_bad <= 16'd0;
            count_lost <= 16'd0;
            count_dropped <= 16'd0;
            close_valid <= 1'b0;
            close_frame <= 16'd0;
            close_status <= 3'd0;
        end else begin
            published <= list_publish;

            // Let the end of a select win. The fetch of the byte after the last one can set the
            // lock in the cycle in which the select ends, and that lock would outlive it.
            if (lock_release)
                locked <= 1'b0;
            else if (lock_set)
                locked <= 1'b1;

            if (list_publish) begin
                close_valid <= 1'b1;
                close_frame <= list_pub_frame;
                close_status <= list_pub_status;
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
        end
    end

    // Move the slots: every step rotates or swaps them, so the five always differ
    always @(posedge clk) begin
        if (rst) begin
            newest_slot <= 3'd0;
            previous_slot <= 3'd1;
            held_slot <= 3'd2;
            held_previous_slot <= 3'd3;
            fill_slot <= 3'd4;
            held_count <= 2'd0;
            newest_valid <= 1'b0;
            previous_valid <= 1'b0;
            newest_header <= {HEADER_BITS{1'b0}};
            previous_header <= {HEADER_BITS{1'b0}};
            held_header <= {HEADER_BITS{1'b0}};
            held_previous_header <= {HEADER_BITS{1'b0}};
        end else begin
            // Publish straight into the view
            if (direct) begin
                newest_slot <= fill_slot;
                previous_slot <= newest_slot;
                fill_slot <= previous_slot;
                newest_header <= incoming_header;
                previous_header <= newest_header;
                newest_valid <= 1'b1;
                previous_valid <= newest_valid;
            end

            // Hold a list behind the lock. A third list pushes out the oldest held one.
            if (push) begin
                held_slot <= fill_slot;
                held_previous_slot <= held_slot;
                fill_slot <= held_previous_slot;
                held_header <= incoming_header;
                held_previous_header <= held_header;
                held_count <= held_count == 2'd2 ? 2'd2 : held_count + 2'd1;
            end

            // Bring the held lists into the view once the lock has gone
            if (merge) begin
                held_count <= 2'd0;
                newest_slot <= held_slot;
                newest_header <= held_header;
                newest_valid <= 1'b1;
                if (held_count == 2'd1) begin
                    previous_slot <= newest_slot;
                    held_slot <= previous_slot;
                    previous_header <= newest_header;
                    previous_valid <= newest_valid;
                end else begin
                    previous_slot <= held_previous_slot;
                    held_slot <= newest_slot;
                    held_previous_slot <= previous_slot;
                    previous_header <= held_previous_header;
                    previous_valid <= 1'b1;
                end
            end
        end
    end

    // Header bytes of the list being read
    reg                   rd_previous_last;
    reg [3:0]             rd_byte_last;
    reg                   rd_header_last;
    reg                   rd_box_present;
    wire [HEADER_BITS-1:0] header = rd_previous_last ? previous_header : newest_header;
    wire                  header_valid = rd_previous_last ? previous_valid : newest_valid;
    reg [7:0]             header_byte;

    always @(*) begin
        case (rd_byte_last)
            4'd0:  header_byte = header[7:0];
            4'd1:  header_byte = header[15:8];
            4'd2:  header_byte = {7'd0, header[16]};
            4'd3:  header_byte = {header_valid, 5'd0, header[18:17]};
            4'd4:  header_byte = header[26:19];
            4'd5:  header_byte = {4'd0, header[30:27]};
            4'd6:  header_byte = {1'b0, header[37:31]};
            4'd7:  header_byte = {7'd0, drawn_valid};
            4'd8:  header_byte = drawn_list_frame[7:0];
            4'd9:  header_byte = drawn_list_frame[15:8];
            4'd10: header_byte = drawn_output_frame[7:0];
            4'd11: header_byte = drawn_output_frame[15:8];
            4'd12: header_byte = header[45:38];
            4'd13: header_byte = header[53:46];
            default: header_byte = 8'd0;
        endcase
    end

    // Box bytes, rebuilt from the packed word in the order of the list port
    reg [7:0]  box_byte;
    reg [71:0] box_word_held;
    reg [3:0]  rd_byte_held;

    always @(*) begin
        case (rd_byte_held)
            4'd0:  box_byte = box_word_held[7:0];
            4'd1:  box_byte = {5'd0, box_word_held[10:8]};
            4'd2:  box_byte = box_word_held[18:11];
            4'd3:  box_byte = {5'd0, box_word_held[21:19]};
            4'd4:  box_byte = box_word_held[29:22];
            4'd5:  box_byte = {5'd0, box_word_held[32:30]};
            4'd6:  box_byte = box_word_held[40:33];
            4'd7:  box_byte = {5'd0, box_word_held[43:41]};
            4'd8:  box_byte = box_word_held[51:44];
            4'd9:  box_byte = box_word_held[59:52];
            4'd10: box_byte = box_word_held[67:60];
            4'd11: box_byte = {4'd0, box_word_held[71:68]};
            default: box_byte = 8'd0;
        endcase
    end

    wire [6:0] read_boxes = rd_previous ? previous_header[37:31] : newest_header[37:31];
    reg  [7:0] rd_header_byte;
    reg        rd_use_header;
    reg        rd_use_box;

    always @(posedge clk) begin
        if (rst) begin
            rd_previous_last <= 1'b0;
            rd_byte_last <= 4'd0;
            rd_header_last <= 1'b0;
            rd_box_present <= 1'b0;
            rd_data <= 8'd0;
        end else begin
            if (rd_en) begin
                rd_previous_last <= rd_previous;
                rd_byte_last <= rd_byte;
                rd_header_last <= rd_header;
                rd_box_present <= {1'b0, rd_box} < read_boxes;
            end
            rd_data <= rd_use_header ? rd_header_byte : rd_use_box ? box_byte : 8'd0;
        end
    end

    // Hold the box word a cycle before its byte select, a register that synthesis can take into
    // the block RAM's output. Without it the RAM's 4.1 ns clock to output and the route to a
    // select placed far from the RAM made the core clock's slowest path of the whole image.
    always @(posedge clk) begin
        box_word_held <= box_word;
        rd_byte_held <= rd_byte_last;
        rd_header_byte <= header_byte;
        rd_use_header <= rd_header_last;
        rd_use_box <= rd_box_present;
    end

endmodule

`default_nettype wire
