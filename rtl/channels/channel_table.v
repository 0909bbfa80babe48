`default_nettype none
// Constant table, two read ports

module channel_table #(
    parameter WIDTH = 17,
    parameter DEPTH = 1024,
    parameter ADDR_WIDTH = 10,
    parameter FILE = "rtl/common/recip_table.mem"
) (
    input  wire                  clk,
    input  wire [ADDR_WIDTH-1:0] address_a,
    output reg  [WIDTH-1:0]      data_a,
    input  wire [ADDR_WIDTH-1:0] address_b,
    output reg  [WIDTH-1:0]      data_b
);

    reg [WIDTH-1:0] table_data [0:DEPTH-1];
    reg [WIDTH-1:0] read_a, read_b;

    initial $readmemh(FILE, table_data);

    // data arrives two cycles after the address
    always @(posedge clk) begin
        read_a <= table_data[address_a];
        read_b <= table_data[address_b];
        data_a <= read_a;
        data_b <= read_b;
    end

endmodule
`default_nettype wire
