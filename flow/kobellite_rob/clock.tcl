# arrival of a clock at a pin in one corner, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
  if {![regexp $pattern $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin] in $corner: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# arrivals at the top's own registers, macros and partitions left out
proc register_arrivals {clock corner} {
  set hard_cells [concat $::macros $::blocks]
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $hard_cells} {
      continue
    }
    lappend arrivals [clock_arrival $pin $clock $corner]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# tree wires
# the tree is routed on M4 to M7, and M5 stands for them, as in the partition
set_wire_rc -clock -layer M5

# pool macros off the tree
# left on core_clk, the macros would join the partitions on one macro tree and be clocked about a
# partition's insertion ahead of the registers, so they are cut off here and hung on the register
# tree once it stands
set block [ord::get_db_block]
set pool_macros {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macros} {
    lappend pool_macros $inst
    [$inst findITerm clk] disconnect
  }
  if {[[$inst getMaster] getName] in $blocks} {
    lappend partitions [$inst getName]
  }
}

# skew schedule
# a row names clock pins by a pattern in which brackets are literal and a star is any text
set schedule [open flow/kobellite_rob/skew_schedule.tsv]
gets $schedule
set scheduled_offsets {}
while {[gets $schedule line] >= 0} {
  lassign [split $line "\t"] pattern offset
  lappend scheduled_offsets [string map {\[ \\\[ \] \\\]} $pattern] $offset
}
close $schedule

proc scheduled_offset {pin_name} {
  foreach {pattern offset} $::scheduled_offsets {
    if {[string match $pattern $pin_name]} {
      return $offset
    }
  }
  return 0
}

# offsets are applied at the pool macros' clock pins only, so a row that names no such pin
# would be left out unseen
foreach {pattern offset} $scheduled_offsets {
  set names [lmap macro $pool_macros {string cat [string map {\\ {}} [$macro getName]] /clk}]
  if {![llength [lsearch -all -inline -glob $names $pattern]]} {
    error "the skew schedule row $pattern names no pool macro clock pin"
  }
}

# partition views
# a view written without the partition's tree gives its clock pins no latency, and the tree
# would then clock every partition register a partition insertion after the top's own; with
# ideal clocks such a pin arrives at zero, and one with latency that much ahead
foreach partition $partitions {
  foreach clock {core_clk ring_clk} {
    if {[clock_arrival [get_pins $partition/$clock] $clock SS] >= 0.0} {
      error "the timing view of $partition gives $clock no clock tree latency"
    }
  }
}

# trees
# a link clock reaches only its partition's pin, straight across the link strip from its port,
# so it gets no tree here
set_cts_config -skip_nets [get_nets lnk*_clk]

# the partitions' clock pins are sinks with the insertion delay of their timing views, so their
# registers are balanced against the top's own
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 50
estimate_parasitics -placement

# macro clocks
set balanced [mean [register_arrivals core_clk SS]]

# loads of the core_clk tree, and the net above each of its nets, from the root down through its
# buffers; a gated net is never a tap, since the macro would then stop with the gate's registers
set tree_loads {}
set tree_parents {}
set pending [list [$block findNet core_clk]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set tree_loads $net {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set register [expr {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"}]
    dict lappend tree_loads $net [list $register [$inst getLocation]]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend pending [$output getNet]
        dict set tree_parents [$output getNet] $net
      }
    }
  }
}

# the leaf net of the register nearest a point, and that register's place; clock gates are left out
proc nearest_leaf {x y} {
  set best {}
  dict for {net loads} $::tree_loads {
    foreach load $loads {
      lassign $load register location
      if {!$register} {
        continue
      }
      lassign $location load_x load_y
      set gap [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {![llength $best] || $gap < [lindex $best 2]} {
        set best [list $net $location $gap]
      }
    }
  }
  return [lrange $best 0 1]
}

# each macro is driven by a buffer of its own, which stands at the register nearest the macro
# and is fed from that register's leaf net or the net above it that brings the macro nearest
# its scheduled offset, climbing until the macro is early enough. The buffer keeps the macro's
# pin and wire off the tree nets, whose registers it would otherwise delay.
foreach macro $pool_macros {
  set name [string map {\\ {}} [$macro getName]]
  set clock_pin [$macro findITerm clk]
  set target [expr {$balanced + [scheduled_offset $name/clk]}]
  lassign [$clock_pin getAvgXY] found x y
  if {!$found} {
    error "$name/clk has no place"
  }
  lassign [nearest_leaf $x $y] net location

  $clock_pin connect $net
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins $name/clk] \
    -location [lmap coordinate $location {microns $coordinate}] -buffer_name macro_clock -net_name macro_clock]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
  set best {}
  while {[dict exists $tree_parents $net]} {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins $name/clk] core_clk SS]
    if {![llength $best] || abs($arrival - $target) < [lindex $best 0]} {
      set best [list [expr {abs($arrival - $target)}] $net]
    }
    if {$arrival <= $target} {
      break
    }
    set net [dict get $tree_parents $net]
  }
  $input disconnect
  $input connect [lindex $best 1]
  set_dont_touch $buffer
}
estimate_parasitics -placement

# arrivals at the macros and the partitions' clock pins, once the repairs are done
proc report_level_clock {file} {
  set out [open $file w]
  foreach corner {SS FF} {
    set registers [register_arrivals core_clk $corner]
    set balanced [mean $registers]
    puts $out [format "%s core_clk registers %d min %.1f mean %.1f max %.1f skew %.1f" $corner \
      [llength $registers] [tcl::mathfunc::min {*}$registers] $balanced \
      [tcl::mathfunc::max {*}$registers] [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
    foreach macro $::pool_macros {
      set pin [get_pins [string map {\\ {}} [$macro getName]]/clk]
      set arrival [clock_arrival $pin core_clk $corner]
      puts $out [format "%s core_clk macro %s arrival %.1f offset %.1f scheduled %s" $corner [get_full_name $pin] \
        $arrival [expr {$arrival - $balanced}] [scheduled_offset [get_full_name $pin]]]
    }
    foreach partition $::partitions {
      puts $out [format "%s core_clk partition %s/core_clk arrival %.1f" $corner $partition \
        [clock_arrival [get_pins $partition/core_clk] core_clk $corner]]
    }
    foreach partition $::partitions {
      set link [[[[ord::get_db_block] findInst $partition] findITerm lnk_clk] getNet]
      puts $out [format "%s %s partition %s/lnk_clk arrival %.1f" $corner [$link getName] $partition \
        [clock_arrival [get_pins $partition/lnk_clk] [$link getName] $corner]]
    }
    set ring [register_arrivals ring_clk $corner]
    puts $out [format "%s ring_clk registers %d min %.1f mean %.1f max %.1f" $corner [llength $ring] \
      [tcl::mathfunc::min {*}$ring] [mean $ring] [tcl::mathfunc::max {*}$ring]]
    foreach partition $::partitions {
      puts $out [format "%s ring_clk partition %s/ring_clk arrival %.1f" $corner $partition \
        [clock_arrival [get_pins $partition/ring_clk] ring_clk $corner]]
    }
  }
  close $out
}
