#!/usr/bin/env bash
# Overflow left by global routing: route_overflow.sh LOG
set -uo pipefail

log=$1
[ -f "$log" ] || { echo "route_overflow: FAIL  no log $log"; exit 1; }

# Read the last final congestion report
overflow=$(awk '/Final congestion report/ {final = 1} final && /^Total/ {value = $NF; final = 0} END {print value}' "$log")
if ! [[ "$overflow" =~ ^[0-9]+$ ]]; then
  echo "route_overflow: FAIL  no congestion report in $log"
  exit 1
fi
echo "route_overflow: $overflow tracks in $log"
if [ "$overflow" -ne 0 ]; then
  echo "route_overflow: FAIL  overflow left for detailed routing"
  exit 1
fi
echo "route_overflow: pass"
