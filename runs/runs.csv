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
top-place-19,kobellite_rob,placement,102830,-379.6,-100531.3,284.9,0.0,met,30.7,not routed,not routed,,,bypass and write head registers in the input queue with check bits in the write head; two-entry bank write stages; registered room,top_timing_4.rst
top-place-20,kobellite_rob,placement,100615,-249.0,-68916.9,284.9,0.0,met,-8.4,not routed,not routed,109492,5.6,check bits in front of the bank input registers; placement density 0.70,top_timing_4.rst
top-place-21,kobellite_rob,placement,100615,-168.3,-28452.6,284.9,0.0,met,22.9,not routed,not routed,109434,7.3,as top-place-20 at density 0.50,top_timing_4.rst
top-place-22,kobellite_rob,placement,99211,-270.9,-124456.3,284.9,0.0,met,12.7,not routed,not routed,,5.8,encoder between bank input registers and macro (taken back); syndromes before the read data register; free-slot difference register; per-port metadata,top_timing_4.rst
top-place-23,kobellite_rob,placement,101127,-301.4,-174972.2,284.9,0.0,met,32.0,not routed,not routed,109966,5.4,as top-place-24 with eleven queue entries; link stalls 2,top_timing_4.rst
top-place-24,kobellite_rob,placement,99074,-195.1,-24023.8,284.9,0.0,met,-6.2,not routed,not routed,109030,8.6,RTL as it stands; ten queue entries; all twelve bench runs pass; link stalls 11,top_timing_4.rst
top-place-25,kobellite_rob,placement,101127,-301.4,-174972.2,284.9,0.0,met,32.0,not routed,not routed,,,top-place-23 placed again from a fresh copy; same figures,top_timing_4.rst
top-place-26,kobellite_rob,placement,98523,-395.6,-274919.5,284.9,0.0,met,25.8,not routed,not routed,109292,5.5,read schedulers' store-empty flag in a register (taken back),top_timing_4.rst
top-clock-0,kobellite_rob,placement,102830,-132.0,-17091.7,295.7,0.0,met,22.7,not routed,not routed,110255,2.1,placement under the clock runs; partition views written from its clock stage (build/topclock),top_clock_tree.rst
top-clock-1,kobellite_rob,clock tree,102830,-211.6,-155715.0,128.5,0.0,met,-35.9,not routed,not routed,113760,0.7,macro clocks tapped from gated nets (invalid); hold cells 8.73%,top_clock_tree.rst
top-clock-2,kobellite_rob,clock tree,102830,-217.5,-157102.7,128.5,0.0,met,-35.9,not routed,not routed,113760,0.7,macros tied to leaf nets without offset; hold cells 8.74%,top_clock_tree.rst
top-clock-3,kobellite_rob,clock tree,102830,-225.0,-172079.0,128.5,0.0,met,-35.9,not routed,not routed,113750,0.7,S1 at -60 ps on the macro clocks; hold cells 8.68%,top_clock_tree.rst
top-clock-4,kobellite_rob,clock tree,102830,-225.0,-172079.0,128.5,0.0,met,-35.9,not routed,not routed,113750,0.7,committed script; reports equal top-clock-3,top_clock_tree.rst
top-place-27,kobellite_rob,placement,99074,-317.0,-49618.1,284.9,0.0,met,-8.1,not routed,not routed,109279,8.0,anchors: edge; release; bank input; write and drain registers per port,top_anchor_1.rst
top-place-28,kobellite_rob,placement,99074,-248.6,-33322.7,284.9,0.0,met,-8.4,not routed,not routed,109079,8.0,as top-place-27 with the drain registers free,top_anchor_1.rst
top-place-29,kobellite_rob,placement,99074,-158.3,-7576.6,284.9,0.0,met,-8.0,not routed,not routed,109099,7.9,as top-place-28 with the bank input registers free,top_anchor_1.rst
top-place-30,kobellite_rob,placement,99074,-214.1,-38480.0,284.9,0.0,met,-7.7,not routed,not routed,109014,7.9,as top-place-29 with channel and lane beside the release registers,top_anchor_1.rst
top-place-31,kobellite_rob,placement,99074,-15.2,-200.1,284.9,0.0,met,-8.0,not routed,not routed,109174,7.4,as top-place-30 with the drain registers of all ports at the column's north end; equivalent,top_anchor_1.rst
top-place-32,kobellite_rob,placement,99074,-3.3,-3.3,284.9,0.0,met,-8.4,not routed,not routed,109168,7.4,anchors: edge; release; write; drain at the column's north end (5144 flops); equivalent,top_anchor_1.rst
top-place-33,kobellite_rob,placement,99074,-163.4,-37040.0,284.9,0.0,met,8.2,not routed,not routed,109325,7.7,as top-place-32 with the write registers free,top_anchor_1.rst
top-place-34,kobellite_rob,placement,99074,-3.3,-3.3,284.9,0.0,met,-8.4,not routed,not routed,109168,7.4,top-place-32 placed again from a fresh copy; same DEF,top_anchor_1.rst
top-place-35,kobellite_rob,placement,99074,-3.3,-3.3,284.9,0.0,met,-8.4,not routed,not routed,109168,7.4,top-place-32 with the final anchor scripts; same DEF,top_anchor_1.rst
top-clock-5,kobellite_rob,clock tree,102830,-214.2,-177912.5,128.5,0.0,met,1.6,not routed,not routed,,,as top-clock-4 with the top's chains stitched again by clock leaf after the tree; hold cells 1.82% (8.68% before),top_clock_tree.rst
port-route-1,rob_port,detailed route,30528,10.0,0.0,83.0,0.0,met,6.8,0,1636,,,committed floorplan; north pointer macro 0.032 um off the M4 tracks; slack at global route after repair,port_route_1.rst
port-route-2,rob_port,global route,30528,,,,,,,GRT-0116 (842 nets over 565 tracks),not routed,,,north pointer macro on the tracks; the gap between the macros overflows,port_route_1.rst
port-route-3,rob_port,detailed route (stopped),30528,-10.3,-19.0,83.6,0.0,met,7.6,0,2922,,,south macro 24.36 um east; violations rising when stopped; slack at global route after repair,port_route_1.rst
port-route-4,rob_port,detailed route (stopped),30528,4.3,0.0,62.0,0.0,met,8.0,0,7,,,both pointer macros at the north edge on the tracks; 7 markers at pins under M5 straps,port_route_1.rst
port-route-5,rob_port,final,30528,14.4,0.0,81.9,0.0,met,5.3,0,0,6642,0.6,as port-route-4 with north and south pins clear of the M5 straps,port_route_1.rst
port-route-6,rob_port,final,30528,22.6,0.0,90.6,0.0,met,5.4,0,0,6640,0.4,repairs also in the shift mode; scan_en buffered,port_route_1.rst
port-route-7,rob_port,final,30528,17.1,0.0,85.3,0.0,met,6.8,0,0,6660,0.4,port buffers; whole sign-off FAIL: shift hold -4.0 ps at SS; gatesim; record,port_signoff.rst
port-route-8,rob_port,final,30528,17.1,0.0,85.3,0.0,met,8.0,0,0,6700,0.4,repair on extracted routes; hold cells 4.20%; sign-off setup +26.2 hold +7.9; only gatesim fails,port_signoff.rst
top-route-1,kobellite_rob,detailed route (stopped),101127,-624.1,-1391664.5,160.5,0.0,met,-11.2,0,939295,,,clock stage before restitch; 39723 hold buffers on global routes (17.17%),top_signoff.rst
top-route-2,kobellite_rob,detailed route (stopped),101127,-417.7,-846859.2,160.5,0.0,met,-169.3,0,,,,no hold repair on global routes; stopped in the first detailed pass,top_signoff.rst
port-route-9,rob_port,final,30530,17.1,0.0,85.3,0.0,met,8.0,0,0,6700,0.4,committed flow from a clean build of 4753b5f; same figures as port-route-8; hold cells 4.20%,port_signoff.rst
top-place-36,kobellite_rob,placement,99074,-1.1,-1.1,195.6,0.0,met,24.7,not routed,not routed,108862,1.5,committed flow on 4753b5f with the routed partition (222.05 x 665.28 um); anchored registers,top_route_1.rst
top-clock-6,kobellite_rob,clock tree,99074,-94.6,-2156.0,146.0,0.0,met,3.4,not routed,not routed,109866,0.8,chains stitched again by leaf; hold cells 0.46%; worst ends at clock gate enables,top_route_1.rst
top-route-3,kobellite_rob,global route,99074,-501.0,-146923.2,145.9,0.0,met,-58.5,GRT-0116 then none short,,,,link ports held out of port buffering; a quarter of the tracks in reserve; -496.4 ps after repair,top_route_1.rst
top-route-4,kobellite_rob,detailed route (stopped),99074,-496.4,-631621.5,145.9,0.0,met,-69.7,0,35550,,,as top-route-3 after repair; stopped at iteration 7 with 35550 violations (42164 at iteration 3),top_route_1.rst
port-route-10,rob_port,final,,19.8,0.0,87.4,0.0,met,8.0,0,0,,,global and detailed routing as stages of their own (4de6a69); 0 router violations,top_route_2.rst
top-place-37,kobellite_rob,placement,134170,24.4,0.0,196.9,0.0,met,25.3,not routed,not routed,,,bank rows; RTL with clock gate enables from registered state (7f9b47f),top_route_2.rst
top-clock-7,kobellite_rob,clock tree,138404,7.8,0.0,146.1,0.0,met,2.8,not routed,not routed,,,as top-place-37; hold cells 0.24%,top_route_2.rst
top-route-5,kobellite_rob,global route (stopped),,-420.3,-107506.4,146.0,0.0,met,-90.8,GRT-0232 after repair (164% near the partitions' east edge),not routed,,,as top-clock-7; 27558 crosstalk buffers,top_route_2.rst
top-route-6,kobellite_rob,global route,154473,-65.0,-3785.9,146.0,0.0,met,-23.0,none short (2160 gcell edges over the adjusted capacity),not routed,,,one macro column; placed +16.5 and clock -52.0 ps; 20180 crosstalk buffers; no hold repair,top_route_2.rst
top-route-7,kobellite_rob,detailed route (stopped),142588,-42.6,-835.7,146.0,0.0,met,0.0,none short (2160),2312,,,as top-route-6 without crosstalk buffers; setup repaired after hold; hold cells 2.20%; violations over the partitions,top_route_2.rst
top-route-8,kobellite_rob,global route,144218,-64.5,-200.2,146.0,0.0,met,4.4,none short (1314),not routed,,,no top wires on M6 and M7 over the partitions; write registers halfway to the column's middle; placed +29.7 and clock +8.2 ps,top_route_2.rst
top-route-9,kobellite_rob,detailed route (stopped),144522,-23.0,-139.9,146.0,0.0,met,1.3,none short (3259),10,,,as top-route-8 with the partition abstract's edge detail; placed +45.7 and clock +34.0 ps; 8 to 12 violations at scan pins 0.15 um apart,top_route_2.rst
top-route-10,kobellite_rob,detailed route,142260,-21.9,-28.4,146.0,0.0,met,6.7,none short (1884),32,,,as top-route-9 with pins 0.288 um apart; 0 violations and +26.8/+6.8 ps setup/hold routed before the repair on extracted routes; 32 after it at pins on M5 strap ends; extraction refused (RCX-0577),top_route_2.rst
top-place-38,kobellite_rob,placement,131161,52.9,0.0,196.9,0.0,met,22.0,not routed,not routed,108664,0.6,committed flow from 3302883 with pins after the power grid; synthesis 99434 cells,top_route_2.rst
top-clock-8,kobellite_rob,clock tree,134010,2.7,0.0,146.1,0.0,met,3.0,not routed,not routed,,,as top-place-38,top_route_2.rst
top-route-11,kobellite_rob,final,131491,32.2,0.0,146.2,0.0,met,4.9,none short (1307 gcell edges over the adjusted capacity),0,109973,0.6,as top-clock-8; global route -17.3 ps after repair; 0 router violations; extracted; hold cells 2.11%; GDS,top_route_2.rst
top-place-39,kobellite_rob,placement,118698,40.7,0.0,194.6,0.0,met,22.4,not routed,not routed,108805,1.5,committed flow of 23e463b: partitions 4.32 um off the west edge with the port buffers in the strip between; synthesis of top-place-38,top_route_3.rst
top-clock-9,kobellite_rob,clock tree,120906,19.5,0.0,141.8,0.0,met,3.1,not routed,not routed,109340,0.8,as top-place-39; hold cells 0.21%,top_route_3.rst
top-route-12,kobellite_rob,final,132675,24.2,0.0,97.9,0.0,met,5.8,none short (1865 gcell edges over the adjusted capacity),0,110136,0.6,as top-clock-9; global route +5.6 ps after repair (-71.5 ps before); 1109 input and 1479 output port buffers; 0 router violations; extracted; hold cells 2.39%; GDS,top_route_3.rst
port-synth-2,rob_port,synthesis,30003,,,,,,,,,,,RTL of 8a2c8d5 (deferred messages and the expiry turn),throughput.rst
top-synth-3,kobellite_rob,synthesis,104951,,,,,,,,,26928.4,,RTL of 8a2c8d5; 107372 with module borders kept (make size-units),throughput.rst
top-global-13,kobellite_rob,global route,,,,,,,,congested (1045 nets across a link strip edge of 946 tracks),not routed,,,partition sized from its netlist to 128.30 x 75.60 um and die 648 um; the outline is frozen since (cda3bd4),throughput.rst
port-route-11,rob_port,final,36048,10.5,0.0,78.7,0.0,met,5.5,none short (35 gcell edges over the adjusted capacity),0,6060.8,0.3,RTL of 8a2c8d5 in the frozen outline (64.0% utilization); hold cells 2.99%,throughput.rst
top-route-13,kobellite_rob,final,134953,11.7,0.0,99.1,0.0,met,6.2,none short (1631 gcell edges over the adjusted capacity),0,110698,0.8,RTL of 8a2c8d5 and flow of cda3bd4; hold cells 1.38%; GDS,throughput.rst
top-route-14,kobellite_rob,final,135651,29.6,0.0,99.2,0.0,met,6.5,none short (3847 gcell edges over the adjusted capacity),0,110759,0.7,RTL of 6eca61d (a whole bypass message loads at any deferred count) and flow of cda3bd4 with the partition of port-route-11; hold cells 1.33%; GDS,release_1_0.rst
top-route-15,kobellite_rob,final,135915,27.4,0.0,99.1,0.0,met,6.5,none short (3754 gcell edges over the adjusted capacity),0,110801,0.7,RTL of 6eca61d with partition views that carry the scan arcs and a 25 ps hold margin on the scan inputs in the shift mode; scan inputs into u_port7 at FF +41.3 ps with the partition views; hold cells 1.43%; GDS,flat_shift_hold.rst
top-route-16,kobellite_rob,final,,-96.7,-7062.4,74.7,0.0,met,6.7,none short (1897 gcell edges over the adjusted capacity),0,111330,,RTL of c7ccd61 (repairs from verification) with the partition of the same commit (core +16.3 ps); 396 failing endpoints in three groups of new logic,top_route_16.rst
port-route-12,rob_port,final,37359,53.6,0.0,70.0,0.0,met,6.4,none short (24 gcell edges over the adjusted capacity),0,6162.3,0.7,RTL of acced00 with the shift mode timed through the clock gates; hold cells 3.44%; sign-off SIGNOFF PASS,top_route_16.rst
top-route-17,kobellite_rob,final,140629,25.6,0.0,80.4,0.0,met,4.6,one gcell edge short of free tracks (1713 over the adjusted capacity); detailed routing clean,0,111398,0.5,RTL of acced00 with the partition of port-route-12; hold cells 1.90%; GDS,top_route_16.rst
top-route-18,kobellite_rob,final,144200,2.7,0.0,79.7,0.0,met,7.1,none short (1187 gcell edges over the adjusted capacity),0,111850,0.7,RTL of f9b2aec (ring copies of the status counters kept through a ring reset) with the partition of port-route-12 (the same final DEF); hold cells 2.19%; GDS,ring_copies.rst
port-route-13,rob_port,final,37393,27.2,0.0,86.6,0.0,met,5.1,none short (495 gcell edges over the adjusted capacity),0,6164.8,0.4,RTL of e535d60 (counter copies kept current through a ring reset); hold cells 3.58%; sign-off SIGNOFF PASS (setup +35.5 ps; hold +5.1 ps),ring_restart.rst
top-route-19,kobellite_rob,final,140271,-2.3,-9.4,106.8,0.0,met,8.3,none short (3287 gcell edges over the adjusted capacity),0,111395,0.7,RTL of e535d60 with the partition of port-route-13; hold cells 2.16%; sign-off slack and electrical alone FAIL (setup -7.9 ps on 8 endpoints; slew 322.5 and 323.5 ps against 320 on one net),ring_restart.rst
top-eco-1,kobellite_rob,eco,140291,18.0,0.0,106.8,0.0,met,8.3,ECO routing of the changed nets only; 0 router violations,0,111398,0.7,ECO stage of commit 0228a6a on top-route-19: one partition output net routed again with twice the spacing and setup repaired to 15 ps in hand; hold cells 2.16%; sign-off SIGNOFF OPEN (setup +6.8 ps; hold +8.0 ps; mutants and stall goal open),ring_restart.rst
top-eco-2,kobellite_rob,eco,140432,15.7,0.0,106.9,0.0,met,5.2,ECO routing of the changed nets only; 0 router violations,0,111641,0.8,RTL of 2609665 (shared slots given from a queue of free slots) with the partition of port-route-13; committed flow and ECO stage (one partition output net routed again with twice the spacing and setup repaired to 15 ps in hand); 0 router violations after routing and after the ECO; hold cells 1.65%; sign-off SIGNOFF OPEN (setup +14.8 ps; hold +5.1 ps; mutants and stall goal open),shared_slot_queue.rst
