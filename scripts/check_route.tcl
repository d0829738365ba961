# usage: LEVEL=rob_port|kobellite_rob [BUILD=folder] [DEF=file] [DRC=file] openroad -exit scripts/check_route.tcl
# holds a routed level to what CI asks of it: no router DRC violation, no unrouted net, every
# supply pin of every instance on its supply net, and every macro and partition placed, fixed,
# inside the die and clear of the others. Each line starts with PASS or FAIL.
source flow/lib/view.tcl
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/final.def"}]
set drc [expr {[info exists ::env(DRC)] ? $::env(DRC) : "$build/route.drc"}]
foreach file [list $def $drc] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}
read_def $def
set block [ord::get_db_block]
set failures 0

proc judge {item ok detail} {
  puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

# router violations
# the router writes one entry per violation, each opened by a line that names its type; an
# empty report means none were left
set in [open $drc]
set violations 0
set types [dict create]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*violation type:\s*(\S+)} $line -> type]} {
    incr violations
    dict incr types $type
  } elseif {[string trim $line] ne "" && ![regexp {^\s*(srcs|bbox|layer|violation|comment)} $line]} {
    puts "FAIL drc: unread line in $drc: $line"
    exit 1
  }
}
close $in
judge drc [expr {$violations == 0}] "$violations router violations in $drc [expr {$violations ? $types : {}}]"

# unrouted nets
# a signal net with two or more connections needs a wire, unless it joins one top-level pin
# to one instance pin that lies under it, as a link port lies on its partition's pin at the
# die edge; such nets are counted apart
proc joined_by_abutment {net} {
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    return 0
  }
  set box [[lindex [$net getITerms] 0] getBBox]
  foreach bpin [[lindex [$net getBTerms] 0] getBPins] {
    foreach pin [$bpin getBoxes] {
      if {[$pin xMin] <= [$box xMax] && [$box xMin] <= [$pin xMax] && [$pin yMin] <= [$box yMax] && [$box yMin] <= [$pin yMax]} {
        return 1
      }
    }
  }
  return 0
}
set unrouted {}
set abutting 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    continue
  }
  if {[joined_by_abutment $net]} {
    incr abutting
  } else {
    lappend unrouted [$net getName]
  }
}
judge unrouted [expr {[llength $unrouted] == 0}] \
  "[llength $unrouted] of $signal_nets signal nets without wires [lrange $unrouted 0 4];\
 $abutting join a top-level pin to the instance pin under it"

# supplies
# every supply pin of every instance, macros and partitions included, is on a supply net that
# has wires of its own
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType] || [llength [$net getSWires]] == 0} {
      lappend unconnected "[$inst getName]/[$mterm getName]"
    }
  }
}
judge supply [expr {[llength $unconnected] == 0 && $supply_pins > 0}] \
  "[llength $unconnected] of $supply_pins supply pins unconnected [lrange $unconnected 0 4]"

# macros and partitions
set die [$block getDieArea]
set boxes {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name outside the die"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend illegal "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
judge macros [expr {[llength $illegal] == 0 && [llength $boxes] > 0}] \
  "[expr {[llength $boxes] / 2}] macros and partitions, [llength $illegal] illegal [lrange $illegal 0 4]"

if {$failures} {
  puts "FAIL route check: $failures items failed on $def"
  exit 1
}
puts "PASS route check on $def"
