#!/bin/sh
# usage: latency.sh LOG
# reads the log of the top-level bench's latency run and turns the margin that the bench
# prints for each figure into core cycles after the FIFO read
log=$1
if [ ! -s "$log" ]; then
  echo "FAIL latency: ${log:-no bench log given} is missing"
  exit 1
fi

# the bench's bounds stand exactly 9 and 13 core cycles after the FIFO read, so a margin of
# M ps inside a bound is a latency of (bound - M / period) cycles
awk -v file="$log" '
  /^test [a-z_]+ seed [0-9]+ core period [0-9.]+ ns/ { test = $2; period = $7 * 1000 }
  /^latency: worst bypass beat -?[0-9]+ ps inside its bound/ { bypass = $5; seen_bypass = 1 }
  /^latency: worst held first beat -?[0-9]+ ps inside its bound/ { held = $6; seen_held = 1 }
  /^BENCH PASS/ { passed = 1 }
  END {
    if (test != "latency" || period <= 0) { printf "FAIL latency: %s is not the log of a latency run\n", file; exit 1 }
    if (!seen_bypass || !seen_held) { printf "FAIL latency: %s lacks the %s figure\n", file, seen_bypass ? "held" : "bypass"; exit 1 }
    failed = 0
    cycles = 9 - bypass / period
    printf "%s latency bypass: %.2f core cycles (%d ps inside the bound at %d ps) in %s, limit 9\n", cycles <= 9 ? "PASS" : "FAIL", cycles, bypass, period, file
    failed += cycles > 9
    cycles = 13 - held / period
    printf "%s latency held: %.2f core cycles (%d ps inside the bound at %d ps) in %s, limit 13\n", cycles <= 13 ? "PASS" : "FAIL", cycles, held, period, file
    failed += cycles > 13
    if (!passed) { printf "FAIL latency: the run in %s did not end with BENCH PASS\n", file; failed++ }
    exit failed > 0
  }' "$log"
