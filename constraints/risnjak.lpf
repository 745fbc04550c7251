# ============================================================================
# risnjak.lpf : pins, I/O standards and clocks, LFE5U-85F CABGA554
# ============================================================================

# ----------------------------------------------------------------------------
# Board clock, reset and status (banks 6 and 3, 3.3 V)
# ----------------------------------------------------------------------------

# Internal clocks are constrained by net name, so the RTL must keep these names.
FREQUENCY PORT "clk_25m"              25.0 MHz;
FREQUENCY NET  "clk_sys"             125.0 MHz;
FREQUENCY NET  "clk_sdram"           125.0 MHz;
FREQUENCY NET  "clk_rgmii_tx"        125.0 MHz;
FREQUENCY NET  "clk_search"           90.0 MHz;
FREQUENCY NET  "clk_check"            75.0 MHz;
FREQUENCY NET  "clk_reg"              50.0 MHz;

# Oscillator on the lower-left PLL input
LOCATE COMP "clk_25m"              SITE "W2";
IOBUF  PORT "clk_25m"              IO_TYPE=LVCMOS33 PULLMODE=NONE;

# Reset button
LOCATE COMP "reset_n"              SITE "W1";
IOBUF  PORT "reset_n"              IO_TYPE=LVCMOS33 PULLMODE=UP;

# Status LED
LOCATE COMP "led"                  SITE "W26";
IOBUF  PORT "led"                  IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=SLOW PULLMODE=NONE;

# ----------------------------------------------------------------------------
# Camera A link (bank 7, left side, 2.5 V)
# ----------------------------------------------------------------------------

FREQUENCY PORT "cam_a_clk_p"          40.0 MHz;
FREQUENCY NET  "cam_a_clk_edge"      140.0 MHz;
FREQUENCY NET  "cam_a_clk_word"       40.0 MHz;

# LVDS clock and data lanes
# Only the true pin (PIO A) of each pair is named. The differential input buffer
# takes the complement ball (PIO B) with it.
LOCATE COMP "cam_a_clk_p"          SITE "C2";
LOCATE COMP "cam_a_data_p[0]"      SITE "D4";
LOCATE COMP "cam_a_data_p[1]"      SITE "D2";
LOCATE COMP "cam_a_data_p[2]"      SITE "F2";
LOCATE COMP "cam_a_data_p[3]"      SITE "F5";
IOBUF  PORT "cam_a_clk_p"          IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "cam_a_data_p[0]"      IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "cam_a_data_p[1]"      IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "cam_a_data_p[2]"      IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "cam_a_data_p[3]"      IO_TYPE=LVDS DIFFRESISTOR=100;

# Frame sync
# DRIVE stays at the 8 mA default on every 2.5 V pin, because the bitstream
# tools apply DRIVE on 3.3 V pins only.
LOCATE COMP "cam_a_fsync"          SITE "C4";
IOBUF  PORT "cam_a_fsync"          IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;

# I2C, open drain
LOCATE COMP "cam_a_scl"            SITE "C3";
LOCATE COMP "cam_a_sda"            SITE "B1";
IOBUF  PORT "cam_a_scl"            IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP OPENDRAIN=ON;
IOBUF  PORT "cam_a_sda"            IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP OPENDRAIN=ON;

# ----------------------------------------------------------------------------
# Camera B link (bank 2, right side, 2.5 V)
# ----------------------------------------------------------------------------

FREQUENCY PORT "cam_b_clk_p"          40.0 MHz;
FREQUENCY NET  "cam_b_clk_edge"      140.0 MHz;
FREQUENCY NET  "cam_b_clk_word"       40.0 MHz;

# LVDS clock and data lanes
# Only the true pin (PIO A) of each pair is named. The differential input buffer
# takes the complement ball (PIO B) with it.
LOCATE COMP "cam_b_clk_p"          SITE "C25";
LOCATE COMP "cam_b_data_p[0]"      SITE "D23";
LOCATE COMP "cam_b_data_p[1]"      SITE "D25";
LOCATE COMP "cam_b_data_p[2]"      SITE "F25";
LOCATE COMP "cam_b_data_p[3]"      SITE "F22";
IOBUF  PORT "cam_b_clk_p"          IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "cam_b_data_p[0]"      IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "cam_b_data_p[1]"      IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "cam_b_data_p[2]"      IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "cam_b_data_p[3]"      IO_TYPE=LVDS DIFFRESISTOR=100;

# Frame sync
LOCATE COMP "cam_b_fsync"          SITE "C23";
IOBUF  PORT "cam_b_fsync"          IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;

# I2C, open drain
LOCATE COMP "cam_b_scl"            SITE "C24";
LOCATE COMP "cam_b_sda"            SITE "B26";
IOBUF  PORT "cam_b_scl"            IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP OPENDRAIN=ON;
IOBUF  PORT "cam_b_sda"            IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP OPENDRAIN=ON;

