# slack per capturing clock
# paths launched by the same clock and paths that cross from another one are counted apart.
proc report_clock_slack {file} {
  set out [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [dict create internal 0.0 crossing 0.0]
    set total [dict create internal 0.0 crossing 0.0]
    set failing [dict create internal 0 crossing 0]
    foreach path [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set launch [get_property $path startpoint_clock]
      set kind [expr {$launch ne "" && [get_name $launch] eq $name ? "internal" : "crossing"}]
      dict set worst $kind [expr {min([dict get $worst $kind], $slack)}]
      dict set total $kind [expr {[dict get $total $kind] + $slack}]
      dict incr failing $kind
    }
    set margin [dict create internal none crossing none]
    foreach path [find_timing_paths -path_group $name -group_path_count 2000 -endpoint_path_count 1] {
      set launch [get_property $path startpoint_clock]
      set kind [expr {$launch ne "" && [get_name $launch] eq $name ? "internal" : "crossing"}]
      if {[dict get $margin $kind] eq "none"} {
        dict set margin $kind [format %.1f [get_property $path slack]]
      }
    }
    set hold_paths [find_timing_paths -path_group $name -path_delay min]
    set hold [expr {[llength $hold_paths] > 0 ? [format %.1f [get_property [lindex $hold_paths 0] slack]] : "none"}]
    foreach kind {internal crossing} {
      puts $out [format "%s %s worst=%s wns=%.1f tns=%.1f failing=%d hold=%s" $name $kind \
        [dict get $margin $kind] [dict get $worst $kind] [dict get $total $kind] [dict get $failing $kind] $hold]
    }
  }
  close $out
}

# share of each threshold flavour among the standard cells
proc report_threshold_mix {file} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      continue
    }
    dict incr counts $flavour
    incr total
  }
  set out [open $file w]
  dict for {flavour count} $counts {
    puts $out [format "%s %d %.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $out
}

# area of the hold buffers that repair added, against all standard cells
proc report_hold_cells {file} {
  set hold 0.0
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set total [expr {$total + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
    }
  }
  set out [open $file w]
  puts $out [format "hold cells %.1f um2 of %.1f um2, %.2f%%" $hold $total [expr {100.0 * $hold / max($total, 1e-9)}]]
  close $out
}
