// Candidate unit of one camera
`default_nettype none

module candidate_unit #(
    parameter CAMERA = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        cand_port_rst,
    input  wire        close_port_rst,

    input  wire        cand_valid,
    output wire        cand_ready,
    input  wire        cand_camera,
    input  wire [1:0]  cand_frame,
    input  wire [3:0]  cand_scale,
    input  wire [7:0]  cand_row,
    input  wire [8:0]  cand_col,
    input  wire [23:0] cand_score,

    input  wire        close_valid,
    output wire        close_ready,
    input  wire        close_camera,
    input  wire [15:0] close_frame,
    input  wire [2:0]  close_status,

    output wire        list_wr_valid,
    output wire [5:0]  list_wr_index,
    output wire [95:0] list_wr_box,
    output reg         list_publish,
    output reg  [15:0] list_pub_frame,
    output reg  [2:0]  list_pub_status,
    output reg         list_pub_overflow,
    output reg         list_pub_box_limit,
    output reg  [11:0] list_pub_candidates,
    output reg  [6:0]  list_pub_boxes
);

    localparam [1:0] CLOSE_IDLE     = 2'd0;
    localparam [1:0] CLOSE_FLUSH    = 2'd1;
    localparam [1:0] CLOSE_WAIT     = 2'd2;
    localparam [1:0] CLOSE_SUPPRESS = 2'd3;

    localparam [0:0] OWN_CAMERA = (CAMERA != 0) ? 1'b1 : 1'b0;

    reg [1:0]  close_state;
    reg [15:0] close_number;
    reg [2:0]  close_kind;
    reg        flush_valid;
    reg        suppress_start;
    reg        suppress_store;
    reg [11:0] suppress_count;
    reg        suppress_overflow;
    reg        release_valid;

    wire        flush_done;
    wire        flush_found;
    wire        flush_store;
    wire [11:0] flush_count;
    wire        flush_overflow;
    wire        suppress_done;
    wire [6:0]  suppress_boxes;
    wire        suppress_limit;
    wire [10:0] rd_addr;
    wire [44:0] rd_data;

    // Lists are built for good and partial frames, other closes publish an empty list
    wire close_builds = close_kind == 3'd0 || close_kind == 3'd1;

    // Take only this camera's transfers, so both units can share one stream. The candidate is
    // held in a register before the store, so the ready returned to the engines is a flop and
    // does not wait on the store's frame comparison.
    wire        keep_ready;
    reg         held_valid;
    reg  [1:0]  held_frame;
    reg  [44:0] held_key;

    // Gate the two readies with copies of the reset placed by the engines and the scheduler,
    // which enter and leave reset in the same cycles as rst.
    assign cand_ready = !cand_port_rst && !held_valid && cand_camera == OWN_CAMERA;

    // A close waits while a candidate of its frame is held, so the store has every candidate of
    // the frame before the flush. Candidates carry only the two low bits of the frame number,
    // which tell the frame from the others that can be in flight (one before, one or two after).
    assign close_ready = !close_port_rst && close_camera == OWN_CAMERA && close_state == CLOSE_IDLE
                         && !(held_valid && held_frame == close_frame[1:0]);

    // Order key: smaller is earlier, higher score first, then smaller scale, row and column
    wire [44:0] cand_key = {cand_score[23], ~cand_score[22:0], cand_scale, cand_row, cand_col};

    always @(posedge clk) begin
        if (rst)
            held_valid <= 1'b0;
        else if (held_valid)
            held_valid <= !keep_ready;
        else
            held_valid <= cand_valid && cand_camera == OWN_CAMERA;

        if (!held_valid) begin
            held_frame <= cand_frame;
            held_key <= cand_key;
        end
    end

    candidate_keep keep (
        .clk            (clk),
        .rst            (rst),
        .in_valid       (held_valid),
        .in_ready       (keep_ready),
        .in_frame       (held_frame),
        .in_key         (held_key),
        .flush_valid    (flush_valid),
        .flush_frame    (close_number[1:0]),
        .flush_keep     (close_builds),
        .flush_done     (flush_done),
        .flush_found    (flush_found),
        .flush_store    (flush_store),
        .flush_count    (flush_count),
        .flush_overflow (flush_overflow),
        .release_valid  (release_valid),
        .release_store  (suppress_store),
        .rd_store       (suppress_store),
        .rd_addr        (rd_addr),
        .rd_data        (rd_data)
    );

    candidate_suppress suppress (
        .clk           (clk),
        .rst           (rst),
        .start         (suppress_start),
        .count         (suppress_count),
        .done          (suppress_done),
        .boxes         (suppress_boxes),
        .box_limit     (suppress_limit),
        .rd_addr       (rd_addr),
        .rd_data       (rd_data),
        .list_wr_valid (list_wr_valid),
        .list_wr_index (list_wr_index),
        .list_wr_box   (list_wr_box)
    );

    // Close sequence: flush the store, suppress, publish, free the store
    always @(posedge clk) begin
        if (rst) begin
            close_state <= CLOSE_IDLE;
            close_number <= 16'd0;
            close_kind <= 3'd0;
            flush_valid <= 1'b0;
            suppress_start <= 1'b0;
            suppress_store <= 1'b0;
            suppress_count <= 12'd0;
            suppress_overflow <= 1'b0;
            release_valid <= 1'b0;
            list_publish <= 1'b0;
            list_pub_frame <= 16'd0;
            list_pub_status <= 3'd0;
            list_pub_overflow <= 1'b0;
            list_pub_box_limit <= 1'b0;
            list_pub_candidates <= 12'd0;
            list_pub_boxes <= 7'd0;
        end else begin
            flush_valid <= 1'b0;
            suppress_start <= 1'b0;
            release_valid <= 1'b0;
            list_publish <= 1'b0;

            case (close_state)
                CLOSE_IDLE: begin
                    if (close_valid && close_ready) begin
                        close_number <= close_frame;
                        close_kind <= close_status;
                        flush_valid <= 1'b1;
                        close_state <= CLOSE_FLUSH;
                    end
                end
                CLOSE_FLUSH: close_state <= CLOSE_WAIT;
                CLOSE_WAIT: begin
                    if (flush_done) begin
                        suppress_store <= flush_store;
                        suppress_count <= flush_count;
                        suppress_overflow <= flush_overflow;
                        if (close_builds && flush_found && flush_count != 12'd0) begin
                            suppress_start <= 1'b1;
                            close_state <= CLOSE_SUPPRESS;
                        end else begin
                            list_publish <= 1'b1;
                            list_pub_frame <= close_number;
                            list_pub_status <= close_kind;
                            list_pub_overflow <= 1'b0;
                            list_pub_box_limit <= 1'b0;
                            list_pub_candidates <= 12'd0;
                            list_pub_boxes <= 7'd0;
                            release_valid <= close_builds && flush_found;
                            close_state <= CLOSE_IDLE;
                        end
                    end
                end
                CLOSE_SUPPRESS: begin
                    if (suppress_done) begin
                        list_publish <= 1'b1;
                        list_pub_frame <= close_number;
                        list_pub_status <= close_kind;
                        list_pub_overflow <= suppress_overflow;
                        list_pub_box_limit <= suppress_limit;
                        list_pub_candidates <= suppress_count;
                        list_pub_boxes <= suppress_boxes;
                        release_valid <= 1'b1;
                        close_state <= CLOSE_IDLE;
                    end
                end
                default: close_state <= CLOSE_IDLE;
            endcase
        end
    end

endmodule

`default_nettype wire
