# usage: LEVEL=rob_port|kobellite_rob HANDOFF=folder [CORNERS="SS TT FF"] [MODE=func|shift] openroad -exit scripts/handoff_readback.tcl
set level $::env(LEVEL)
set handoff $::env(HANDOFF)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS TT FF"}]
# a mode's constraints are read in a session of their own at one corner, so that neither mode
# is read over the other
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
if {$mode ne ""} {
  set corners [lindex $corners 0]
}
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/setup.tcl
set views $handoff/$level
set failures 0

proc judge {view ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::level $view: $detail"
  if {!$ok} {
    incr ::failures
  }
}

# the warnings and errors of a command, whose messages still go to the log
proc messages {command} {
  sta::redirect_string_begin
  if {[catch {uplevel #0 $command} error]} {
    puts "ERROR $error"
  }
  set text [sta::redirect_string_end]
  puts -nonewline $text
  return [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR|Error}]
}

proc signal_pins {master} {
  set names {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend names [$term getName]
    }
  }
  return [lsort $names]
}

# kit and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# partitions, from their own hand-off as integration reads them
foreach block $blocks {
  if {[file exists $handoff/$block/$block.lef]} {
    read_lef $handoff/$block/$block.lef
  }
}

# one timing corner for each view
define_corners {*}$corners
set corner_libraries [dict create]
foreach corner $corners {
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner].lib.gz
    }
  }
  foreach macro $macros {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  foreach block $blocks {
    lappend files $handoff/$block/${block}_$corner.lib
  }
  set before [lmap library [get_libs *] {get_name $library}]
  foreach file $files {
    if {[file exists $file]} {
      read_liberty -corner $corner $file
    }
  }
  foreach library [get_libs *] {
    if {[get_name $library] ni $before} {
      dict lappend corner_libraries $corner [get_name $library]
    }
  }
  # the memories have one typical view, which serves every corner and is read only once
  foreach macro $macros {
    if {[llength [get_libs -quiet $macro]]} {
      dict lappend corner_libraries $corner $macro
    }
  }
}

# netlist
# every instance must have a LEF master, and every one with signal pins a Liberty cell at each
# corner. Fillers and taps have neither pins nor timing.
set netlist $views/$level.v
set absent {}
foreach file [list $netlist {*}[lmap block $blocks {string cat $handoff/$block/$block.lef}]] {
  if {![file exists $file]} {
    lappend absent $file
  }
}
set linked 0
if {[llength $absent]} {
  set problems [list "missing [join $absent {, }]"]
} else {
  # a LEF master without a Liberty cell is judged below, by the instances that use it
  set problems [messages [list read_verilog $netlist]]
  lappend problems {*}[lsearch -all -inline -not [messages [list link_design $level]] {*ORD-2011*}]
  set linked [expr {![llength $problems]}]
}

# constraints of the mode as the level was closed, with the tree's latency
if {$mode ne ""} {
  set file $views/$level.$mode.sdc
  if {![file exists $file]} {
    judge "sdc $mode" 0 "missing $file"
  } elseif {!$linked} {
    judge "sdc $mode" 0 "netlist not linked: [lindex $problems 0]"
  } else {
    set ::clock_tree_built 1
    set problems [messages [list read_sdc $file]]
    if {[llength $problems]} {
      judge "sdc $mode" 0 "[llength $problems] messages, first: [lindex $problems 0]"
    } else {
      judge "sdc $mode" 1 "read on the linked netlist at $corners, [llength [all_clocks]] clocks"
    }
  }
  exit [expr {$failures > 0}]
}

