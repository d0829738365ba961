#!/bin/sh
# usage: check_slack.sh LEVEL STAGE [hold]
# fails when a clock of the stage's slack summary has negative setup slack, or
# negative hold slack when hold is asked for, or when the summary is missing
cd "$(dirname "$0")/.."
level=$1
stage=$2
summary=${BUILD:-build}/$level/$stage.slack
if [ ! -s "$summary" ]; then
  echo "missing $summary"
  exit 1
fi
awk -v hold="$3" -v file="$summary" '
  {
    wns = ""; hold_slack = ""
    for (i = 3; i <= NF; i++) {
      split($i, pair, "=")
      if (pair[1] == "wns") wns = pair[2]
      if (pair[1] == "hold") hold_slack = pair[2]
    }
    if (wns == "" || hold_slack == "") { print "unparsed line in " file ": " $0; bad = 1; next }
    rows++
    printf "%-10s %-9s setup wns %9s ps  hold %7s ps\n", $1, $2, wns, hold_slack
    if (wns + 0 < 0) bad = 1
    if (hold == "hold" && hold_slack + 0 < 0) bad = 1
  }
  END {
    if (rows == 0) { print "no clocks in " file; bad = 1 }
    exit bad
  }' "$summary"
