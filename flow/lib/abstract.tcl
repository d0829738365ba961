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

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
