# usage: LEVEL=rob_port|kobellite_rob [DEF=file] openroad -exit scripts/cell_origin.tcl
source flow/lib/view.tcl
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/final.def"}]
if {![file exists $def]} {
  puts "FAIL cell-origin $level: $def is missing"
  exit 1
}
read_def $def
set block [ord::get_db_block]
set units [$block getDefUnits]

# origin by instance name, as each step of the flow names the cells that it adds
# the first matching rule counts; a cell that keeps its synthesized name counts as synthesis
# even after a repair has resized it
set rules {
  {hold {^hold[0-9]+$}}
  {port {^(input|output)[0-9]+$}}
  {clock {^(clkbuf_|clkload[0-9]|macro_clock[0-9])}}
  {timing {^(rebuffer|remap|split|clone)[0-9]+$}}
  {electrical {^(load_slew|max_length|max_cap|fanout|wire)[0-9]+$}}
  {synthesis {^_[0-9]+_$}}
}
set labels {
  synthesis {synthesis}
  clock {clock tree}
  timing {timing repair}
  electrical {electrical repair}
  hold {hold repair}
  port {port buffers}
  tap {taps}
  endcap {end caps}
  filler {fillers}
  block {macros and partitions}
}
# a name of the RTL: instance path segments joined by dots, bus indices escaped
set rtl_name {^[A-Za-z_][A-Za-z0-9_]*(\\?\[[0-9]+\\?\])*(\.[A-Za-z_][A-Za-z0-9_]*(\\?\[[0-9]+\\?\])*)*$}

proc origin {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set type [$master getType]

  # physical cells and blocks
  if {[$master isBlock]} {
    return block
  }
  if {$type eq "CORE_WELLTAP"} {
    if {[string match TAP_* $name]} {
      return tap
    }
    if {[string match PHY_EDGE_ROW_* $name]} {
      return endcap
    }
    return {}
  }
  if {$type in {CORE_SPACER ENDCAP}} {
    return [expr {[regexp {^(FILLER|DECAP)} $name] ? "filler" : ""}]
  }

  foreach rule $::rules {
    lassign $rule class pattern
    if {[regexp $pattern $name]} {
      return $class
    }
  }

  # tie cells that placement repair splits off keep the name of a load, with a number added
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    return electrical
  }

  # registers keep their RTL name with the register's kind after a dollar sign, and cells
  # that the RTL instantiates (clock gates) keep their instance path
  if {[$master isSequential] && [regexp {^(.+)\$_[A-Z0-9_]+_$} $name -> path] && [regexp $::rtl_name $path]} {
    return synthesis
  }
  if {[regexp $::rtl_name $name] && [string first . $name] >= 0} {
    return synthesis
  }
  return {}
}

set counts [dict create]
set areas [dict create]
foreach class [dict keys $labels] {
  dict set counts $class 0
  dict set areas $class 0.0
}
set unparsed {}
foreach inst [$block getInsts] {
  set class [origin $inst]
  if {$class eq ""} {
    lappend unparsed "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  set master [$inst getMaster]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# table
set cells 0
set cell_area 0.0
foreach class {synthesis clock timing electrical hold port} {
  incr cells [dict get $counts $class]
  set cell_area [expr {$cell_area + [dict get $areas $class]}]
}
puts [format "cell origin of %s in %s" $level $def]
puts [format "%-24s %9s %7s %11s %7s" origin cells share "area um2" share]
foreach class {synthesis clock timing electrical hold port} {
  set count [dict get $counts $class]
  set area [dict get $areas $class]
  puts [format "%-24s %9d %6.2f%% %11.1f %6.2f%%" [dict get $labels $class] $count \
    [expr {100.0 * $count / max($cells, 1)}] $area [expr {100.0 * $area / max($cell_area, 1e-9)}]]
}
puts [format "%-24s %9d %7s %11.1f" "standard cells" $cells "" $cell_area]
foreach class {tap endcap filler block} {
  puts [format "%-24s %9d %7s %11.1f" [dict get $labels $class] [dict get $counts $class] "" [dict get $areas $class]]
}

if {[llength $unparsed]} {
  puts "FAIL cell-origin $level: [llength $unparsed] instances of no known origin, such as [join [lrange $unparsed 0 4] {, }]"
  exit 1
}
if {$cells == 0} {
  puts "FAIL cell-origin $level: no standard cells in $def"
  exit 1
}
puts "PASS cell-origin $level: $cells standard cells of known origin in $def"
