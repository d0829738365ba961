#!/bin/sh
# usage: negative_cases.sh LEVELS OUT [SIGNOFF_TOP]
# writes into OUT one bad input for each target script, each made from the levels' current
# layouts in LEVELS (LEVELS/rob_port, LEVELS/kobellite_rob) or typed in here, and with the top's
# sign-off run in SIGNOFF_TOP the clock check's cases as well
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

# a held first beat one core cycle past its limit
cat > "$out/latency_over.log" <<LOG
test latency seed 1 core period 0.833 ns
BENCH PASS
latency from read: worst bypass 7 cycles (#1 from the read of #1)
latency from read: worst held 14 cycles (#14 from the read of #13)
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

# skew schedules: one with no rows, one that leaves out the side macros, and one with a row of
# registers on the ordinary tree, 20 ps late so that their mean alone stays within the row's tolerance
signoff_top=${3:-}
if [ -n "$signoff_top" ]; then
  printf 'pins\toffset_ps\tpath\n' > "$out/schedule_empty.tsv"
  { cat "$out/schedule_empty.tsv"
    printf 'g_bank[*].u_bank.u_data_*.u_macro/clk\t-60\tpool data macro inputs, hold at FF\n'
  } > "$out/schedule_unlisted.tsv"
  { cat "$out/schedule_empty.tsv"
    printf 'g_bank[*].u_bank.u_*.u_macro/clk\t-60\tpool macro inputs, hold at FF\n'
    printf 'g_bank[*].u_bank.op_*/CLK\t20\tbank input registers to the pool macros, hold at FF\n'
  } > "$out/schedule_unapplied.tsv"

  # the top's sign-off layout with two clock buffers fed from higher in the tree: the buffer of
  # bank 0's high data macro two nets up, which takes the macro over 100 ps early, and the leaf
  # buffer of one register two nets up, which takes its registers about 70 ps early, an offset
  # that the skew limit alone would pass
  netlist=$signoff_top/layout/final.v
  for file in "$netlist" "$signoff_top/parasitics/SS.spef" "$signoff_top/parasitics/FF.spef"; do
    if [ ! -s "$file" ]; then
      echo "FAIL negative cases: $file is missing"
      exit 1
    fi
  done

  # buffers to move, found from the macro and the register, because the tree's names change with
  # every build
  moves=$(awk -v macro='g_bank[0].u_bank.u_data_high.u_macro' -v register='u_core_reset_pipe.stage[18]$_DFF_P_' '
    function connect(line,    rest, pin, net) {
      rest = line
      while (match(rest, /\.[A-Za-z_0-9]+\([^()]*\)/)) {
        pin = substr(rest, RSTART + 1, RLENGTH - 2)
        rest = substr(rest, RSTART + RLENGTH)
        net = substr(pin, index(pin, "(") + 1)
        pin = substr(pin, 1, index(pin, "(") - 1)
        if (pin == "A") input[cell] = net
        if (pin == "Y") driver[net] = cell
        if ((pin == "clk" || pin == "CLK") && (cell == macro || cell == register)) clock[cell] = net
      }
    }
    function up(net, count) {
      while (count-- > 0 && (net in driver) && (driver[net] in input)) net = input[driver[net]]
      return count < 0 ? net : ""
    }
    /^ [^ ]/ && $3 ~ /^\(/ { cell = $2; sub(/^\\/, "", cell) }
    { connect($0) }
    END {
      macro_buffer = driver[clock[macro]]
      leaf_buffer = driver[clock[register]]
      macro_net = up(input[macro_buffer], 2)
      leaf_net = up(input[leaf_buffer], 2)
      if (macro_buffer != "" && macro_net != "" && leaf_buffer != "" && leaf_net != "")
        print macro_buffer, input[macro_buffer], macro_net, leaf_buffer, input[leaf_buffer], leaf_net
    }' "$netlist")
  if [ -z "$moves" ]; then
    echo "FAIL negative cases: no clock buffer of the pool macro or the register to move in $netlist"
    exit 1
  fi
  echo "clock_moved: buffer, net, new net: $moves"
  # the files are removed first, so that a link left in the folder is never written through
  moved=$out/clock_moved
  mkdir -p "$moved/layout" "$moved/parasitics"
  rm -f "$moved/layout/final.v" "$moved/parasitics/SS.spef" "$moved/parasitics/FF.spef"
  awk -v moves="$moves" '
    BEGIN { count = split(moves, word, " ") }
    /^ [^ ]/ && $3 ~ /^\(/ { cell = $2 }
    {
      for (i = 1; i < count; i += 3) {
        if (cell == word[i]) sub("\\.A\\(" word[i + 1] "\\)", ".A(" word[i + 2] ")")
      }
      print
    }' "$netlist" > "$moved/layout/final.v"

  # each moved input pin joins the parasitics of its new net through 1 ohm from the driver, and
  # its node in the old net is kept as a plain node, so that every loaded driver stays annotated
  for corner in SS FF; do
    awk -v moves="$moves" '
      BEGIN { count = split(moves, word, " ") }
      /^\*NAME_MAP/ { naming = 1 }
      /^\*D_NET/ { naming = 0 }
      naming && NF == 2 { id[$2] = $1 }
      /^\*D_NET/ {
        old = ""
        new = ""
        for (i = 1; i < count; i += 3) {
          if ($2 == id[word[i + 1]]) old = id[word[i]] ":A"
          if ($2 == id[word[i + 2]]) new = id[word[i]] ":A"
        }
        node = $2 ":900000"
        section = ""
        source = ""
        last = 0
      }
      /^\*(CONN|CAP|RES|END)/ { section = $1 }
      old != "" && section == "*CONN" && $2 == old { next }
      old != "" && (section == "*CAP" || section == "*RES") {
        for (i = 2; i <= 3; i++) if ($i == old) $i = node
      }
      new != "" && section == "*CONN" && $1 == "*I" && $3 == "O" { source = $2 }
      new != "" && $1 == "*CAP" { print "*I " new " I" }
      new != "" && section == "*RES" && $1 ~ /^[0-9]+$/ { last = $1 }
      new != "" && $1 == "*END" { print last + 1, source, new, 1 }
      { print }' "$signoff_top/parasitics/$corner.spef" > "$moved/parasitics/$corner.spef"
  done
fi
echo "wrote the negative cases in $out"
