# sourced by the flat checks, with TOP_OUT and PORT_OUT naming sign-off runs of the two levels
set ::env(LEVEL) kobellite_rob
source flow/lib/setup.tcl
set top_out [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/signoff/kobellite_rob"}]
set port_out [expr {[info exists ::env(PORT_OUT)] ? $::env(PORT_OUT) : "build/signoff/rob_port"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corners {SS FF}
set sdc constraints/kobellite_rob.$mode.sdc

set inputs [list $top_out/layout/final.v $port_out/layout/final.v $sdc]
foreach corner $corners {
  lappend inputs $top_out/parasitics/$corner.spef $port_out/parasitics/$corner.spef
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}

# libraries of both levels, with the partition as its netlist and not as its timing view
set top_macros $macros
source flow/rob_port/setup.tcl
set macros [concat $top_macros $macros]
set blocks {}
define_corners {*}$corners
foreach corner $corners {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}

read_verilog $port_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design kobellite_rob
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rob_port" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  puts "FAIL netlist: [llength $partitions] partition instances in $top_out/layout/final.v, 8 expected"
  exit 1
}

# the shift mode holds scan_en at the scan flops' own enables. held at the port, it would reach
# the test enable of every clock gate, through which the timing tool passes no rising edge, and
# leave every register behind a gate untimed, so such constraints are refused.
if {$mode eq "shift"} {
  set file [open $sdc]
  set held [lsearch -all -regexp [split [read $file] \n] {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?scan_en}]
  close $file
  if {[llength $held] > 0} {
    puts "FAIL constraints: $sdc holds the scan_en port by case analysis, which stops the clock at every clock gate"
    exit 1
  }
}

# the constraints come first, because a load set on a net with parasitics is not applied to
# it. the reference pins of the port budgets are then chosen from clock arrivals without
# wires, but every delay is timed with the parasitics.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the partition's own crossings
# the top's constraints bound only the top's crossings, so each partition instance gets the
# bounds of the partition's constraints of the same mode: its cell patterns under the
# instance, and its link clock as that port's clock
proc instance_patterns {instance patterns} {
  return [lmap pattern $patterns {string cat $instance / $pattern}]
}
set port_sdc [open constraints/rob_port.$mode.sdc]
set crossings [lsearch -all -inline -regexp [split [read $port_sdc] \n] {^bound_crossing }]
close $port_sdc
if {[llength $crossings] == 0} {
  puts "FAIL constraints: no crossing bound in constraints/rob_port.$mode.sdc"
  exit 1
}
set bounds 0
foreach instance $partitions {
  set port [string range $instance end end]
  foreach line $crossings {
    set line [string map [list {get_clocks lnk_clk} "get_clocks lnk${port}_clk"] $line]
    regsub -all {get_cells \{([^\}]*)\}} $line "get_cells \[instance_patterns $instance {\\1}\]" line
    regsub -all {get_cells (\*[^\]\s]*)\]} $line "get_cells \[instance_patterns $instance {\\1}\]\]" line
    eval $line
    incr bounds
  }
}
puts "flat $mode: [llength $crossings] crossing bounds of the partition applied to each of [llength $partitions] instances ($bounds in all)"
# parasitics
# each read_spef replaces the parasitics read before it for the corner, -path or not, so the
# partition's are merged under each instance's name into one file with the top's
set merged [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "build/targets/flat_parasitics"}]
file mkdir $merged
# a merged file is kept with the checksums of what made it, and made again when they change
foreach corner $corners {
  set spef $merged/$corner.spef
  set sources [list $top_out/parasitics/$corner.spef $port_out/parasitics/$corner.spef scripts/merge_spef.py]
  set key "[exec md5sum {*}$sources] $partitions"
  set kept ""
  if {[file exists $spef.key] && [file exists $spef]} {
    set file [open $spef.key]
    set kept [read $file]
    close $file
  }
  if {$kept ne $key} {
    file delete -force $spef.key
    if {[catch {exec python3 scripts/merge_spef.py {*}[lrange $sources 0 1] {*}$partitions -o $spef} message]} {
      puts "FAIL parasitics: $message"
      exit 1
    }
    set file [open $spef.key w]
    puts -nonewline $file $key
    close $file
  }
  read_spef -corner $corner $spef
}

# every driver of a loaded net must carry parasitics, in the top and in each partition; an
# unloaded output, such as a half adder's unused carry, has no net to extract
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
  return [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]
}
foreach corner $corners {
  set annotation $merged/annotation_$corner.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set file [open $annotation]
  set lines [split [read $file] \n]
  close $file
  set missing {}
  set found 0
  foreach line $lines {
    if {[regexp {^Found (\d+) } $line -> count]} {
      incr found
      continue
    }
    if {[regexp {^ (\S+)$} $line -> name]} {
      set count [loads $name]
      if {$count != 0} {
        lappend missing $name
      }
    }
  }
  if {$found != 2} {
    puts "FAIL parasitics $corner: the annotation report $annotation was not read"
    exit 1
  }
  if {[llength $missing]} {
    puts "FAIL parasitics $corner: [llength $missing] loaded drivers without parasitics: [lrange $missing 0 4]"
    exit 1
  }
}
puts "flat $mode: [llength $partitions] partitions, netlists and parasitics from $top_out and $port_out"
