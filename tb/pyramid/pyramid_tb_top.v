// Pyramid unit testbench top
`default_nettype none

module pyramid_tb_top (
    input  wire         clk,
    input  wire         rst,

    // Octave cells, camera 1 in the high half
    input  wire [1:0]   oct_valid,
    output wire [1:0]   oct_ready,
    input  wire [31:0]  oct_frame,
    input  wire [7:0]   oct_scale,
    input  wire [15:0]  oct_row,
    input  wire [17:0]  oct_col,
    input  wire [159:0] oct_data,

    // Merged streams as the writer sees them
    output wire [1:0]   sc_valid,
    output wire [1:0]   sc_ready,
    output wire [31:0]  sc_frame,
    output wire [7:0]   sc_scale,
    output wire [15:0]  sc_row,
    output wire [17:0]  sc_col,
    output wire [159:0] sc_data,

    input  wire [3:0]   drop_buffer,
    input  wire [3:0]   drop_new_frame,

    output wire         cmd_valid,
    input  wire         cmd_ready,
    output wire         cmd_write,
    output wire [23:0]  cmd_addr,
    output wire [5:0]   cmd_len,
    output wire         wdata_valid,
    input  wire         wdata_ready,
    output wire [63:0]  wdata,
    output wire [7:0]   wmask,
    input  wire         port_up,

    output wire         row_done_valid,
    output wire         row_done_camera,
    output wire [15:0]  row_done_frame,
    output wire [3:0]   row_done_scale,
    output wire [7:0]   row_done_row,
    output wire         frame_written_valid,
    output wire         frame_written_camera,
    output wire [15:0]  frame_written_frame
);

    genvar camera;
    generate
        for (camera = 0; camera < 2; camera = camera + 1) begin : cameras
            resample_group group (
                .clk(clk),
                .rst(rst),
                .in_valid(oct_valid[camera]),
                .in_ready(oct_ready[camera]),
                .in_frame(oct_frame[16*camera +: 16]),
                .in_scale(oct_scale[4*camera +: 4]),
                .in_row(oct_row[8*camera +: 8]),
                .in_col(oct_col[9*camera +: 9]),
                .in_data(oct_data[80*camera +: 80]),
                .out_valid(sc_valid[camera]),
                .out_ready(sc_ready[camera]),
                .out_frame(sc_frame[16*camera +: 16]),
                .out_scale(sc_scale[4*camera +: 4]),
                .out_row(sc_row[8*camera +: 8]),
                .out_col(sc_col[9*camera +: 9]),
                .out_data(sc_data[80*camera +: 80])
            );
        end
    endgenerate

    pyramid_writer writer (
        .clk(clk),
        .rst(rst),
        .cam0_valid(sc_valid[0]),
        .cam0_ready(sc_ready[0]),
        .cam0_frame(sc_frame[15:0]),
        .cam0_scale(sc_scale[3:0]),
        .cam0_row(sc_row[7:0]),
        .cam0_col(sc_col[8:0]),
        .cam0_data(sc_data[79:0]),
        .cam1_valid(sc_valid[1]),
        .cam1_ready(sc_ready[1]),
        .cam1_frame(sc_frame[31:16]),
        .cam1_scale(sc_scale[7:4]),
        .cam1_row(sc_row[15:8]),
        .cam1_col(sc_col[17:9]),
        .cam1_data(sc_data[159:80]),
        .drop_buffer(drop_buffer),
        .drop_new_frame(drop_new_frame),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_write(cmd_write),
        .cmd_addr(cmd_addr),
        .cmd_len(cmd_len),
        .wdata_valid(wdata_valid),
        .wdata_ready(wdata_ready),
        .wdata(wdata),
        .wmask(wmask),
        .port_up(port_up),
        .row_done_valid(row_done_valid),
        .row_done_camera(row_done_camera),
        .row_done_frame(row_done_frame),
        .row_done_scale(row_done_scale),
        .row_done_row(row_done_row),
        .frame_written_valid(frame_written_valid),
        .frame_written_camera(frame_written_camera),
        .frame_written_frame(frame_written_frame)
    );

endmodule

`default_nettype wire
