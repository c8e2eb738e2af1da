# Target for the out-of-context run: 4/3 of the core clock.
ctx.addClock("clk", 120)
