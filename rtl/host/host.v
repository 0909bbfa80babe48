// Host port, registers and mailbox
`default_nettype none

module host #(
    parameter CORE_HZ = 90000000,
    parameter [23:0] CLOSE_TIMER_RESET = 24'd2880000
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         spi_sclk,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,
    output wire         host_irq_n,
    output wire         led_heartbeat,
    output wire         led_fault,

    output wire         detect_enable,
    input  wire         detect_idle,
    output wire [23:0]  det_threshold,
    output wire [23:0]  close_timer,

    output wire         tbl_wr_valid,
    input  wire         tbl_wr_ready,
    output wire [10:0]  tbl_wr_addr,
    output wire [143:0] tbl_wr_data,

    output wire [1:0]   overlay_enable,
    output wire [23:0]  overlay_color0,
    output wire [23:0]  overlay_color1,

    input  wire         locked_sdram,
    output wire         core_reset_request,
    output wire         sdram_reset_request,
    output wire         cam0_reset_request,
    output wire         cam1_reset_request,
    output wire [1:0]   sensor_reset_n,
    output wire [1:0]   sensor_power_down,

    input  wire [1:0]   cam_lost,
    input  wire [31:0]  cam_lost_count,
    input  wire [33:0]  cam_rate_khz,
    input  wire [5:0]   cam_fault_cause,
    input  wire [1:0]   overlay_late,
    input  wire [1:0]   drawn_valid,
    input  wire [31:0]  drawn_list_frame,
    input  wire [31:0]  drawn_output_frame,

    input  wire         list0_wr_valid,
    input  wire [5:0]   list0_wr_index,
    input  wire [95:0]  list0_wr_box,
    input  wire         list0_publish,
    input  wire [15:0]  list0_pub_frame,
    input  wire [2:0]   list0_pub_status,
    input  wire         list0_pub_overflow,
    input  wire         list0_pub_box_limit,
    input  wire [11:0]  list0_pub_candidates,
    input  wire [6:0]   list0_pub_boxes,

    input  wire         list1_wr_valid,
    input  wire [5:0]   list1_wr_index,
    input  wire [95:0]  list1_wr_box,
    input  wire         list1_publish,
    input  wire [15:0]  list1_pub_frame,
    input  wire [2:0]   list1_pub_status,
    input  wire         list1_pub_overflow,
    input  wire         list1_pub_box_limit,
    input  wire [11:0]  list1_pub_candidates,
    input  wire [6:0]   list1_pub_boxes
);

    wire         bus_end;
    wire         bus_read;
    wire         bus_bad_command;
    wire [15:0]  bus_addr;
    wire         bus_addr_done;
    wire         bus_wr_valid;
    wire [7:0]   bus_wr_data;
    wire         bus_rd_req;
    wire         bus_rd_valid;
    wire [7:0]   bus_rd_data;

    wire [3:0]   reset_request;
    wire [1:0]   published;
    wire [191:0] list_counts;
    wire [1:0]   mailbox_lock;
    wire [1:0]   mailbox_rd_en;
    wire         mailbox_rd_previous;
    wire [5:0]   mailbox_rd_box;
    wire [3:0]   mailbox_rd_byte;
    wire         mailbox_rd_header;
    wire [15:0]  mailbox_rd_data;
    wire [1:0]   snap_drawn_valid;
    wire [31:0]  snap_drawn_list_frame;
    wire [31:0]  snap_drawn_output_frame;
    wire [1:0]   close_valid;
    wire [31:0]  close_frame;
    wire [5:0]   close_status;

    // Domain reset requests. A lost camera holds its pixel domain in reset as well as the
    // core side of its crossings, so no pixel logic runs on a returning clock before the
    // crossing has been reset.
    assign core_reset_request  = reset_request[0];
    assign sdram_reset_request = reset_request[1];
    assign cam0_reset_request  = reset_request[2] || cam_lost[0];
    assign cam1_reset_request  = reset_request[3] || cam_lost[1];

    // Serial port
    spi_port spi (
        .clk             (clk),
        .rst             (rst),
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .bus_end         (bus_end),
        .bus_read        (bus_read),
        .bus_bad_command (bus_bad_command),
        .bus_addr        (bus_addr),
        .bus_addr_done   (bus_addr_done),
        .bus_wr_valid    (bus_wr_valid),
        .bus_wr_data     (bus_wr_data),
        .bus_rd_req      (bus_rd_req),
        .bus_rd_valid    (bus_rd_valid),
        .bus_rd_data     (bus_rd_data)
    );

    // Registers
    host_regs #(.CORE_HZ(CORE_HZ), .CLOSE_TIMER_RESET(CLOSE_TIMER_RESET)) regs (
        .clk                     (clk),
        .rst                     (rst),
        .bus_read                (bus_read),
        .bus_bad_command         (bus_bad_command),
        .bus_addr                (bus_addr),
        .bus_addr_done           (bus_addr_done),
        .bus_wr_valid            (bus_wr_valid),
        .bus_wr_data             (bus_wr_data),
        .bus_rd_req              (bus_rd_req),
        .bus_rd_valid            (bus_rd_valid),
        .bus_rd_data             (bus_rd_data),
        .detect_enable           (detect_enable),
        .detect_idle             (detect_idle),
        .det_threshold           (det_threshold),
        .close_timer             (close_timer),
        .tbl_wr_valid            (tbl_wr_valid),
        .tbl_wr_ready            (tbl_wr_ready),
        .tbl_wr_addr             (tbl_wr_addr),
        .tbl_wr_data             (tbl_wr_data),
        .overlay_enable          (overlay_enable),
        .overlay_color0          (overlay_color0),
        .overlay_color1          (overlay_color1),
        .cam_lost                (cam_lost),
        .cam_lost_count          (cam_lost_count),
        .cam_rate_khz            (cam_rate_khz),
        .cam_fault_cause         (cam_fault_cause),
        .overlay_late            (overlay_late),
        .drawn_valid             (drawn_valid),
        .drawn_list_frame        (drawn_list_frame),
        .drawn_output_frame      (drawn_output_frame),
        .published               (published),
        .list_counts             (list_counts),
        .close_valid             (close_valid),
        .close_frame             (close_frame),
        .close_status            (close_status),
        .mailbox_lock            (mailbox_lock),
        .mailbox_rd_en           (mailbox_rd_en),
        .mailbox_rd_previous     (mailbox_rd_previous),
        .mailbox_rd_box          (mailbox_rd_box),
        .mailbox_rd_byte         (mailbox_rd_byte),
        .mailbox_rd_header       (mailbox_rd_header),
        .mailbox_rd_data         (mailbox_rd_data),
        .snap_drawn_valid        (snap_drawn_valid),
        .snap_drawn_list_frame   (snap_drawn_list_frame),
        .snap_drawn_output_frame (snap_drawn_output_frame),
        .locked_sdram            (locked_sdram),
        .reset_request           (reset_request),
        .sensor_reset_n          (sensor_reset_n),
        .sensor_power_down       (sensor_power_down),
        .host_irq_n              (host_irq_n),
        .led_heartbeat           (led_heartbeat),
        .led_fault               (led_fault)
    );

    // Mailboxes
    mailbox mailbox0 (
        .clk                 (clk),
        .rst                 (rst),
        .list_wr_valid       (list0_wr_valid),
        .list_wr_index       (list0_wr_index),
        .list_wr_box         (list0_wr_box),
        .list_publish        (list0_publish),
        .list_pub_frame      (list0_pub_frame),
        .list_pub_status     (list0_pub_status),
        .list_pub_overflow   (list0_pub_overflow),
        .list_pub_box_limit  (list0_pub_box_limit),
        .list_pub_candidates (list0_pub_candidates),
        .list_pub_boxes      (list0_pub_boxes),
        .lock_set            (mailbox_lock[0]),
        .lock_release        (bus_end),
        .rd_en               (mailbox_rd_en[0]),
        .rd_previous         (mailbox_rd_previous),
        .rd_box              (mailbox_rd_box),
        .rd_byte             (mailbox_rd_byte),
        .rd_header           (mailbox_rd_header),
        .rd_data             (mailbox_rd_data[7:0]),
        .published           (published[0]),
        .count_lists         (list_counts[15:0]),
        .count_good          (list_counts[31:16]),
        .count_partial       (list_counts[47:32]),
        .count_bad           (list_counts[63:48]),
        .count_lost          (list_counts[79:64]),
        .count_dropped       (list_counts[95:80]),
        .close_valid         (close_valid[0]),
        .close_frame         (close_frame[15:0]),
        .close_status        (close_status[2:0]),
        .drawn_valid         (snap_drawn_valid[0]),
        .drawn_list_frame    (snap_drawn_list_frame[15:0]),
        .drawn_output_frame  (snap_drawn_output_frame[15:0])
    );

    mailbox mailbox1 (
        .clk                 (clk),
        .rst                 (rst),
        .list_wr_valid       (list1_wr_valid),
        .list_wr_index       (list1_wr_index),
        .list_wr_box         (list1_wr_box),
        .list_publish        (list1_publish),
        .list_pub_frame      (list1_pub_frame),
        .list_pub_status     (list1_pub_status),
        .list_pub_overflow   (list1_pub_overflow),
        .list_pub_box_limit  (list1_pub_box_limit),
        .list_pub_candidates (list1_pub_candidates),
        .list_pub_boxes      (list1_pub_boxes),
        .lock_set            (mailbox_lock[1]),
        .lock_release        (bus_end),
        .rd_en               (mailbox_rd_en[1]),
        .rd_previous         (mailbox_rd_previous),
        .rd_box              (mailbox_rd_box),
        .rd_byte             (mailbox_rd_byte),
        .rd_header           (mailbox_rd_header),
        .rd_data             (mailbox_rd_data[15:8]),
        .published           (published[1]),
        .count_lists         (list_counts[111:96]),
        .count_good          (list_counts[127:112]),
        .count_partial       (list_counts[143:128]),
        .count_bad           (list_counts[159:144]),
        .count_lost          (list_counts[175:160]),
        .count_dropped       (list_counts[191:176]),
        .close_valid         (close_valid[1]),
        .close_frame         (close_frame[31:16]),
        .close_status        (close_status[5:3]),
        .drawn_valid         (snap_drawn_valid[1]),
        .drawn_list_frame    (snap_drawn_list_frame[31:16]),
        .drawn_output_frame  (snap_drawn_output_frame[31:16])
    );

endmodule

`default_nettype wire
