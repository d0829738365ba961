#!/bin/sh
# usage: stage.sh STAMP LOG INPUT... -- COMMAND...
stamp=$1
log=$2
shift 2
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift

for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "$(basename "$stamp" .stamp): missing input $file" >&2
    exit 1
  fi
done
# a stage is redone when its inputs' content or its command line changes, whatever the dates
# the build root is left out, so that a copied build folder keeps its stages
command=$(echo "$*" | sed -e "s|BUILD=${BUILD:-build} |BUILD=build |g" -e "s|${BUILD:-build}/|build/|g")
hash=$( { cat $inputs; echo "$command"; } | sha256sum | cut -c1-16)
name=$(basename "$stamp" .stamp)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: inputs unchanged"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -20 "$log" >&2
  echo "$name: failed after $(( $(date +%s) - start )) s" >&2
  exit 1
fi
echo "$name: done in $(( $(date +%s) - start )) s"
echo "$hash" > "$stamp"
