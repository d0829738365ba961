source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# link clocks
foreach n {0 1 2 3 4 5 6 7} {
    create_clock -name lnk${n}_clk -period 10000 [get_ports lnk${n}_clk]
}
set_clock_uncertainty -setup 30 [get_clocks lnk*_clk]
set_clock_uncertainty -hold 10 [get_clocks lnk*_clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# test controls
# test_mode and scan_en are high while the chains shift. scan_en is held only at the scan flops'
# own enables, found by their scan input: held at the port, it would reach the test enable of
# every clock gate, through which the timing tool passes no rising edge, and leave every
# register behind a gate without a clock.
set_case_analysis 1 [get_ports test_mode]
set scan_flops [get_cells -of_objects [get_pins -hierarchical */SI]]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have a typical view only, so they take 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# link receive, against each lnkN_clk at its pin
foreach n {0 1 2 3 4 5 6 7} {
    set_input_delay -clock lnk${n}_clk -max 450 [get_ports lnk${n}_rx_*]
    set_input_delay -clock lnk${n}_clk -min 120 [get_ports lnk${n}_rx_*]
    set_output_delay -clock lnk${n}_clk -max 500 [get_ports lnk${n}_credit]
    set_output_delay -clock lnk${n}_clk -min 0 [get_ports lnk${n}_credit]
}

# release channels
set core_reference [at_mean_arrival core_clk]
set release_outputs [get_ports {rel*_valid rel*_data* rel*_sideband*}]
set_output_delay {*}$core_reference -max 330 $release_outputs
set_output_delay {*}$core_reference -min 0 $release_outputs
set_input_delay {*}$core_reference -max 420 [get_ports rel*_credit]
set_input_delay {*}$core_reference -min 0 [get_ports rel*_credit]

# register ring
set ring_reference [at_mean_arrival ring_clk]
set_input_delay {*}$ring_reference -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_reference -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_reference -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_out_*]

# scan enable
# scan_en reaches the test enables of the clock gates in every domain, and is timed against the
# core clock as the scan inputs of the core chains are
set_input_delay {*}$core_reference -max 250 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]

# scan chains
# chain 8N+c is chain c of u_portN, chains 64 to 70 are the top's own on core_clk and 71 is on ring_clk.
foreach n {0 1 2 3 4 5 6 7} {
    set link_reference [at_mean_arrival lnk${n}_clk]
    foreach chain {0 1 2 3 4 5 6 7} {
        set reference [expr {$chain < 4 ? $core_reference : $chain < 7 ? $link_reference : $ring_reference}]
        set bit [expr {8 * $n + $chain}]
        set_input_delay {*}$reference -max 250 [get_ports "scan_in\[$bit\]"]
        set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$bit\]"]
        set_output_delay {*}$reference -max 250 [get_ports "scan_out\[$bit\]"]
        set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$bit\]"]
    }
}
foreach bit {64 65 66 67 68 69 70 71} {
    set reference [expr {$bit < 71 ? $core_reference : $ring_reference}]
    set_input_delay {*}$reference -max 250 [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$reference -max 250 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$bit\]"]
}

# reset pins
# every reset pin is asynchronous and reaches only a reset synchronizer, at the top or inside a partition, so it gets a bound in place of a clock
set reset_pins [get_ports {core_rst_n ring_rst_n lnk*_rst_n}]
set_max_delay -ignore_clock_latency 750 -from $reset_pins
set_false_path -hold -from $reset_pins

# clock-domain crossings
# every crossing is bounded at 750 ps without clock latency, and its hold check is dropped on exactly those paths.
# no clock groups are cut, so a crossing left off this list is still timed as a synchronous path.
proc bound_crossing {from to} {
    set_max_delay -ignore_clock_latency 750 -from $from -to $to
    set_false_path -hold -from $from -to $to
}

# ring to core synchronizers for the ECC_INJECT copy and the status request
bound_crossing [get_clocks ring_clk] [get_cells {*u_config_request_sync.first_stage* *u_status_request_sync.first_stage*}]
# ECC_INJECT value stays still from the request toggle until the acknowledge returns
bound_crossing [get_cells *config_data*] [get_clocks core_clk]

# core to ring synchronizers for the acknowledges and the core reset
bound_crossing [get_clocks core_clk] [get_cells {*u_config_ack_sync.first_stage* *u_status_ack_sync.first_stage* *u_status_reset_sync.first_stage*}]
# status counters stay still in their hold registers until the ring has sampled them
bound_crossing [get_cells {*corrected_hold* *uncorrectable_hold* *free_hold*}] [get_clocks ring_clk]

