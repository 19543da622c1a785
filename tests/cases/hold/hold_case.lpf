LOCATE COMP "clk_in" SITE "P3";
IOBUF PORT "clk_in" IO_TYPE=LVCMOS33;
LOCATE COMP "d" SITE "P4";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "P5";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_in" 100 MHz;
