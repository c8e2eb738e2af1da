# Targets for the out-of-context run of the whole unit: 4/3 of each clock.
ctx.addClock("clk", 120)
ctx.addClock("clk_sram", 167)
