// Overlay list slots and handover, core side
`default_nettype none

module overlay_list (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,

    input  wire        list_wr_valid,
    input  wire [5:0]  list_wr_index,
    // Only x, y and the scale of a box are kept here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [95:0] list_wr_box,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        list_publish,
    input  wire [15:0] list_pub_frame,
    input  wire [2:0]  list_pub_status,
    input  wire [6:0]  list_pub_boxes,

    output reg         ram_wr_en,
    output reg  [7:0]  ram_wr_addr,
    output reg  [25:0] ram_wr_data,

    input  wire        list_req,
    output reg  [25:0] list_info,
    output reg         list_ack,

    input  wire        report_req,
    input  wire [32:0] report_info,
    output reg         report_ack,

    output reg         drawn_update,
    output reg         drawn_valid,
    output reg  [15:0] drawn_list_frame,
    output reg  [15:0] drawn_output_frame,

    input  wire        late_toggle,
    output reg         late_event
);

    // Synchronize the pixel side's handshakes
    wire list_req_sync;
    wire report_req_sync;
    wire late_sync;
    reg  late_last;

    sync_bits #(.WIDTH(3)) sync_in (
        .clk (clk),
        .d   ({list_req, report_req, late_toggle}),
        .q   ({list_req_sync, report_req_sync, late_sync})
    );

    // Slots of the box memory. Until a handover ends the pixel side may still draw from shown
    // or already from showing, and latest may be handed over next, so a fourth slot is always
    // free to fill.
    reg [1:0]  shown;
    reg [1:0]  showing;
    reg [1:0]  latest;
    reg [1:0]  fill;
    reg        latest_valid;
    reg [15:0] latest_frame;
    reg [6:0]  latest_boxes;

    wire answer = list_req_sync && !list_ack;
    wire finish = !list_req_sync && list_ack;
    // A bad, lost or dropped list leaves the newest good or partial one in place, unless its frame
    // number is not later than that list's. The camera has then restarted its numbering, and the
    // old list is replaced by the empty one so that it is never drawn on the new frames.
    wire [15:0] frame_step = list_pub_frame - latest_frame;
    wire        later = latest_valid && frame_step != 16'd0 && !frame_step[15];
    wire        publish = list_publish && !clear && (list_pub_status <= 3'd1 || !later);
    wire [1:0] showing_next = answer ? latest : showing;

    // Pick a slot that is not in use
    reg [1:0] free_slot;
    integer i;

    always @(*) begin
        free_slot = 2'd0;
        for (i = 3; i >= 0; i = i - 1)
            if (i[1:0] != shown && i[1:0] != showing_next && i[1:0] != fill)
                free_slot = i[1:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            shown <= 2'd3;
            showing <= 2'd3;
            latest <= 2'd1;
            fill <= 2'd0;
            latest_valid <= 1'b0;
            latest_frame <= 16'd0;
            latest_boxes <= 7'd0;
            list_ack <= 1'b0;
            list_info <= 26'd0;
        end else begin
            // Answer a request with the newest list, and release the old slot at the end
            if (answer) begin
                list_ack <= 1'b1;
                list_info <= {latest_valid, latest, latest_frame, latest_boxes};
                showing <= latest;
            end else if (finish) begin
                list_ack <= 1'b0;
                shown <= showing;
            end

            // Record a published list, or an empty one while detection is off
            if (publish) begin
                latest <= fill;
                latest_valid <= 1'b1;
                latest_frame <= list_pub_frame;
                latest_boxes <= list_pub_boxes;
                fill <= free_slot;
            end else if (clear) begin
                latest_valid <= 1'b0;
                latest_boxes <= 7'd0;
            end
        end
    end

    // Write boxes into the slot being filled
    always @(posedge clk) begin
        if (rst) begin
            ram_wr_en <= 1'b0;
            ram_wr_addr <= 8'd0;
            ram_wr_data <= 26'd0;
        end else begin
            ram_wr_en <= list_wr_valid;
            ram_wr_addr <= {fill, list_wr_index};
            ram_wr_data <= {list_wr_box[91:88], list_wr_box[26:16], list_wr_box[10:0]};
        end
    end

    // Take each drawn-list report
    always @(posedge clk) begin
        if (rst) begin
            report_ack <= 1'b0;
            drawn_update <= 1'b0;
            drawn_valid <= 1'b0;
            drawn_list_frame <= 16'd0;
            drawn_output_frame <= 16'd0;
        end else begin
            drawn_update <= 1'b0;
            if (report_req_sync && !report_ack) begin
                report_ack <= 1'b1;
                drawn_update <= 1'b1;
                drawn_valid <= report_info[32];
                drawn_list_frame <= report_info[31:16];
                drawn_output_frame <= report_info[15:0];
            end else if (!report_req_sync) begin
                report_ack <= 1'b0;
            end
        end
    end

    // Turn each change of the late toggle into one event
    always @(posedge clk) begin
        if (rst) begin
            late_last <= late_sync;
            late_event <= 1'b0;
        end else begin
            late_last <= late_sync;
            late_event <= late_sync != late_last;
        end
    end

endmodule

`default_nettype wire
