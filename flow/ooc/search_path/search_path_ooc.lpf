# ============================================================================
# search_path_ooc.lpf : out-of-context pins and clock
# ============================================================================

# search clock, timed a third above 90 MHz
LOCATE COMP "clk" SITE "A12";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 120 MHZ;

# harness pins
LOCATE COMP "reset_pin" SITE "A10";
LOCATE COMP "serial_in" SITE "A11";
LOCATE COMP "fold[0]" SITE "A13";
LOCATE COMP "fold[1]" SITE "A14";
LOCATE COMP "fold[2]" SITE "B13";
LOCATE COMP "fold[3]" SITE "B14";
IOBUF PORT "reset_pin" IO_TYPE=LVCMOS25;
IOBUF PORT "serial_in" IO_TYPE=LVCMOS25;
IOBUF PORT "fold[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "fold[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "fold[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "fold[3]" IO_TYPE=LVCMOS25;
