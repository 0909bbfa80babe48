// Local reset register
`default_nettype none

module reset_pipe #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    reg [STAGES-1:0] stage;

    // Keep each copy so that synthesis does not merge the registers of different units, which
    // would bring back one net spanning the die. Yosys drops keep on the variable itself.
    (* keep *)
    always @(posedge clk)
        stage <= {stage[STAGES-2:0], rst_in};

    assign rst_out = stage[STAGES-1];

endmodule

`default_nettype wire
