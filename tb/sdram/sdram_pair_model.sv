// Bus model of the SDRAM pair

module sdram_pair_model #(
    parameter longint CLOCK_PERIOD_PS = 8000,
    parameter longint FORWARD_DELAY_PS = 3250
) (
    input  logic [1:0]  clk,
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] a,
    input  logic [7:0]  dqm,
    input  logic [63:0] dq_from_fpga,
    input  logic [63:0] dq_from_fpga_enable,
    input  int          view_age_ps,
    output logic [63:0] dq_to_fpga
);

    logic [63:0] device_dq;
    logic [1:0]  device_enable;

    sdram_device #(
        .DEVICE           (0),
        .CLOCK_PERIOD_PS  (CLOCK_PERIOD_PS),
        .FORWARD_DELAY_PS (FORWARD_DELAY_PS)
    ) dev0 (
        .clk           (clk[0]),
        .cke           (cke),
        .cs_n          (cs_n),
        .ras_n         (ras_n),
        .cas_n         (cas_n),
        .we_n          (we_n),
        .ba            (ba),
        .a             (a),
        .dqm           (dqm[3:0]),
        .dq_in         (dq_from_fpga[31:0]),
        .dq_in_enable  (dq_from_fpga_enable[31:0]),
        .view_age_ps   (view_age_ps),
        .dq_out        (device_dq[31:0]),
        .dq_out_enable (device_enable[0])
    );

    sdram_device #(
        .DEVICE           (1),
        .CLOCK_PERIOD_PS  (CLOCK_PERIOD_PS),
        .FORWARD_DELAY_PS (FORWARD_DELAY_PS)
    ) dev1 (
        .clk           (clk[1]),
        .cke           (cke),
        .cs_n          (cs_n),
        .ras_n         (ras_n),
        .cas_n         (cas_n),
        .we_n          (we_n),
        .ba            (ba),
        .a             (a),
        .dqm           (dqm[7:4]),
        .dq_in         (dq_from_fpga[63:32]),
        .dq_in_enable  (dq_from_fpga_enable[63:32]),
        .view_age_ps   (view_age_ps),
        .dq_out        (device_dq[63:32]),
        .dq_out_enable (device_enable[1])
    );

    // Resolve the pins, with a marker pattern when nothing drives them
    always_comb begin
        for (int i = 0; i < 64; i++) begin
            if (device_enable[i / 32])
                dq_to_fpga[i] = device_dq[i];
            else if (dq_from_fpga_enable[i])
                dq_to_fpga[i] = dq_from_fpga[i];
            else
                dq_to_fpga[i] = i[0];
        end
    end

endmodule
