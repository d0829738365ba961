# usage: [DEF=file] openroad -exit scripts/partition_channels.tcl
set ::env(LEVEL) kobellite_rob
source flow/lib/view.tcl
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/placed.def"}]
if {![file exists $def]} {
  puts "FAIL channels: $def is missing"
  exit 1
}
read_def $def
set block [ord::get_db_block]
set units [$block getDefUnits]

# partitions from north to south
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rob_port"} {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set boxes [lsort -integer -decreasing -index 4 $boxes]
if {[llength $boxes] != 8} {
  puts "FAIL channels: [llength $boxes] partitions in $def, 8 expected"
  exit 1
}

# a channel is the gap between two neighbours in the column, which must not be closed
# or overlapped either
set failures 0
set widest 0.0
foreach upper [lrange $boxes 0 end-1] lower [lrange $boxes 1 end] {
  lassign $upper upper_name upper_x1 upper_y1 upper_x2
  lassign $lower lower_name lower_x1 lower_y1 lower_x2 lower_y2
  set width [expr {double($upper_y1 - $lower_y2) / $units}]
  set aligned [expr {$upper_x1 < $lower_x2 && $lower_x1 < $upper_x2}]
  set ok [expr {$aligned && $width > 0 && $width < 10.0}]
  set widest [expr {max($widest, $width)}]
  puts [format "%s channel %s to %s: %.2f um%s" [expr {$ok ? "PASS" : "FAIL"}] $upper_name $lower_name $width \
    [expr {$aligned ? "" : ", not in one column"}]]
  if {!$ok} {
    incr failures
  }
}
puts [format "%s channels: widest %.2f um between partitions in %s, limit under 10 um" \
  [expr {$failures ? "FAIL" : "PASS"}] $widest $def]
exit [expr {$failures > 0}]
