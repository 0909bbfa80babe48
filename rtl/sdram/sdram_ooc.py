# Out-of-context clocks of sdram_pair, a third above the product frequencies
ctx.addClock("core_clk", 120)
ctx.addClock("sdram_clk", 167)
ctx.addClock("capture_clk", 167)
