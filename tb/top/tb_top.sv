// Top-level testbench wrapper
`timescale 1ps / 1ps

`include "taps.svh"

module tb_top (
    input  logic        REF_CLK,
    input  logic        HOST_RESET_N,

    input  logic        CAM0_PCLK,
    input  logic [15:0] CAM0_D,
    input  logic        CAM0_HSYNC,
    input  logic        CAM0_VSYNC,
    input  logic        CAM0_DE,
    output logic        CAM0_RESET_N,
    output logic        CAM0_PWDN,

    input  logic        CAM1_PCLK,
    input  logic [15:0] CAM1_D,
    input  logic        CAM1_HSYNC,
    input  logic        CAM1_VSYNC,
    input  logic        CAM1_DE,
    output logic        CAM1_RESET_N,
    output logic        CAM1_PWDN,

    output logic        VID0_PCLK,
    output logic [15:0] VID0_D,
    output logic        VID0_HSYNC,
    output logic        VID0_VSYNC,
    output logic        VID0_DE,

    output logic        VID1_PCLK,
    output logic [15:0] VID1_D,
    output logic        VID1_HSYNC,
    output logic        VID1_VSYNC,
    output logic        VID1_DE,

    input  logic        SPI_SCLK,
    input  logic        SPI_CS_N,
    input  logic        SPI_MOSI,
    output logic        SPI_MISO,
    output logic        HOST_IRQ_N,
    output logic [1:0]  LED,

    input  logic        force_core_reset,
    output logic [3:0]  domain_reset,
    output logic [1:0]  pixel_reset
);

    // Design under test
    wire [1:0]  sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [7:0]  sdram_dqm;
    wire [63:0] sdram_dq;

    pdet_top dut (
        .REF_CLK      (REF_CLK),
        .HOST_RESET_N (HOST_RESET_N),
        .CAM0_PCLK    (CAM0_PCLK),
        .CAM0_D       (CAM0_D),
        .CAM0_HSYNC   (CAM0_HSYNC),
        .CAM0_VSYNC   (CAM0_VSYNC),
        .CAM0_DE      (CAM0_DE),
        .CAM0_RESET_N (CAM0_RESET_N),
        .CAM0_PWDN    (CAM0_PWDN),
        .CAM1_PCLK    (CAM1_PCLK),
        .CAM1_D       (CAM1_D),
        .CAM1_HSYNC   (CAM1_HSYNC),
        .CAM1_VSYNC   (CAM1_VSYNC),
        .CAM1_DE      (CAM1_DE),
        .CAM1_RESET_N (CAM1_RESET_N),
        .CAM1_PWDN    (CAM1_PWDN),
        .VID0_PCLK    (VID0_PCLK),
        .VID0_D       (VID0_D),
        .VID0_HSYNC   (VID0_HSYNC),
        .VID0_VSYNC   (VID0_VSYNC),
        .VID0_DE      (VID0_DE),
        .VID1_PCLK    (VID1_PCLK),
        .VID1_D       (VID1_D),
        .VID1_HSYNC   (VID1_HSYNC),
        .VID1_VSYNC   (VID1_VSYNC),
        .VID1_DE      (VID1_DE),
        .SDRAM_CLK    (sdram_clk),
        .SDRAM_CKE    (sdram_cke),
        .SDRAM_CS_N   (sdram_cs_n),
        .SDRAM_RAS_N  (sdram_ras_n),
        .SDRAM_CAS_N  (sdram_cas_n),
        .SDRAM_WE_N   (sdram_we_n),
        .SDRAM_BA     (sdram_ba),
        .SDRAM_A      (sdram_a),
        .SDRAM_DQM    (sdram_dqm),
        .SDRAM_DQ     (sdram_dq),
        .SPI_SCLK     (SPI_SCLK),
        .SPI_CS_N     (SPI_CS_N),
        .SPI_MOSI     (SPI_MOSI),
        .SPI_MISO     (SPI_MISO),
        .HOST_IRQ_N   (HOST_IRQ_N),
        .LED          (LED)
    );

    // Core reset request held by the harness. A core reset requested over SPI ends within the
    // select that asks for it, so only this path lets a select start in its first cycle.
    always @(force_core_reset) begin
        if (force_core_reset)
            force dut.core_reset_request = 1'b1;
        else
            release dut.core_reset_request;
    end

    // Domain resets (core, sdram, cam0, cam1) as the harness watches them
    assign domain_reset = {dut.rst_cam1, dut.rst_cam0, dut.rst_sdram, dut.rst_core};

    // Reset of each camera's pixel logic, which ends after the camera's domain reset
