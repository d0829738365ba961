# usage: MODE=func|shift TOP_OUT=folder PORT_OUT=folder REPORT=file sta -exit scripts/flat_timing.tcl
source scripts/flat_session.tcl
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "flat_$mode.rpt"}]
file mkdir [file dirname $report]
set out [open $report w]
puts $out "flat timing, $mode mode, netlists and parasitics from $top_out and $port_out"

# worst setup and hold path of every path group at each corner, one group for each capturing
# clock and one for the bounded crossings
# the paths are reported only after all are found, because a report frees the paths found before it
set summary {}
set reports {}
set negative 0
foreach corner $corners {
  foreach check {setup hold} delay {max min} {
    foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      set endpoint [get_property $path endpoint]
      set line [format "%s %s %-2s %-5s %9.1f ps  %s -> %s  %s" [expr {$slack < 0 ? "FAIL" : "PASS"}] $mode $corner $check \
        $slack [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
        [get_full_name $endpoint]]
      lappend summary $line
      lappend reports [list $line $corner $endpoint $delay]
      if {$slack < 0} {
        incr negative
      }
    }
  }
}
foreach entry $reports {
  lassign $entry line corner endpoint delay
  puts $out "\n$line"
  with_output_to_variable text [list report_checks -scenes $corner -to $endpoint -path_delay $delay \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  puts $out $text
}
close $out

if {[llength $summary] == 0} {
  puts "FAIL flat $mode: no constrained path found"
  exit 1
}
puts [join $summary \n]
puts "[expr {$negative ? "FAIL" : "PASS"}] flat $mode: $negative of [llength $summary] worst paths with negative slack, paths in $report"
exit [expr {$negative > 0}]
