source flow/lib/setup.tcl
source flow/lib/report.tcl
load_stage scan

if {[file exists flow/$level/anchors.tcl]} {source flow/$level/anchors.tcl}
global_placement -timing_driven -density $place_density
source flow/lib/stitch.tcl

# SLVT is limited to 28% of the cells, so repairs use only RVT and LVT, and SLVT stays
# where synthesis put it.
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# setup is repaired here already, so that placed timing shows what the RTL and the floorplan
# allow and not the unbuffered wires.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
save_stage placed
write_verilog $build/placed.v

estimate_parasitics -placement
report_design_area
report_clock_slack $build/placed.slack
report_threshold_mix $build/placed.threshold
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $build/placed.paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/placed.hold
hook place_report