`ifdef TAP_PIXEL_RESET0
    assign pixel_reset = {`TAP_PIXEL_RESET1.camera_pclk_rst, `TAP_PIXEL_RESET0.camera_pclk_rst};
`else
    assign pixel_reset = 2'b11;
`endif

    // SDRAM devices. The pads tell which DQ pins the design drives, and the devices drive the
    // others, so the bus has one driver at any time.
    localparam int RETURN_DELAY_PS = 1500;

    wire [63:0] fpga_drive = ~`TAP_SDRAM_PADS.dq_release_q;
    wire [63:0] fpga_data = `TAP_SDRAM_PADS.dq_out_q;
    wire [63:0] device_data;
    int         view_age_ps = 0;

    sdram_pair_model memory (
        .clk                 (sdram_clk),
        .cke                 (sdram_cke),
        .cs_n                (sdram_cs_n),
        .ras_n               (sdram_ras_n),
        .cas_n               (sdram_cas_n),
        .we_n                (sdram_we_n),
        .ba                  (sdram_ba),
        .a                   (sdram_a),
        .dqm                 (sdram_dqm),
        .dq_from_fpga        (fpga_data),
        .dq_from_fpga_enable (fpga_drive),
        .view_age_ps         (view_age_ps),
        .dq_to_fpga          (device_data)
    );

    for (genvar i = 0; i < 64; i++) begin : dq_pin
        assign sdram_dq[i] = fpga_drive[i] ? 1'bz : device_data[i];
    end

    // Read data reach the DQ registers RETURN_DELAY_PS after the pins change. The age of the
    // view is measured at each capture edge from the last device clock edge and used at the
    // next one, which sees the same phase.
    realtime device_edge = 0.0;

    always @(posedge sdram_clk[0])
        device_edge = $realtime;

    always @(posedge dut.clk_capture)
        view_age_ps <= int'($realtime - device_edge) - RETURN_DELAY_PS;

    // SDRAM contents for the pyramid comparison: 64-bit word address to the device key
    // {bank, row, column}, with bit 64 set when both halves have been written
    function automatic logic [64:0] word_at(input logic [23:0] address);
        logic [23:0] key;
        logic [64:0] word;
        key = {address[10:9], address[23:11], address[8:0]};
        word = '0;
        if (memory.dev0.store.exists(key) && memory.dev1.store.exists(key)) begin
            word[31:0] = memory.dev0.store[key];
            word[63:32] = memory.dev1.store[key];
            word[64] = 1'b1;
        end
        return word;
    endfunction

    export "DPI-C" function tb_sdram_word;
    function automatic longint tb_sdram_word(input int address, output bit present);
        logic [64:0] word;
        word = word_at(address[23:0]);
        present = word[64];
        return longint'(word[63:0]);
    endfunction

    // Harness self-test: place a word as if the design had written it
    export "DPI-C" function tb_sdram_write;
    function automatic void tb_sdram_write(input int address, input longint data);
        logic [23:0] key;
        key = {address[10:9], address[23:11], address[8:0]};
        memory.dev0.store[key] = data[31:0];
        memory.dev1.store[key] = data[63:32];
    endfunction

    // Observers, each reporting to the harness on the clock edge of its transfer
    import "DPI-C" function void tb_capture_word(input int camera, input int kind, input int data);
    import "DPI-C" function void tb_octave_cell(input int camera, input int frame, input int scale,
                                                input int row, input int col, input bit [79:0] data);
    import "DPI-C" function void tb_window_start(input int camera, input int frame, input int scale,
                                                 input int row, input int col);
    import "DPI-C" function void tb_window_done(input int camera, input int frame);
    import "DPI-C" function void tb_window_report(input int camera, input int frame, input int scale,
                                                  input int row, input int col, input int score,
                                                  input int exit_tree);
    import "DPI-C" function void tb_candidate(input int camera, input int frame, input int scale,
                                              input int row, input int col, input int score);
    import "DPI-C" function void tb_close(input int unit, input int camera, input int frame,
                                          input int status);
    import "DPI-C" function void tb_list_box(input int unit, input int index, input bit [95:0] box);
    import "DPI-C" function void tb_list_publish(input int unit, input int frame, input int status,
                                                 input int overflow, input int box_limit,
                                                 input int candidates, input int boxes);
    import "DPI-C" function void tb_sdram_command(input int client, input int write, input int words);
    import "DPI-C" function void tb_sdram_reset_seen();
    import "DPI-C" function void tb_tap_present(input string name);
    import "DPI-C" function void tb_frame_bits(input string port, input int bits);

    initial begin
        tb_tap_present("SDRAM_PADS");
`ifdef TAP_CAPTURE_STREAM0
        tb_tap_present("CAPTURE_STREAM");
