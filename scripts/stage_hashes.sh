#!/bin/sh
# Stage database hashes of both levels, to compare rebuilds stage by stage
# The flow's logs give the first 20 digits of each .odb's sha1.
set -eu
build=${1:-build}
found=0
for level in tsm_tile yabby_tsm; do
  for log in "$build/$level"/logs/asap7/$level/*/[0-9]_*.log; do
    [ -f "$log" ] || continue
    line=$(tail -n 1 "$log")
    case "$line" in
      [0-9]_*) variant=$(basename "$(dirname "$log")")
               echo "$level $variant $line" | awk '{print $1, $2, $3, $NF}'
               found=$((found + 1)) ;;
    esac
  done
done
if [ "$found" -eq 0 ]; then
  echo "no stage logs under $build" >&2
  exit 1
fi
