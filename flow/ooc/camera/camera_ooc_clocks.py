# ============================================================================
# camera_ooc_clocks.py : clock targets a third above the running clocks
# ============================================================================

# camera word clock, 40 MHz
ctx.addClock("word_clk", 53.4)

# search domain, 90 MHz
ctx.addClock("search_clk", 120.0)

# system domain, 125 MHz
ctx.addClock("sys_clk", 166.7)
