// Capture path of one camera
`default_nettype none

module capture_port #(
    parameter CORE_HZ = 90000000,
    parameter FIFO_ADDR_BITS = 11
) (
    input  wire        pclk,
    input  wire        pclk_rst,

    input  wire [15:0] sensor_data,
    input  wire        sensor_hsync,
    input  wire        sensor_vsync,
    input  wire        sensor_de,

    output wire        camera_pclk_rst,
    output wire [15:0] frame_number,

    input  wire        clk,
    input  wire        rst,

    output wire        camera_rst,
    output wire        cam_lost,
    output wire [15:0] cam_lost_count,
    output wire [16:0] cam_rate_khz,
    output reg  [2:0]  cam_fault_cause,

    output reg         cap_valid,
    input  wire        cap_ready,
    output wire [1:0]  cap_kind,
    output wire [15:0] cap_data,
    output wire        cap_sol
);

    // Watch the pixel clock
    clock_monitor #(.CORE_HZ(CORE_HZ)) monitor (
        .pclk       (pclk),
        .clk        (clk),
        .rst        (rst),
        .lost       (cam_lost),
        .lost_count (cam_lost_count),
        .rate_khz   (cam_rate_khz)
    );

    // Hold both sides of the camera crossings while the clock is lost
    /* verilator lint_off UNUSEDSIGNAL */
    wire core_far_reset;
    wire pclk_far_reset;
    wire [FIFO_ADDR_BITS:0] write_level;
    wire [FIFO_ADDR_BITS:0] read_level;
    /* verilator lint_on UNUSEDSIGNAL */

    wire bridge_rst;

    reset_bridge bridge (
        .a_clk       (clk),
        .a_rst_in    (rst || cam_lost),
        .a_rst_out   (bridge_rst),
        .a_far_reset (core_far_reset),
        .b_clk       (pclk),
        .b_rst_in    (pclk_rst),
        .b_rst_out   (camera_pclk_rst),
        .b_far_reset (pclk_far_reset)
    );

    // Register the camera reset for the units beyond the FIFO, which spread over the die. It
    // follows the FIFO's read reset by a cycle, and those units take nothing while in reset.
    reg camera_rst_q;

    initial camera_rst_q = 1'b1;

    always @(posedge clk)
        camera_rst_q <= bridge_rst;

    assign camera_rst = camera_rst_q;

    // Check and number frames
    wire        write_valid;
    wire        write_ready;
    wire [18:0] write_data;
    wire [2:0]  fault_cause;

    capture capture (
        .clk          (pclk),
        .rst          (camera_pclk_rst),
        .sensor_data  (sensor_data),
        .sensor_hsync (sensor_hsync),
        .sensor_vsync (sensor_vsync),
        .sensor_de    (sensor_de),
        .fifo_valid   (write_valid),
        .fifo_ready   (write_ready),
        .fifo_data    (write_data),
        .frame_number (frame_number),
        .fault_cause  (fault_cause)
    );

    // Cross to the core
    wire        read_valid;
    wire        read_ready;
    wire [18:0] read_data;

    async_fifo #(.WIDTH(19), .ADDR_BITS(FIFO_ADDR_BITS)) fifo (
        .wr_clk   (pclk),
        .wr_rst   (camera_pclk_rst),
        .wr_valid (write_valid),
        .wr_ready (write_ready),
        .wr_data  (write_data),
        .wr_level (write_level),
        .rd_clk   (clk),
        .rd_rst   (bridge_rst),
        .rd_valid (read_valid),
        .rd_ready (read_ready),
        .rd_data  (read_data),
        .rd_level (read_level)
    );

    // Output slice with a registered ready toward the FIFO. The channel unit's ready comes from
    // logic spread over its pipelines, and without the slice it drove the FIFO's block RAM enable.
    reg        spare_valid;
    reg [18:0] spare_data;
    reg [18:0] cap_word;

    wire slice_free = !cap_valid || cap_ready;

    assign read_ready = !spare_valid;

    always @(posedge clk) begin
        if (bridge_rst) begin
            cap_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (slice_free) begin
            cap_valid <= spare_valid || read_valid;
            spare_valid <= 1'b0;
        end else if (read_valid && !spare_valid) begin
            spare_valid <= 1'b1;
        end

        if (slice_free)
            cap_word <= spare_valid ? spare_data : read_data;
        if (!slice_free && !spare_valid)
            spare_data <= read_data;
    end

    assign cap_kind = cap_word[18:17];
    assign cap_sol  = cap_word[16];
    assign cap_data = cap_word[15:0];

    // Take the fault cause only when two samples agree, since its bits can change together. It
    // is held at 0 through the camera's bridge reset, because the pixel-domain cause keeps its old
    // value for as long as the pixel clock is stopped.
    wire [2:0] fault_core;
    reg  [2:0] fault_last;

    sync_bits #(.WIDTH(3)) sync_fault (
        .clk (clk),
        .d   (fault_cause),
        .q   (fault_core)
    );

    always @(posedge clk) begin
        if (bridge_rst) begin
            fault_last <= 3'd0;
            cam_fault_cause <= 3'd0;
        end else begin
            fault_last <= fault_core;
            if (fault_core == fault_last)
                cam_fault_cause <= fault_last;
        end
    end

endmodule

`default_nettype wire