# ----------------------------------------------------------------------------
# SDRAM (banks 6, 4 and 3, 3.3 V)
# ----------------------------------------------------------------------------

# Clock pin
LOCATE COMP "sdram_clk"            SITE "U2";
IOBUF  PORT "sdram_clk"            IO_TYPE=LVCMOS33 DRIVE=16 SLEWRATE=FAST PULLMODE=NONE;

# Command and bank address
LOCATE COMP "sdram_cke"            SITE "AA26";
LOCATE COMP "sdram_cs_n"           SITE "U1";
LOCATE COMP "sdram_ras_n"          SITE "T1";
LOCATE COMP "sdram_cas_n"          SITE "U25";
LOCATE COMP "sdram_we_n"           SITE "U26";
LOCATE COMP "sdram_ba[0]"          SITE "T26";
LOCATE COMP "sdram_ba[1]"          SITE "V24";
IOBUF  PORT "sdram_cke"            IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_cs_n"           IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_ras_n"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_cas_n"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_we_n"           IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_ba[0]"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_ba[1]"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;

# Address, bank 4
LOCATE COMP "sdram_a[0]"           SITE "AA22";
LOCATE COMP "sdram_a[1]"           SITE "AA23";
LOCATE COMP "sdram_a[2]"           SITE "AB24";
LOCATE COMP "sdram_a[3]"           SITE "AA24";
LOCATE COMP "sdram_a[4]"           SITE "AB25";
LOCATE COMP "sdram_a[5]"           SITE "AA25";
LOCATE COMP "sdram_a[6]"           SITE "AE25";
LOCATE COMP "sdram_a[7]"           SITE "AD25";
LOCATE COMP "sdram_a[8]"           SITE "AF25";
LOCATE COMP "sdram_a[9]"           SITE "AE26";
LOCATE COMP "sdram_a[10]"          SITE "AD26";
LOCATE COMP "sdram_a[11]"          SITE "AC26";
LOCATE COMP "sdram_a[12]"          SITE "AB26";
IOBUF  PORT "sdram_a[0]"           IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_a[1]"           IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_a[2]"           IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_a[3]"           IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_a[4]"           IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_a[5]"           IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_a[6]"           IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_a[7]"           IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_a[8]"           IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_a[9]"           IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_a[10]"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_a[11]"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_a[12]"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;

# Data byte 0, bank 6
LOCATE COMP "sdram_dq[0]"          SITE "T3";
LOCATE COMP "sdram_dq[1]"          SITE "U3";
LOCATE COMP "sdram_dq[2]"          SITE "R3";
LOCATE COMP "sdram_dq[3]"          SITE "P3";
LOCATE COMP "sdram_dq[4]"          SITE "P2";
LOCATE COMP "sdram_dq[5]"          SITE "P1";
LOCATE COMP "sdram_dq[6]"          SITE "T2";
LOCATE COMP "sdram_dq[7]"          SITE "R1";
LOCATE COMP "sdram_dqm[0]"         SITE "V1";
IOBUF  PORT "sdram_dq[0]"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[1]"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[2]"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[3]"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[4]"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[5]"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[6]"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[7]"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dqm[0]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;

# Data byte 1, bank 6
LOCATE COMP "sdram_dq[8]"          SITE "P4";
LOCATE COMP "sdram_dq[9]"          SITE "P5";
LOCATE COMP "sdram_dq[10]"         SITE "P6";
LOCATE COMP "sdram_dq[11]"         SITE "N4";
LOCATE COMP "sdram_dq[12]"         SITE "R4";
LOCATE COMP "sdram_dq[13]"         SITE "T5";
LOCATE COMP "sdram_dq[14]"         SITE "R6";
LOCATE COMP "sdram_dq[15]"         SITE "T4";
LOCATE COMP "sdram_dqm[1]"         SITE "V4";
IOBUF  PORT "sdram_dq[8]"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[9]"          IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[10]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[11]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[12]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[13]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[14]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[15]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dqm[1]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;

# Data byte 2, bank 3
LOCATE COMP "sdram_dq[16]"         SITE "T24";
LOCATE COMP "sdram_dq[17]"         SITE "U24";
LOCATE COMP "sdram_dq[18]"         SITE "R24";
LOCATE COMP "sdram_dq[19]"         SITE "P24";
LOCATE COMP "sdram_dq[20]"         SITE "P25";
LOCATE COMP "sdram_dq[21]"         SITE "P26";
LOCATE COMP "sdram_dq[22]"         SITE "T25";
LOCATE COMP "sdram_dq[23]"         SITE "R26";
LOCATE COMP "sdram_dqm[2]"         SITE "V26";
IOBUF  PORT "sdram_dq[16]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[17]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[18]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[19]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[20]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[21]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[22]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[23]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dqm[2]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;

