// PLL simulation model
`timescale 1ps / 1ps
`default_nettype none

`ifdef PDET_SIM_PLL

`ifndef PDET_SIM_PLL_LOCK_EDGES
`define PDET_SIM_PLL_LOCK_EDGES 250
`endif

module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // Only the feedback from CLKOP is modelled, which is what the top level uses. The VCO then
    // runs at CLKFB_DIV * CLKOP_DIV times the phase detector frequency.
    localparam integer VCO_PER_PFD = CLKFB_DIV * CLKOP_DIV;
    localparam integer LOCK_EDGES = `PDET_SIM_PLL_LOCK_EDGES;

    initial begin
        if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP") begin
            $display("ERROR EHXPLLL model: feedback path %s is not modelled", FEEDBK_PATH);
            $finish;
        end
    end

    // Measure the reference period. The lock flag rises after LOCK_EDGES edges within 0.1% of
    // each other and falls on a step or a gap.
    realtime ref_last;
    realtime ref_period;
    realtime vco_period;
    integer  steady_edges;
    reg      running;
    reg      locked;

    initial begin
        ref_last = 0.0;
        ref_period = 0.0;
        vco_period = 0.0;
        steady_edges = 0;
        running = 1'b0;
        locked = 1'b0;
    end

    always @(posedge CLKI) begin : measure
        realtime period;
        period = $realtime - ref_last;
        if (ref_last > 0.0 && ref_period > 0.0 &&
            period > 0.999 * ref_period && period < 1.001 * ref_period) begin
            if (steady_edges < LOCK_EDGES)
                steady_edges = steady_edges + 1;
        end else begin
            steady_edges = 0;
        end
        if (ref_last > 0.0) begin
            ref_period = period;
            vco_period = period * CLKI_DIV / VCO_PER_PFD;
            running = 1'b1;
        end
        ref_last = $realtime;
        locked = steady_edges >= LOCK_EDGES;
    end

    // The delays below are computed at run time, which Verilator reports as possibly zero
    /* verilator lint_off ZERODLY */

    // Drop lock when the reference stops for four of its periods
    always begin : watchdog
        if (!running)
            @(posedge running);
        #(ref_period);
        if ($realtime - ref_last > 4.0 * ref_period) begin
            locked = 1'b0;
            steady_edges = 0;
        end
    end

    // Phase of each output against CLKOP in VCO cycles
    localparam real OP_PHASE = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
    localparam real OS_SHIFT = CLKOS_CPHASE + CLKOS_FPHASE / 8.0 - OP_PHASE;
    localparam real OS2_SHIFT = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0 - OP_PHASE;
    localparam real OS3_SHIFT = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0 - OP_PHASE;

    // Generate each output from its own edge schedule. Edge times are kept as real numbers and
    // rounded only for each delay, so the average frequency stays exact.
    reg op;
    reg os;
    reg os2;
    reg os3;

    initial begin
        op = 1'b0;
        os = 1'b0;
        os2 = 1'b0;
        os3 = 1'b0;
    end

    always begin : op_edges
        realtime next;
        if (!running)
            @(posedge running);
        next = ref_last;
        while (running) begin
            if (next > $realtime)
                #(next - $realtime);
            op = ~op;
            next = next + vco_period * CLKOP_DIV / 2.0;
        end
    end

    generate
        if (CLKOS_ENABLE == "ENABLED") begin : os_edges
            always begin : edges
                realtime next;
                if (!running)
                    @(posedge running);
                next = ref_last + vco_period * (OS_SHIFT < 0.0 ? OS_SHIFT + CLKOS_DIV : OS_SHIFT);
                while (running) begin
                    if (next > $realtime)
                        #(next - $realtime);
                    os = ~os;
                    next = next + vco_period * CLKOS_DIV / 2.0;
                end
            end
        end
    endgenerate

    generate
        if (CLKOS2_ENABLE == "ENABLED") begin : os2_edges
            always begin : edges
                realtime next;
                if (!running)
                    @(posedge running);
                next = ref_last + vco_period * (OS2_SHIFT < 0.0 ? OS2_SHIFT + CLKOS2_DIV : OS2_SHIFT);
                while (running) begin
                    if (next > $realtime)
                        #(next - $realtime);
                    os2 = ~os2;
                    next = next + vco_period * CLKOS2_DIV / 2.0;
                end
            end
        end
    endgenerate

    generate
        if (CLKOS3_ENABLE == "ENABLED") begin : os3_edges
            always begin : edges
                realtime next;
                if (!running)
                    @(posedge running);
                next = ref_last + vco_period * (OS3_SHIFT < 0.0 ? OS3_SHIFT + CLKOS3_DIV : OS3_SHIFT);
                while (running) begin
                    if (next > $realtime)
                        #(next - $realtime);
                    os3 = ~os3;
                    next = next + vco_period * CLKOS3_DIV / 2.0;
                end
            end
        end
    endgenerate

    /* verilator lint_on ZERODLY */

    assign CLKOP = CLKOP_ENABLE == "ENABLED" ? op : 1'b0;
    assign CLKOS = CLKOS_ENABLE == "ENABLED" ? os : 1'b0;
    assign CLKOS2 = CLKOS2_ENABLE == "ENABLED" ? os2 : 1'b0;
    assign CLKOS3 = CLKOS3_ENABLE == "ENABLED" ? os3 : 1'b0;
    assign LOCK = locked;
    assign INTLOCK = locked;
    assign REFCLK = CLKI;
    assign CLKINTFB = op;

endmodule

`endif

`default_nettype wire
