unit,TRELLIS_COMB,LUT_estimate,TRELLIS_FF,TRELLIS_RAMW,DP16KD,RAM_estimate,assigned_by_net
"Ingress receiver, deskew, cell parser",4440,3500,3393,62,5,8,207
Reassembly page pool,5212,6000,5141,0,64,64,0
Rotator-merger lanes (4),31836,24000,21434,1192,24,16,560
Flow-state engine and cache,3936,5000,2631,144,2,16,95
SRAM controllers (2),1320,2400,2056,86,0,0,102
Egress scheduler and link transmitters (2),4833,5000,2590,124,8,8,363
"Registers, QSPI port, statistics",1909,2500,1692,4,3,8,193
"Clocks, resets, link monitors",229,800,121,0,0,0,41
Lane 0,7656,6000,5358,298,6,4,140
Lane 1,8630,6000,5359,298,6,4,140
Lane 2,7698,6000,5359,298,6,4,140
Lane 3,7852,6000,5358,298,6,4,140
Unassigned,2,0,0,0,0,0,0
Total,53717,49200,39058,1612,106,120,1561
