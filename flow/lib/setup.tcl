set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set build $build_root/$level

source flow/$level/setup.tcl

proc liberty_files {corner} {
  set lib_dir $::platform/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach macro $::macros {
    lappend files $lib_dir/$macro.lib
  }
  foreach block $::blocks {
    lappend files $::build_root/$block/${block}_$corner.lib
  }
  return $files
}

# one corner, or several for repairs that must hold at each of them
proc read_libraries {{corners SS}} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macros {
    read_lef $::platform/lef/$macro.lef
  }
  foreach block $::blocks {
    read_lef $::build_root/$block/$block.lef
  }
  if {[llength $corners] == 1} {
    foreach file [liberty_files $corners] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_constraints {sdc} {
  read_sdc $sdc
  source $::platform/setRC.tcl
}

proc load_stage {stage {corners SS}} {
  read_libraries $corners
  read_db $::build/$stage.odb
  read_constraints $::env(SDC)
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

# tool-specific additions, kept apart so that the flow runs without them
proc hook {name} {
  if {[info exists ::env(HOOKS)] && [file exists $::env(HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(HOOKS)/$name.tcl]
  }
}
