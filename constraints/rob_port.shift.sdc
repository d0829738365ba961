source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# link clock
create_clock -name lnk_clk -period 10000 [get_ports lnk_clk]
set_clock_uncertainty -setup 30 [get_clocks lnk_clk]
set_clock_uncertainty -hold 10 [get_clocks lnk_clk]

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
# the register file has a typical view only, so it takes 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# link receive, against lnk_clk at its pin
set link_inputs [get_ports {lnk_rx_valid lnk_rx_sop lnk_rx_data*}]
set_input_delay -clock lnk_clk -max 510 $link_inputs
set_input_delay -clock lnk_clk -min 120 $link_inputs
set_output_delay -clock lnk_clk -max 560 [get_ports lnk_credit]
set_output_delay -clock lnk_clk -min 0 [get_ports lnk_credit]

# link reset
# lnk_rst_n is asynchronous and only reaches the link reset synchronizer, so it gets a bound in place of a clock
set_max_delay -ignore_clock_latency 750 -from [get_ports lnk_rst_n]
set_false_path -hold -from [get_ports lnk_rst_n]

# core ports toward the top
set core_reference [at_mean_arrival core_clk]
set core_inputs [get_ports {core_srst_n beat_hold slot_valid slot_id* read_hold pool_done channel_held}]
set core_outputs [get_ports {beat_valid beat_pool beat_defer beat_sop beat_eop beat_index* beat_stream* beat_slot* beat_data* slot_take read_valid read_slot* read_stream*}]
set_input_delay {*}$core_reference -max 200 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 130 $core_outputs
set_output_delay {*}$core_reference -min -30 $core_outputs

# register ring
set ring_reference [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_srst_n station* ring_in_*}]
set_input_delay {*}$ring_reference -max 2000 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_out_*]

# scan enable
# scan_en reaches the test enables of the clock gates in every domain, and is timed against the
# core clock as the scan inputs of the core chains are
set_input_delay {*}$core_reference -max 1000 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]

# scan chains
# chains 0 to 3 shift on core_clk, 4 to 6 on lnk_clk and 7 on ring_clk.
set link_reference [at_mean_arrival lnk_clk]
foreach {reference chains} [list $core_reference {0 1 2 3} $link_reference {4 5 6} $ring_reference {7}] {
    foreach chain $chains {
        set_input_delay {*}$reference -max 1000 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$reference -max 1000 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# clock-domain crossings
# every crossing is bounded at 750 ps without clock latency, and its hold check is dropped on exactly those paths.
# no clock groups are cut, so a crossing left off this list is still timed as a synchronous path.
proc bound_crossing {from to} {
    set_max_delay -ignore_clock_latency 750 -from $from -to $to
    set_false_path -hold -from $from -to $to
}

# link to core synchronizers for the published write pointer and the reset acknowledge
bound_crossing [get_clocks lnk_clk] [get_cells {*u_publish_sync.first_stage* *u_reset_acknowledge_sync.first_stage*}]
# fifo words are read only behind the synchronized write pointer
bound_crossing [get_cells *g_entry*.word*] [get_clocks core_clk]

# core to link synchronizers for the read pointer, the core reset and the reset request
bound_crossing [get_clocks core_clk] [get_cells {*u_read_sync.first_stage* *u_core_reset_sync.first_stage* *u_reset_request_sync.first_stage*}]

# ring to core synchronizers for the configuration and counter requests
bound_crossing [get_clocks ring_clk] [get_cells {*u_config_request_sync.first_stage* *u_core_counters.u_request_sync.first_stage*}]
# configuration words stay still while the request is up
bound_crossing [get_cells *config_hold*] [get_clocks core_clk]

# ring to link synchronizer for the counter request
bound_crossing [get_clocks ring_clk] [get_cells *u_link_counters.u_request_sync.first_stage*]

# core to ring synchronizers for the acknowledges and the core reset
bound_crossing [get_clocks core_clk] [get_cells {*u_config_acknowledge_sync.first_stage* *u_core_counters.u_acknowledge_sync.first_stage* *u_core_counters.u_reset_sync.first_stage*}]
# core counter snapshot stays still until the acknowledge returns
bound_crossing [get_cells *u_core_counters.snapshot*] [get_clocks ring_clk]

# link to ring synchronizers for the counter acknowledge and the link reset
bound_crossing [get_clocks lnk_clk] [get_cells {*u_link_counters.u_acknowledge_sync.first_stage* *u_link_counters.u_reset_sync.first_stage*}]
# link counter snapshot stays still until the acknowledge returns
bound_crossing [get_cells *u_link_counters.snapshot*] [get_clocks ring_clk]
