# ============================================================================
# camera_ooc_clocks.py : clock targets a third above the running clocks
# ============================================================================

# camera word clock, 40 MHz
ctx.addClock("word_clk", 53.4)

# search domain, 90 MHz
ctx.addClock("search_clk", 120.0)

# Register side of the clock monitor. It runs on clk_reg (50 MHz) in the
# design, and is held to the old sys clock's target, which is stricter.
ctx.addClock("sys_clk", 166.7)
