name,figure,value
kobellite_rob,bench_link_stall_cycles,1274
kobellite_rob,cell_area_um2,24416
kobellite_rob,core_area_um2,150598
kobellite_rob,die_area_um2,150598
kobellite_rob,excepted_endpoints,408
kobellite_rob,exceptions,26
kobellite_rob,hold_slack_ns,0.005137
kobellite_rob,max_delays_ns,0.75
kobellite_rob,period_ns,0.833
kobellite_rob,power_mw,393.316
kobellite_rob,setup_slack_ns,0.014794
kobellite_rob,synth_cells,106090
kobellite_rob,timed_endpoints,163496
kobellite_rob,wire_length_um,2.22046e+06
rob_port,bench_link_stall_cycles,1274
rob_port,cell_area_um2,6164.82
rob_port,core_area_um2,9741.77
rob_port,die_area_um2,9741.77
rob_port,excepted_endpoints,1296
rob_port,exceptions,50
rob_port,hold_slack_ns,0.005099
rob_port,max_delays_ns,0.75
rob_port,period_ns,0.833
rob_port,power_mw,30.0867
rob_port,setup_slack_ns,0.035512
rob_port,synth_cells,30127
rob_port,timed_endpoints,38437
rob_port,wire_length_um,260701
