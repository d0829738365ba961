source flow/lib/setup.tcl
source flow/lib/report.tcl

# the tree stands, so port budgets count from the mean clock arrival and clocks are propagated
set ::clock_tree_built 1
read_libraries {SS FF}
set_mode func
read_db $build/clock.odb
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# shift mode
# the scan ports and chains are timed in the shift mode alone, so its constraints join the
# repairs at both corners
read_sdc -mode shift [string map {.func. .shift.} $::env(SDC)]
foreach corner {SS FF} {
  define_scene shift_$corner -mode shift -liberty [liberty_files $corner]
}
set_propagated_clock [all_clocks]
set_mode func

set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set setup_margin 0
set hold_margin 0
set repair_hold 1
set route_options {}
set crosstalk_buffers 1
source flow/$level/route.tcl
# tool-specific settings of the repairs, such as whether they buffer against crosstalk
hook route_setup
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
# every port that switches meets its logic through a buffer, which the earlier stages do not
# add, so the buffers are placed here before the wires exist
buffer_ports
detailed_placement

# global route
global_route -congestion_report_file $build/route.congestion.rpt
estimate_parasitics -global_routing
report_clock_slack $build/global.slack

# repair on global routes
# the repaired nets are routed again incrementally, so that the guides stay whole
global_route -start_incremental

# scan enable
# the functional mode holds scan_en by case analysis, so design repair would pass by its net,
# which reaches every scan flop. the case analysis is lifted while the design is repaired, with
# 10% of each slew limit in hand for extraction, and restored by reading the constraints again.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

repair_timing -setup -setup_margin $setup_margin
if {$repair_hold} {
  repair_timing -hold -hold_margin $hold_margin
  # hold repair can slow a setup path through the nets that it buffers: at the top it took a
  # macro's read path from -1.3 to -257 ps, so setup is repaired once more behind it
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/route.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_slack $build/global_repaired.slack
report_hold_cells $build/global.hold_cells
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/global.paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/global.hold

# antennas
set antenna_violations [check_antennas -report_file $build/global.antenna]
puts "antenna violations on global routes: $antenna_violations"
if {$antenna_violations > 0} {
  repair_antennas -ratio_margin 10
  detailed_placement
  check_antennas -report_file $build/global.antenna
}

# the globally routed and repaired database, from which detailed routing starts
save_stage global
