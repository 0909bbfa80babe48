// PLL model for the four-state run
`timescale 1ps / 1ps
`default_nettype none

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
    output wire CLKOP,
    output wire CLKOS,
    output wire CLKOS2,
    output wire CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    localparam integer LOCK_EDGES = 250;

    initial begin
        if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP") begin
            $display("four-state: FAIL EHXPLLL model: feedback path %0s is not modelled", FEEDBK_PATH);
            $finish;
        end
    end

    // Measure the reference period and count steady edges towards lock. Every wait below tests
    // for an exact 1, because these variables start unknown in Icarus until their initial
    // statements have run, and a loop that tests for 0 would spin at time 0.
    realtime ref_last;
    realtime ref_period;
    integer  steady_edges;
    reg      running;
    reg      locked;
    reg [3:0] clock_out;

    initial begin
        ref_last = 0.0;
        ref_period = 0.0;
        steady_edges = 0;
        running = 1'b0;
        locked = 1'b0;
        clock_out = 4'b0000;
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
            running = 1'b1;
        end
        ref_last = $realtime;
        locked = steady_edges >= LOCK_EDGES;
    end

    // Drop lock when the reference stops for four of its periods
    always begin : watchdog
        wait (running === 1'b1);
        #(ref_period);
        if ($realtime - ref_last > 4.0 * ref_period) begin
            locked = 1'b0;
            steady_edges = 0;
        end
    end

    // Divider and phase of each output, in VCO cycles
    function integer divider;
        input integer index;
        case (index)
            0: divider = CLKOP_DIV;
            1: divider = CLKOS_DIV;
            2: divider = CLKOS2_DIV;
            default: divider = CLKOS3_DIV;
        endcase
    endfunction

    function real phase;
        input integer index;
        case (index)
            0: phase = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
            1: phase = CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
            2: phase = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
            default: phase = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
        endcase
    endfunction

    // Generate each output from its own edge schedule. The VCO runs at CLKFB_DIV * CLKOP_DIV
    // times the phase detector frequency, because the feedback is taken from CLKOP.
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : output_clock
            always begin : edges
                realtime vco_period;
                realtime shift;
                realtime next;
                wait (running === 1'b1);
                vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
                shift = phase(index) - phase(0);
                if (shift < 0.0)
                    shift = shift + divider(index);
                next = ref_last + vco_period * shift;
                forever begin
                    if (next > $realtime)
                        #(next - $realtime);
                    clock_out[index] = ~clock_out[index];
                    next = next + vco_period * divider(index) / 2.0;
                end
            end
        end
    endgenerate

    assign CLKOP = CLKOP_ENABLE == "ENABLED" ? clock_out[0] : 1'b0;
    assign CLKOS = CLKOS_ENABLE == "ENABLED" ? clock_out[1] : 1'b0;
    assign CLKOS2 = CLKOS2_ENABLE == "ENABLED" ? clock_out[2] : 1'b0;
    assign CLKOS3 = CLKOS3_ENABLE == "ENABLED" ? clock_out[3] : 1'b0;
    assign LOCK = locked;
    assign INTLOCK = locked;
    assign REFCLK = CLKI;
    assign CLKINTFB = clock_out[0];

endmodule

`default_nettype wire
