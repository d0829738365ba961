#!/bin/sh
# builds and runs every unit bench in tests/unit; a bench passes when it exits 0,
# prints a line with PASS and none with FAIL
cd "$(dirname "$0")/.."
out=build/unit
mkdir -p $out
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl="rtl/rob_pkg.sv $(ls rtl/*.sv | grep -v rob_pkg.sv)"
models="sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/fakeregfile_64x64.v"
[ -f "$cells" ] || { echo "missing $cells"; exit 1; }

run() {
  name=$1
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --timescale 1ps/1ps -Mdir $out/$name --top-module $name -o $name \
      $rtl $models $cells tests/unit/$name.sv > $out/$name.build.log 2>&1; then
    echo "FAIL $name (build)"
    return 1
  fi
  $out/$name/$name > $out/$name.log 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q PASS $out/$name.log && ! grep -q FAIL $out/$name.log; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $status)"
    tail -n 5 $out/$name.log
    return 1
  fi
}

passed=0
failed=0
for bench in tests/unit/*_tb.sv; do
  name=$(basename $bench .sv)
  if run $name; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
