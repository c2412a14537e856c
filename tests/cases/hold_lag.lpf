LOCATE COMP "clk" SITE "W25";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 50 MHZ;

LOCATE COMP "clk_enable" SITE "V1";
IOBUF PORT "clk_enable" IO_TYPE=LVCMOS25;
LOCATE COMP "d" SITE "U2";
IOBUF PORT "d" IO_TYPE=LVCMOS25;
LOCATE COMP "q" SITE "U1";
IOBUF PORT "q" IO_TYPE=LVCMOS25;
