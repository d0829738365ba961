# global route
# every signal layer gives up a quarter of its tracks, as in the platform's own setting
set_global_routing_layer_adjustment M2-M7 0.25

# repair margins
set setup_margin 0
set hold_margin 0

# trial route
# hold stays as the clock stage leaves it (+3.4 ps), and detailed routing is cut short, while
# setup on global routes is still missed by about 500 ps. both were set when hold repair on
# global routes added 17% of cell area, before the chains were stitched again by leaf, and
# are to be lifted once setup on global routes is near.
set repair_hold 0
set route_options {-droute_end_iter 3}

# port buffers
# a link port is wired straight to its partition's pin on the die edge and buffered inside
# the partition. a buffer at the top could only stand east of the partition, and its wire
# would cross the partition twice, which crowded M6 and M7 over the column until global
# routing stopped. such nets are held out of port buffering.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set cells 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr cells
    }
  }
  if {$cells == 0} {
    $net setDoNotTouch 1
  }
}
