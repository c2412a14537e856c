unit,TRELLIS_COMB,LUT_estimate,TRELLIS_FF,TRELLIS_RAMW,DP16KD,RAM_estimate,assigned_by_net
"Ingress receiver, deskew, cell parser",4649,3500,3602,104,6,8,295
Reassembly page pool,5210,6000,5141,0,64,64,0
Rotator-merger lanes (4),33685,24000,24186,1244,24,16,594
Flow-state engine and cache,4013,5000,2754,121,2,16,96
SRAM controllers (2),1331,2400,2057,86,0,0,103
Egress scheduler and link transmitters (2),5253,5000,2824,152,16,8,420
"Registers, QSPI port, statistics",2904,2500,2230,4,3,8,289
"Clocks, resets, link monitors",229,800,142,0,0,0,41
Lane 0,8109,6000,6042,311,6,4,140
Lane 1,9184,6000,6043,311,6,4,140
Lane 2,8183,6000,6059,311,6,4,174
Lane 3,8209,6000,6042,311,6,4,140
Unassigned,2,0,0,0,0,0,0
Total,57276,49200,42936,1711,115,120,1838