if {!$linked} {
  judge netlist 0 "[llength $problems] link messages, first: [lindex $problems 0]"
} else {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  set physical 0
  set unmodelled {}
  dict for {name count} $counts {
    if {![llength [signal_pins [[ord::get_db] findMaster $name]]]} {
      incr physical $count
      continue
    }
    foreach corner $corners {
      set found 0
      foreach library [dict get $corner_libraries $corner] {
        if {[llength [get_lib_cells -quiet $library/$name]]} {
          set found 1
          break
        }
      }
      if {!$found} {
        lappend unmodelled "$name at $corner"
      }
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set ports [lsort [lmap port [get_ports *] {get_name $port}]]
  if {[llength $unmodelled]} {
    judge netlist 0 "[llength $unmodelled] cells without Liberty, first: [join [lrange $unmodelled 0 4] {, }]"
  } elseif {![llength $ports]} {
    judge netlist 0 "$level has no ports"
  } else {
    judge netlist 1 "$level linked, [llength $ports] ports, $total instances of [dict size $counts] masters, $physical of them fillers and taps"
  }
}

# layout
# the stream is opened by the layout viewer's reader. it must hold one top cell, the level, with
# every macro and partition under it, and only the kit's memories, which ship no layout, may be
# empty cells
set reader {
import sys
import klayout.db as db

path, name, expected = sys.argv[1], sys.argv[2], sys.argv[3:]
layout = db.Layout()
layout.read(path)
top = layout.cell(name)
below = [layout.cell(index) for index in top.called_cells()] if top else []
names = set(cell.name for cell in below)
tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    print("problem top cells " + " ".join(tops))
if top is None or top.is_empty():
    print("problem " + name + " is empty")
for cell in expected:
    if cell not in names:
        print("problem no cell " + cell)
empty = sorted(cell.name for cell in below if cell.is_empty())
for cell in empty:
    if not cell.startswith("fake"):
        print("problem " + cell + " is empty")
print("cells %d" % len(below))
print("empty " + " ".join(empty))
}
set gds $views/$level.gds
if {![file exists $gds]} {
  judge gds 0 "missing $gds"
} elseif {[catch {exec python3 - $gds $level {*}$macros {*}$blocks << $reader 2>@1} output]} {
  judge gds 0 "not read: [lindex [split [string trim $output] \n] end]"
} else {
  set problems {}
  set cells ""
  set empty ""
  foreach line [split [string trim $output] \n] {
    if {[regexp {^problem (.*)$} $line -> problem]} {
      lappend problems $problem
    } elseif {![regexp {^cells (\d+)$} $line -> cells] && ![regexp {^empty ?(.*)$} $line -> empty]} {
      lappend problems "unread line: $line"
    }
  }
  if {$cells eq ""} {
    lappend problems "no cell count"
  }
  if {[llength $problems]} {
    judge gds 0 [join $problems {, }]
  } else {
    judge gds 1 "top cell $level over $cells cells, empty only the memories without layout: $empty"
  }
}

# abstract
set lef $views/$level.lef
if {![file exists $lef]} {
  judge lef 0 "missing $lef"
} else {
  set problems [messages [list read_lef $lef]]
  set master [[ord::get_db] findMaster $level]
  if {[llength $problems]} {
    judge lef 0 "[llength $problems] messages, first: [lindex $problems 0]"
  } elseif {$master eq "NULL"} {
    judge lef 0 "no macro $level in $lef"
  } else {
    set pins [signal_pins $master]
    set supplies [llength [lsearch -all -inline -not -exact [lmap term [$master getMTerms] {$term getSigType}] SIGNAL]]
    set size [format "%.2f x %.2f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
    if {[$master getType] ne "BLOCK" || [$master getWidth] == 0 || [$master getHeight] == 0} {
      judge lef 0 "macro $level is [$master getType] of $size"
    } elseif {!$linked} {
      judge lef 0 "no netlist to hold its [llength $pins] pins against"
    } elseif {$pins ne $ports} {
      judge lef 0 "[llength $pins] signal pins against [llength $ports] netlist ports"
    } elseif {$supplies < 2} {
      judge lef 0 "$supplies supply pins"
    } else {
      judge lef 1 "block of $size, [llength $pins] signal pins as in the netlist, $supplies supply pins"
    }
  }
}

# timing models
proc liberty_pins {cell} {
  set names {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus] && ![$pin is_bundle]} {
      lappend names [get_name $pin]
    }
  }
  return [lsort $names]
}
foreach corner $corners {
  set file $views/${level}_$corner.lib
  if {![file exists $file]} {
    judge "liberty $corner" 0 "missing $file"
    continue
  }
  set problems [messages [list read_liberty -corner $corner $file]]
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $problems]} {
    judge "liberty $corner" 0 "[llength $problems] messages, first: [lindex $problems 0]"
  } elseif {![llength $cell]} {
    judge "liberty $corner" 0 "no cell ${level}_$corner/$level in $file"
  } else {
    set pins [liberty_pins $cell]
    set arcs [llength [$cell timing_arc_sets]]
    if {!$linked} {
      judge "liberty $corner" 0 "no netlist to hold its [llength $pins] pins against"
    } elseif {$pins ne $ports} {
      judge "liberty $corner" 0 "[llength $pins] pins against [llength $ports] netlist ports"
    } elseif {$arcs == 0} {
      judge "liberty $corner" 0 "cell $level has no timing arcs"
    } else {
      judge "liberty $corner" 1 "cell ${level}_$corner/$level, [llength $pins] pins as in the netlist, $arcs timing arc sets"
    }
  }
}

# parasitics
# every driver of a loaded net must carry parasitics. An unloaded output, such as an adder's
# unused carry, has no wire to extract.
proc loads {name} {
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set nets [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set nets [get_nets -quiet $name]
  } else {
    return -1
  }
  if {![llength $nets]} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $nets -filter "direction == input"]] \
    + [llength [get_ports -quiet -of_objects $nets -filter "direction == output"]]}]
}
foreach corner $corners {
  set file $views/${level}_$corner.spef
  if {![file exists $file]} {
    judge "spef $corner" 0 "missing $file"
    continue
  }
  if {!$linked} {
    judge "spef $corner" 0 "no netlist to annotate"
    continue
  }
  set problems [messages [list read_spef -name $corner -corner $corner $file]]
  if {[llength $problems]} {
    judge "spef $corner" 0 "[llength $problems] messages, first: [lindex $problems 0]"
    continue
  }
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set report [split [sta::redirect_string_end] \n]
  set sections {}
  set counted 0
  set listed 0
  set unloaded 0
  set missing {}
  set unread {}
  set section ""
  foreach line $report {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      lappend sections $kind
      incr counted $count
      set section $kind
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      incr listed
      if {$section eq "unannotated" && [loads $name] == 0} {
        incr unloaded
      } else {
        lappend missing $name
      }
    } elseif {[string trim $line] ne ""} {
      lappend unread $line
    }
  }
  if {$sections ne {unannotated {partially unannotated}} || $listed != $counted || [llength $unread]} {
    judge "spef $corner" 0 "annotation report not read: [lindex [concat $unread $report] 0]"
  } elseif {[llength $missing]} {
    judge "spef $corner" 0 "[llength $missing] loaded drivers without parasitics, first: [join [lrange $missing 0 4] {, }]"
  } else {
    judge "spef $corner" 1 "every loaded net annotated, $unloaded unloaded outputs without wires"
  }
}

exit [expr {$failures > 0}]
