# ============================================================================
# checker_clocks.sdc : out-of-context clocks, a third above nominal
# ============================================================================
# checker domain, 75 MHz nominal
create_clock -period 10.000 -name clk [get_ports clk]

# search domain, 90 MHz nominal
create_clock -period 8.333 -name search_clk [get_ports search_clk]
