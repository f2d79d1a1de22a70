LOCATE COMP "clk" SITE "R7";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 25 MHZ;
LOCATE COMP "din" SITE "P4";
IOBUF PORT "din" IO_TYPE=LVCMOS25;
LOCATE COMP "dout" SITE "T7";
IOBUF PORT "dout" IO_TYPE=LVCMOS25;
