# gatesyn tools/synth.tcl TOP OUT_DIR SDC BLACKBOX FILES...
# BLACKBOX is a module kept as an instance, or "-" for none.
lassign $argv top out_dir sdc blackbox
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# libraries
set_thread_count $::env(THREADS)
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# DFFHQx4 has no scan twin, and scan flops replace the others after the floorplan, so only
# DFFHQN flops may be mapped.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DHL* DLL* DFFL*}

# design
# a synthesis for the size of each unit keeps every module's borders
if {[info exists ::env(KEEP_HIERARCHY)] && $::env(KEEP_HIERARCHY)} {
  set_keep_hierarchy -all -across
}
read_rtl -top $top -ignore_assertions {*}[expr {$blackbox ne "-" ? [list -blackbox $blackbox] : {}}] {*}$sources
set_memory_limit 65536
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/synth.stat
write_register_record $out_dir/synth.registers
report_checks -path_count 20 > $out_dir/synth.timing
