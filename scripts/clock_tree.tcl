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

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# the pin that drives a sink's net and the name of its cell, or the net alone when no cell drives it
proc driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    return [list [get_full_name $drivers] [get_name [$drivers instance]]]
  }
  return [list [get_full_name $net] {}]
}

# offset buffers, as the top's clock stage names them
set offset_buffer macro_clock*

# insertion, skew and leaf group limits by clock, in ps
# the leaf group limit bounds the mean of unscheduled sinks that share a driver at SS, to catch an
# offset made without an offset buffer. The routed tree's groups lie within 29 ps of balanced
# arrival, and a group half the 120 ps skew limit out would pass the skew check alone, so the
# limit lies between the two.
set limits {core_clk {640 120 50} lnk*_clk {380 60 {}}}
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
    set sinks [clock_sinks $clock]
    foreach corner $corners {
      set arrivals [lmap pin $sinks {arrival $pin $clock $corner}]
      puts [format "note: %s has no insertion or skew limit and is not judged, %s: insertion %.1f ps, skew %.1f ps, %d sinks" \
        $name $corner [tcl::mathfunc::max {*}$arrivals] [spread $arrivals] [llength $sinks]]
    }
    continue
  }
  lassign $limit insertion_limit skew_limit group_limit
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

  # offsets in the layout
  # a sink on an offset buffer must be scheduled, and every sink of a row must be on one
  set on_buffer [dict create]
  set group_of [dict create]
  set unscheduled 0
  foreach pin $sinks {
    lassign [driver $pin] driver cell
    if {[string match $offset_buffer $cell]} {
      dict set on_buffer $pin $driver
      if {![dict exists $row_of $pin]} {
        puts "FAIL unscheduled $name [get_full_name $pin]: on the offset buffer pin $driver, and no schedule row names it"
        incr unscheduled
      }
    } elseif {![dict exists $row_of $pin]} {
      dict set group_of $pin $driver
    }
  }
  puts [format "%s buffers %s: %d sinks on offset buffers (%s), %d of them in no schedule row" \
    [expr {$unscheduled ? "FAIL" : "PASS"}] $name [dict size $on_buffer] $offset_buffer $unscheduled]
  incr failures $unscheduled
  set index 0
  foreach row $rows {
    set applied 0
    set missing {}
    dict for {pin row_index} $row_of {
      if {$row_index != $index} {
        continue
      }
      if {[dict exists $on_buffer $pin]} {
        incr applied
      } else {
        lappend missing [get_full_name $pin]
      }
    }
    if {$applied + [llength $missing] > 0} {
      set ok [expr {[llength $missing] == 0}]
      puts [format "%s applied %s %s: %d sinks on offset buffers, %d on the ordinary tree%s" \
        [expr {$ok ? "PASS" : "FAIL"}] $name [lindex $row 0] $applied [llength $missing] \
        [expr {$ok ? "" : ", first [lindex $missing 0]"}]]
      if {!$ok} {
        incr failures
      }
    }
    incr index
  }

  # level of each sink, the top or the partitions
  set level_of [dict create]
  foreach pin $sinks {
    set instance [lindex [split [get_full_name $pin] /] 0]
    dict set level_of $pin [expr {$instance in $partitions ? "partitions" : "top"}]
  }

  set reference {}
  foreach corner $corners {
    set free {}
    set by_row [dict create]
    set scheduled_pins [dict create]
    set by_group [dict create]
    set late_of [dict create]
    foreach pin $sinks {
      set late [arrival $pin $clock $corner]
      dict set late_of $pin $late
      if {[dict exists $row_of $pin]} {
        dict lappend by_row [dict get $row_of $pin] $late
        dict lappend scheduled_pins [dict get $row_of $pin] [get_full_name $pin]
      } elseif {![dict exists $on_buffer $pin]} {
        lappend free $late
        dict lappend by_group [dict get $group_of $pin] $late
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

    # arrivals with each scheduled offset taken off, over both levels and by level
    set shifted {}
    set late_by_level [dict create]
    set shifted_by_level [dict create]
    dict for {pin late} $late_of {
      set value $late
      if {[dict exists $row_of $pin]} {
        set value [expr {$late - $scale * [lindex $rows [dict get $row_of $pin] 2]}]
      }
      lappend shifted $value
      dict lappend late_by_level [dict get $level_of $pin] $late
      dict lappend shifted_by_level [dict get $level_of $pin] $value
    }
    set latest [tcl::mathfunc::max {*}[dict values $late_of]]
    set free_skew [spread $free]
    set skew [spread $shifted]
    set ok [expr {$latest <= $insertion_limit && $skew <= $skew_limit && $free_skew <= $skew_limit}]
    puts [format "%s clock %s %s: insertion %.1f ps (limit %d), skew %.1f ps with the schedule, %.1f ps outside it (limit %d), %d sinks, balanced arrival %.1f ps" \
      [expr {$ok ? "PASS" : "FAIL"}] $corner $name $latest $insertion_limit $skew $free_skew $skew_limit [llength $sinks] $balanced]
    if {!$ok} {
      incr failures
    }
    dict for {level arrivals} $late_by_level {
      puts [format "note: level %s %s %s: insertion %.1f ps, skew %.1f ps with the schedule, %d sinks" \
        $corner $name $level [tcl::mathfunc::max {*}$arrivals] [spread [dict get $shifted_by_level $level]] \
        [llength $arrivals]]
    }

    # one buffer of the tree at SS is about 25 ps, the finest step in which it places a group of sinks
    set tolerance 25.0
    dict for {index arrivals} $by_row {
      lassign [lindex $rows $index] pins pattern offset
      set measured [expr {[mean $arrivals] - $balanced}]
      set expected [expr {$scale * $offset}]
      set earliest [expr {[tcl::mathfunc::min {*}$arrivals] - $balanced}]
      set last [expr {[tcl::mathfunc::max {*}$arrivals] - $balanced}]
      set ok [expr {abs($measured - $expected) <= $tolerance && max(-$earliest, $last) <= 100}]
      puts [format "%s offset %s %s %s: %.1f ps measured, %s ps scheduled, %.1f ps at this corner (within %.0f ps), sinks from %.1f to %.1f ps (within 100 ps of balanced arrival), %d sinks" \
        [expr {$ok ? "PASS" : "FAIL"}] $corner $name $pins $measured $offset $expected $tolerance $earliest $last [llength $arrivals]]
      if {!$ok} {
        incr failures
      }
      foreach pin [dict get $scheduled_pins $index] late $arrivals {
        puts [format "  %s %.1f ps" $pin [expr {$late - $balanced}]]
      }
    }

    # leaf groups outside the schedule
    if {$group_limit ne {} && $corner eq [lindex $corners 0]} {
      set deviations {}
      dict for {group arrivals} $by_group {
        set deviation [expr {[mean $arrivals] - $balanced}]
        lappend deviations $deviation
        if {abs($deviation) > $group_limit} {
          puts [format "FAIL group %s %s %s: %d sinks outside the schedule, mean %.1f ps from balanced arrival (limit %d)" \
            $corner $name $group [llength $arrivals] $deviation $group_limit]
          incr failures
        }
      }
      set ok [expr {max(-[tcl::mathfunc::min {*}$deviations], [tcl::mathfunc::max {*}$deviations]) <= $group_limit}]
      puts [format "%s groups %s %s: %d leaf groups outside the schedule, means from %.1f to %.1f ps of balanced arrival (limit %d)" \
        [expr {$ok ? "PASS" : "FAIL"}] $corner $name [dict size $by_group] \
        [tcl::mathfunc::min {*}$deviations] [tcl::mathfunc::max {*}$deviations] $group_limit]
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
