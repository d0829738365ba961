source flow/lib/setup.tcl
source flow/lib/report.tcl

# detailed routing starts from the global routes and repairs of the global stage
set ::clock_tree_built 1
read_libraries {SS FF}
set_mode func
read_db $build/global.odb
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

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
source flow/$level/route.tcl
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
detailed_route -output_drc $build/route.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1 {*}$route_options

# hold on the global routes read up to 9 ps better than after extraction at a scan input, so
# the routed design is repaired again where the layout tool offers a step for it
hook route_repair
save_stage route
write_verilog $build/route.v

set antenna_violations [check_antennas -report_file $build/route.antenna]
puts "antenna violations after detailed route: $antenna_violations"
