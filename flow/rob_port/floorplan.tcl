set block [ord::get_db_block]

# outline
# it was sized from the synthesized area at the RTL freeze and stays frozen, so the area is
# summed here only to report the utilization that it gives. Flops are counted at the area of
# their scan twins, which replace them after this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set halo_width [expr {[microns [$master getWidth]] + 2 * $macro_halo}]
    set halo_height [expr {[microns [$master getHeight]] + 2 * $macro_halo}]
    set macro_area [expr {$macro_area + $halo_width * $halo_height}]
  } elseif {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set cell_area [expr {$cell_area + [microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $outline width height
puts [format "outline: cells %.0f um2, macros with halos %.0f um2, core %.2f x %.2f um, %.1f%% used" \
  $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area "0 0 $width $height"
source $::platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# pointer store macros
# both stand side by side at the north edge, so that the beat bus from the fifo to the east
# edge passes below them over two thirds of the height, and no short row forms beside them.
# each faces its pins west into the channel that holds its input registers. the pins meet the
# M4 tracks (every 0.048 um from 0.012) only from an origin on a multiple of 0.048 um, so the
# macros stand up to 0.048 um below the edge.
set pointer_macros [lsort [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]]
set macro_x [expr {round(0.58 * $width / 0.054) * 0.054}]
set macro_height [microns [[[[ord::get_db_block] findInst [get_full_name [lindex $pointer_macros 0]]] getMaster] getHeight]]
set macro_y [expr {floor(($height - $macro_height) / 0.048) * 0.048}]
set macro_step [expr {round(12.0 / 0.054) * 0.054}]
place_macro -macro_name [get_full_name [lindex $pointer_macros 0]] -location "[expr {$macro_x - $macro_step}] $macro_y" -orientation R0 -exact
place_macro -macro_name [get_full_name [lindex $pointer_macros 1]] -location "[expr {$macro_x + $macro_step}] $macro_y" -orientation R0 -exact
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# pins
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}
set link_pins [port_names {lnk_*}]
set ring_in_pins [port_names {ring_clk ring_srst_n ring_in_*}]
set south_pins [port_names {ring_out_* scan_en test_mode scan_in* scan_out*}]
set core_pins {}
foreach port [port_names *] {
  if {$port ni [concat $link_pins $ring_in_pins $south_pins]} {
    lappend core_pins $port
  }
}
set_io_pin_constraint -region left:* -pin_names $link_pins
set_io_pin_constraint -region right:* -pin_names $core_pins
set_io_pin_constraint -region top:* -pin_names $ring_in_pins
set_io_pin_constraint -region bottom:* -pin_names $south_pins
# pins on the north and south edges keep 0.06 um clear of the M5 supply pairs, which the grid
# below centres on 1.08 um and every 4.32 um after it, 0.312 um wide. a pin under a strap can
# only be left on M4 along the die edge, where the router does not close.
set strap_keepouts {}
for {set x 1.08} {$x < $width} {set x [expr {$x + 4.32}]} {
  set span [format "%.3f-%.3f" [expr {$x - 0.12}] [expr {$x + 0.312}]]
  lappend strap_keepouts -exclude top:$span -exclude bottom:$span
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0 {*}$strap_keepouts

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
# the partition ends in M5 straps that are its supply pins, and the top joins them from M6.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name pointer_macros -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid pointer_macros -layers {M4 M5}
pdngen
