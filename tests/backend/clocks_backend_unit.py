# Targets for the out-of-context run: 4/3 of each clock.
ctx.addClock("clk", 120)
ctx.addClock("clk_beo", 178)
ctx.addClock("clk_bei", 178)
