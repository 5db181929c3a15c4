stage,run,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synthesis,lanes_3,9496388,-1.076,-131.49,,,,1850459,73809,LANES=3; ideal clocks; +0.27 ns by the layout estimate; equivalent to the RTL
synthesis,lanes_4,9496388,-1.096,-192.37,,,,2054934,88180,LANES=4 (package value); ideal clocks; +0.27 ns by the layout estimate; equivalent to the RTL
synthesis,lanes_6,9496388,-1.337,-372.29,,,,2490796,120625,LANES=6; ideal clocks; +0.32 ns by the layout estimate
