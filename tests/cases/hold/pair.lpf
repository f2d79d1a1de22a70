LOCATE COMP "clk" SITE "P5";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 125 MHZ;
LOCATE COMP "d" SITE "B29";
IOBUF PORT "d" IO_TYPE=LVCMOS18;
LOCATE COMP "q" SITE "E32";
IOBUF PORT "q" IO_TYPE=LVCMOS18;
LOCATE COMP "q_gearbox" SITE "F32";
IOBUF PORT "q_gearbox" IO_TYPE=LVCMOS18;
