source flow/lib/anchor.tcl
anchor_space

# partitions and pool column
# the anchored registers are set FIRM before global placement, so that the placer arranges
# the logic between fixed ends of each stage. fences push that logic out of their boxes.
set block [ord::get_db_block]
set die [$block getDieArea]
set column {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "rob_port"} {
    set partition_box([string range [$inst getName] end end]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[string match fakeram* $master]} {
    if {$column eq ""} {
      set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $column x0 y0 x1 y1
    set column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign $column column_west column_south column_east column_north
set column_middle [expr {($column_west + $column_east) / 2}]

proc row_middle {port} {
  lassign $::partition_box($port) x0 y0 x1 y1
  return [expr {($y0 + $y1) / 2}]
}

# each flop goes to the terminal its pin reaches on the named instance or port, else to the
# fallback point
proc anchor_group {flops pin owner x y} {
  set direct 0
  foreach flop $flops {
    lassign [anchor_terminal [$flop findITerm $pin]] tx ty name
    if {$tx ne "" && [string match $owner $name]} {
      anchor_place $flop $tx $ty
      incr direct
    } else {
      anchor_place $flop $x $y
    }
  }
  return "[llength $flops] flops, $direct at their terminal"
}

# beat and drain registers beside each partition
for {set port 0} {$port < 8} {incr port} {
  set flops [anchor_flops "^g_port\\\[$port\\\]\\.(beat|read)_edge_"]
  set summary [anchor_group $flops D u_port$port [lindex $partition_box($port) 2] [row_middle $port]]
  puts "anchor: g_port\[$port\] edge registers, $summary"
}

# release registers beside their pins on the east edge
for {set port 0} {$port < 8} {incr port} {
  set flops [anchor_flops "^g_port\\\[$port\\\]\\.u_channel\\.rel_"]
  set summary [anchor_group $flops QN port [$die xMax] [row_middle $port]]
  puts "anchor: g_port\[$port\] release registers, $summary"
}

# write registers beside the pool column
# each port's write registers take the column's west side halfway between the port's own row
# and the column's middle. every bank's arbiter grants among all ports in one cycle, so the
# request of one port and the grant of another meet there: at their own rows, ports 1 and 7
# missed by 49 ps on global routes. the wire from the port's queue to them is a stage of its
# own.
set column_centre [expr {($column_south + $column_north) / 2}]
foreach port {0 1 2 3 4 5 6 7} {
  set flops [anchor_flops "^g_port\\\[$port\\\]\\.(g_write\\\[\\d\\\]\\.held_|write_(held|front|back|room))"]
  set y [expr {([row_middle $port] + $column_centre) / 2}]
  set summary [anchor_group $flops D none $column_west $y]
  puts "anchor: g_port\[$port\] write registers, $summary"
}

# drain registers of every port at the middle of the pool column's west side
# the read schedulers share the free list's flags, so the requests of all ports are held in
# one place, the middle of the column, which is nearest to every bank and port alike. left
# free, a port's request register can tear its scheduler away from the free list.
set flops [anchor_flops {^g_port\[\d\]\.read_near_}]
puts "anchor: drain registers, [anchor_group $flops D none $column_west $column_centre]"
puts "anchor: $::anchor_count flops set FIRM"
