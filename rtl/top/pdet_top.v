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

    // Read by the host unit, which is not in place yet
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        SPI_SCLK,
    input  wire        SPI_CS_N,
    input  wire        SPI_MOSI,
    /* verilator lint_on UNUSEDSIGNAL */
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

    // Lock status for the clock monitors of the host unit
    /* verilator lint_off UNUSEDSIGNAL */
    wire locked_core;
    wire locked_sdram;
    /* verilator lint_on UNUSEDSIGNAL */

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

    camera_pads cam0_pads (
        .pclk(CAM0_PCLK),
        .rst(rst_cam0),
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

    camera_pads cam1_pads (
        .pclk(CAM1_PCLK),
        .rst(rst_cam1),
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

    // Keep the read capture registers until the controller reads them
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) wire [63:0] sdram_dq_in;
    /* verilator lint_on UNUSEDSIGNAL */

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

    // Unit instance points
    // Each block below stands in for one unit. Until the unit is placed
    // there, the block ties off the shell signals that the unit will drive.

    // Capture, color and three-octave channels, one per camera
    // Inputs: camN_data, camN_hsync, camN_vsync, camN_de on CAMn_PCLK and
    // rst_camN, clk_core and rst_core on the core side.

    // Intermediate-scale resamplers, three per camera (core)

    // Pyramid writer, band reader and window cache (core)

    // Detect core: tree engines, tree tables and sequencer (core)

    // Candidate rescale, sort and suppression, one per camera (core)

    // SDRAM pair controller and arbiter (clk_sdram, rst_sdram)
    // Inputs: sdram_dq_in on clk_capture. Holds the bus idle with every DQ
    // released.
    assign sdram_cke    = 1'b0;
    assign sdram_cs_n   = 1'b1;
    assign sdram_ras_n  = 1'b1;
    assign sdram_cas_n  = 1'b1;
    assign sdram_we_n   = 1'b1;
    assign sdram_ba     = 2'd0;
    assign sdram_a      = 13'd0;
    assign sdram_dqm    = 8'hff;
    assign sdram_dq_out = 64'd0;
    assign sdram_dq_oe  = 64'd0;

    // Box overlay, one per camera (CAMn_PCLK)
    // Passes each registered sensor bus straight to its video output.
    assign video0_data  = cam0_data;
    assign video0_hsync = cam0_hsync;
    assign video0_vsync = cam0_vsync;
    assign video0_de    = cam0_de;

    assign video1_data  = cam1_data;
    assign video1_hsync = cam1_hsync;
    assign video1_vsync = cam1_vsync;
    assign video1_de    = cam1_de;

    // Host registers, mailbox and clock monitors (core)
    // Inputs: SPI_SCLK, SPI_CS_N, SPI_MOSI, locked_core, locked_sdram.
    // Holds no reset request, releases both sensors once the core is out of
    // reset and shows each domain leaving reset on the LEDs.
    assign core_reset_request  = 1'b0;
    assign sdram_reset_request = 1'b0;
    assign cam0_reset_request  = 1'b0;
    assign cam1_reset_request  = 1'b0;

    reg sensor_release;

    always @(posedge clk_core) begin
        if (rst_core)
            sensor_release <= 1'b0;
        else
            sensor_release <= 1'b1;
    end

    assign CAM0_RESET_N = sensor_release;
    assign CAM1_RESET_N = sensor_release;
    assign CAM0_PWDN    = 1'b0;
    assign CAM1_PWDN    = 1'b0;
    assign SPI_MISO     = 1'b0;
    assign HOST_IRQ_N   = 1'b1;
    assign LED          = {~rst_sdram, ~rst_core};

endmodule

`default_nettype wire