# Data byte 3, bank 3
LOCATE COMP "sdram_dq[24]"         SITE "P23";
LOCATE COMP "sdram_dq[25]"         SITE "P22";
LOCATE COMP "sdram_dq[26]"         SITE "P21";
LOCATE COMP "sdram_dq[27]"         SITE "N23";
LOCATE COMP "sdram_dq[28]"         SITE "R23";
LOCATE COMP "sdram_dq[29]"         SITE "T22";
LOCATE COMP "sdram_dq[30]"         SITE "R21";
LOCATE COMP "sdram_dq[31]"         SITE "T23";
LOCATE COMP "sdram_dqm[3]"         SITE "V23";
IOBUF  PORT "sdram_dq[24]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[25]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[26]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[27]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[28]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[29]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[30]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dq[31]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "sdram_dqm[3]"         IO_TYPE=LVCMOS33 DRIVE=8  SLEWRATE=FAST PULLMODE=NONE;

# ----------------------------------------------------------------------------
# Ethernet PHY A, RGMII (bank 0, top left, 2.5 V)
# ----------------------------------------------------------------------------

FREQUENCY PORT "eth_a_rxc"           125.0 MHz;

# Receive
LOCATE COMP "eth_a_rxc"            SITE "A12";
LOCATE COMP "eth_a_rx_ctl"         SITE "A13";
LOCATE COMP "eth_a_rxd[0]"         SITE "E11";
LOCATE COMP "eth_a_rxd[1]"         SITE "D11";
LOCATE COMP "eth_a_rxd[2]"         SITE "C11";
LOCATE COMP "eth_a_rxd[3]"         SITE "B11";
IOBUF  PORT "eth_a_rxc"            IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "eth_a_rx_ctl"         IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "eth_a_rxd[0]"         IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "eth_a_rxd[1]"         IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "eth_a_rxd[2]"         IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "eth_a_rxd[3]"         IO_TYPE=LVCMOS25 PULLMODE=NONE;

# Transmit
LOCATE COMP "eth_a_txc"            SITE "A10";
LOCATE COMP "eth_a_tx_ctl"         SITE "A11";
LOCATE COMP "eth_a_txd[0]"         SITE "C10";
LOCATE COMP "eth_a_txd[1]"         SITE "B10";
LOCATE COMP "eth_a_txd[2]"         SITE "E10";
LOCATE COMP "eth_a_txd[3]"         SITE "D10";
IOBUF  PORT "eth_a_txc"            IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "eth_a_tx_ctl"         IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "eth_a_txd[0]"         IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "eth_a_txd[1]"         IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "eth_a_txd[2]"         IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "eth_a_txd[3]"         IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;

# Management clock and PHY reset
LOCATE COMP "eth_a_mdc"            SITE "D9";
LOCATE COMP "eth_a_reset_n"        SITE "E8";
IOBUF  PORT "eth_a_mdc"            IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF  PORT "eth_a_reset_n"        IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;

# Management data
LOCATE COMP "eth_a_mdio"           SITE "C9";
IOBUF  PORT "eth_a_mdio"           IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;

# ----------------------------------------------------------------------------
# Ethernet PHY B, RGMII (bank 1, top right, 2.5 V)
# ----------------------------------------------------------------------------

FREQUENCY PORT "eth_b_rxc"           125.0 MHz;

# Receive
LOCATE COMP "eth_b_rxc"            SITE "D13";
LOCATE COMP "eth_b_rx_ctl"         SITE "D14";
LOCATE COMP "eth_b_rxd[0]"         SITE "E13";
LOCATE COMP "eth_b_rxd[1]"         SITE "E14";
LOCATE COMP "eth_b_rxd[2]"         SITE "C13";
LOCATE COMP "eth_b_rxd[3]"         SITE "C14";
IOBUF  PORT "eth_b_rxc"            IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "eth_b_rx_ctl"         IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "eth_b_rxd[0]"         IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "eth_b_rxd[1]"         IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "eth_b_rxd[2]"         IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "eth_b_rxd[3]"         IO_TYPE=LVCMOS25 PULLMODE=NONE;

# Transmit
LOCATE COMP "eth_b_txc"            SITE "B13";
LOCATE COMP "eth_b_tx_ctl"         SITE "B14";
LOCATE COMP "eth_b_txd[0]"         SITE "A14";
LOCATE COMP "eth_b_txd[1]"         SITE "A15";
LOCATE COMP "eth_b_txd[2]"         SITE "D16";
LOCATE COMP "eth_b_txd[3]"         SITE "E16";
IOBUF  PORT "eth_b_txc"            IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "eth_b_tx_ctl"         IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "eth_b_txd[0]"         IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "eth_b_txd[1]"         IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "eth_b_txd[2]"         IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
IOBUF  PORT "eth_b_txd[3]"         IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;

# Management clock and PHY reset
LOCATE COMP "eth_b_mdc"            SITE "B16";
LOCATE COMP "eth_b_reset_n"        SITE "A16";
IOBUF  PORT "eth_b_mdc"            IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF  PORT "eth_b_reset_n"        IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;

# Management data
LOCATE COMP "eth_b_mdio"           SITE "C16";
IOBUF  PORT "eth_b_mdio"           IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
