# usage: LEVEL=rob_port|kobellite_rob MODE=func|shift DEF=file [SDC=file] openroad -exit scripts/check_clocked.tcl
source flow/lib/setup.tcl
set mode $::env(MODE)
set def $::env(DEF)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
foreach file [list $def $sdc] {
  if {![file exists $file]} {
    puts "FAIL clocked $level $mode: $file is missing"
    exit 1
  }
}

read_libraries SS
read_def $def
set ::clock_tree_built [expr {[file tail $def] ne "placed.def"}]
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# the edge on which each kind of register takes its data, from its clock-to-output arcs
set active_edges [dict create]
proc active_edge {pin} {
  set cell [[$pin instance] cell]
  set name [$cell name]
  if {![dict exists $::active_edges $name]} {
    set edge ""
    foreach arc_set [[$cell liberty_cell] timing_arc_sets] {
      if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
    dict set ::active_edges $name $edge
  }
  return [dict get $::active_edges $name]
}

# a register has a clock when some clock's active edge reaches its clock pin
set registers 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  incr registers
  set edge [active_edge $pin]
  set vertex [lindex [$pin vertices] 0]
  if {$edge eq "" || [sta::vertex_worst_arrival_path_rf $vertex $edge max] eq "NULL"} {
    lappend unclocked [get_full_name $pin]
  }
}

if {$registers == 0} {
  puts "FAIL clocked $level $mode: no registers in $def"
  exit 1
}
if {[llength $unclocked] > 0} {
  # the registers without a clock, by name with the indices taken out
  set groups [dict create]
  foreach name $unclocked {
    regsub -all {\[[0-9]+\]} $name {} group
    regsub {\$.*|/[^/]*$} $group {} group
    dict incr groups $group
  }
  set worst [lrange [lsort -stride 2 -index 1 -integer -decreasing $groups] 0 15]
  foreach {group count} $worst {
    puts [format "  %6d  %s" $count $group]
  }
  puts "FAIL clocked $level $mode: [llength $unclocked] of $registers registers get no active clock edge with $sdc"
  exit 1
}
puts "PASS clocked $level $mode: all $registers registers get an active clock edge with $sdc on $def"
