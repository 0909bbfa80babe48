// Two-flop synchronizer
`default_nettype none

module sync_bits #(
    parameter WIDTH = 1,
    parameter STAGES = 2
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* async_reg = "true" *) reg [WIDTH*STAGES-1:0] chain;

    initial chain = {(WIDTH*STAGES){1'b0}};

    generate
        if (STAGES > 1) begin : g_shift
            always @(posedge clk)
                chain <= {chain[WIDTH*(STAGES-1)-1:0], d};
        end else begin : g_single
            always @(posedge clk)
                chain <= d;
        end
    endgenerate

    assign q = chain[WIDTH*STAGES-1 -: WIDTH];

endmodule

`default_nettype wire
