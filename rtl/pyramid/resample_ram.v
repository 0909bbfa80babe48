// Resampler source row memory
`default_nettype none

module resample_ram (
    input  wire        clk,
    input  wire [7:0]  write_enable,
    input  wire [10:0] write_address,
    input  wire [71:0] write_data,
    input  wire [10:0] read_address,
    output wire [71:0] read_data
);

    // One DP16KD in the 2048x9 shape per lane, so every lane has its own write enable
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            (* no_rw_check *) reg [8:0] memory [0:2047];
            reg [8:0] data;

            always @(posedge clk) begin
                if (write_enable[lane])
                    memory[write_address] <= write_data[9*lane +: 9];
            end

            always @(posedge clk)
                data <= memory[read_address];

            assign read_data[9*lane +: 9] = data;
        end
    endgenerate

endmodule

`default_nettype wire
