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
    output logic         capture_fifo_overflow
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

    // Pad registers as the top level places them in the I/O cells: commands on sdram_clk, every
    // DQ register on capture_clk
    logic        pad_cke;
    logic        pad_cs_n;
    logic        pad_ras_n;
    logic        pad_cas_n;
    logic        pad_we_n;
    logic [1:0]  pad_ba;
    logic [12:0] pad_a;
    logic [7:0]  pad_dqm;
    logic [63:0] pad_dq_out;
    logic [63:0] pad_dq_oe;
    logic [63:0] pin_dq;

    always @(posedge sdram_clk) begin
        if (sdram_rst) begin
            {pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n} <= 5'b01111;
            pad_ba <= 2'd0;
            pad_a <= 13'd0;
            pad_dqm <= 8'hff;
        end else begin
            {pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n} <=
                {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
            pad_ba <= sdram_ba;
            pad_a <= sdram_a;
            pad_dqm <= sdram_dqm;
        end
    end

    always @(posedge capture_clk) begin
        if (sdram_rst) begin
            pad_dq_out <= 64'd0;
            pad_dq_oe <= 64'd0;
            sdram_dq_in <= 64'd0;
        end else begin
            pad_dq_out <= sdram_dq_out;
            pad_dq_oe <= sdram_dq_oe;
            sdram_dq_in <= pin_dq;
        end
    end

    // The forwarded clocks are inverted, so the devices sample in the middle of each command
    sdram_pair_model model (
        .clk                 ({~sdram_clk, ~sdram_clk}),
        .cke                 (pad_cke),
        .cs_n                (pad_cs_n),
        .ras_n               (pad_ras_n),
        .cas_n               (pad_cas_n),
        .we_n                (pad_we_n),
        .ba                  (pad_ba),
        .a                   (pad_a),
        .dqm                 (pad_dqm),
        .dq_from_fpga        (pad_dq_out),
        .dq_from_fpga_enable (pad_dq_oe),
        .view_age_ps         (view_age_ps),
        .dq_to_fpga          (pin_dq)
    );

    assign data_edges = model.dev0.data_cycles;

    // Words pushed into full crossing FIFOs would be lost
    assign read_fifo_overflow = dut.rdata_push_valid && !dut.rdata_push_ready && !dut.sdram_link_rst;
    assign capture_fifo_overflow = dut.capture.strobe_sample && !dut.capture.fifo_ready &&
                                   !dut.capture.capture_rst;

endmodule
