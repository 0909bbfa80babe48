// SDRAM pads
`default_nettype none

module sdram_pads (
    input  wire        clk,
    input  wire        clk_capture,
    input  wire        rst,

    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [7:0]  dqm,
    input  wire [63:0] dq_out,
    input  wire [63:0] dq_oe,
    output wire [63:0] dq_in,

    output wire [1:0]  pad_clk,
    output wire        pad_cke,
    output wire        pad_cs_n,
    output wire        pad_ras_n,
    output wire        pad_cas_n,
    output wire        pad_we_n,
    output wire [1:0]  pad_ba,
    output wire [12:0] pad_a,
    output wire [7:0]  pad_dqm,
    inout  wire [63:0] pad_dq
);

    genvar i;

    // Forward one clock to each device
    clock_forward device0_clock (.clk(clk), .pad(pad_clk[0]));
    clock_forward device1_clock (.clk(clk), .pad(pad_clk[1]));

    // Bits that idle high in reset: CS_N, RAS_N, CAS_N, WE_N and DQM
    localparam [27:0] IDLE_HIGH = {1'b0, 4'b1111, 2'b00, 13'd0, 8'hff};

    // Stretch the reset over the controller's own, which runs two cycles behind this one, so
    // no command of the controller's last cycles before or after its reset reaches the pins.
    reg [1:0] reset_delay;
    reg       pad_rst;

    initial pad_rst = 1'b1;

    (* keep *)
    always @(posedge clk) begin
        reset_delay <= {reset_delay[0], rst};
        pad_rst <= rst || reset_delay[0] || reset_delay[1];
    end

    // Stage everything from the controller once in the fabric. The controller sits away from
    // the pins, so its registers and the pad-side flops are a whole period apart and the route
    // between them carries no logic. Command and data move together, one clock later.
    reg [27:0] command_in;

    always @(posedge clk) begin
        if (pad_rst)
            command_in <= IDLE_HIGH;
        else
            command_in <= {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
    end

    // Command, address and mask registers in the I/O cells
    // Instantiated with keep because equal bits would otherwise be merged
    // into one register, which cannot sit in several I/O cells.
    wire [27:0] command_q;

    generate
        for (i = 0; i < 28; i = i + 1) begin : command_bit
            if (IDLE_HIGH[i]) begin : high
                (* keep *)
                OFS1P3JX #(.GSR("DISABLED")) register (
                    .D(command_in[i]), .SP(1'b1), .SCLK(clk), .PD(pad_rst), .Q(command_q[i])
                );
            end else begin : low
                (* keep *)
                OFS1P3IX #(.GSR("DISABLED")) register (
                    .D(command_in[i]), .SP(1'b1), .SCLK(clk), .CD(pad_rst), .Q(command_q[i])
                );
            end
        end
    endgenerate

    assign {pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n, pad_ba, pad_a, pad_dqm} = command_q;

    // Data pins
    // The output, tristate and input registers of a DQ pin share the clock
    // of their I/O cell, so all three run on clk_capture, 0.4 ns after clk.
    // A transfer from a rising edge of clk would have those 0.4 ns, so write
    // data and enables pass a falling-edge stage first and then have 4.4 ns.
    // The I/O registers need no reset, because the controller and the
    // stage before them clear the enables in reset.
    wire [63:0] dq_pin;
    wire [63:0] dq_out_q;
    wire [63:0] dq_release_q;

    generate
        for (i = 0; i < 64; i = i + 1) begin : dq_bit
            reg staged_data;
            reg staged_drive;
            reg falling_data;
            reg falling_drive;

            // Stage as the command bits, one pair of flops per pin. Kept for the same reason
            // as the falling-edge pair below.
            (* keep *)
            always @(posedge clk) begin
                staged_data <= dq_out[i];
                staged_drive <= !pad_rst && dq_oe[i];
            end

            // Retime on the falling edge, one pair of flops per pin
            // Kept because the equal enables would otherwise be merged into
            // one flop with a fanout of 64. The enable is inverted after the
            // flop, where the half period into it carries no logic.
            (* keep *)
            always @(negedge clk) begin
                falling_data <= staged_data;
                falling_drive <= staged_drive;
            end

            // I/O cell registers, kept apart as the command registers are
            (* keep *)
            OFS1P3JX #(.GSR("DISABLED")) release_register (
                .D(!falling_drive), .SP(1'b1), .SCLK(clk_capture), .PD(1'b0), .Q(dq_release_q[i])
            );

            (* keep *)
            OFS1P3IX #(.GSR("DISABLED")) out_register (
                .D(falling_data), .SP(1'b1), .SCLK(clk_capture), .CD(1'b0), .Q(dq_out_q[i])
            );

            IFS1P3IX #(.GSR("DISABLED")) in_register (
                .D(dq_pin[i]), .SP(1'b1), .SCLK(clk_capture), .CD(1'b0), .Q(dq_in[i])
            );

            BB buffer (
                .I(dq_out_q[i]), .T(dq_release_q[i]), .O(dq_pin[i]), .B(pad_dq[i])
            );
        end
    endgenerate

endmodule

`default_nettype wire
