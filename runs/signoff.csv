name,figure,value
rob_port,bench_link_stall_cycles,11
rob_port,cell_area_um2,6184.76
rob_port,core_area_um2,9741.77
rob_port,die_area_um2,9741.77
rob_port,excepted_endpoints,1292
rob_port,exceptions,50
rob_port,hold_slack_ns,0.007938
rob_port,max_delays_ns,0.75
rob_port,period_ns,0.833
rob_port,power_mw,29.771
rob_port,setup_slack_ns,0.026605
rob_port,synth_cells,30528
rob_port,timed_endpoints,38330
rob_port,wire_length_um,245838
