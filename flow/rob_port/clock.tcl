# tree wires
# the tree is routed on M4 and M5, whose resistance is about a third of the platform's
# average for clock wires
set_wire_rc -clock -layer M5

# trees
# one skew limit serves all three clocks, the link clock's 60 ps less a reserve for routing
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -max_skew 50

# hold repair
# the repair keeps 5 ps of hold in hand at SS and FF, because flat timing reads hold inside
# the partition a few picoseconds worse than the partition alone
set hold_margin 5
