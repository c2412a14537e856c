unit,TRELLIS_COMB,LUT_estimate,TRELLIS_FF,TRELLIS_RAMW,DP16KD,RAM_estimate,assigned_by_net
"Ingress receiver, deskew, cell parser",4395,3500,3542,78,5,8,288
Reassembly page pool,5210,6000,5141,0,64,64,0
Rotator-merger lanes (4),32837,24000,23242,1240,24,16,592
Flow-state engine and cache,3937,5000,2631,144,2,16,96
SRAM controllers (2),1319,2400,2056,86,0,0,102
Egress scheduler and link transmitters (2),5063,5000,2743,140,16,8,363
"Registers, QSPI port, statistics",1907,2500,1694,4,3,8,193
"Clocks, resets, link monitors",172,800,123,0,0,0,29
Lane 0,7866,6000,5810,310,6,4,148
Lane 1,8281,6000,5811,310,6,4,148
Lane 2,8274,6000,5811,310,6,4,148
Lane 3,8416,6000,5810,310,6,4,148
Unassigned,2,0,0,0,0,0,0
Total,54842,49200,41172,1692,114,120,1663
