#!/bin/sh
# usage: negative_cases.sh LEVELS OUT
# writes into OUT one bad input for each target script, each made from the levels' current
# layouts in LEVELS (LEVELS/rob_port, LEVELS/kobellite_rob) or typed in here
set -e
levels=$1
out=$2
mkdir -p "$out"
partition_clock=$levels/rob_port/clock.def
partition_placed=$levels/rob_port/placed.def
top_placed=$levels/kobellite_rob/placed.def
for def in "$partition_clock" "$partition_placed" "$top_placed"; do
  if [ ! -s "$def" ]; then
    echo "FAIL negative cases: $def is missing"
    exit 1
  fi
done

# every eighth logic cell of the partition renamed as a hold buffer
awk '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  /^NETS / { nets = 1 }
  /^END NETS/ { nets = 0 }
  inside && /^ *- / && $3 !~ /^(TAPCELL|fake)/ && ++logic % 8 == 0 {
    renamed[$2] = "hold" (900000 + logic)
    $2 = renamed[$2]
  }
  nets {
    for (i = 1; i < NF; i++) {
      if ($i == "(" && ($(i + 1) in renamed)) $(i + 1) = renamed[$(i + 1)]
    }
  }
  { print }' "$partition_clock" > "$out/hold_over.def"

# one more row 125 um east of the partition's core, which doubles its width
awk '
  /^DIEAREA/ { $7 = $7 * 3; print; next }
  /^ROW / && !added { print; print "ROW ROW_east asap7sc7p5t 250560 0 N DO 1 BY 1 STEP 54 0 ;"; added = 1; next }
  { print }' "$partition_placed" > "$out/utilization_low.def"

# u_port7 moved 12 um south, away from u_port6
awk '$1 == "-" && $2 == "u_port7" && $3 == "rob_port" { $8 = $8 - 12000 } { print }' "$top_placed" > "$out/channel_wide.def"

# a square die
awk '/^DIEAREA/ { $7 = $8 } { print }' "$top_placed" > "$out/outline_square.def"

# a partition with 30% of its cells in SLVT
printf 'R 6000 60.0%%\nL 1000 10.0%%\nSL 3000 30.0%%\n' > "$out/slvt_over.threshold"

# a bypass beat 400 ps past its bound
cat > "$out/latency_over.log" <<LOG
test latency seed 1 core period 0.833 ns
latency: worst bypass beat -400 ps inside its bound (#3 p0 req src1 seq2)
latency: worst held first beat 1768 ps inside its bound (#24 p0 req src2 seq11 +data)
BENCH PASS
LOG

# the routed partition with the wires of its first signal net taken out, and a router report
# that holds one short, for the route check
partition_final=$levels/rob_port/final.def
if [ -s "$partition_final" ]; then
  awk '
    /^NETS / { nets = 1 }
    /^END NETS/ { nets = 0 }
    nets && /^ *- / && !done { stripping = 1; done = 1; sub(/ *\+ USE SIGNAL$/, " + USE SIGNAL ;"); print; next }
    stripping { if ($0 ~ /;$/) stripping = 0; next }
    { print }' "$partition_final" > "$out/route_unrouted.def"
  printf 'violation type: Short\n\tsrcs: net:_00001_ net:_00002_\n\tbbox = ( 94.7, 71.3 ) - ( 94.8, 71.4 ) on Layer M2\n' \
    > "$out/route_short.drc"
else
  echo "FAIL negative cases: $partition_final is missing"
  exit 1
fi

# a scheduled offset beyond 100 ps
printf 'pins\toffset_ps\tpath\ng_bank*.u_bank.op_*/CLK\t150\tpool macro input registers\n' > "$out/schedule_over.tsv"

# a sign-off folder without parasitics
mkdir -p "$out/no_parasitics/layout"
echo "module rob_port; endmodule" > "$out/no_parasitics/layout/final.v"
echo "wrote the negative cases in $out"
