// Pedestrian detector top level
`default_nettype none

module pdet_top (
    input  wire        REF_CLK,
    input  wire        HOST_RESET_N,

    input  wire        CAM0_PCLK,
    input  wire [15:0] CAM0_D,
    input  wire        CAM0_HSYNC,
    input  wire        CAM0_VSYNC,
    input  wire        CAM0_DE,
    output wire        CAM0_RESET_N,
    output wire        CAM0_PWDN,

    input  wire        CAM1_PCLK,
    input  wire [15:0] CAM1_D,
    input  wire        CAM1_HSYNC,
    input  wire        CAM1_VSYNC,
    input  wire        CAM1_DE,
    output wire        CAM1_RESET_N,
    output wire        CAM1_PWDN,

    output wire        VID0_PCLK,
    output wire [15:0] VID0_D,
    output wire        VID0_HSYNC,
    output wire        VID0_VSYNC,
    output wire        VID0_DE,

    output wire        VID1_PCLK,
    output wire [15:0] VID1_D,
    output wire        VID1_HSYNC,
    output wire        VID1_VSYNC,
    output wire        VID1_DE,

    output wire [1:0]  SDRAM_CLK,
    output wire        SDRAM_CKE,
    output wire        SDRAM_CS_N,
    output wire        SDRAM_RAS_N,
    output wire        SDRAM_CAS_N,
    output wire        SDRAM_WE_N,
    output wire [1:0]  SDRAM_BA,
    output wire [12:0] SDRAM_A,
    output wire [7:0]  SDRAM_DQM,
    inout  wire [63:0] SDRAM_DQ,

    input  wire        SPI_SCLK,
    input  wire        SPI_CS_N,
    input  wire        SPI_MOSI,
    output wire        SPI_MISO,
    output wire        HOST_IRQ_N,
    output wire [1:0]  LED
);

    // Clocks and resets
    wire clk_core;
    wire clk_sdram;
    wire clk_capture;
    wire rst_core;
    wire rst_sdram;
    wire rst_cam0;
    wire rst_cam1;

    // Lock status, read by the host unit
    /* verilator lint_off UNUSEDSIGNAL */
    wire locked_core;
    /* verilator lint_on UNUSEDSIGNAL */
    wire locked_sdram;

    // Per-domain reset requests, raised in the core domain
    wire core_reset_request;
    wire sdram_reset_request;
    wire cam0_reset_request;
    wire cam1_reset_request;

    clock_reset clocks (
        .ref_clk(REF_CLK),
        .host_reset_n(HOST_RESET_N),
        .cam0_pclk(CAM0_PCLK),
        .cam1_pclk(CAM1_PCLK),
        .core_request(core_reset_request),
        .sdram_request(sdram_reset_request),
        .cam0_request(cam0_reset_request),
        .cam1_request(cam1_reset_request),
        .clk_core(clk_core),
        .clk_sdram(clk_sdram),
        .clk_capture(clk_capture),
        .locked_core(locked_core),
        .locked_sdram(locked_sdram),
        .rst_core(rst_core),
        .rst_sdram(rst_sdram),
        .rst_cam0(rst_cam0),
        .rst_cam1(rst_cam1)
    );

    // Camera 0 pads
    wire [15:0] cam0_data;
    wire        cam0_hsync;
    wire        cam0_vsync;
    wire        cam0_de;
    wire [15:0] video0_data;
    wire        video0_hsync;
    wire        video0_vsync;
    wire        video0_de;

    // Reset the video output registers from a copy by the video pins
    wire video0_rst;

    reset_pipe video0_reset (.clk(CAM0_PCLK), .rst_in(rst_cam0), .rst_out(video0_rst));

    camera_pads cam0_pads (
        .pclk(CAM0_PCLK),
        .rst(video0_rst),
        .pad_sensor_data(CAM0_D),
        .pad_sensor_hsync(CAM0_HSYNC),
        .pad_sensor_vsync(CAM0_VSYNC),
        .pad_sensor_de(CAM0_DE),
        .sensor_data(cam0_data),
        .sensor_hsync(cam0_hsync),
        .sensor_vsync(cam0_vsync),
        .sensor_de(cam0_de),
        .video_data(video0_data),
        .video_hsync(video0_hsync),
        .video_vsync(video0_vsync),
        .video_de(video0_de),
        .pad_video_pclk(VID0_PCLK),
        .pad_video_data(VID0_D),
        .pad_video_hsync(VID0_HSYNC),
        .pad_video_vsync(VID0_VSYNC),
        .pad_video_de(VID0_DE)
    );

    // Camera 1 pads
    wire [15:0] cam1_data;
    wire        cam1_hsync;
    wire        cam1_vsync;
    wire        cam1_de;
    wire [15:0] video1_data;
    wire        video1_hsync;
    wire        video1_vsync;
    wire        video1_de;

    // Reset the video output registers from a copy by the video pins
    wire video1_rst;

    reset_pipe video1_reset (.clk(CAM1_PCLK), .rst_in(rst_cam1), .rst_out(video1_rst));

    camera_pads cam1_pads (
        .pclk(CAM1_PCLK),
        .rst(video1_rst),
        .pad_sensor_data(CAM1_D),
        .pad_sensor_hsync(CAM1_HSYNC),
        .pad_sensor_vsync(CAM1_VSYNC),
        .pad_sensor_de(CAM1_DE),
        .sensor_data(cam1_data),
        .sensor_hsync(cam1_hsync),
        .sensor_vsync(cam1_vsync),
        .sensor_de(cam1_de),
        .video_data(video1_data),
        .video_hsync(video1_hsync),
        .video_vsync(video1_vsync),
        .video_de(video1_de),
        .pad_video_pclk(VID1_PCLK),
        .pad_video_data(VID1_D),
        .pad_video_hsync(VID1_HSYNC),
        .pad_video_vsync(VID1_VSYNC),
        .pad_video_de(VID1_DE)
    );

    // SDRAM pads
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [7:0]  sdram_dqm;
    wire [63:0] sdram_dq_out;
    wire [63:0] sdram_dq_oe;
    wire [63:0] sdram_dq_in;

    sdram_pads sdram (
        .clk(clk_sdram),
        .clk_capture(clk_capture),
        .rst(rst_sdram),
        .cke(sdram_cke),
        .cs_n(sdram_cs_n),
        .ras_n(sdram_ras_n),
        .cas_n(sdram_cas_n),
        .we_n(sdram_we_n),
        .ba(sdram_ba),
        .a(sdram_a),
        .dqm(sdram_dqm),
        .dq_out(sdram_dq_out),
        .dq_oe(sdram_dq_oe),
        .dq_in(sdram_dq_in),
        .pad_clk(SDRAM_CLK),
        .pad_cke(SDRAM_CKE),
        .pad_cs_n(SDRAM_CS_N),
        .pad_ras_n(SDRAM_RAS_N),
        .pad_cas_n(SDRAM_CAS_N),
        .pad_we_n(SDRAM_WE_N),
        .pad_ba(SDRAM_BA),
        .pad_a(SDRAM_A),
        .pad_dqm(SDRAM_DQM),
        .pad_dq(SDRAM_DQ)
    );

    // Camera buses as arrays
    wire [1:0]  pclk         = {CAM1_PCLK, CAM0_PCLK};
    wire [1:0]  rst_pclk     = {rst_cam1, rst_cam0};
    wire [31:0] sensor_data  = {cam1_data, cam0_data};
    wire [1:0]  sensor_hsync = {cam1_hsync, cam0_hsync};
    wire [1:0]  sensor_vsync = {cam1_vsync, cam0_vsync};
    wire [1:0]  sensor_de    = {cam1_de, cam0_de};
    wire [31:0] video_data;
    wire [1:0]  video_hsync;
    wire [1:0]  video_vsync;
    wire [1:0]  video_de;

    assign {video1_data, video0_data} = video_data;
    assign {video1_hsync, video0_hsync} = video_hsync;
    assign {video1_vsync, video0_vsync} = video_vsync;
    assign {video1_de, video0_de} = video_de;

    // Host controls
    wire         detect_enable;
    wire         detect_idle;
    wire [23:0]  det_threshold;
    wire [23:0]  close_timer;
    wire [1:0]   overlay_enable;
    wire [23:0]  overlay_color0;
    wire [23:0]  overlay_color1;
    wire [47:0]  overlay_color = {overlay_color1, overlay_color0};
    wire [1:0]   sensor_reset_n;
    wire [1:0]   sensor_power_down;
    wire         led_heartbeat;
    wire         led_fault;

    // Per-camera signals
    wire [1:0]   camera_pclk_rst;
    wire [31:0]  pclk_frame_number;
    wire [1:0]   camera_rst;
    wire [1:0]   camera_rst_local;
    wire [1:0]   cam_lost;
    wire [31:0]  cam_lost_count;
    wire [33:0]  cam_rate_khz;
    wire [5:0]   cam_fault_cause;

    wire [1:0]   cap_valid;
    wire [1:0]   cap_ready;
    wire [3:0]   cap_kind;
    wire [31:0]  cap_data;
    wire [1:0]   cap_sol;

    wire [1:0]   channel_flush;
    wire [1:0]   oct_valid;
    wire [1:0]   oct_ready;
    wire [31:0]  oct_frame;
    wire [7:0]   oct_scale;
    wire [15:0]  oct_row;
    wire [17:0]  oct_col;
    wire [159:0] oct_data;

    wire [1:0]   frame_start;
    wire [1:0]   frame_end;
    wire [1:0]   frame_good;
    wire [31:0]  frame_number;

    wire [1:0]   sc_valid;
    wire [1:0]   sc_ready;
    wire [31:0]  sc_frame;
    wire [7:0]   sc_scale;
    wire [15:0]  sc_row;
    wire [17:0]  sc_col;
    wire [159:0] sc_data;

    wire [1:0]   cu_cand_valid;
    wire [1:0]   cu_cand_ready;
    wire [1:0]   cu_close_valid;
    wire [1:0]   cu_close_ready;

    wire [1:0]   list_wr_valid;
    wire [11:0]  list_wr_index;
    wire [191:0] list_wr_box;
    wire [1:0]   list_publish;
    wire [31:0]  list_pub_frame;
    wire [5:0]   list_pub_status;
    wire [1:0]   list_pub_overflow;
    wire [1:0]   list_pub_box_limit;
    wire [23:0]  list_pub_candidates;
    wire [13:0]  list_pub_boxes;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]   drawn_update;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0]   drawn_valid;
    wire [31:0]  drawn_list_frame;
    wire [31:0]  drawn_output_frame;
    wire [1:0]   overlay_late;

    // Engine candidates and frame closes, steered to each camera's unit
    wire         cand_valid;
    wire         cand_ready;
    wire         cand_camera;
    wire [1:0]   cand_frame;
    wire [3:0]   cand_scale;
    wire [7:0]   cand_row;
    wire [8:0]   cand_col;
    wire [23:0]  cand_score;

    wire         close_valid;
    wire         close_ready;
    wire         close_camera;
    wire [15:0]  close_frame;
    wire [2:0]   close_status;

    assign cu_cand_valid = {cand_valid & cand_camera, cand_valid & ~cand_camera};
    assign cand_ready = cu_cand_ready[cand_camera];
    assign cu_close_valid = {close_valid & close_camera, close_valid & ~close_camera};
    assign close_ready = cu_close_ready[close_camera];

    genvar camera;
    generate
        for (camera = 0; camera < 2; camera = camera + 1) begin : cam

            // Local reset registers of the camera's core-side units
            wire capture_rst;
            wire channel_rst;
            wire resample_rst;
            wire overlay_rst;
            wire candidate_rst;

            reset_pipe capture_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(capture_rst));
            reset_pipe candidate_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(candidate_rst));

            // Copies for the candidate unit's two readies, one by the engines and one by the
            // scheduler
            wire cand_port_rst;
            wire close_port_rst;

            reset_pipe cand_port_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(cand_port_rst));
            reset_pipe close_port_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(close_port_rst));

            // Give every user of the camera reset its own copy, all with the same delay, so that
            // the channel unit, resampler, overlay and scheduler leave reset in one cycle.
            reset_pipe channel_reset (.clk(clk_core), .rst_in(camera_rst[camera]), .rst_out(channel_rst));
            reset_pipe resample_reset (.clk(clk_core), .rst_in(camera_rst[camera]), .rst_out(resample_rst));
            reset_pipe overlay_reset (.clk(clk_core), .rst_in(camera_rst[camera]), .rst_out(overlay_rst));
            reset_pipe sched_camera_reset (.clk(clk_core), .rst_in(camera_rst[camera]),
                                           .rst_out(camera_rst_local[camera]));

            // The overlay's pixel side sits by the video pins, far from the capture's
            wire overlay_pclk_rst;

            reset_pipe overlay_pclk_reset (.clk(pclk[camera]), .rst_in(camera_pclk_rst[camera]),
                                           .rst_out(overlay_pclk_rst));

            // Capture and its crossing into the core
            capture_port #(.CORE_HZ(90000000)) capture (
                .pclk            (pclk[camera]),
                .pclk_rst        (rst_pclk[camera]),
                .sensor_data     (sensor_data[16*camera +: 16]),
                .sensor_hsync    (sensor_hsync[camera]),
                .sensor_vsync    (sensor_vsync[camera]),
                .sensor_de       (sensor_de[camera]),
                .camera_pclk_rst (camera_pclk_rst[camera]),
                .frame_number    (pclk_frame_number[16*camera +: 16]),
                .clk             (clk_core),
                .rst             (capture_rst),
                .camera_rst      (camera_rst[camera]),
                .cam_lost        (cam_lost[camera]),
                .cam_lost_count  (cam_lost_count[16*camera +: 16]),
                .cam_rate_khz    (cam_rate_khz[17*camera +: 17]),
                .cam_fault_cause (cam_fault_cause[3*camera +: 3]),
                .cap_valid       (cap_valid[camera]),
                .cap_ready       (cap_ready[camera]),
                .cap_kind        (cap_kind[2*camera +: 2]),
                .cap_data        (cap_data[16*camera +: 16]),
                .cap_sol         (cap_sol[camera])
            );

            // Color and the three octave pipelines
            /* verilator lint_off PINCONNECTEMPTY */
            channel_unit channels (
                .clk          (clk_core),
                .rst          (channel_rst),
                .flush        (channel_flush[camera]),
                .cap_valid    (cap_valid[camera]),
                .cap_ready    (cap_ready[camera]),
                .cap_kind     (cap_kind[2*camera +: 2]),
                .cap_data     (cap_data[16*camera +: 16]),
                .cap_sol      (cap_sol[camera]),
                .sc_valid     (oct_valid[camera]),
                .sc_ready     (oct_ready[camera]),
                .sc_frame     (oct_frame[16*camera +: 16]),
                .sc_scale     (oct_scale[4*camera +: 4]),
                .sc_row       (oct_row[8*camera +: 8]),
                .sc_col       (oct_col[9*camera +: 9]),
                .sc_data      (oct_data[80*camera +: 80]),
                .frame_start  (frame_start[camera]),
                .frame_end    (frame_end[camera]),
                .frame_good   (frame_good[camera]),
                .frame_number (frame_number[16*camera +: 16]),
                .luv0_valid   (),
                .luv0_data    (),
                .luv1_valid   (),
                .luv1_data    (),
                .luv2_valid   (),
                .luv2_data    ()
            );
            /* verilator lint_on PINCONNECTEMPTY */

            // Intermediate scales
            resample_group resample (
                .clk       (clk_core),
                .rst       (resample_rst),
                .in_valid  (oct_valid[camera]),
                .in_ready  (oct_ready[camera]),
                .in_frame  (oct_frame[16*camera +: 16]),
                .in_scale  (oct_scale[4*camera +: 4]),
                .in_row    (oct_row[8*camera +: 8]),
                .in_col    (oct_col[9*camera +: 9]),
                .in_data   (oct_data[80*camera +: 80]),
                .out_valid (sc_valid[camera]),
                .out_ready (sc_ready[camera]),
                .out_frame (sc_frame[16*camera +: 16]),
                .out_scale (sc_scale[4*camera +: 4]),
                .out_row   (sc_row[8*camera +: 8]),
                .out_col   (sc_col[9*camera +: 9]),
                .out_data  (sc_data[80*camera +: 80])
            );

            // Keep, rescale, sort and suppress
            candidate_unit #(.CAMERA(camera)) candidates (
                .clk                 (clk_core),
                .rst                 (candidate_rst),
                .cand_port_rst       (cand_port_rst),
                .close_port_rst      (close_port_rst),
                .cand_valid          (cu_cand_valid[camera]),
                .cand_ready          (cu_cand_ready[camera]),
                .cand_camera         (cand_camera),
                .cand_frame          (cand_frame),
                .cand_scale          (cand_scale),
                .cand_row            (cand_row),
                .cand_col            (cand_col),
                .cand_score          (cand_score),
                .close_valid         (cu_close_valid[camera]),
                .close_ready         (cu_close_ready[camera]),
                .close_camera        (close_camera),
                .close_frame         (close_frame),
                .close_status        (close_status),
                .list_wr_valid       (list_wr_valid[camera]),
                .list_wr_index       (list_wr_index[6*camera +: 6]),
                .list_wr_box         (list_wr_box[96*camera +: 96]),
                .list_publish        (list_publish[camera]),
                .list_pub_frame      (list_pub_frame[16*camera +: 16]),
                .list_pub_status     (list_pub_status[3*camera +: 3]),
                .list_pub_overflow   (list_pub_overflow[camera]),
                .list_pub_box_limit  (list_pub_box_limit[camera]),
                .list_pub_candidates (list_pub_candidates[12*camera +: 12]),
                .list_pub_boxes      (list_pub_boxes[7*camera +: 7])
            );

            // Box overlay and video output
            overlay_unit overlay (
                .pclk               (pclk[camera]),
                .camera_pclk_rst    (overlay_pclk_rst),
                .sensor_data        (sensor_data[16*camera +: 16]),
                .sensor_hsync       (sensor_hsync[camera]),
                .sensor_vsync       (sensor_vsync[camera]),
                .sensor_de          (sensor_de[camera]),
                .frame_number       (pclk_frame_number[16*camera +: 16]),
                .video_data         (video_data[16*camera +: 16]),
                .video_hsync        (video_hsync[camera]),
                .video_vsync        (video_vsync[camera]),
                .video_de           (video_de[camera]),
                .clk                (clk_core),
                .camera_rst         (overlay_rst),
                .detect_enable      (detect_enable),
                .overlay_enable     (overlay_enable[camera]),
                .overlay_color      (overlay_color[24*camera +: 24]),
                .list_wr_valid      (list_wr_valid[camera]),
                .list_wr_index      (list_wr_index[6*camera +: 6]),
                .list_wr_box        (list_wr_box[96*camera +: 96]),
                .list_publish       (list_publish[camera]),
                .list_pub_frame     (list_pub_frame[16*camera +: 16]),
                .list_pub_status    (list_pub_status[3*camera +: 3]),
                .list_pub_boxes     (list_pub_boxes[7*camera +: 7]),
                .drawn_update       (drawn_update[camera]),
                .drawn_valid        (drawn_valid[camera]),
                .drawn_list_frame   (drawn_list_frame[16*camera +: 16]),
                .drawn_output_frame (drawn_output_frame[16*camera +: 16]),
                .late_event         (overlay_late[camera])
            );
        end
    endgenerate

    // Pyramid writer for both cameras
    wire         wr_cmd_valid;
    wire         wr_cmd_ready;
    wire         wr_cmd_write;
    wire [23:0]  wr_cmd_addr;
    wire [5:0]   wr_cmd_len;
    wire         wr_wdata_valid;
    wire         wr_wdata_ready;
    wire [63:0]  wr_wdata;
    wire [7:0]   wr_wmask;
    wire         wr_port_up;

    wire [3:0]   drop_buffer;
    wire [3:0]   drop_new_frame;
    wire         row_done_valid;
    wire         row_done_camera;
    wire [15:0]  row_done_frame;
    wire [3:0]   row_done_scale;
    wire [7:0]   row_done_row;
    wire         frame_written_valid;
    wire         frame_written_camera;
    wire [15:0]  frame_written_frame;

    // The writer and the arbiter's core side leave reset in the same cycle, since a reset of one
    // alone in the middle of a burst would leave the arbiter waiting for write data. Each has its
    // own copy of the reset, with the same delay.
    wire writer_rst;
    wire memory_rst;

    reset_pipe writer_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(writer_rst));
    reset_pipe memory_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(memory_rst));

    // Copies for the arbiter's read and write ports, by the band reader and the writer
    wire memory_read_port_rst;
    wire memory_write_port_rst;

    reset_pipe memory_read_port_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(memory_read_port_rst));
    reset_pipe memory_write_port_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(memory_write_port_rst));

    pyramid_writer writer (
        .clk                  (clk_core),
        .rst                  (writer_rst),
        .cam0_valid           (sc_valid[0]),
        .cam0_ready           (sc_ready[0]),
        .cam0_frame           (sc_frame[15:0]),
        .cam0_scale           (sc_scale[3:0]),
        .cam0_row             (sc_row[7:0]),
        .cam0_col             (sc_col[8:0]),
        .cam0_data            (sc_data[79:0]),
        .cam1_valid           (sc_valid[1]),
        .cam1_ready           (sc_ready[1]),
        .cam1_frame           (sc_frame[31:16]),
        .cam1_scale           (sc_scale[7:4]),
        .cam1_row             (sc_row[15:8]),
        .cam1_col             (sc_col[17:9]),
        .cam1_data            (sc_data[159:80]),
        .drop_buffer          (drop_buffer),
        .drop_new_frame       (drop_new_frame),
        .cmd_valid            (wr_cmd_valid),
        .cmd_ready            (wr_cmd_ready),
        .cmd_write            (wr_cmd_write),
        .cmd_addr             (wr_cmd_addr),
        .cmd_len              (wr_cmd_len),
        .wdata_valid          (wr_wdata_valid),
        .wdata_ready          (wr_wdata_ready),
        .wdata                (wr_wdata),
        .wmask                (wr_wmask),
        .port_up              (wr_port_up),
        .row_done_valid       (row_done_valid),
        .row_done_camera      (row_done_camera),
        .row_done_frame       (row_done_frame),
        .row_done_scale       (row_done_scale),
        .row_done_row         (row_done_row),
        .frame_written_valid  (frame_written_valid),
        .frame_written_camera (frame_written_camera),
        .frame_written_frame  (frame_written_frame)
    );

    // SDRAM pair controller and arbiter
    wire         rd_cmd_valid;
    wire         rd_cmd_ready;
    wire         rd_cmd_write;
    wire [23:0]  rd_cmd_addr;
    wire [5:0]   rd_cmd_len;
    wire         rd_rdata_valid;
    wire [63:0]  rd_rdata;
    wire         rd_rdata_error;
    wire         rd_port_up;
    wire         sdram_reset_seen;

    /* verilator lint_off PINCONNECTEMPTY */
    sdram_pair memory (
        .core_clk         (clk_core),
        .core_rst         (memory_rst),
        .core_read_port_rst  (memory_read_port_rst),
        .core_write_port_rst (memory_write_port_rst),
        .sdram_clk        (clk_sdram),
        .sdram_rst        (rst_sdram),
        .capture_clk      (clk_capture),
        .c0_cmd_valid     (wr_cmd_valid),
        .c0_cmd_ready     (wr_cmd_ready),
        .c0_cmd_write     (wr_cmd_write),
        .c0_cmd_addr      (wr_cmd_addr),
        .c0_cmd_len       (wr_cmd_len),
        .c0_wdata_valid   (wr_wdata_valid),
        .c0_wdata_ready   (wr_wdata_ready),
        .c0_wdata         (wr_wdata),
        .c0_wmask         (wr_wmask),
        .c0_rdata_valid   (),
        .c0_rdata         (),
        .c0_rdata_error   (),
        .c0_port_up       (wr_port_up),
        .c1_cmd_valid     (rd_cmd_valid),
        .c1_cmd_ready     (rd_cmd_ready),
        .c1_cmd_write     (rd_cmd_write),
        .c1_cmd_addr      (rd_cmd_addr),
        .c1_cmd_len       (rd_cmd_len),
        .c1_wdata_valid   (1'b0),
        .c1_wdata_ready   (),
        .c1_wdata         (64'd0),
        .c1_wmask         (8'd0),
        .c1_rdata_valid   (rd_rdata_valid),
        .c1_rdata         (rd_rdata),
        .c1_rdata_error   (rd_rdata_error),
        .c1_port_up       (rd_port_up),
        .sdram_reset_seen (sdram_reset_seen),
        .sdram_cke        (sdram_cke),
        .sdram_cs_n       (sdram_cs_n),
        .sdram_ras_n      (sdram_ras_n),
        .sdram_cas_n      (sdram_cas_n),
        .sdram_we_n       (sdram_we_n),
        .sdram_ba         (sdram_ba),
        .sdram_a          (sdram_a),
        .sdram_dqm        (sdram_dqm),
        .sdram_dq_in      (sdram_dq_in),
        .sdram_dq_out     (sdram_dq_out),
        .sdram_dq_oe      (sdram_dq_oe)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Frame control, scheduler, band reader and ring
    wire         cache_wr_valid;
    wire         cache_wr_ready;
    wire [5:0]   cache_wr_col;
    wire [5:0]   cache_wr_row;
    wire [79:0]  cache_wr_data;

    // The engines carry the two low bits of the frame number, which tell apart the frames of a
    // camera that can be in flight at once
    wire         win_valid;
    wire         win_ready;
    wire         win_camera;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]  win_frame;
    wire [15:0]  flush_frame;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]   win_scale;
    wire [7:0]   win_row;
    wire [8:0]   win_col;
    wire [5:0]   win_ring_col;
    wire [3:0]   win_ring_row;

    wire         done_valid;
    wire [5:0]   done_ring_col;
    wire         done_camera;
    wire [1:0]   done_frame;
    wire         flush_valid;
    wire         flush_camera;
    wire         flush_done;
    wire         engines_idle;

    // The status counters below are not yet mapped into host registers
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0]  frame_counters;
    /* verilator lint_on UNUSEDSIGNAL */

    wire sched_rst;

    reset_pipe sched_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(sched_rst));

    // Copy for the band reader's read request, which the placer can keep by the arbiter
    wire sched_cmd_rst;

    reset_pipe sched_cmd_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(sched_cmd_rst));

    detect_sched frames (
        .clk                  (clk_core),
        .rst                  (sched_rst),
        .detect_enable        (detect_enable),
        .detect_idle          (detect_idle),
        .close_timer          (close_timer),
        .camera_rst           (camera_rst_local),
        .cam_lost             (cam_lost),
        .frame_start          (frame_start),
        .frame_end            (frame_end),
        .frame_good           (frame_good),
        .frame_number         (frame_number),
        .channel_flush        (channel_flush),
        .row_done_valid       (row_done_valid),
        .row_done_camera      (row_done_camera),
        .row_done_frame       (row_done_frame),
        .row_done_scale       (row_done_scale),
        .row_done_row         (row_done_row),
        .frame_written_valid  (frame_written_valid),
        .frame_written_camera (frame_written_camera),
        .frame_written_frame  (frame_written_frame),
        .drop_buffer          (drop_buffer),
        .drop_new_frame       (drop_new_frame),
        .cmd_rst              (sched_cmd_rst),
        .cmd_valid            (rd_cmd_valid),
        .cmd_ready            (rd_cmd_ready),
        .cmd_write            (rd_cmd_write),
        .cmd_addr             (rd_cmd_addr),
        .cmd_len              (rd_cmd_len),
        .rdata_valid          (rd_rdata_valid),
        .rdata                (rd_rdata),
        .rdata_error          (rd_rdata_error),
        .port_up              (rd_port_up),
        .sdram_reset_seen     (sdram_reset_seen),
        .cache_wr_valid       (cache_wr_valid),
        .cache_wr_ready       (cache_wr_ready),
        .cache_wr_col         (cache_wr_col),
        .cache_wr_row         (cache_wr_row),
        .cache_wr_data        (cache_wr_data),
        .win_valid            (win_valid),
        .win_ready            (win_ready),
        .win_camera           (win_camera),
        .win_frame            (win_frame),
        .win_scale            (win_scale),
        .win_row              (win_row),
        .win_col              (win_col),
        .win_ring_col         (win_ring_col),
        .win_ring_row         (win_ring_row),
        .done_valid           (done_valid),
        .done_ring_col        (done_ring_col),
        .done_camera          (done_camera),
        .done_frame           ({14'd0, done_frame}),
        .flush_valid          (flush_valid),
        .flush_camera         (flush_camera),
        .flush_frame          (flush_frame),
        .flush_done           (flush_done),
        .engines_idle         (engines_idle),
        .close_valid          (close_valid),
        .close_ready          (close_ready),
        .close_camera         (close_camera),
        .close_frame          (close_frame),
        .close_status         (close_status),
        .counters             (frame_counters)
    );

    // Tree engines, crossbar, window cache and tree tables
    wire         tbl_wr_valid;
    wire         tbl_wr_ready;
    wire [10:0]  tbl_wr_addr;
    wire [143:0] tbl_wr_data;

    wire engines_rst;

    reset_pipe engines_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(engines_rst));

    detect_engines #(.FRAME_BITS(2)) engines (
        .clk            (clk_core),
        .rst            (engines_rst),
        .cache_wr_valid (cache_wr_valid),
        .cache_wr_ready (cache_wr_ready),
        .cache_wr_col   (cache_wr_col),
        .cache_wr_row   (cache_wr_row),
        .cache_wr_data  (cache_wr_data),
        .win_valid      (win_valid),
        .win_ready      (win_ready),
        .win_camera     (win_camera),
        .win_frame      (win_frame[1:0]),
        .win_scale      (win_scale),
        .win_row        (win_row),
        .win_col        (win_col),
        .win_ring_col   (win_ring_col),
        .win_ring_row   (win_ring_row),
        .done_valid     (done_valid),
        .done_ring_col  (done_ring_col),
        .done_camera    (done_camera),
        .done_frame     (done_frame),
        .flush_valid    (flush_valid),
        .flush_camera   (flush_camera),
        .flush_frame    (flush_frame[1:0]),
        .flush_done     (flush_done),
        .cand_valid     (cand_valid),
        .cand_ready     (cand_ready),
        .cand_camera    (cand_camera),
        .cand_frame     (cand_frame),
        .cand_scale     (cand_scale),
        .cand_row       (cand_row),
        .cand_col       (cand_col),
        .cand_score     (cand_score),
        .det_threshold  (det_threshold),
        .tbl_wr_valid   (tbl_wr_valid),
        .tbl_wr_ready   (tbl_wr_ready),
        .tbl_wr_addr    (tbl_wr_addr),
        .tbl_wr_data    (tbl_wr_data),
        .engines_idle   (engines_idle)
    );

    // Host registers, mailbox and interrupt
    // The host port takes the core reset directly, so it answers in the first cycle after it
    host #(.CORE_HZ(90000000)) host (
        .clk                  (clk_core),
        .rst                  (rst_core),
        .spi_sclk             (SPI_SCLK),
        .spi_cs_n             (SPI_CS_N),
        .spi_mosi             (SPI_MOSI),
        .spi_miso             (SPI_MISO),
        .host_irq_n           (HOST_IRQ_N),
        .led_heartbeat        (led_heartbeat),
        .led_fault            (led_fault),
        .detect_enable        (detect_enable),
        .detect_idle          (detect_idle),
        .det_threshold        (det_threshold),
        .close_timer          (close_timer),
        .tbl_wr_valid         (tbl_wr_valid),
        .tbl_wr_ready         (tbl_wr_ready),
        .tbl_wr_addr          (tbl_wr_addr),
        .tbl_wr_data          (tbl_wr_data),
        .overlay_enable       (overlay_enable),
        .overlay_color0       (overlay_color0),
        .overlay_color1       (overlay_color1),
        .locked_sdram         (locked_sdram),
        .core_reset_request   (core_reset_request),
        .sdram_reset_request  (sdram_reset_request),
        .cam0_reset_request   (cam0_reset_request),
        .cam1_reset_request   (cam1_reset_request),
        .sensor_reset_n       (sensor_reset_n),
        .sensor_power_down    (sensor_power_down),
        .cam_lost             (cam_lost),
        .cam_lost_count       (cam_lost_count),
        .cam_rate_khz         (cam_rate_khz),
        .cam_fault_cause      (cam_fault_cause),
        .overlay_late         (overlay_late),
        .drawn_valid          (drawn_valid),
        .drawn_list_frame     (drawn_list_frame),
        .drawn_output_frame   (drawn_output_frame),
        .list0_wr_valid       (list_wr_valid[0]),
        .list0_wr_index       (list_wr_index[5:0]),
        .list0_wr_box         (list_wr_box[95:0]),
        .list0_publish        (list_publish[0]),
        .list0_pub_frame      (list_pub_frame[15:0]),
        .list0_pub_status     (list_pub_status[2:0]),
        .list0_pub_overflow   (list_pub_overflow[0]),
        .list0_pub_box_limit  (list_pub_box_limit[0]),
        .list0_pub_candidates (list_pub_candidates[11:0]),
        .list0_pub_boxes      (list_pub_boxes[6:0]),
        .list1_wr_valid       (list_wr_valid[1]),
        .list1_wr_index       (list_wr_index[11:6]),
        .list1_wr_box         (list_wr_box[191:96]),
        .list1_publish        (list_publish[1]),
        .list1_pub_frame      (list_pub_frame[31:16]),
        .list1_pub_status     (list_pub_status[5:3]),
        .list1_pub_overflow   (list_pub_overflow[1]),
        .list1_pub_box_limit  (list_pub_box_limit[1]),
        .list1_pub_candidates (list_pub_candidates[23:12]),
        .list1_pub_boxes      (list_pub_boxes[13:7])
    );

    assign CAM0_RESET_N = sensor_reset_n[0];
    assign CAM1_RESET_N = sensor_reset_n[1];
    assign CAM0_PWDN    = sensor_power_down[0];
    assign CAM1_PWDN    = sensor_power_down[1];
    assign LED          = {led_fault, led_heartbeat};

endmodule

`default_nettype wire
