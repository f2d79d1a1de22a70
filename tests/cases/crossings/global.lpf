LOCATE COMP "clk_a" SITE "R7";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_a" 125 MHZ;
LOCATE COMP "clk_b" SITE "P5";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_b" 83.33 MHZ;
LOCATE COMP "rst_in" SITE "B29";
IOBUF PORT "rst_in" IO_TYPE=LVCMOS18;
LOCATE COMP "pin_clock" SITE "E32";
IOBUF PORT "pin_clock" IO_TYPE=LVCMOS18;
LOCATE COMP "pin_seen" SITE "F32";
IOBUF PORT "pin_seen" IO_TYPE=LVCMOS18;
LOCATE COMP "flag" SITE "E30";
IOBUF PORT "flag" IO_TYPE=LVCMOS18;
LOCATE COMP "flag_b" SITE "E17";
IOBUF PORT "flag_b" IO_TYPE=LVCMOS18;
