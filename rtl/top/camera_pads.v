// Sensor and video pads of one camera
`default_nettype none

module camera_pads (
    input  wire        pclk,
    input  wire        rst,

    input  wire [15:0] pad_sensor_data,
    input  wire        pad_sensor_hsync,
    input  wire        pad_sensor_vsync,
    input  wire        pad_sensor_de,

    output wire [15:0] sensor_data,
    output wire        sensor_hsync,
    output wire        sensor_vsync,
    output wire        sensor_de,

    input  wire [15:0] video_data,
    input  wire        video_hsync,
    input  wire        video_vsync,
    input  wire        video_de,

    output wire        pad_video_pclk,
    output wire [15:0] pad_video_data,
    output wire        pad_video_hsync,
    output wire        pad_video_vsync,
    output wire        pad_video_de
);

    // Sample the sensor bus in the input registers of the I/O cells
    (* syn_useioff *) reg [15:0] sensor_data_q;
    (* syn_useioff *) reg        sensor_hsync_q;
    (* syn_useioff *) reg        sensor_vsync_q;
    (* syn_useioff *) reg        sensor_de_q;

    always @(posedge pclk) begin
        sensor_data_q  <= pad_sensor_data;
        sensor_hsync_q <= pad_sensor_hsync;
        sensor_vsync_q <= pad_sensor_vsync;
        sensor_de_q    <= pad_sensor_de;
    end

    assign sensor_data  = sensor_data_q;
    assign sensor_hsync = sensor_hsync_q;
    assign sensor_vsync = sensor_vsync_q;
    assign sensor_de    = sensor_de_q;

    // Drive video from the output registers of the I/O cells
    (* syn_useioff *) reg [15:0] video_data_q;
    (* syn_useioff *) reg        video_hsync_q;
    (* syn_useioff *) reg        video_vsync_q;
    (* syn_useioff *) reg        video_de_q;

    always @(posedge pclk) begin
        if (rst) begin
            video_data_q  <= 16'd0;
            video_hsync_q <= 1'b0;
            video_vsync_q <= 1'b0;
            video_de_q    <= 1'b0;
        end else begin
            video_data_q  <= video_data;
            video_hsync_q <= video_hsync;
            video_vsync_q <= video_vsync;
            video_de_q    <= video_de;
        end
    end

    assign pad_video_data  = video_data_q;
    assign pad_video_hsync = video_hsync_q;
    assign pad_video_vsync = video_vsync_q;
    assign pad_video_de    = video_de_q;

    // Forward the pixel clock with the data
    clock_forward video_clock (
        .clk(pclk),
        .pad(pad_video_pclk)
    );

endmodule

`default_nettype wire
