source flow/lib/setup.tcl
read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints $::env(SDC)

source flow/$level/floorplan.tcl

save_stage floorplan
