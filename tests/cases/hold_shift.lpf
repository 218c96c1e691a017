# ============================================================================
# hold_shift.lpf
# Pins and clock of the hold test designs
# ============================================================================

FREQUENCY PORT "clk" 40 MHZ;

LOCATE COMP "clk" SITE "A12";
LOCATE COMP "d"   SITE "B11";
LOCATE COMP "q"   SITE "C11";
LOCATE COMP "r"   SITE "A11";

IOBUF PORT  "clk" IO_TYPE=LVCMOS18;
IOBUF PORT  "d"   IO_TYPE=LVCMOS18;
IOBUF PORT  "q"   IO_TYPE=LVCMOS18;
IOBUF PORT  "r"   IO_TYPE=LVCMOS18;
