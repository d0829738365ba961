set design rob_port
set macros {fakeregfile_64x64}
set blocks {}
set expected_macros {u_pointers_low u_pointers_high}

# floorplan
set utilization 0.64
set aspect_ratio [expr {72.0 / 122.0}]
# the outline that the netlist of the RTL freeze gave, which later netlists keep
set outline {125.28 77.76}
set macro_halo 1.08
set pin_sides {
  lnk_* left
  ring_clk top
  ring_srst_n top
  ring_in_* top
  ring_out_* bottom
  scan_* bottom
  test_mode bottom
  * right
}

# scan chains by clock domain
set scan_chains {core_clk {0 1 2 3} lnk_clk {4 5 6} ring_clk {7}}

# routing
set max_layer M5
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layer_horizontal M4
set pin_layer_vertical M5

# placement
set place_density 0.70
