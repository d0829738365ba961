# free row space
# every row piece starts free and loses the boxes of the cells placed so far (macros,
# partitions and taps) and of the placement blockages.
proc anchor_space {} {
  set block [ord::get_db_block]
  array unset ::anchor_row
  array unset ::anchor_free
  array unset ::anchor_pieces
  set ::anchor_height 0
  set ::anchor_count 0
  set id 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set ::anchor_height [$site getHeight]
    set index [expr {[$box yMin] / $::anchor_height}]
    set ::anchor_row($id) [list [$box xMin] [$box yMin] [$site getWidth] [$row getOrient]]
    set ::anchor_free($id) [list [list [$box xMin] [$box xMax]]]
    lappend ::anchor_pieces($index) $id
    incr id
  }

  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      anchor_remove [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    anchor_remove [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc anchor_remove {x0 y0 x1 y1} {
  set first [expr {$y0 / $::anchor_height}]
  set last [expr {($y1 - 1) / $::anchor_height}]
  for {set index $first} {$index <= $last} {incr index} {
    if {![info exists ::anchor_pieces($index)]} {
      continue
    }
    foreach id $::anchor_pieces($index) {
      set left {}
      foreach span $::anchor_free($id) {
        lassign $span a b
        if {$b <= $x0 || $a >= $x1} {
          lappend left $span
          continue
        }
        if {$a < $x0} {
          lappend left [list $a $x0]
        }
        if {$b > $x1} {
          lappend left [list $x1 $b]
        }
      }
      set ::anchor_free($id) $left
    }
  }
}

# nearest legal site
# a cell takes the free site closest to its target and reserves spread times its own width,
# so that the placer keeps room beside it for the logic and the repair buffers.
proc anchor_place {inst x y {spread 2.0}} {
  set width [[$inst getMaster] getWidth]
  set target [expr {round(double($y) / $::anchor_height)}]
  set best {}
  set best_cost inf
  for {set step 0} {$step < 4000} {incr step} {
    if {$step * $::anchor_height > $best_cost} {
      break
    }
    foreach index [lsort -unique [list [expr {$target - $step}] [expr {$target + $step}]]] {
      if {![info exists ::anchor_pieces($index)]} {
        continue
      }
      foreach id $::anchor_pieces($index) {
        lassign $::anchor_row($id) origin row_y site_width orient
        set reserve [expr {int(ceil($width * $spread / double($site_width))) * $site_width}]
        foreach span $::anchor_free($id) {
          lassign $span a b
          set low [expr {$origin + int(ceil(($a - $origin) / double($site_width))) * $site_width}]
          set high [expr {$origin + int(floor(($b - $reserve - $origin) / double($site_width))) * $site_width}]
          if {$high < $low} {
            continue
          }
          set site [expr {$origin + round(($x - $origin) / double($site_width)) * $site_width}]
          set site [expr {min(max($site, $low), $high)}]
          set cost [expr {abs($site - $x) + abs($row_y - $y)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $id $site $row_y $orient $reserve]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "anchor: no free site for [$inst getName]"
  }

  lassign $best id site row_y orient reserve
  $inst setOrient $orient
  $inst setLocation $site $row_y
  $inst setPlacementStatus FIRM
  anchor_remove $site $row_y [expr {$site + $reserve}] [expr {$row_y + $::anchor_height}]
  incr ::anchor_count
}

# far end of a flop's net
# the terminal on a port or a macro that the pin reaches through at most three gates
proc anchor_terminal {iterm {depth 3}} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] port]
  }
  set forward [$iterm isOutputSignal]
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[$inst getName] eq [[$iterm getInst] getName]} {
      continue
    }
    if {($forward && ![$other isInputSignal]) || (!$forward && ![$other isOutputSignal])} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$other getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [anchor_name $inst]]
    }
    if {$depth > 0 && ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} {
          continue
        }
        if {($forward && [$pin isOutputSignal]) || (!$forward && [$pin isInputSignal])} {
          set found [anchor_terminal $pin [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

# flops by name
# names are compared without the escapes that the netlist puts before brackets
proc anchor_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc anchor_flops {pattern} {
  if {![info exists ::anchor_all]} {
    set ::anchor_all {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend ::anchor_all [list [anchor_name $inst] $inst]
      }
    }
    set ::anchor_all [lsort -dictionary -index 0 $::anchor_all]
  }
  set found {}
  foreach pair $::anchor_all {
    if {[regexp $pattern [lindex $pair 0]]} {
      lappend found [lindex $pair 1]
    }
  }
  return $found
}
