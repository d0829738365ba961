# usage: LEVEL=rob_port|kobellite_rob DEF=file OUT=folder openroad -exit scripts/estimate_parasitics.tcl
# writes OUT/layout/final.v and OUT/parasitics/{SS,FF}.spef from a placed DEF, laid out as a sign-off
# run leaves them, so that flat timing can be tried on a level that is not routed yet
source flow/lib/setup.tcl
set def $::env(DEF)
set out $::env(OUT)
if {![file exists $def]} {
  puts "FAIL input: $def is missing"
  exit 1
}
read_libraries SS
read_def $def
file mkdir $out/layout $out/parasitics

# wires as the flow estimates them
# the clock trees are routed on the top clock layer, so their wires take its resistance
source $platform/setRC.tcl
set_wire_rc -clock -layer [lindex [split $clock_layers -] 1]

# the kit has one set of wire rules, so both corners get the same estimate
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
write_verilog $out/layout/final.v
puts "wrote $out/layout/final.v and $out/parasitics/SS.spef, FF.spef from $def"
