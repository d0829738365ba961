# usage: LEVEL=rob_port|kobellite_rob [DEF=file] openroad -exit scripts/check_floorplan.tcl
source flow/lib/view.tcl
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "[expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/$level/placed.def"}]
if {![file exists $def]} {
  puts "FAIL input: $def is missing"
  exit 1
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

proc um {value} {
  return [expr {double($value) / [$::block getDefUnits]}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc port_edge {bterm} {
  set die [$::block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { return [list left $layer] }
      if {[$box xMax] >= [$die xMax]} { return [list right $layer] }
      if {[$box yMax] >= [$die yMax]} { return [list top $layer] }
      if {[$box yMin] <= [$die yMin]} { return [list bottom $layer] }
      return [list inside $layer]
    }
  }
  return [list none none]
}

# utilization, cells and macros over the core
# at the top the partition column is left out of both, so the figure is that of the region
# east of it
set core_area [expr {[um [[$block getCoreArea] dx]] * [um [[$block getCoreArea] dy]]}]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "rob_port"} {
    set column [um [[$inst getBBox] xMax]]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
if {$level eq "rob_port"} {
  set measured [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  judge utilization [expr {abs($measured - 100 * $utilization) <= 4.0}] \
    [format "%.1f%% of %.0f um2 (target %.0f%%, within 4 points)" $measured $core_area [expr {100 * $utilization}]]
} else {
  set region [expr {$core_area - $column * [um [[$block getCoreArea] dy]]}]
  set measured [expr {100.0 * ($cell_area + $macro_area) / $region}]
  judge utilization [expr {$measured <= 100 * $utilization}] \
    [format "%.1f%% of the %.0f um2 east of the partitions (at most %.0f%%)" $measured $region [expr {100 * $utilization}]]
}

# cell outlines, for the keep-out test below
set cell_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set box [$inst getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# macro orientation and keep-outs
# every macro has its pins on the west edge, so R0 and MX face them into the channel west of it.
set macros_seen 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros_seen
  set name [$inst getName]
  set orient [$inst getOrient]
  if {[$master getName] eq "rob_port"} {
    judge orientation [expr {$orient eq "R0"}] "$name $orient"
  } else {
    judge orientation [expr {$orient in {R0 MX}}] "$name $orient"
  }
  judge fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$inst getPlacementStatus]"

  set box [$inst getBBox]
  set halo [expr {round($macro_halo * [$block getDefUnits])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$keep xMin] <= max([$box xMin] - $halo, 0) && [$keep xMax] >= [$box xMax] + $halo &&
        [$keep yMin] <= max([$box yMin] - $halo, 0) && [$keep yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  set intruders 0
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach cell $cell_boxes {
    lassign $cell cx1 cy1 cx2 cy2
    if {$cx2 > $x1 && $cx1 < $x2 && $cy2 > $y1 && $cy1 < $y2} {
      incr intruders
    }
  }
  judge keep-out [expr {$covered && $intruders == 0}] \
    "$name halo $macro_halo um, blockage [expr {$covered ? "present" : "missing"}], $intruders cells inside"
}
judge macros [expr {$macros_seen == [llength $expected_macros]}] \
  "$macros_seen placed, [llength $expected_macros] expected"

# pins: every port on its edge and layer
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  set want none
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} {
      set want $edge
      break
    }
  }
  set layer [expr {$want in {left right} ? $pin_layer_horizontal : $pin_layer_vertical}]
  if {[port_edge $bterm] ne [list $want $layer]} {
    lappend misplaced "$name [port_edge $bterm] (want $want $layer)"
  }
}
judge pin-sides [expr {[llength $misplaced] == 0}] \
  "$ports ports, [llength $misplaced] off their edge or layer [lrange $misplaced 0 4]"

# routing layers
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
judge routing-layers [expr {$top_layer eq $max_layer && $high == 0}] \
  "flow routes up to $top_layer (limit $max_layer), $high shapes above it"

# scan: every flop a scan flop on scan_en, and chains stitched
set plain 0
set scan 0
set loose_enable 0
set unstitched 0
# the enable reaches the flops through the buffer tree that repair built on it, with pairs
# of inverters at times, and a root reached through an odd number of them is marked
# inverted (clocks are traced the same way, and through clock gates)
proc net_root {net} {
  if {[dict exists $::roots $net]} {
    return [dict get $::roots $net]
  }
  set root "undriven"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set root [net_root [[$inst findITerm A] getNet]]
    } elseif {[string match ICG* $master]} {
      set root [net_root [[$inst findITerm CLK] getNet]]
    } elseif {[string match INV* $master]} {
      set root [net_root [[$inst findITerm A] getNet]]
      set root [expr {[string match *~ $root] ? [string range $root 0 end-1] : "$root~"}]
    } else {
      set root [$inst getName]
    }
  }
  dict set ::roots $net $root
  return $root
}
set roots [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master] || [string match DFFHQx* $master]} {
    incr plain
  }
  if {![string match SDFH* $master]} {
    continue
  }
  incr scan
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [net_root $enable] ne "scan_en"} {
    incr loose_enable
  }
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm D] getNet]} {
    incr unstitched
  }
}
judge scan-flops [expr {$plain == 0 && $loose_enable == 0 && $scan > 0}] \
  "$scan scan flops, $plain plain flops, $loose_enable off scan_en"
