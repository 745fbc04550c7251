# ============================================================================
# store_ooc_clocks.py : out-of-context clock targets for the frame store
# ============================================================================
# Each clock is timed a third above its system frequency. A unit run alone
# has one port named clk, whose target comes from UNIT_CLOCK_MHZ.
import os

for name, mhz in (("sys_clk", 166.0), ("search_clk", 120.0)):
    if name in ctx.nets:
        ctx.addClock(name, mhz)

if "clk" in ctx.nets:
    ctx.addClock("clk", float(os.environ["UNIT_CLOCK_MHZ"]))
