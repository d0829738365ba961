set design kobellite_rob
set macros {fakeram_256x64 fakeram7_256x32}
set blocks {rob_port}
set expected_macros [concat [lmap n {0 1 2 3 4 5 6 7} {string cat u_port $n}] [lrepeat 15 pool]]

# floorplan
# the utilization is an upper bound for the region east of the partitions
set utilization 0.64
set aspect_ratio 3.0
set edge_margin 6.48
set port_channel 4.32
# the link ports' buffers stand in a strip of this width between the west edge and the partitions
set link_strip 4.32
# the pool column stands one macro wide, with the read crossbar and channels in a strip of this
# width to its east and the rest of the top's logic between it and the partitions
set channel_strip 23.76
set macro_gap 1.2
set macro_halo 1.08
set pin_sides {
  lnk* left
  rel* right
  core_* right
  ring_* top
  scan_* bottom
  test_mode bottom
}

# scan chains by clock domain
set scan_chains {core_clk {64 65 66 67 68 69 70} ring_clk {71}}
set stitch_after_tree 1

# routing
set max_layer M7
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# placement
set place_density 0.50
