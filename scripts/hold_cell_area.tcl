# usage: LEVEL=rob_port|kobellite_rob [DEF=file] openroad -exit scripts/hold_cell_area.tcl
source flow/lib/view.tcl
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/clock.def"}]
if {![file exists $def]} {
  puts "FAIL hold-cells $level: $def is missing"
  exit 1
}
read_def $def
set block [ord::get_db_block]
set units [$block getDefUnits]

# hold repair names every buffer it inserts hold<N>, and no other step uses that name
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0} {
  puts "FAIL hold-cells $level: no standard cells in $def"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set limit 6.0
puts [format "%s hold-cells %s: %.2f%% of cell area (%d cells, %.1f of %.1f um2) in %s, limit under %.0f%%" \
  [expr {$share < $limit ? "PASS" : "FAIL"}] $level $share $hold_count $hold_area $cell_area $def $limit]
exit [expr {$share >= $limit}]
