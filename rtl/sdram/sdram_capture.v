// Read capture on the shifted clock
`default_nettype none

module sdram_capture (
    input  wire        sdram_clk,
    input  wire        sdram_rst,
    input  wire        strobe,
    output wire        word_valid,
    output wire [63:0] word_data,

    input  wire        capture_clk,
    input  wire [63:0] dq_in
);

    wire capture_rst;
    wire sdram_side_rst;

    /* verilator lint_off UNUSEDSIGNAL */
    // The capture clock has no reset of its own to report.
    wire sdram_far_reset;
    wire capture_far_reset;
    /* verilator lint_on UNUSEDSIGNAL */

    reset_bridge bridge (
        .a_clk       (sdram_clk),
        .a_rst_in    (sdram_rst),
        .a_rst_out   (sdram_side_rst),
        .a_far_reset (sdram_far_reset),
        .b_clk       (capture_clk),
        .b_rst_in    (1'b0),
        .b_rst_out   (capture_rst),
        .b_far_reset (capture_far_reset)
    );

    // Sample the strobe on the edge that loads the DQ input registers of the pads
    // The capture clock trails sdram_clk by only 0.4 ns, so the strobe is first moved to the
    // falling edge of sdram_clk. It then reaches the capture register 4.4 ns after launch, one
    // capture edge later, and the DQ input registers take its word on that same edge.
    reg falling_strobe;
    reg strobe_sample;

    always @(negedge sdram_clk)
        falling_strobe <= strobe;

    always @(posedge capture_clk)
        strobe_sample <= falling_strobe;

    // Move captured words into sdram_clk
    /* verilator lint_off UNUSEDSIGNAL */
    // The FIFO is never full. Words arrive at most one a cycle and leave one a cycle, and the
    // write side sees a word leave about nine cycles after it was written.
    wire fifo_ready;
    wire [4:0] fifo_level_wr;
    wire [4:0] fifo_level_rd;
    /* verilator lint_on UNUSEDSIGNAL */

    async_fifo #(
        .WIDTH     (64),
        .ADDR_BITS (4)
    ) fifo (
        .wr_clk   (capture_clk),
        .wr_rst   (capture_rst),
        .wr_valid (strobe_sample),
        .wr_ready (fifo_ready),
        .wr_data  (dq_in),
        .wr_level (fifo_level_wr),
        .rd_clk   (sdram_clk),
        .rd_rst   (sdram_side_rst),
        .rd_valid (word_valid),
        .rd_ready (1'b1),
        .rd_data  (word_data),
        .rd_level (fifo_level_rd)
    );

endmodule

`default_nettype wire
