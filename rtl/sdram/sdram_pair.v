// SDRAM pair with client arbiter
`default_nettype none

module sdram_pair #(
    parameter INIT_WAIT = 25024,
    parameter REFRESH_INTERVAL = 937,
    parameter READ_DELAY = 5
) (
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         core_read_port_rst,
    input  wire         core_write_port_rst,
    input  wire         sdram_clk,
    input  wire         sdram_rst,
    input  wire         capture_clk,

    // Client 0, pyramid writer
    input  wire         c0_cmd_valid,
    output wire         c0_cmd_ready,
    input  wire         c0_cmd_write,
    input  wire [23:0]  c0_cmd_addr,
    input  wire [5:0]   c0_cmd_len,
    input  wire         c0_wdata_valid,
    output wire         c0_wdata_ready,
    input  wire [63:0]  c0_wdata,
    input  wire [7:0]   c0_wmask,
    output wire         c0_rdata_valid,
    output wire [63:0]  c0_rdata,
    output wire         c0_rdata_error,
    output wire         c0_port_up,

    // Client 1, band reader
    input  wire         c1_cmd_valid,
    output wire         c1_cmd_ready,
    input  wire         c1_cmd_write,
    input  wire [23:0]  c1_cmd_addr,
    input  wire [5:0]   c1_cmd_len,
    input  wire         c1_wdata_valid,
    output wire         c1_wdata_ready,
    input  wire [63:0]  c1_wdata,
    input  wire [7:0]   c1_wmask,
    output wire         c1_rdata_valid,
    output wire [63:0]  c1_rdata,
    output wire         c1_rdata_error,
    output wire         c1_port_up,

    output wire         sdram_reset_seen,

    // Pins, through the top level
    output wire         sdram_cke,
    output wire         sdram_cs_n,
    output wire         sdram_ras_n,
    output wire         sdram_cas_n,
    output wire         sdram_we_n,
    output wire [1:0]   sdram_ba,
    output wire [12:0]  sdram_a,
    output wire [7:0]   sdram_dqm,
    input  wire [63:0]  sdram_dq_in,
    output wire [63:0]  sdram_dq_out,
    output wire [63:0]  sdram_dq_oe
);

    localparam WDATA_BITS = 9;
    localparam RDATA_BITS = 9;

    // Local copies of the sdram reset for the link bridge, the controller and the read capture,
    // all of the same delay. The reset synchronizer sits by the PLLs, far from this unit, and a
    // single copy shared by the three was placed away from each of them.
    reg  [1:0] link_rst_pipe;
    reg  [1:0] controller_rst_pipe;
    reg  [1:0] capture_rst_pipe;
    wire       link_rst_local = link_rst_pipe[1];
    wire       controller_rst_local = controller_rst_pipe[1];
    wire       capture_rst_local = capture_rst_pipe[1];

    initial begin
        link_rst_pipe = 2'b11;
        controller_rst_pipe = 2'b11;
        capture_rst_pipe = 2'b11;
    end

    // Kept, or synthesis merges the copies with each other and with the pads' copy
    (* keep *)
    always @(posedge sdram_clk)
        link_rst_pipe <= {link_rst_pipe[0], sdram_rst};

    (* keep *)
    always @(posedge sdram_clk)
        controller_rst_pipe <= {controller_rst_pipe[0], sdram_rst};

    (* keep *)
    always @(posedge sdram_clk)
        capture_rst_pipe <= {capture_rst_pipe[0], sdram_rst};

    // Joint reset of the three crossing FIFOs
    wire core_link_rst;
    wire sdram_link_rst;
    wire core_far_reset;

    /* verilator lint_off UNUSEDSIGNAL */
    // A core reset needs no report on the sdram side.
    wire sdram_far_reset;
    /* verilator lint_on UNUSEDSIGNAL */

    reset_bridge link_bridge (
        .a_clk       (core_clk),
        .a_rst_in    (core_rst),
        .a_rst_out   (core_link_rst),
        .a_far_reset (core_far_reset),
        .b_clk       (sdram_clk),
        .b_rst_in    (link_rst_local),
        .b_rst_out   (sdram_link_rst),
        .b_far_reset (sdram_far_reset)
    );

    // The ports come up only once the memory is initialized
    wire sdram_ready;
    wire core_sdram_ready;

    sync_bits sync_ready (
        .clk (core_clk),
        .d   (sdram_ready),
        .q   (core_sdram_ready)
    );

    // Arbiter
    wire        cmd_push_valid;
    wire        cmd_push_ready;
    wire [29:0] cmd_push_data;
    wire        wdata_push_valid;
    wire        wdata_push_ready;
    wire [71:0] wdata_push_data;
    wire        rdata_pop_valid;
    wire [63:0] rdata_pop_data;
    wire [1:0]  rdata_valid;
    wire [63:0] rdata;
    wire        rdata_error;
    wire        port_up;

    sdram_arbiter arbiter (
        .clk              (core_clk),
        .rst              (core_rst),
        .read_port_rst    (core_read_port_rst),
        .write_port_rst   (core_write_port_rst),
        .link_rst         (core_link_rst),
        .far_reset        (core_far_reset),
        .far_ready        (core_sdram_ready),
        .cmd_valid        ({c1_cmd_valid, c0_cmd_valid}),
        .cmd_ready        ({c1_cmd_ready, c0_cmd_ready}),
        .cmd_write        ({c1_cmd_write, c0_cmd_write}),
        .cmd_addr         ({c1_cmd_addr, c0_cmd_addr}),
        .cmd_len          ({c1_cmd_len, c0_cmd_len}),
        .wdata_valid      ({c1_wdata_valid, c0_wdata_valid}),
        .wdata_ready      ({c1_wdata_ready, c0_wdata_ready}),
        .wdata            ({c1_wdata, c0_wdata}),
        .wmask            ({c1_wmask, c0_wmask}),
        .rdata_valid      (rdata_valid),
        .rdata            (rdata),
        .rdata_error      (rdata_error),
        .port_up          (port_up),
        .sdram_reset_seen (sdram_reset_seen),
        .fifo_cmd_valid   (cmd_push_valid),
        .fifo_cmd_ready   (cmd_push_ready),
        .fifo_cmd_data    (cmd_push_data),
        .fifo_wdata_valid (wdata_push_valid),
        .fifo_wdata_ready (wdata_push_ready),
        .fifo_wdata_data  (wdata_push_data),
        .fifo_rdata_valid (rdata_pop_valid),
        .fifo_rdata_data  (rdata_pop_data)
    );

    assign c0_rdata_valid = rdata_valid[0];
    assign c0_rdata = rdata;
    assign c0_rdata_error = rdata_error;
    assign c0_port_up = port_up;
    assign c1_rdata_valid = rdata_valid[1];
    assign c1_rdata = rdata;
    assign c1_rdata_error = rdata_error;
    assign c1_port_up = port_up;

    // Crossing FIFOs
    wire                  cmd_pop_valid;
    wire                  cmd_pop_ready;
    wire [29:0]           cmd_pop_data;
    wire                  wdata_pop_valid;
    wire                  wdata_pop_ready;
    wire [71:0]           wdata_pop_data;
    wire [WDATA_BITS:0]   wdata_pop_level;
    wire                  rdata_push_valid;
    wire [63:0]           rdata_push_data;
    wire [RDATA_BITS:0]   rdata_push_level;

    /* verilator lint_off UNUSEDSIGNAL */
    // Levels that no side needs, and the read FIFO ready: the controller reserves room for
    // every word before it issues the READ, so the read FIFO is never full.
    wire [4:0]            cmd_push_level;
    wire [4:0]            cmd_pop_level;
    wire [WDATA_BITS:0]   wdata_push_level;
    wire [RDATA_BITS:0]   rdata_pop_level;
    wire                  rdata_push_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    async_fifo #(
        .WIDTH     (30),
        .ADDR_BITS (4)
    ) cmd_fifo (
        .wr_clk   (core_clk),
        .wr_rst   (core_link_rst),
        .wr_valid (cmd_push_valid),
        .wr_ready (cmd_push_ready),
        .wr_data  (cmd_push_data),
        .wr_level (cmd_push_level),
        .rd_clk   (sdram_clk),
        .rd_rst   (sdram_link_rst),
        .rd_valid (cmd_pop_valid),
        .rd_ready (cmd_pop_ready),
        .rd_data  (cmd_pop_data),
        .rd_level (cmd_pop_level)
    );

    async_fifo #(
        .WIDTH     (72),
        .ADDR_BITS (WDATA_BITS)
    ) wdata_fifo (
        .wr_clk   (core_clk),
        .wr_rst   (core_link_rst),
        .wr_valid (wdata_push_valid),
        .wr_ready (wdata_push_ready),
        .wr_data  (wdata_push_data),
        .wr_level (wdata_push_level),
        .rd_clk   (sdram_clk),
        .rd_rst   (sdram_link_rst),
        .rd_valid (wdata_pop_valid),
        .rd_ready (wdata_pop_ready),
        .rd_data  (wdata_pop_data),
        .rd_level (wdata_pop_level)
    );

    async_fifo #(
        .WIDTH     (64),
        .ADDR_BITS (RDATA_BITS)
    ) rdata_fifo (
        .wr_clk   (sdram_clk),
        .wr_rst   (sdram_link_rst),
        .wr_valid (rdata_push_valid),
        .wr_ready (rdata_push_ready),
        .wr_data  (rdata_push_data),
        .wr_level (rdata_push_level),
        .rd_clk   (core_clk),
        .rd_rst   (core_link_rst),
        .rd_valid (rdata_pop_valid),
        .rd_ready (1'b1),
        .rd_data  (rdata_pop_data),
        .rd_level (rdata_pop_level)
    );

    // Controller and read capture
    wire        capture_strobe;
    wire        capture_valid;
    wire [63:0] capture_data;

    sdram_controller #(
        .INIT_WAIT        (INIT_WAIT),
        .REFRESH_INTERVAL (REFRESH_INTERVAL),
        .READ_DELAY       (READ_DELAY),
        .RDATA_ADDR_BITS  (RDATA_BITS),
        .WDATA_ADDR_BITS  (WDATA_BITS)
    ) controller (
        .clk            (sdram_clk),
        .rst            (controller_rst_local),
        .link_rst       (sdram_link_rst),
        .cmd_valid      (cmd_pop_valid),
        .cmd_ready      (cmd_pop_ready),
        .cmd_data       (cmd_pop_data),
        .wdata_valid    (wdata_pop_valid),
        .wdata_ready    (wdata_pop_ready),
        .wdata_data     (wdata_pop_data),
        .wdata_level    (wdata_pop_level),
        .rdata_valid    (rdata_push_valid),
        .rdata_data     (rdata_push_data),
        .rdata_level    (rdata_push_level),
        .capture_strobe (capture_strobe),
        .capture_valid  (capture_valid),
        .capture_data   (capture_data),
        .sdram_cke      (sdram_cke),
        .sdram_cs_n     (sdram_cs_n),
        .sdram_ras_n    (sdram_ras_n),
        .sdram_cas_n    (sdram_cas_n),
        .sdram_we_n     (sdram_we_n),
        .sdram_ba       (sdram_ba),
        .sdram_a        (sdram_a),
        .sdram_dqm      (sdram_dqm),
        .sdram_dq_out   (sdram_dq_out),
        .sdram_dq_oe    (sdram_dq_oe),
        .init_done      (sdram_ready)
    );

    sdram_capture capture (
        .sdram_clk   (sdram_clk),
        .sdram_rst   (capture_rst_local),
        .strobe      (capture_strobe),
        .word_valid  (capture_valid),
        .word_data   (capture_data),
        .capture_clk (capture_clk),
        .dq_in       (sdram_dq_in)
    );

endmodule

`default_nettype wire
