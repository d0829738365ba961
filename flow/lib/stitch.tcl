# a flop's domain is the clock port that its CLK pin traces back to through buffers,
# inverters and clock gates.
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_root [[$inst findITerm CLK] getNet]]
    }
    if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
      return [clock_root [[$inst findITerm A] getNet]]
    }
    return [$inst getName]
  }
  return undriven
}

# a synchronizer's first flop takes its data straight from a flop of another clock,
# through nothing but buffers and inverters.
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
  return [expr {[clock_root [[$source findITerm CLK] getNet]] ne [clock_root [[$flop findITerm CLK] getNet]]}]
}

proc serpentine {flops} {
  set rows [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend rows [expr {int([microns $y] / 5.0)}] [list $x $flop]
  }
  set order {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    foreach item $sorted {
      lappend order [lindex $item 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# removes the cells that drove a scan output before it joined its chain (ties and buffers)
proc sweep {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}

set block [ord::get_db_block]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}

# chains by location
# each domain's flops are cut into horizontal bands, one a chain, and each band is walked
# in a serpentine of 5 um rows.
foreach {clock chains} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "scan: no flops on $clock for chains $chains"
  }
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
  }}} [dict get $domains $clock]]
  set count [llength $flops]
  set first 0
  foreach chain $chains {
    set last [expr {($chain == [lindex $chains end]) ? $count : $first + $count / [llength $chains]}]
    set members [serpentine [lrange $flops $first [expr {$last - 1}]]]
    set first $last

    # a chain must not end on the first flop of a synchronizer, so such a flop moves to the front.
    set turns 0
    while {[first_stage [lindex $members end]] && [incr turns] < [llength $members]} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    sweep $tied
    puts "scan: chain $chain on $clock, [llength $members] flops"
  }
  dict unset domains $clock
}
foreach clock [dict keys $domains] {
  error "scan: [llength [dict get $domains $clock]] flops on $clock belong to no chain"
}
