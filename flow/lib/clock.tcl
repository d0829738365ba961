source flow/lib/setup.tcl
source flow/lib/report.tcl
load_stage placed {SS FF}

set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set hold_margin 0
source flow/$level/clock.tcl
if {[info exists stitch_after_tree] && $stitch_after_tree} {
  source flow/lib/restitch.tcl
}

# port budgets count from the mean clock arrival once the tree stands, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(SDC)

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
save_stage clock
write_verilog $build/clock.v

estimate_parasitics -placement
report_design_area
report_clock_slack $build/clock.slack
report_hold_cells $build/clock.hold_cells
report_threshold_mix $build/clock.threshold
report_clock_skew > $build/clock.skew
report_clock_latency > $build/clock.latency
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/clock.hold
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/clock.paths

# sinks that the level's own clock script reports
if {[info procs report_level_clock] ne ""} {
  report_level_clock $build/clock.sinks
}
