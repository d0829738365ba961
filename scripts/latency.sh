#!/bin/sh
# usage: latency.sh LOG
# reads the log of the latency run with its monitor, which counts the core cycles from the
# FIFO read to the first beat on the channel
log=$1
if [ ! -s "$log" ]; then
  echo "FAIL latency: ${log:-no log given} is missing"
  exit 1
fi

awk -v file="$log" '
  /^test [a-z_]+ seed [0-9]+ core period [0-9.]+ ns/ { test = $2 }
  /^latency from read: worst bypass [0-9]+ cycles/ { bypass = $6; seen_bypass = 1; bypass_from = $0; sub(/^[^(]*/, "", bypass_from) }
  /^latency from read: worst held [0-9]+ cycles/ { held = $6; seen_held = 1; held_from = $0; sub(/^[^(]*/, "", held_from) }
  /^ERROR: / { errors++; if (!first_error) first_error = $0 }
  /^BENCH / { verdict = $0 }
  END {
    if (test != "latency") { printf "FAIL latency: %s is not the log of a latency run\n", file; exit 1 }
    failed = 0
    if (seen_bypass) {
      printf "%s latency bypass: %d core cycles from the FIFO read %s in %s, limit 9\n", bypass <= 9 ? "PASS" : "FAIL", bypass, bypass_from, file
      failed += bypass > 9
    } else { printf "FAIL latency: %s lacks the bypass figure\n", file; failed++ }
    if (seen_held) {
      printf "%s latency held: %d core cycles from the FIFO read %s in %s, limit 13\n", held <= 13 ? "PASS" : "FAIL", held, held_from, file
      failed += held > 13
    } else { printf "FAIL latency: %s lacks the held figure\n", file; failed++ }
    if (errors) { printf "FAIL latency: %d errors in %s, the first: %s\n", errors, file, first_error; failed++ }
    if (verdict != "BENCH PASS") { printf "FAIL latency: the run in %s did not end with BENCH PASS\n", file; failed++ }
    exit failed > 0
  }' "$log"
