# expect: unknown-port
FREQUENCY PORT "core_clk" 90 MHZ;
