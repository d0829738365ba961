source flow/lib/view.tcl
read_def $build/placed.def

# the supply wires hide the cells, so they leave this session's copy.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      odb::dbSBox_destroy $box
    }
  }
}

# one pixel a tenth of a micron, since coarser images leave the cells out
set die [[ord::get_db_block] getDieArea]
save_image -resolution 0.1 $build/placed.png
