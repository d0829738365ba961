# chains are stitched by location before the tree exists, so neighbours in a chain can hang
# on leaves far apart in the tree, and the hold repair then pays for that skew at every scan
# input. once the tree stands, each chain is stitched again over the same flops, leaf by leaf.

# the scan input that a net feeds, through the buffers, delay cells and inverter pairs that
# repair added
proc chain_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master] && ![string match INV* $master]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set successor [chain_successor [$output getNet]]
        if {$successor ne ""} {
          return $successor
        }
      }
    }
  }
  return ""
}

# whether a net reaches the named port, through the same cells
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master] && ![string match INV* $master]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

# removes the cells left with no load once the chain bypasses them
proc sweep_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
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
    sweep_unloaded $input
  }
}

set block [ord::get_db_block]
foreach {clock chains} $scan_chains {
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set bypassed {}
    while {[set input [chain_successor $net]] ne ""} {
      if {[$input getNet] ne $net} {
        lappend bypassed [$input getNet]
      }
      lappend members [$input getInst]
      set net [[[$input getInst] findITerm QN] getNet]
    }

    if {![reaches_port $net "scan_out\[$chain\]"]} {
      error "scan: chain $chain ends at [[lindex $members end] getName] before scan_out\[$chain\]"
    }

    # the first flop keeps its port buffer, and the last stays last, since it was chosen not to
    # be a synchronizer's first stage. the leaves are walked in bands of 20 um, west to east
    # and back.
    set leaves [dict create]
    foreach flop [lrange $members 1 end-1] {
      dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set bands [dict create]
    dict for {leaf flops} $leaves {
      set sum_x 0
      set sum_y 0
      foreach flop $flops {
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $flops]
      dict lappend bands [expr {int([microns [expr {$sum_y / $count}]] / 20.0)}] [list [expr {$sum_x / $count}] $flops]
    }
    set order {}
    set forward 1
    foreach band [lsort -integer [dict keys $bands]] {
      set groups [lsort -integer -index 0 [dict get $bands $band]]
      if {!$forward} {
        set groups [lreverse $groups]
      }
      foreach group $groups {
        lappend order {*}[lsort -command {apply {{a b} {
          expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
        }}} [lindex $group 1]]
      }
      set forward [expr {!$forward}]
    }
    lappend order [lindex $members end]

    set previous [[[lindex $members 0] findITerm QN] getNet]
    foreach flop $order {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    foreach net $bypassed {
      sweep_unloaded $net
    }
    puts "scan: chain $chain on $clock stitched again over [dict size $leaves] leaves, [llength $members] flops"
  }
}
