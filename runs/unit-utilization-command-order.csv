unit,TRELLIS_COMB,LUT_estimate,TRELLIS_FF,TRELLIS_RAMW,DP16KD,RAM_estimate,assigned_by_net
"Ingress receiver, deskew, cell parser",5140,3500,3750,104,6,8,314
Reassembly page pool,5212,6000,5141,0,64,64,0
Rotator-merger lanes (4),33791,24000,24190,1244,24,16,602
Flow-state engine and cache,4041,5000,2754,121,2,16,96
SRAM controllers (2),1329,2400,2057,86,0,0,104
Egress scheduler and link transmitters (2),5794,5000,3004,196,16,8,439
"Registers, QSPI port, statistics",2878,2500,2230,4,3,8,286
"Clocks, resets, link monitors",230,800,147,0,0,0,41
Lane 0,8703,6000,6043,311,6,4,140
Lane 1,8289,6000,6044,311,6,4,148
Lane 2,8190,6000,6060,311,6,4,174
Lane 3,8609,6000,6043,311,6,4,140
Unassigned,2,0,0,0,0,0,0
Total,58417,49200,43273,1755,115,120,1882
