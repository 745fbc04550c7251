# ============================================================================
# crossing_case.lpf : pins and clocks of the crossing test design
# ============================================================================

# ----------------------------------------------------------------------------
# Receive clocks
# ----------------------------------------------------------------------------
FREQUENCY PORT "eth_a_rxc"         125.0 MHz;
FREQUENCY PORT "eth_b_rxc"         125.0 MHz;
LOCATE COMP "eth_a_rxc"            SITE "A12";
LOCATE COMP "eth_b_rxc"            SITE "D13";
IOBUF  PORT "eth_a_rxc"            IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "eth_b_rxc"            IO_TYPE=LVCMOS25 PULLMODE=NONE;

# ----------------------------------------------------------------------------
# Data in and out
# ----------------------------------------------------------------------------
LOCATE COMP "eth_a_rx_ctl"         SITE "A13";
LOCATE COMP "led"                  SITE "W26";
IOBUF  PORT "eth_a_rx_ctl"         IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "led"                  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW PULLMODE=NONE;
