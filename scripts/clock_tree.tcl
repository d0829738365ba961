# usage: [SCHEDULE=file] TOP_OUT=folder PORT_OUT=folder sta -exit scripts/clock_tree.tcl
set schedule [expr {[info exists ::env(SCHEDULE)] ? $::env(SCHEDULE) : "flow/kobellite_rob/skew_schedule.tsv"}]

# skew schedule
# only * and ? are wildcards in a row's pins, because pin names carry bus brackets
set rows {}
set failures 0
if {[file exists $schedule]} {
  set file [open $schedule]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines 0] ne "pins\toffset_ps\tpath"} {
    puts "FAIL schedule: $schedule does not begin with the header pins, offset_ps, path"
    exit 1
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    lassign $fields pins offset path
    if {[llength $fields] != 3 || $pins eq "" || $path eq "" || ![string is double -strict $offset]} {
      puts "FAIL schedule: unparsed line in $schedule: $line"
      exit 1
    }
    if {abs($offset) > 100} {
      puts "FAIL schedule: $pins is scheduled $offset ps from balanced arrival, limit 100 ps"
      exit 1
    }
    lappend rows [list $pins [string map {[ \\[ ] \\]} $pins] $offset]
  }
  if {[llength $rows] == 0} {
    puts "note: $schedule lists no offset, so every sink is balanced"
  }
} else {
  puts "FAIL schedule: $schedule is missing, so the clocks are measured without it"
  incr failures
}

set ::env(MODE) func
source scripts/flat_session.tcl

# sinks: register clock pins, less the clock gates, and the clock pins of the macros
proc clock_sinks {clock} {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [$pin instance] is_clock_gate]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach macro $::macros {
    foreach cell [get_cells -hierarchical -filter "ref_name == $macro" *] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_name $clock] in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
          dict set sinks [get_full_name $pin] $pin
        }
      }
    }
  }
  return [dict values $sinks]
}

# late arrival of the rising clock edge at a pin, at one corner
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    puts "FAIL clocks: unparsed arrival at [get_full_name $pin]: [string trim $text]"
    exit 1
  }
  return $late
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# insertion and skew limits by clock, in ps
set limits {core_clk {640 120} lnk*_clk {380 60}}
set matched [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit {}
  dict for {pattern values} $limits {
    if {[string match $pattern $name]} {
      set limit $values
    }
  }
  if {$limit eq {}} {
    puts "note: $name has no insertion or skew limit and is not judged"
    continue
  }
  lassign $limit insertion_limit skew_limit
  set sinks [clock_sinks $clock]

  # each sink takes the first row whose pins match it
  set row_of [dict create]
  foreach pin $sinks {
    set full [get_full_name $pin]
    set index 0
    foreach row $rows {
      if {[string match [lindex $row 1] $full]} {
        dict set row_of $pin $index
        dict incr matched $index
        break
      }
      incr index
    }
  }

  set reference {}
  foreach corner $corners {
    set free {}
    set by_row [dict create]
    set latest 0.0
    foreach pin $sinks {
      set late [arrival $pin $clock $corner]
      set latest [expr {max($latest, $late)}]
      if {[dict exists $row_of $pin]} {
        dict lappend by_row [dict get $row_of $pin] $late
      } else {
        lappend free $late
      }
    }
    if {[llength $free] == 0} {
      puts "FAIL clock $corner $name: no sink outside the schedule to balance against"
      incr failures
      continue
    }

    # balanced arrival is the mean of the sinks outside the schedule
    # the schedule's offsets are set at SS, the first corner, and an offset made of tree buffers
    # and wires shrinks with the tree, so at another corner it is scaled by the ratio of the
    # balanced arrivals
    set balanced [mean $free]
    if {$reference eq {}} {
      set reference $balanced
    }
    set scale [expr {$balanced / $reference}]
    set shifted $free
    dict for {index arrivals} $by_row {
      foreach late $arrivals {
        lappend shifted [expr {$late - $scale * [lindex $rows $index 2]}]
      }
    }
    set free_skew [expr {[tcl::mathfunc::max {*}$free] - [tcl::mathfunc::min {*}$free]}]
    set skew [expr {[tcl::mathfunc::max {*}$shifted] - [tcl::mathfunc::min {*}$shifted]}]
    set ok [expr {$latest <= $insertion_limit && $skew <= $skew_limit && $free_skew <= $skew_limit}]
    puts [format "%s clock %s %s: insertion %.1f ps (limit %d), skew %.1f ps with the schedule, %.1f ps outside it (limit %d), %d sinks, balanced arrival %.1f ps" \
      [expr {$ok ? "PASS" : "FAIL"}] $corner $name $latest $insertion_limit $skew $free_skew $skew_limit [llength $sinks] $balanced]
    if {!$ok} {
      incr failures
    }

    # one buffer of the tree at SS is about 25 ps, the finest step in which it places a group of sinks
    set tolerance 25.0
    dict for {index arrivals} $by_row {
      lassign [lindex $rows $index] pins pattern offset
      set measured [expr {[mean $arrivals] - $balanced}]
      set expected [expr {$scale * $offset}]
      set ok [expr {abs($measured - $expected) <= $tolerance && abs($measured) <= 100}]
      puts [format "%s offset %s %s %s: %.1f ps measured, %s ps scheduled, %.1f ps at this corner (within %.0f ps, and 100 ps of balanced arrival), %d sinks" \
        [expr {$ok ? "PASS" : "FAIL"}] $corner $name $pins $measured $offset $expected $tolerance [llength $arrivals]]
      if {!$ok} {
        incr failures
      }
    }
  }
}

set index 0
foreach row $rows {
  if {![dict exists $matched $index]} {
    puts "FAIL schedule: [lindex $row 0] matches no clock sink"
    incr failures
  }
  incr index
}
puts "[expr {$failures ? "FAIL" : "PASS"}] clocks: $failures failed, schedule $schedule, netlists from $top_out and $port_out"
exit [expr {$failures > 0}]
