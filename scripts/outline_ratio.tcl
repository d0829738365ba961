# usage: [DEF=file] openroad -exit scripts/outline_ratio.tcl
set ::env(LEVEL) kobellite_rob
source flow/lib/view.tcl
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/placed.def"}]
if {![file exists $def]} {
  puts "FAIL outline: $def is missing"
  exit 1
}
read_def $def
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
if {$width <= 0 || $height <= 0} {
  puts "FAIL outline: no die area in $def"
  exit 1
}

# the width is a third of the height unless the partitions and a bank row need more, so the
# ratio can fall a little below 3, and about 3:1 is held to within 10%
set ratio [expr {$height / $width}]
set ok [expr {$ratio >= 2.7 && $ratio <= 3.3}]
puts [format "%s outline: %.2f x %.2f um, %.2f:1 in %s, target 3:1 held to 2.7 to 3.3" \
  [expr {$ok ? "PASS" : "FAIL"}] $width $height $ratio $def]
exit [expr {!$ok}]
