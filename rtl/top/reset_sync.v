// Reset synchronizer
`default_nettype none

module reset_sync (
    input  wire clk,
    input  wire locked,
    input  wire reset_n,
    input  wire request,
    output wire rst
);

    wire assert_reset = ~locked | ~reset_n | request;

    // Assert at once, release on the second edge after every source clears
    reg [1:0] stage;

    always @(posedge clk or posedge assert_reset) begin
        if (assert_reset)
            stage <= 2'b11;
        else
            stage <= {stage[0], 1'b0};
    end

    assign rst = stage[1];

endmodule

`default_nettype wire
