# expect:
FREQUENCY PORT "ref_clk" 25 MHZ;
FREQUENCY PORT "rx_clk" 250 MHZ;
FREQUENCY NET "clk_core" 90 MHZ;
