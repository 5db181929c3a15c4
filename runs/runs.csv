stage,run,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synthesis,lanes_3,9496388,-1.076,-131.49,,,,1850459,73809,LANES=3; ideal clocks; +0.27 ns by the layout estimate; equivalent to the RTL
synthesis,lanes_4,9496388,-1.096,-192.37,,,,2054934,88180,LANES=4 (package value); ideal clocks; +0.27 ns by the layout estimate; equivalent to the RTL
synthesis,lanes_6,9496388,-1.337,-372.29,,,,2490796,120625,LANES=6; ideal clocks; +0.32 ns by the layout estimate
synthesis,lanes_3_again,a66a486,-1.563,-105.92,,,,1845186,73349,LANES=3 (package value) after the lane sums were split; ideal clocks; +0.02 ns by the layout estimate; equivalent to the RTL
synthesis,lanes_4_again,a66a486,-1.688,-139.02,,,,2053694,88479,LANES=4; ideal clocks; +0.004 ns by the layout estimate
synthesis,lanes_6_again,a66a486,-2.250,-322.07,,,,2492950,120939,LANES=6; ideal clocks; +0.009 ns by the layout estimate
synthesis,lanes_3_ebe07d4,ebe07d4,-2.268,-154.30,,,,1812667,69762,LANES=3 after the accumulators lost their enables; ideal clocks; +0.05 ns by the layout estimate; equivalent to the RTL
synthesis,area_round,5acb712,-1.183,-211.99,,,,1586341,49042,LANES=3 after the area round; ideal clocks; layout estimate met with 0.01 ns; equivalent to the RTL
