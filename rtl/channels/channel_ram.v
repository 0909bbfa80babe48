`default_nettype none
// Channel line memory

module channel_ram #(
    parameter WIDTH = 36,
    parameter DEPTH = 512,
    parameter ADDR_WIDTH = 9
) (
    input  wire                  clk,
    input  wire                  write_enable,
    input  wire [ADDR_WIDTH-1:0] write_address,
    input  wire [WIDTH-1:0]      write_data,
    input  wire                  read_enable,
    input  wire [ADDR_WIDTH-1:0] read_address,
    output reg  [WIDTH-1:0]      read_data
);

    // No user reads and writes one address in the same cycle, so the block
    // needs no collision bypass.
    (* no_rw_check *)
    reg [WIDTH-1:0] memory [0:DEPTH-1];
    reg [WIDTH-1:0] array_data;

    // read data arrives two cycles after the address
    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        if (read_enable)
            array_data <= memory[read_address];
        read_data <= array_data;
    end

endmodule
`default_nettype wire
