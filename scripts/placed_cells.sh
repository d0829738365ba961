#!/bin/sh
# usage: placed_cells.sh TOP_DEF PARTITION_DEF
# counts the placed standard cells of the top and of one partition, and the partitions that
# the top places, and compares the whole with the estimate
top=$1
partition=$2
for def in "$top" "$partition"; do
  if [ ! -s "$def" ]; then
    echo "FAIL placed-cells: ${def:-no DEF given} is missing"
    exit 1
  fi
done

# taps, fillers and decaps carry no logic and are left out, and so are macros and partitions
count() {
  awk -v file="$1" '
    /^COMPONENTS / { inside = 1; declared = $2; next }
    /^END COMPONENTS/ { inside = 0; done = 1 }
    !inside { next }
    /^ *- / { master = $3; statement = "" }
    { statement = statement " " $0 }
    /;[ \t]*$/ {
      seen++
      if (master == "rob_port") partitions++
      else if (master ~ /^(TAPCELL|FILLER|FILLERxp5|DECAP)/ || master ~ /^fake/) physical++
      else if (statement ~ /\+ (PLACED|FIXED|FIRM|COVER) /) placed++
      else unplaced++
    }
    END {
      if (!done || seen != declared) { print "unparsed " file ": " seen + 0 " of " declared + 0 " components read"; exit 1 }
      printf "%d %d %d\n", placed, unplaced, partitions
    }' "$1"
}
top_counts=$(count "$top") || { echo "FAIL placed-cells: $top_counts"; exit 1; }
partition_counts=$(count "$partition") || { echo "FAIL placed-cells: $partition_counts"; exit 1; }
set -- $top_counts $partition_counts
top_cells=$1
top_unplaced=$2
copies=$3
partition_cells=$4
partition_unplaced=$5

# the requirements estimate about 290,000 cells as placed (35,000 at the top and 32,000 in each
# partition), and "about" is held to within 15%
total=$((top_cells + copies * partition_cells))
estimate=290000
awk -v total=$total -v estimate=$estimate -v unplaced=$((top_unplaced + partition_unplaced)) -v copies=$copies \
    -v top="$top" -v partition="$partition" -v top_cells=$top_cells -v partition_cells=$partition_cells 'BEGIN {
  deviation = 100.0 * (total - estimate) / estimate
  ok = deviation <= 15 && deviation >= -15 && unplaced == 0 && copies == 8
  printf "%s placed-cells: %d = %d at the top (%s) + %d x %d per partition (%s), %+.1f%% against the estimate of %d, held to 15%%; %d unplaced\n",
    ok ? "PASS" : "FAIL", total, top_cells, top, copies, partition_cells, partition, deviation, estimate, unplaced
  exit !ok
}'
