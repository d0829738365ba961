source flow/lib/setup.tcl
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]

# one corner a session, since a session with several loaded gives every view the slow
# clock-to-output
read_libraries $corner
read_db $build/$stage.odb

# views of a level with its tree carry the tree's latency, so clocks are propagated and
# port budgets count from the mean clock arrival
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {$stage eq "placed"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef $build/$stage.spef
}

# the abstract closes every layer that the level uses. tool-specific options may keep the
# real shapes near the boundary, where the top reaches the pins: a closed layer that runs past
# the boundary over the pins on the north and south edges left 459 shorts on M5 at the top.
set lef_options {-bloat_occupied_layers}
hook abstract_setup
if {$corner eq "SS"} {
  write_abstract_lef {*}$lef_options $build/$design.lef
}
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
