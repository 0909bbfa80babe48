// Overlay box memory, written by the core and read at the pixel clock
`default_nettype none

module overlay_box_ram (
    input  wire        wr_clk,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [25:0] wr_data,

    input  wire        rd_clk,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output reg  [25:0] rd_data
);

    reg [25:0] memory [0:255];

    always @(posedge wr_clk) begin
        if (wr_en)
            memory[wr_addr] <= wr_data;
    end

    always @(posedge rd_clk) begin
        if (rd_en)
            rd_data <= memory[rd_addr];
    end

endmodule

`default_nettype wire