`endif
`ifdef TAP_OCTAVE_CELLS0
        tb_tap_present("OCTAVE_CELLS");
`endif
`ifdef TAP_WINDOWS
        tb_tap_present("WINDOWS");
        tb_frame_bits("win_frame", $bits(`TAP_WINDOWS.win_frame));
        tb_frame_bits("done_frame", $bits(`TAP_WINDOWS.done_frame));
`endif
`ifdef TAP_CANDIDATES
        tb_tap_present("CANDIDATES");
        tb_frame_bits("cand_frame", $bits(`TAP_CANDIDATES.cand_frame));
`endif
`ifdef TAP_WINDOW_REPORT
        tb_tap_present("WINDOW_REPORT");
        tb_frame_bits("report_frame", $bits(`TAP_WINDOW_REPORT.report_frame));
`endif
`ifdef TAP_CLOSE0
        tb_tap_present("CLOSE");
`endif
`ifdef TAP_LIST0
        tb_tap_present("LIST");
`endif
`ifdef TAP_SDRAM_CLIENTS
        tb_tap_present("SDRAM_CLIENTS");
`endif
`ifdef TAP_REFRESH
        tb_tap_present("REFRESH");
`endif
`ifdef TAP_TABLE_PORT
        tb_tap_present("TABLE_PORT");
`endif
`ifdef TAP_PIXEL_RESET0
        tb_tap_present("PIXEL_RESET");
