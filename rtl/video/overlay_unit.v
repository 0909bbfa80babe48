// Overlay of one camera
`default_nettype none

module overlay_unit (
    input  wire        pclk,
    input  wire        camera_pclk_rst,

    input  wire [15:0] sensor_data,
    input  wire        sensor_hsync,
    input  wire        sensor_vsync,
    input  wire        sensor_de,
    input  wire [15:0] frame_number,

    output wire [15:0] video_data,
    output wire        video_hsync,
    output wire        video_vsync,
    output wire        video_de,

    input  wire        clk,
    input  wire        camera_rst,
    input  wire        detect_enable,
    input  wire        overlay_enable,
    input  wire [23:0] overlay_color,

    input  wire        list_wr_valid,
    input  wire [5:0]  list_wr_index,
    input  wire [95:0] list_wr_box,
    input  wire        list_publish,
    input  wire [15:0] list_pub_frame,
    input  wire [2:0]  list_pub_status,
    input  wire [6:0]  list_pub_boxes,

    output wire        drawn_update,
    output wire        drawn_valid,
    output wire [15:0] drawn_list_frame,
    output wire [15:0] drawn_output_frame,
    output wire        late_event
);

    wire        ram_wr_en;
    wire [7:0]  ram_wr_addr;
    wire [25:0] ram_wr_data;
    wire        box_rd_en;
    wire [7:0]  box_rd_addr;
    wire [25:0] box_rd_data;
    wire        list_req;
    wire [25:0] list_info;
    wire        list_ack;
    wire        report_req;
    wire [32:0] report_info;
    wire        report_ack;
    wire        late_toggle;

    // Core side
    overlay_list list (
        .clk                (clk),
        .rst                (camera_rst),
        .clear              (!detect_enable),
        .list_wr_valid      (list_wr_valid),
        .list_wr_index      (list_wr_index),
        .list_wr_box        (list_wr_box),
        .list_publish       (list_publish),
        .list_pub_frame     (list_pub_frame),
        .list_pub_status    (list_pub_status),
        .list_pub_boxes     (list_pub_boxes),
        .ram_wr_en          (ram_wr_en),
        .ram_wr_addr        (ram_wr_addr),
        .ram_wr_data        (ram_wr_data),
        .list_req           (list_req),
        .list_info          (list_info),
        .list_ack           (list_ack),
        .report_req         (report_req),
        .report_info        (report_info),
        .report_ack         (report_ack),
        .drawn_update       (drawn_update),
        .drawn_valid        (drawn_valid),
        .drawn_list_frame   (drawn_list_frame),
        .drawn_output_frame (drawn_output_frame),
        .late_toggle        (late_toggle),
        .late_event         (late_event)
    );

    // Box memory between the domains
    overlay_box_ram ram (
        .wr_clk  (clk),
        .wr_en   (ram_wr_en),
        .wr_addr (ram_wr_addr),
        .wr_data (ram_wr_data),
        .rd_clk  (pclk),
        .rd_en   (box_rd_en),
        .rd_addr (box_rd_addr),
        .rd_data (box_rd_data)
    );

    // Pixel side
    overlay overlay (
        .clk          (pclk),
        .rst          (camera_pclk_rst),
        .in_data      (sensor_data),
        .in_hsync     (sensor_hsync),
        .in_vsync     (sensor_vsync),
        .in_de        (sensor_de),
        .out_data     (video_data),
        .out_hsync    (video_hsync),
        .out_vsync    (video_vsync),
        .out_de       (video_de),
        .frame_number (frame_number),
        .list_req     (list_req),
        .list_info    (list_info),
        .list_ack     (list_ack),
        .box_rd_en    (box_rd_en),
        .box_rd_addr  (box_rd_addr),
        .box_rd_data  (box_rd_data),
        .enable_async (overlay_enable),
        .color_async  (overlay_color),
        .report_req   (report_req),
        .report_info  (report_info),
        .report_ack   (report_ack),
        .late_toggle  (late_toggle)
    );

endmodule

`default_nettype wire
