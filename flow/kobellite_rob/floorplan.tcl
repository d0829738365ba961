set block [ord::get_db_block]

proc inst_names {master} {
  return [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $master"] {get_full_name $cell}]]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# outline
# the height is that of eight partitions in a column with channels between them, and the
# width gives the outline its 3:1 unless the partition and the bank row need more
set partitions [inst_names rob_port]
lassign [master_size rob_port] partition_width partition_height
lassign [master_size fakeram_256x64] data_width macro_height
lassign [master_size fakeram7_256x32] meta_width -
set height [expr {8 * $partition_height + 7 * $port_channel + 2 * $edge_margin}]
set width [expr {max($height / $aspect_ratio, $partition_width + 20.0 + $data_width + $channel_strip) + $link_strip}]
set width [expr {ceil($width / 0.432) * 0.432}]
puts [format "outline: %.2f x %.2f um, partitions %.2f x %.2f um" $width $height $partition_width $partition_height]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area "0 0 $width $height"
source $::platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# partitions
# each stands the link strip's width off the west edge, u_port0 at the north. sign-off wants a
# buffer at the top between every port and the logic that it meets, and sees nothing inside a
# partition, so the link ports' buffers stand in the strip, each beside its partition pin.
set y [expr {$height - $edge_margin - $partition_height}]
foreach partition $partitions {
  place_macro -macro_name $partition -location "$link_strip $y" -orientation R0 -exact
  set y [expr {$y - $partition_height - $port_channel}]
}

# pool banks
# the fifteen macros stand in one column, one macro wide, centred on the die, which is the
# boundary between ports 3 and 4: bank 0 at the north, each bank's three macros stacked.
# every macro faces its pins west, to the write crossbar and the bank's input registers on the
# partition side; the read crossbar and the channels lie in the strip to the east. a column of
# banks side by side left pin channels of 4.4 um between the macros, so that a bank's logic
# spilled round them, and its wires detoured round the column on global routes (setup -283 ps
# there, against +7.8 ps after the tree, with 7% of the die over what detailed routing fills).
# the pitch is a multiple of 2.16 um, which keeps the macro pins on the M4 tracks.
set banks {}
foreach macro [concat [inst_names fakeram_256x64] [inst_names fakeram7_256x32]] {
  dict lappend banks [join [lrange [split $macro .] 0 end-2] .] $macro
}
set pitch [expr {ceil(($macro_height + $macro_gap) / 2.16) * 2.16}]
set count [llength [concat {*}[dict values $banks]]]
set column_height [expr {($count - 1) * $pitch + $macro_height}]
set x [snap [expr {$width - $channel_strip - $data_width}] 0.432]
set y [snap [expr {($height + $column_height) / 2 - $macro_height}] 2.16]
foreach bank [lsort -dictionary [dict keys $banks]] {
  foreach macro [dict get $banks $bank] {
    place_macro -macro_name $macro -location "$x $y" -orientation R0 -exact
    set y [expr {$y - $pitch}]
  }
}
puts [format "pool column: x %.2f um, %.2f um tall, pitch %.2f um" $x $column_height $pitch]

# keep-outs
# the channels between partitions carry only the ring and scan wires.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  if {[[$inst getMaster] getName] eq "rob_port"} {
    set halo_y [dbu $port_channel]
  } else {
    set halo_y $halo
  }
  odb::dbBlockage_create $block [expr {max(0, [$box xMin] - $halo)}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo_y}]
}

# link pins
# each top-level link port lies on the west edge level with its partition's pin, so that its
# wire runs straight across the strip.
foreach partition $partitions {
  set index [string range $partition end end]
  foreach iterm [[$block findInst $partition] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match lnk_* $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set port [string map [list lnk_ lnk${index}_] $pin]
    set box [$iterm getBBox]
    place_pin -pin_name $port -layer $pin_layer_horizontal \
      -location "0 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]" \
      -pin_size "[microns [$box dx]] [microns [$box dy]]" -force_to_die_boundary
  }
}

# taps
# rows are cut a whole channel above and below every macro, so that the channels between
# partitions hold no row.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $port_channel

# power grid
# M6 and M7 run over the partitions and join their M5 supply pins, and M7 holds the pins.
# vias between M6 and M7 are spread to 80 nm, because the default array breaks V6 spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 8.64 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
define_pdn_grid -name pool_macros -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid pool_macros -layers {M4 M5}
define_pdn_grid -name partitions -macro -cells rob_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M6}
pdngen

# other pins
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}
set y [expr {$height - $edge_margin}]
foreach partition $partitions {
  set index [string range $partition end end]
  set_io_pin_constraint -region right:[expr {$y - $partition_height}]-$y -pin_names [port_names rel${index}_*]
  set y [expr {$y - $partition_height - $port_channel}]
}
set middle [expr {$height / 2}]
place_pin -pin_name core_clk -layer $pin_layer_horizontal -location "$width $middle" -force_to_die_boundary
set_io_pin_constraint -region right:[expr {$middle - 4}]-[expr {$middle + 4}] -pin_names [port_names core_rst_n]
set_io_pin_constraint -region top:* -pin_names [port_names ring_*]
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_* test_mode}]
# the pins are placed after the power grid, so that they keep clear of its straps: placed
# before it, pins on the north and south edges overlapped the ends of M5 straps, which left 16
# shorts that detailed routing could not clear. they also stand at least 0.288 um apart: at
# the default two tracks, scan ports of three partitions' chains met within 0.15 um.
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0 -min_distance 0.288
