source flow/lib/setup.tcl
set corner $::env(CORNER)
set handoff [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "$build_root/handoff"}]/$level
file mkdir $handoff

# one corner a session, as for the partition's views, because with several loaded the fast
# model takes the slow clock-to-output
read_libraries $corner
read_db $build/final.odb

# the models carry the tree's latency, so clocks are propagated and the port budgets count
# from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set lef_options {-bloat_occupied_layers}
hook abstract_setup
if {$corner eq "SS"} {
  write_abstract_lef {*}$lef_options $handoff/$design.lef
}
write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
