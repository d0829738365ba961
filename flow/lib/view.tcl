# read a saved stage as DEF, for sessions that cannot read the layout database
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set build $build_root/$level
source flow/$level/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach block $blocks {
  read_lef $::build_root/$block/$block.lef
}
