// Pyramid writer staging memory
`default_nettype none

module pyramid_stage_ram (
    input  wire        clk,
    input  wire [7:0]  write_enable,
    input  wire [9:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [9:0]  read_address,
    output reg  [63:0] read_data
);

    // 1024 words with byte enables, four DP16KD in the 1024x18 shape
    (* no_rw_check *) reg [63:0] memory [0:1023];
    integer lane;

    always @(posedge clk) begin
        for (lane = 0; lane < 8; lane = lane + 1)
            if (write_enable[lane])
                memory[write_address][8*lane +: 8] <= write_data[8*lane +: 8];
    end

    always @(posedge clk)
        read_data <= memory[read_address];

endmodule

`default_nettype wire
