# ============================================================================
# registers_clocks.py : out-of-context clock target of the reg domain
# ============================================================================
# 50 MHz and a third above it
ctx.addClock("clk_reg", 66.7)
