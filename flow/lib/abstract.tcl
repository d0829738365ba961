source flow/lib/setup.tcl
set corner $::env(CORNER)

# one corner a session, since a session with several loaded gives every view the slow
# clock-to-output
read_libraries $corner
read_db $build/placed.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
