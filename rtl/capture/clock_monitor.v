// Pixel clock monitor
`default_nettype none

module clock_monitor #(
    parameter CORE_HZ = 90000000,
    parameter LOST_US = 100,
    parameter STEADY_US = 1000,
    parameter GAP_CYCLES = 16
) (
    input  wire        pclk,

    input  wire        clk,
    input  wire        rst,
    output reg         lost,
    output reg  [15:0] lost_count,
    output reg  [16:0] rate_khz
);

    localparam integer LOST_CYCLES = CORE_HZ / 1000000 * LOST_US;
    localparam integer STEADY_CYCLES = CORE_HZ / 1000000 * STEADY_US;
    localparam integer WINDOW_CYCLES = CORE_HZ / 1000;
    localparam integer STEADY_END = STEADY_CYCLES - 1;
    localparam integer WINDOW_END = WINDOW_CYCLES - 1;
    localparam [15:0] GAP_LIMIT = GAP_CYCLES[15:0];
    localparam [15:0] LOST_LIMIT = LOST_CYCLES[15:0];
    localparam [16:0] STEADY_LAST = STEADY_END[16:0];
    localparam [16:0] WINDOW_LAST = WINDOW_END[16:0];

    // Toggle on every pixel clock edge. It has no reset because it must keep running while the
    // camera's own logic is held in reset.
    /* verilator lint_off PROCASSINIT */
    reg toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge pclk)
        toggle <= ~toggle;

    // Bring the toggle into the core domain
    wire toggle_core;

    sync_bits #(.WIDTH(1)) sync_toggle (
        .clk (clk),
        .d   (toggle),
        .q   (toggle_core)
    );

    reg  toggle_last;
    wire edge_seen = toggle_core ^ toggle_last;

    // Count cycles since the last edge
    reg [15:0] gap;
    wire gap_long = gap >= GAP_LIMIT;
    wire gap_lost = gap == LOST_LIMIT - 16'd1;

    always @(posedge clk) begin
        if (rst) begin
            toggle_last <= 1'b0;
            gap <= 16'd0;
        end else begin
            toggle_last <= toggle_core;
            if (edge_seen)
                gap <= 16'd0;
            else if (gap != LOST_LIMIT)
                gap <= gap + 16'd1;
        end
    end

    // Flag loss after a long gap, release after a steady run
    reg [16:0] steady;

    always @(posedge clk) begin
        if (rst) begin
            lost <= 1'b1;
            lost_count <= 16'd0;
            steady <= 17'd0;
        end else if (lost) begin
            if (gap_long)
                steady <= 17'd0;
            else if (steady == STEADY_LAST)
                lost <= 1'b0;
            else
                steady <= steady + 17'd1;
        end else if (gap_lost && !edge_seen) begin
            lost <= 1'b1;
            lost_count <= lost_count + 16'd1;
            steady <= 17'd0;
        end
    end

    // Measure the pixel clock over 1 ms windows
    reg [16:0] window;
    reg [16:0] edges;

    always @(posedge clk) begin
        if (rst) begin
            window <= 17'd0;
            edges <= 17'd0;
            rate_khz <= 17'd0;
        end else if (window == WINDOW_LAST) begin
            window <= 17'd0;
            edges <= {16'd0, edge_seen};
            rate_khz <= edges;
        end else begin
            window <= window + 17'd1;
            if (edges != 17'h1ffff)
                edges <= edges + {16'd0, edge_seen};
        end
    end

endmodule

`default_nettype wire
