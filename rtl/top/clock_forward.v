// Forwarded clock output
`default_nettype none

module clock_forward (
    input  wire clk,
    output wire pad
);

    // Drive the inverse of clk so that the far end samples mid-bit, half a
    // period after the data launched by the same edge.
    ODDRX1F forward (
        .SCLK(clk),
        .RST(1'b0),
        .D0(1'b0),
        .D1(1'b1),
        .Q(pad)
    );

endmodule

`default_nettype wire
