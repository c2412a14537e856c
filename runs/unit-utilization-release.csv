unit,TRELLIS_COMB,LUT_estimate,TRELLIS_FF,TRELLIS_RAMW,DP16KD,RAM_estimate,assigned_by_net
"Ingress receiver, deskew, cell parser",4708,3500,3563,104,6,8,300
Reassembly page pool,5210,6000,5141,0,64,64,0
Rotator-merger lanes (4),32861,24000,23242,1240,24,16,592
Flow-state engine and cache,3891,5000,2631,144,2,16,94
SRAM controllers (2),1324,2400,2056,86,0,0,102
Egress scheduler and link transmitters (2),5058,5000,2743,140,16,8,363
"Registers, QSPI port, statistics",1903,2500,1694,4,3,8,193
"Clocks, resets, link monitors",172,800,123,0,0,0,29
Lane 0,8307,6000,5810,310,6,4,148
Lane 1,8517,6000,5811,310,6,4,148
Lane 2,8118,6000,5811,310,6,4,148
Lane 3,7919,6000,5810,310,6,4,148
Unassigned,2,0,0,0,0,0,0
Total,55129,49200,41193,1718,115,120,1673
