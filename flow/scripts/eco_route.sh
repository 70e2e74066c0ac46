#!/usr/bin/env bash
# ECO detailed route attempts
# Usage: eco_route.sh STAGE_DIR THREADS SIGNAL_LAYERS CLOCK_LAYERS [NAME=VALUE ...]

set -uo pipefail
stage_dir=$1
threads=$2
signal_layers=$3
clock_layers=$4
shift 4

# Keep the pins that stopped an earlier ECO route of this build
# A stage killed between attempts takes up where it stopped, and a new ECO
# database of the same build clears the same pins from its first attempt: the
# top's builds at db1fc70, 22e13a0 and 99edc6a stopped on DRT-1231 at the same
# two unchanged register pins, about 40 minutes of attempts each time. A fresh
# build starts with none.
mkdir -p "$stage_dir/logs" "$stage_dir/reports"
placed_sum=$(sha256sum "$stage_dir/9_eco_placed.odb" | cut -d' ' -f1)
kept=$(wc -l < "$stage_dir/reports/eco_blocked_pins.txt" 2>/dev/null || echo 0)
if [ "$(cat "$stage_dir/reports/eco_blocked_pins.sum" 2>/dev/null)" != "$placed_sum" ]; then
  echo "$placed_sum" > "$stage_dir/reports/eco_blocked_pins.sum"
  echo "eco route: keeping $kept cleared pins of an earlier ECO route of this build"
else
  echo "eco route: keeping $kept cleared pins of an earlier run on the same database"
fi

# Route, and on a pin without access start again with its wire cleared
# Each attempt that stops finds one pin; the top's release 1.0 build needed
# three attempts, so five are allowed.
for attempt in 1 2 3 4 5; do
  echo "eco route: attempt $attempt"
  log=$stage_dir/logs/9_eco_route_$attempt.log
  env "$@" ECO_SIGNAL_LAYERS="$signal_layers" ECO_CLOCK_LAYERS="$clock_layers" \
    /usr/bin/time -f '%C: %e s, %M kB' openroad -no_init -exit -threads "$threads" -log "$log" \
    flow/scripts/eco_route.tcl
  result=$?
  [ $result -eq 0 ] && exit 0
  if [ $result -ne 3 ]; then
    echo "eco route: attempt $attempt failed, see $log"
    exit 1
  fi
done
echo "eco route: five attempts stopped on DRT-1231, see $stage_dir/reports/eco_blocked_pins.txt"
exit 1
