// Clocks and resets
`default_nettype none

module clock_reset (
    input  wire ref_clk,
    input  wire host_reset_n,
    input  wire cam0_pclk,
    input  wire cam1_pclk,

    input  wire core_request,
    input  wire sdram_request,
    input  wire cam0_request,
    input  wire cam1_request,

    output wire clk_core,
    output wire clk_sdram,
    output wire clk_capture,
    output wire locked_core,
    output wire locked_sdram,

    output wire rst_core,
    output wire rst_sdram,
    output wire rst_cam0,
    output wire rst_cam1
);

    // Unused PLL outputs are left open
    /* verilator lint_off PINCONNECTEMPTY */

    // PLL A, core clock: 25 MHz / 5 * 18 = 90 MHz, VCO 630 MHz
    // REF_CLK reaches this corner over the fabric, the other PLL has its pin.
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "90" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(5),
        .CLKFB_DIV(18),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(7),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("DISABLED"),
        .CLKOS2_ENABLE("DISABLED"),
        .CLKOS3_ENABLE("DISABLED")
    ) pll_core (
        .CLKI(ref_clk),
        .CLKFB(clk_core),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(clk_core),
        .CLKOS(),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(locked_core),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // PLL B, SDRAM clock: 25 MHz * 5 = 125 MHz, VCO 625 MHz
    // CLKOS trails CLKOP by a quarter VCO cycle (0.4 ns, 18 degrees). It
    // clocks every DQ register, so the phase balances the read capture
    // against the write data setup at the devices.
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5),
        .CLKOS_CPHASE(2),
        .CLKOS_FPHASE(2),
        .CLKOS2_ENABLE("DISABLED"),
        .CLKOS3_ENABLE("DISABLED")
    ) pll_sdram (
        .CLKI(ref_clk),
        .CLKFB(clk_sdram),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(clk_sdram),
        .CLKOS(clk_capture),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(locked_sdram),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // One synchronizer per domain
    reset_sync sync_core (
        .clk(clk_core),
        .locked(locked_core),
        .reset_n(host_reset_n),
        .request(core_request),
        .rst(rst_core)
    );

    reset_sync sync_sdram (
        .clk(clk_sdram),
        .locked(locked_sdram),
        .reset_n(host_reset_n),
        .request(sdram_request),
        .rst(rst_sdram)
    );

    // Camera domains wait for the core PLL, which clocks the far side of
    // every camera crossing.
    reset_sync sync_cam0 (
        .clk(cam0_pclk),
        .locked(locked_core),
        .reset_n(host_reset_n),
        .request(cam0_request),
        .rst(rst_cam0)
    );

    reset_sync sync_cam1 (
        .clk(cam1_pclk),
        .locked(locked_core),
        .reset_n(host_reset_n),
        .request(cam1_request),
        .rst(rst_cam1)
    );

endmodule

`default_nettype wire
