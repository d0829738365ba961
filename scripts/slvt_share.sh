#!/bin/sh
# usage: slvt_share.sh TOP_THRESHOLD PARTITION_THRESHOLD
# reads the threshold reports of the flow (lines "R|L|SL COUNT SHARE%") of both levels and
# holds each level, and the whole die with eight partitions, to the SLVT limit
top=$1
partition=$2
for report in "$top" "$partition"; do
  if [ ! -s "$report" ]; then
    echo "FAIL slvt: ${report:-no threshold report given} is missing"
    exit 1
  fi
done
awk -v top="$top" -v partition="$partition" '
  FNR == 1 { file = FILENAME; level = (file == top) ? "top" : "partition" }
  NF == 3 && $1 ~ /^(R|L|SL)$/ && $2 ~ /^[0-9]+$/ {
    count[level, $1] = $2
    total[level] += $2
    next
  }
  { printf "FAIL slvt: unparsed line in %s: %s\n", file, $0; bad = 1 }
  END {
    if (bad) exit 1
    for (l = 1; l <= 2; l++) {
      level = l == 1 ? "top" : "partition"
      if (!((level, "R") in count) || !((level, "L") in count) || !((level, "SL") in count) || total[level] == 0) {
        printf "FAIL slvt: the %s report lacks a flavour or has no cells\n", level
        exit 1
      }
    }
    limit = 28.0
    failed = 0
    share = 100.0 * count["top", "SL"] / total["top"]
    printf "%s slvt top: %.1f%% (%d of %d cells) in %s, limit 28%%\n", share <= limit ? "PASS" : "FAIL", share, count["top", "SL"], total["top"], top
    failed += share > limit
    share = 100.0 * count["partition", "SL"] / total["partition"]
    printf "%s slvt partition: %.1f%% (%d of %d cells) in %s, limit 28%%\n", share <= limit ? "PASS" : "FAIL", share, count["partition", "SL"], total["partition"], partition
    failed += share > limit
    slvt = count["top", "SL"] + 8 * count["partition", "SL"]
    cells = total["top"] + 8 * total["partition"]
    share = 100.0 * slvt / cells
    printf "%s slvt all levels: %.1f%% (%d of %d cells, the top and eight partitions), limit 28%%\n", share <= limit ? "PASS" : "FAIL", share, slvt, cells
    failed += share > limit
    exit failed > 0
  }' "$top" "$partition"
