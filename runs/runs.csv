run,level,stage,cells,core_wns_ps,core_tns_ps,lnk_wns_ps,lnk_tns_ps,crossing_wns_ps,hold_wns_ps,overflow,drc,area_um2,slvt_pct,note,record
port-synth-1,rob_port,synthesis,27569,,,,,,,,,4975.8,,first RTL of the partition,first_synthesis.rst
top-synth-1,kobellite_rob,synthesis,135680,,,,,,,,,29423.2,6.8,first RTL of the top,first_synthesis.rst
top-synth-2,kobellite_rob,synthesis,67859,,,,,,,,,19470.5,7.8,top RTL revised,first_synthesis.rst
port-place-1,rob_port,placement,27569,-108.3,-101261.3,0.0,0.0,,-8.6,not routed,not routed,5929,,design repair only; crossings counted in their capturing clock,placement_repair.rst
top-place-1,kobellite_rob,placement,67859,-757.3,-1041879.4,-696.5,-2985.4,,-8.5,not routed,not routed,96112,,design repair only; crossings counted in their capturing clock,placement_repair.rst
port-place-2,rob_port,placement,27569,-20.6,-17846.0,0.0,0.0,,-8.6,not routed,not routed,5955,19.0,setup repair added (trial on port-place-1),placement_repair.rst
top-place-2,kobellite_rob,placement,67859,-419.1,-130512.7,-262.1,-849.6,,-8.5,not routed,not routed,95532,24.3,setup repair added (trial on top-place-1),placement_repair.rst
port-place-3,rob_port,placement,29670,-98.6,-321.7,-258.8,-893.6,,-10.9,not routed,not routed,6112,7.2,setup repair in the flow; every failing end is a crossing,placement_slvt.rst
top-place-3,kobellite_rob,placement,69624,-382.3,-67191.5,-256.1,-837.9,,-8.5,not routed,not routed,99751,30.0,setup repair in the flow,placement_slvt.rst
port-place-4,rob_port,placement,29670,38.6,0.0,224.0,0.0,-321.5,-11.0,not routed,not routed,6153,3.5,SLVT barred from repairs; crossings apart,placement_slvt.rst
top-place-4,kobellite_rob,placement,69624,-636.4,-145970.8,-358.0,-1895.1,-242.3,-8.4,not routed,not routed,100050,4.2,SLVT barred from repairs; crossings apart,placement_slvt.rst
port-place-5,rob_port,placement,29760,39.6,0.0,103.2,0.0,met,-5.5,not routed,not routed,6175,3.4,constraints now name the synchronizers as the RTL does,placement_slvt.rst
top-place-5,kobellite_rob,placement,79283,-617.9,-148072.8,-387.0,-1511.2,met,-8.5,not routed,not routed,102240,5.3,constraints now name the synchronizers as the RTL does,placement_slvt.rst
port-place-6,rob_port,placement,29883,43.7,0.0,173.7,0.0,met,-3.5,not routed,not routed,6229,1.3,latest RTL,partition_clock_tree.rst
port-clock-1,rob_port,clock tree,29883,27.9,0.0,81.0,0.0,met,2.9,not routed,not routed,6408,0.3,setup and hold repaired at SS and FF; hold cells 0.78% of cell area,partition_clock_tree.rst
port-place-7,rob_port,placement,29563,41.7,0.0,52.5,0.0,met,-8.1,not routed,not routed,6175,0.8,latest RTL,
port-clock-2,rob_port,clock tree,29563,28.7,0.0,89.2,0.0,met,0.7,not routed,not routed,6403,0.4,hold cells 1.17% of cell area; insertion core 227-242 ps and lnk 206-218 ps,
top-place-6,kobellite_rob,placement,92145,-560.0,-289304.5,312.4,0.0,met,-7.4,not routed,not routed,105998,6.4,latest RTL; east of the partitions 50.4% utilization,
port-place-8,rob_port,placement,29779,42.9,0.0,143.8,0.0,met,-8.4,not routed,not routed,,,registered FIFO head and slot queue (d565620 plus the Gray check guard),
port-clock-3,rob_port,clock tree,29779,15.0,0.0,39.6,0.0,met,2.1,not routed,not routed,6400,,same netlist after the trial clock tree,
top-place-7,kobellite_rob,placement,94021,-424.9,-172401.0,312.4,0.0,met,-0.1,not routed,not routed,,,wire stages on the beat bus and drain requests; write stage per bank; bank read register,top_timing_1.rst
top-place-8,kobellite_rob,placement,94743,-273.5,-113144.0,302.4,0.0,met,28.5,not routed,not routed,107224,9.0,flag lookups in the free list; registered lane credit; one write per two cycles a port (bench failed),top_timing_2.rst
top-place-9,kobellite_rob,placement,96477,-434.6,-231938.4,302.4,0.0,met,30.1,not routed,not routed,108271,6.7,one-hot read selects and pointer pool lane (worse and taken back),top_timing_3.rst
top-place-10,kobellite_rob,placement,98373,-213.0,-64019.4,311.9,0.0,met,-4.7,not routed,not routed,108256,6.5,two write registers a port beside the banks; all twelve bench runs pass,top_timing_3.rst
top-place-11,kobellite_rob,placement,98373,-475.5,-144355.7,311.9,0.0,met,-1.5,not routed,not routed,,,write registers fenced west of the bank column and lane registers of ports 0 1 6 7 at the east edge,top_place_1.rst
top-place-12,kobellite_rob,placement,98373,-384.3,-114031.7,311.9,0.0,met,-5.2,not routed,not routed,,,write registers fenced west of the bank column only,top_place_1.rst
top-place-13,kobellite_rob,placement,98373,-312.1,-90748.3,311.9,0.0,met,13.2,not routed,not routed,,,as top-place-12 with read schedulers and free list fenced above the column,top_place_1.rst
top-place-14,kobellite_rob,placement,98373,-420.3,-190660.7,311.9,0.0,met,11.1,not routed,not routed,,,as top-place-13 with the write registers east of the column,top_place_1.rst
top-place-15,kobellite_rob,placement,98373,-428.1,-99051.7,311.9,0.0,met,9.9,not routed,not routed,110519,,as top-place-13 with each group's private logic cone in its fence,top_place_1.rst
top-place-16,kobellite_rob,placement,98373,-213.0,-64019.4,311.9,0.0,met,-4.7,not routed,not routed,108256,6.5,no regions; same placement as top-place-10,top_place_1.rst
top-place-17,kobellite_rob,placement,98373,-467.9,-529243.3,311.9,0.0,met,-2.2,not routed,not routed,108889,,bank registers fenced in their macro channels and schedulers above the column; ring_clk setup -3.6,top_place_1.rst
top-place-18,kobellite_rob,placement,98373,-213.0,-64019.4,311.9,0.0,met,-4.7,not routed,not routed,108256,6.5,regions taken out again; same placement as top-place-10,top_place_1.rst
