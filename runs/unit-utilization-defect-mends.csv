unit,TRELLIS_COMB,LUT_estimate,TRELLIS_FF,TRELLIS_RAMW,DP16KD,RAM_estimate,assigned_by_net
"Ingress receiver, deskew, cell parser",4656,3500,3674,104,6,8,295
Reassembly page pool,5212,6000,5141,0,64,64,0
Rotator-merger lanes (4),33702,24000,24190,1244,24,16,594
Flow-state engine and cache,4022,5000,2754,121,2,16,97
SRAM controllers (2),1325,2400,2057,86,0,0,103
Egress scheduler and link transmitters (2),5817,5000,3004,196,16,8,443
"Registers, QSPI port, statistics",2904,2500,2230,4,3,8,290
"Clocks, resets, link monitors",236,800,147,0,0,0,41
Lane 0,8507,6000,6043,311,6,4,140
Lane 1,8489,6000,6044,311,6,4,140
Lane 2,8194,6000,6060,311,6,4,174
Lane 3,8512,6000,6043,311,6,4,140
Unassigned,2,0,0,0,0,0,0
Total,57876,49200,43197,1755,115,120,1863
