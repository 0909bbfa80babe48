// SDRAM pair unit testbench top

module sdram_tb_top (
    input  logic         core_clk,
    input  logic         core_rst,
    input  logic         sdram_clk,
    input  logic         sdram_rst,
    input  logic         capture_clk,
    input  int           view_age_ps,

    input  logic [1:0]   cmd_valid,
    output logic [1:0]   cmd_ready,
    input  logic [1:0]   cmd_write,
    input  logic [47:0]  cmd_addr,
    input  logic [11:0]  cmd_len,
    input  logic [1:0]   wdata_valid,
    output logic [1:0]   wdata_ready,
    input  logic [127:0] wdata,
    input  logic [15:0]  wmask,
    output logic [1:0]   rdata_valid,
    output logic [127:0] rdata,
    output logic [1:0]   rdata_error,
    output logic [1:0]   port_up,
    output logic         sdram_reset_seen,

    output longint       data_edges,
    output logic         read_fifo_overflow,
    output logic         capture_fifo_overflow,
    output logic         forward_mismatch,
    output int           link_resets,
    output int           link_reset_words,
    output logic         words_held
);

    logic        sdram_cke;
    logic        sdram_cs_n;
    logic        sdram_ras_n;
    logic        sdram_cas_n;
    logic        sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [7:0]  sdram_dqm;
    logic [63:0] sdram_dq_in;
    logic [63:0] sdram_dq_out;
    logic [63:0] sdram_dq_oe;

    sdram_pair dut (
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .core_read_port_rst  (core_rst),
        .core_write_port_rst (core_rst),
        .sdram_clk        (sdram_clk),
        .sdram_rst        (sdram_rst),
        .capture_clk      (capture_clk),
        .c0_cmd_valid     (cmd_valid[0]),
        .c0_cmd_ready     (cmd_ready[0]),
        .c0_cmd_write     (cmd_write[0]),
        .c0_cmd_addr      (cmd_addr[23:0]),
        .c0_cmd_len       (cmd_len[5:0]),
        .c0_wdata_valid   (wdata_valid[0]),
        .c0_wdata_ready   (wdata_ready[0]),
        .c0_wdata         (wdata[63:0]),
        .c0_wmask         (wmask[7:0]),
        .c0_rdata_valid   (rdata_valid[0]),
        .c0_rdata         (rdata[63:0]),
        .c0_rdata_error   (rdata_error[0]),
        .c0_port_up       (port_up[0]),
        .c1_cmd_valid     (cmd_valid[1]),
        .c1_cmd_ready     (cmd_ready[1]),
        .c1_cmd_write     (cmd_write[1]),
        .c1_cmd_addr      (cmd_addr[47:24]),
        .c1_cmd_len       (cmd_len[11:6]),
        .c1_wdata_valid   (wdata_valid[1]),
        .c1_wdata_ready   (wdata_ready[1]),
        .c1_wdata         (wdata[127:64]),
        .c1_wmask         (wmask[15:8]),
        .c1_rdata_valid   (rdata_valid[1]),
        .c1_rdata         (rdata[127:64]),
        .c1_rdata_error   (rdata_error[1]),
        .c1_port_up       (port_up[1]),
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

    // Pads of the top level, with the I/O cell models of the project
    logic [1:0]  pad_clk;
    logic        pad_cke;
    logic        pad_cs_n;
    logic        pad_ras_n;
    logic        pad_cas_n;
    logic        pad_we_n;
    logic [1:0]  pad_ba;
    logic [12:0] pad_a;
    logic [7:0]  pad_dqm;
    wire  [63:0] pin_dq;

    sdram_pads pads (
        .clk         (sdram_clk),
        .clk_capture (capture_clk),
        .rst         (sdram_rst),
        .cke         (sdram_cke),
        .cs_n        (sdram_cs_n),
        .ras_n       (sdram_ras_n),
        .cas_n       (sdram_cas_n),
        .we_n        (sdram_we_n),
        .ba          (sdram_ba),
        .a           (sdram_a),
        .dqm         (sdram_dqm),
        .dq_out      (sdram_dq_out),
        .dq_oe       (sdram_dq_oe),
        .dq_in       (sdram_dq_in),
        .pad_clk     (pad_clk),
        .pad_cke     (pad_cke),
        .pad_cs_n    (pad_cs_n),
        .pad_ras_n   (pad_ras_n),
        .pad_cas_n   (pad_cas_n),
        .pad_we_n    (pad_we_n),
        .pad_ba      (pad_ba),
        .pad_a       (pad_a),
        .pad_dqm     (pad_dqm),
        .pad_dq      (pin_dq)
    );

    // Devices on the forwarded clocks. The pads say which DQ pins the design drives, and the
    // devices drive the others, so the bus has one driver at any time.
    wire [63:0] fpga_drive = ~pads.dq_release_q;
    wire [63:0] fpga_data = pads.dq_out_q;
    wire [63:0] device_data;

    sdram_pair_model model (
        .clk                 (pad_clk),
        .cke                 (pad_cke),
        .cs_n                (pad_cs_n),
        .ras_n               (pad_ras_n),
        .cas_n               (pad_cas_n),
        .we_n                (pad_we_n),
        .ba                  (pad_ba),
        .a                   (pad_a),
        .dqm                 (pad_dqm),
        .dq_from_fpga        (fpga_data),
        .dq_from_fpga_enable (fpga_drive),
        .view_age_ps         (view_age_ps),
        .dq_to_fpga          (device_data)
    );

    for (genvar i = 0; i < 64; i++) begin : dq_pin
        assign pin_dq[i] = fpga_drive[i] ? 1'bz : device_data[i];
    end

    // Check that both forwarded clocks are the inverse of sdram_clk
    always @(posedge capture_clk)
        forward_mismatch <= pad_clk != {2{~sdram_clk}};

    assign data_edges = model.dev0.data_cycles;

    // Count the write words that the controller holds in its slots and spare at the first cycle
    // of each link reset that leaves the controller running
    wire [1:0] held_words = {1'b0, dut.controller.slot_full[0]} + {1'b0, dut.controller.slot_full[1]} +
                            {1'b0, dut.controller.spare_full};

    assign words_held = held_words == 2'd3;

    initial begin
        link_resets = 0;
        link_reset_words = -1;
    end

    always @(posedge sdram_clk)
        if (dut.sdram_link_rst && !dut.controller.link_rst_seen && !dut.controller.rst) begin
            link_resets <= link_resets + 1;
            link_reset_words <= int'(held_words);
        end

    // Words pushed into full crossing FIFOs would be lost
    assign read_fifo_overflow = dut.rdata_push_valid && !dut.rdata_push_ready && !dut.sdram_link_rst;
    assign capture_fifo_overflow = dut.capture.strobe_sample && !dut.capture.fifo_ready &&
                                   !dut.capture.capture_rst;

endmodule