judge scan-stitched [expr {$unstitched == 0}] "$unstitched scan flops with SI still tied to D"

# each chain is walked from its scan_in port through SI pins, and any buffers that repair
# put in, to its scan_out port, and must keep to one clock and not end on the first flop
# of a synchronizer
proc next_in_chain {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
    if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
      set next [next_in_chain [[$inst findITerm Y] getNet]]
      if {[lindex $next 0] ne "none"} {
        return $next
      }
    }
  }
  return [list none {}]
}

proc data_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
      return [data_source [[$inst findITerm A] getNet]]
    }
    return $inst
  }
  return NULL
}

proc first_stage {flop} {
  set source [data_source [[$flop findITerm D] getNet]]
  if {$source eq "NULL" || [$source findITerm CLK] eq "NULL"} {
    return 0
  }
  return [expr {[net_root [[$source findITerm CLK] getNet]] ne [net_root [[$flop findITerm CLK] getNet]]}]
}

set chained 0
set instance_count [llength [$block getInsts]]
foreach {clock chains} $scan_chains {
  foreach chain $chains {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set clocks {}
    set end none
    set last {}
    while {$net ne "NULL" && $length <= $instance_count} {
      lassign [next_in_chain $net] kind object
      if {$kind ne "flop"} {
        set end [expr {$kind eq "port" ? $object : "nowhere"}]
        break
      }
      incr length
      set last $object
      lappend clocks [net_root [[$object findITerm CLK] getNet]]
      set net [[$object findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    set ends_on_synchronizer [expr {$last ne {} && [first_stage $last]}]
    incr chained $length
    judge scan-chain [expr {$end eq "scan_out\[$chain\]" && $length > 0 && $clocks eq [list $clock] && !$ends_on_synchronizer}] \
      "chain $chain: $length flops on [join $clocks ,], ends at $end[expr {$ends_on_synchronizer ? " after a synchronizer's first flop" : ""}]"
  }
}
judge scan-coverage [expr {$chained == $scan}] "$chained of $scan scan flops in the chains"

# top: partitions, channels, outline and pool column
if {$level eq "kobellite_rob"} {
  set die [$block getDieArea]
  set ratio [expr {double([$die dy]) / [$die dx]}]
  judge outline [expr {abs($ratio - $aspect_ratio) <= 0.3}] [format "%.1f x %.1f um, %.2f:1" [um [$die dx]] [um [$die dy]] $ratio]

  set previous {}
  set index 0
  foreach name [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "rob_port" ? [$inst getName] : [continue]}}]] {
    set box [[$block findInst $name] getBBox]
    judge partition [expr {$name eq "u_port$index" && abs([um [expr {[$box xMin] - [$die xMin]}]] - $link_strip) < 0.001}] \
      "$name at x [um [$box xMin]], the link strip ($link_strip um) off the west edge"
    if {$previous ne {}} {
      set channel [um [expr {[$previous yMin] - [$box yMax]}]]
      judge channel [expr {$channel > 0 && $channel < 10.0}] "$name: [format %.2f $channel] um below the partition above"
    }
    set previous $box
    incr index
  }

  set low {}
  set high {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {fakeram_256x64 fakeram7_256x32}} {
      lappend low [[$inst getBBox] yMin]
      lappend high [[$inst getBBox] yMax]
    }
  }
  set centre [um [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2}]]
  set boundary [um [expr {([[[$block findInst u_port3] getBBox] yMin] + [[[$block findInst u_port4] getBBox] yMax]) / 2}]]
  judge pool-column [expr {abs($centre - $boundary) <= 5.0}] \
    [format "centred at %.1f um, ports 3 and 4 meet at %.1f um" $centre $boundary]
}

puts "$failures failed"
exit [expr {$failures > 0}]
