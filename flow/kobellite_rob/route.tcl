# global route
# every signal layer gives up a quarter of its tracks, as in the platform's own setting
set_global_routing_layer_adjustment M2-M7 0.25

# nothing of the top's own routes over the partitions
# the top's M6 and M7 straps cross the partitions and drop vias to their M5 supply pins, so
# signal wires there meet straps and vias at every turn: a detailed route left 2,312
# violations, 1,581 of them on M6 and most over the partitions' east halves. the top's logic
# lies east of the partitions and meets their signal pins on their east edges, and the ring
# and scan pins on their north and south edges are reached through the channels, so M6 and M7
# over a partition carry no top wire but the supply straps.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rob_port"} {
    continue
  }
  set box [$inst getBBox]
  set region [list [microns [$box xMin]] [microns [$box yMin]] [expr {[microns [$box xMax]] - 0.5}] [microns [$box yMax]]]
  foreach layer {M6 M7} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

# repair margins
set setup_margin 0
set hold_margin 0

# crosstalk
# design repair on global routes buffered every net into or over a partition or macro for
# sharper edges, against crosstalk from the blocks' own wires: 23,638 nets and 20,180 buffers,
# which took setup from -300 to -427 ps before timing repair. No limit of the specification
# or of the sign-off asks for these edges, so the top's repairs leave them out; the slew,
# capacitance and fanout limits still hold.
set crosstalk_buffers 0

# hold is repaired on global routes as at the partition: with the chains stitched again by
# clock leaf after the tree, the clock stage leaves 0.27% of the area in hold cells.
set repair_hold 1

# port buffers
# port buffering passes by a port that the constraints hold constant, and design repair by its
# net, so test_mode, which reaches all eight partitions, is freed here as scan_en is, until the
# constraints are read again after design repair
unset_case_analysis [get_ports test_mode]

# scan inputs
# the top times a partition's scan inputs through the partition's views, whose budget counts
# from the mean clock arrival over the top's own registers. flat timing of the whole hierarchy
# counts it from the mean over every register, the partitions' too, which lay 11 ps earlier at
# FF in the release layout, where u_port7, the partition latest on the tree, missed hold flat by
# up to 10.6 ps on three scan inputs. the shift mode's scan inputs are therefore repaired
# against a minimum input delay 25 ps below the constraints' own, which also leaves the 4 to 6
# ps that hold inside a partition reads worse flat.
set scan_hold_margin 25
set_mode shift
set references {}
foreach clock [concat core_clk ring_clk [lmap n {0 1 2 3 4 5 6 7} {string cat lnk $n _clk}]] {
  dict set references $clock [at_mean_arrival $clock]
}
foreach port [get_ports scan_in*] {
  regexp {\[(\d+)\]} [get_full_name $port] -> bit
  set chain [expr {$bit % 8}]
  if {$bit >= 64} {
    set clock [expr {$bit < 71 ? "core_clk" : "ring_clk"}]
  } else {
    set clock [expr {$chain < 4 ? "core_clk" : $chain < 7 ? "lnk[expr {$bit / 8}]_clk" : "ring_clk"}]
  }
  set_input_delay {*}[dict get $references $clock] -min -$scan_hold_margin $port
}
set_mode func
