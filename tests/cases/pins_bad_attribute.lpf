# expect: syntax
IOBUF PORT "crd_clk" IO_STANDARD=LVCMOS25;
