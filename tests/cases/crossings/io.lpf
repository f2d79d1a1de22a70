LOCATE COMP "clk_a" SITE "R7";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_a" 125 MHZ;
LOCATE COMP "clk_b" SITE "P5";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_b" 83.33 MHZ;
LOCATE COMP "value[0]" SITE "B29";
IOBUF PORT "value[0]" IO_TYPE=LVCMOS18;
LOCATE COMP "value[1]" SITE "E30";
IOBUF PORT "value[1]" IO_TYPE=LVCMOS18;
LOCATE COMP "pin_gate" SITE "E32";
IOBUF PORT "pin_gate" IO_TYPE=LVCMOS18;
LOCATE COMP "pin_same" SITE "F32";
IOBUF PORT "pin_same" IO_TYPE=LVCMOS18;
LOCATE COMP "pin_data" SITE "E17";
IOBUF PORT "pin_data" IO_TYPE=LVCMOS18;
