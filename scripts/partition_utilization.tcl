# usage: [DEF=file] openroad -exit scripts/partition_utilization.tcl
set ::env(LEVEL) rob_port
source flow/lib/view.tcl
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/placed.def"}]
if {![file exists $def]} {
  puts "FAIL utilization: $def is missing"
  exit 1
}
read_def $def
set block [ord::get_db_block]
set units [$block getDefUnits]

# cells, taps and macros over the core, as the floorplan sizes it
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
if {$core_area == 0 || $used == 0} {
  puts "FAIL utilization: no core or no instances in $def"
  exit 1
}

# placement repair moves the figure by a point or so from the 64% that the floorplan is sized
# at, and the clock tree and hold cells that follow are not counted against it
set measured [expr {100.0 * $used / $core_area}]
set ok [expr {$measured >= 62.0 && $measured <= 66.0}]
puts [format "%s utilization rob_port: %.1f%% (%.1f of %.1f um2) in %s, target 64%% held to 62 to 66%%" \
  [expr {$ok ? "PASS" : "FAIL"}] $measured $used $core_area $def]
exit [expr {!$ok}]