`endif
    end

    // Pixel words are reported only while the harness watches a camera after its reset
    bit [1:0] watch_pixels = 2'b00;

    export "DPI-C" function tb_watch_pixels;
    function automatic void tb_watch_pixels(input int camera, input int on);
        watch_pixels[camera] = on != 0;
    endfunction

`ifdef TAP_CAPTURE_STREAM0
    // Frame start and end words of the capture streams
    always @(posedge `TAP_CAPTURE_STREAM0.clk)
        if (`TAP_CAPTURE_STREAM0.cap_valid && `TAP_CAPTURE_STREAM0.cap_ready &&
            (`TAP_CAPTURE_STREAM0.cap_kind != 2'd0 || watch_pixels[0]))
            tb_capture_word(0, int'(`TAP_CAPTURE_STREAM0.cap_kind), int'(`TAP_CAPTURE_STREAM0.cap_data));

    always @(posedge `TAP_CAPTURE_STREAM1.clk)
        if (`TAP_CAPTURE_STREAM1.cap_valid && `TAP_CAPTURE_STREAM1.cap_ready &&
            (`TAP_CAPTURE_STREAM1.cap_kind != 2'd0 || watch_pixels[1]))
            tb_capture_word(1, int'(`TAP_CAPTURE_STREAM1.cap_kind), int'(`TAP_CAPTURE_STREAM1.cap_data));
`endif

`ifdef TAP_OCTAVE_CELLS0
    // Octave cells leaving the channel units
    always @(posedge `TAP_OCTAVE_CELLS0.clk)
        if (`TAP_OCTAVE_CELLS0.sc_valid && `TAP_OCTAVE_CELLS0.sc_ready)
            tb_octave_cell(0, int'(`TAP_OCTAVE_CELLS0.sc_frame), int'(`TAP_OCTAVE_CELLS0.sc_scale),
                           int'(`TAP_OCTAVE_CELLS0.sc_row), int'(`TAP_OCTAVE_CELLS0.sc_col),
                           `TAP_OCTAVE_CELLS0.sc_data);

    always @(posedge `TAP_OCTAVE_CELLS1.clk)
        if (`TAP_OCTAVE_CELLS1.sc_valid && `TAP_OCTAVE_CELLS1.sc_ready)
            tb_octave_cell(1, int'(`TAP_OCTAVE_CELLS1.sc_frame), int'(`TAP_OCTAVE_CELLS1.sc_scale),
                           int'(`TAP_OCTAVE_CELLS1.sc_row), int'(`TAP_OCTAVE_CELLS1.sc_col),
                           `TAP_OCTAVE_CELLS1.sc_data);
`endif

`ifdef TAP_WINDOWS
    // Windows admitted to the engines and reported done
    always @(posedge `TAP_WINDOWS.clk) begin
        if (`TAP_WINDOWS.win_valid && `TAP_WINDOWS.win_ready)
            tb_window_start(int'(`TAP_WINDOWS.win_camera), int'(`TAP_WINDOWS.win_frame),
                            int'(`TAP_WINDOWS.win_scale), int'(`TAP_WINDOWS.win_row),
                            int'(`TAP_WINDOWS.win_col));
        if (`TAP_WINDOWS.done_valid)
            tb_window_done(int'(`TAP_WINDOWS.done_camera), int'(`TAP_WINDOWS.done_frame));
    end
`endif

`ifdef TAP_CANDIDATES
    // Candidates taken by the candidate units
    always @(posedge `TAP_CANDIDATES.clk)
        if (`TAP_CANDIDATES.cand_valid && `TAP_CANDIDATES.cand_ready)
            tb_candidate(int'(`TAP_CANDIDATES.cand_camera), int'(`TAP_CANDIDATES.cand_frame),
                         int'(`TAP_CANDIDATES.cand_scale), int'(`TAP_CANDIDATES.cand_row),
                         int'(`TAP_CANDIDATES.cand_col), int'(signed'(`TAP_CANDIDATES.cand_score)));
`endif

`ifdef TAP_WINDOW_REPORT
    // Score and exit tree of every finished window
    always @(posedge `TAP_WINDOW_REPORT.clk)
        if (`TAP_WINDOW_REPORT.report_valid)
            tb_window_report(int'(`TAP_WINDOW_REPORT.report_camera), int'(`TAP_WINDOW_REPORT.report_frame),
                             int'(`TAP_WINDOW_REPORT.report_scale), int'(`TAP_WINDOW_REPORT.report_row),
                             int'(`TAP_WINDOW_REPORT.report_col),
                             int'(signed'(`TAP_WINDOW_REPORT.report_score)),
                             int'(`TAP_WINDOW_REPORT.report_exit));
`endif

`ifdef TAP_CLOSE0
    // Frame closes taken by each candidate unit
    always @(posedge `TAP_CLOSE0.clk)
        if (`TAP_CLOSE0.close_valid && `TAP_CLOSE0.close_ready)
            tb_close(0, int'(`TAP_CLOSE0.close_camera), int'(`TAP_CLOSE0.close_frame),
                     int'(`TAP_CLOSE0.close_status));

    always @(posedge `TAP_CLOSE1.clk)
        if (`TAP_CLOSE1.close_valid && `TAP_CLOSE1.close_ready)
            tb_close(1, int'(`TAP_CLOSE1.close_camera), int'(`TAP_CLOSE1.close_frame),
                     int'(`TAP_CLOSE1.close_status));
`endif

`ifdef TAP_LIST0
    // Lists written and published by each candidate unit
    always @(posedge `TAP_LIST0.clk) begin
        if (`TAP_LIST0.list_wr_valid)
            tb_list_box(0, int'(`TAP_LIST0.list_wr_index), `TAP_LIST0.list_wr_box);
        if (`TAP_LIST0.list_publish)
            tb_list_publish(0, int'(`TAP_LIST0.list_pub_frame), int'(`TAP_LIST0.list_pub_status),
                            int'(`TAP_LIST0.list_pub_overflow), int'(`TAP_LIST0.list_pub_box_limit),
                            int'(`TAP_LIST0.list_pub_candidates), int'(`TAP_LIST0.list_pub_boxes));
    end

    always @(posedge `TAP_LIST1.clk) begin
        if (`TAP_LIST1.list_wr_valid)
            tb_list_box(1, int'(`TAP_LIST1.list_wr_index), `TAP_LIST1.list_wr_box);
        if (`TAP_LIST1.list_publish)
            tb_list_publish(1, int'(`TAP_LIST1.list_pub_frame), int'(`TAP_LIST1.list_pub_status),
                            int'(`TAP_LIST1.list_pub_overflow), int'(`TAP_LIST1.list_pub_box_limit),
                            int'(`TAP_LIST1.list_pub_candidates), int'(`TAP_LIST1.list_pub_boxes));
    end
`endif

`ifdef TAP_SDRAM_CLIENTS
    // Commands granted on the two client ports
    always @(posedge `TAP_SDRAM_CLIENTS.core_clk) begin
        if (`TAP_SDRAM_CLIENTS.c0_cmd_valid && `TAP_SDRAM_CLIENTS.c0_cmd_ready)
            tb_sdram_command(0, int'(`TAP_SDRAM_CLIENTS.c0_cmd_write), int'(`TAP_SDRAM_CLIENTS.c0_cmd_len));
        if (`TAP_SDRAM_CLIENTS.c1_cmd_valid && `TAP_SDRAM_CLIENTS.c1_cmd_ready)
            tb_sdram_command(1, int'(`TAP_SDRAM_CLIENTS.c1_cmd_write), int'(`TAP_SDRAM_CLIENTS.c1_cmd_len));
        if (`TAP_SDRAM_CLIENTS.sdram_reset_seen)
            tb_sdram_reset_seen();
    end
`endif

    // Extra refreshes on request of the harness. Holding the interval counter of the controller
    // at zero for one cycle makes it owe a refresh, which is always legal for the devices.
    int   refresh_requests = 0;
    int   refresh_served = 0;
    logic refresh_forced = 1'b0;

    export "DPI-C" function tb_refresh_kick;
    function automatic int tb_refresh_kick();
`ifdef TAP_REFRESH
        refresh_requests++;
        return 1;
`else
        return 0;
`endif
    endfunction

`ifdef TAP_REFRESH
    always @(posedge `TAP_REFRESH.clk) begin
        if (refresh_forced) begin
            release `TAP_REFRESH.refresh_count;
            refresh_forced <= 1'b0;
        end else if (refresh_served != refresh_requests && !`TAP_REFRESH.rst) begin
            force `TAP_REFRESH.refresh_count = '0;
            refresh_forced <= 1'b1;
            refresh_served <= refresh_requests;
        end
    end
`endif

    // Tree table written through the table port of the engines at the core clock, in place of the
    // host port, for the cases that do not test the host's table path
    logic [154:0] table_queue[$];
    logic         table_active = 1'b0;
    logic         table_valid = 1'b0;
    logic [10:0]  table_addr = '0;
    logic [143:0] table_data = '0;
    logic         table_forced = 1'b0;
    logic         table_taken = 1'b0;
    logic         table_error = 1'b0;

    export "DPI-C" function tb_table_record;
    function automatic int tb_table_record(input int index, input bit [143:0] data);
`ifdef TAP_TABLE_PORT
        table_queue.push_back({index[10:0], data});
        table_active = 1'b1;
        return 1;
`else
        return 0;
`endif
    endfunction

    export "DPI-C" function tb_table_pending;
    function automatic int tb_table_pending();
        return table_queue.size() + (table_valid ? 1 : 0) + (table_error ? 1 : 0);
    endfunction

    export "DPI-C" function tb_table_release;
    function automatic void tb_table_release();
        table_active = 1'b0;
    endfunction

`ifdef TAP_TABLE_PORT
    // note a transfer, and check that the port carried the record held
    always @(posedge `TAP_TABLE_PORT.clk) begin
        table_taken <= table_valid && `TAP_TABLE_PORT.tbl_wr_ready;
        if (!table_error && table_valid && `TAP_TABLE_PORT.tbl_wr_valid && `TAP_TABLE_PORT.tbl_wr_ready &&
            (`TAP_TABLE_PORT.tbl_wr_addr != table_addr || `TAP_TABLE_PORT.tbl_wr_data != table_data)) begin
            $display("tb: FAIL table load: record %0d written as record %0d", table_addr,
                     `TAP_TABLE_PORT.tbl_wr_addr);
            table_error <= 1'b1;
        end
    end

    // Change the record and force it again at the falling edge, where nothing samples the port. In
    // this simulator version a value forced from a variable follows it only at its next assignment,
    // and then takes its old value, so the last record of a load never reached the port.
    always @(negedge `TAP_TABLE_PORT.clk) begin
        if (table_active) begin
            if (!table_valid || table_taken) begin
                table_valid = table_queue.size() > 0;
                if (table_valid)
                    {table_addr, table_data} = table_queue.pop_front();
            end
            force `TAP_TABLE_PORT.tbl_wr_valid = table_valid;
            force `TAP_TABLE_PORT.tbl_wr_addr = table_addr;
            force `TAP_TABLE_PORT.tbl_wr_data = table_data;
            table_forced = 1'b1;
        end else if (table_forced) begin
            release `TAP_TABLE_PORT.tbl_wr_valid;
            release `TAP_TABLE_PORT.tbl_wr_addr;
            release `TAP_TABLE_PORT.tbl_wr_data;
            table_forced = 1'b0;
        end
    end
`endif

endmodule
