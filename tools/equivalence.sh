#!/bin/sh
# usage: equivalence.sh LEVEL NETLIST "CLOCKS" "MACROS" BLACKBOX THREADS RTL...
set -e
level=$1
netlist=$2
clocks=$3
macros=$4
blackbox=$5
threads=$6
shift 6

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in LVT RVT SLVT; do
  libs="$libs $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
  libs="$libs $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  libs="$libs $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
done
for macro in $macros; do
  libs="$libs $nldm/$macro.lib"
done
liberty="[$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
clock="[$(echo $clocks | sed 's/ /, /g')]"

folder=$(realpath "${BUILD:-build}/$level")
rm -rf "$folder/equivalence"
mkdir -p "$folder/equivalence"
box=""
if [ "$blackbox" != "-" ]; then
  box="--blackbox $blackbox"
fi

# synthesis against the RTL
# registers are compared free, guided by the stages of synthesis, with the control rule
# off because every level has several clocks.
gatesyn ref --top "$level" $(for lib in $libs; do echo --lib "$lib"; done) $box \
  --findings "$folder/equivalence/findings.txt" -o "$folder/equivalence/reference.v" "$@"
cp "$folder/synth.v" "$folder/equivalence/synth.v"

# where the reference holds an x (a read past the end of an array, say), synthesis may give
# it any value, so the proof lets it
golden_x=free
if grep -q -E "^(x|undriven|full_case|parallel_case) " "$folder/equivalence/findings.txt"; then
  golden_x=dont_care
fi
cat > "$folder/equivalence/synthesis.yaml" <<JOB
input_paths:
  - ['equivalence/reference.v', 'equivalence/reference.v.boxes']
  - ['equivalence/synth.v', 'equivalence/reference.v.boxes']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: $liberty
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clock
control_rule: off
hints: ['stages']
report_json: 'equivalence/synthesis.json'
threads: $threads
budget_wall_s: 1800
JOB

# layout against synthesis
# the layout's netlist has scan chains that the RTL ties off, so both netlists are compared
# register by register in functional use: scan_en and test_mode are held at 0, and scan_out
# becomes an inner wire of both.
for design in synth netlist; do
  source=$folder/synth.v
  if [ "$design" = netlist ]; then
    source=$netlist
  fi
  perl -0pe 's/\n(\s*)output (\[\d+:0\] scan_out;)/\n$1wire $2/; s/,\s*scan_out\s*\)/)/; s/(module \w+ \([^)]*?)\bscan_out,\s*/$1/s' \
    "$source" > "$folder/equivalence/${design}_functional.v"
done
cat > "$folder/equivalence/layout.yaml" <<JOB
input_paths:
  - ['equivalence/synth_functional.v', 'equivalence/reference.v.boxes']
  - ['equivalence/netlist_functional.v', 'equivalence/reference.v.boxes']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: $liberty
registers: paired
clock: $clock
control_rule: off
constants: {scan_en: 0, test_mode: 0}
ignored_cells: [TAPCELL_ASAP7_75t_R]
report_json: 'equivalence/layout.json'
threads: $threads
budget_wall_s: 1800
JOB

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below, and only status 0 passes
cd "$folder"
eqcheck --config equivalence/synthesis.yaml
eqcheck --config equivalence/layout.yaml
