#!/usr/bin/env bash
# Build and sign off every level

set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_all
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"

# Run one step, keep its log and verdict
# Steps may run in the background, so verdicts go to a file.
step() {
  local name=$1
  shift
  echo "signoff: start $name"
  local begin=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  local result=$?
  local verdict line
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$logs/$name.log" | tail -n 1)
  if [ $result -eq 0 ]; then
    line="pass  $name ($((SECONDS - begin)) s) $verdict"
  else
    line="FAIL  $name ($((SECONDS - begin)) s) $verdict, see $logs/$name.log"
  fi
  echo "$line" >> "$summary"
  echo "signoff: $line"
  return $result
}

# Synthesize the top beside the engine's build
step top-synth make --no-print-directory top-synth &
top_synth_job=$!

# Build the engine
step engine-build make --no-print-directory engine-final engine-views
engine_built=$?
wait $top_synth_job
top_synthesized=$?

# Sign off the engine beside the top's build
# The top's levels check reads the engine's whole run, so it must end first.
engine_signoff_job=
if [ $engine_built -eq 0 ]; then
  step engine-signoff make --no-print-directory engine-signoff &
  engine_signoff_job=$!
fi

top_built=1
if [ $engine_built -eq 0 ] && [ $top_synthesized -eq 0 ]; then
  step top-build make --no-print-directory top-final
  top_built=$?
else
  echo "FAIL  top-build, not started because the engine or the top's synthesis failed" >> "$summary"
fi
[ -n "$engine_signoff_job" ] && wait $engine_signoff_job

# Sign off the top beside the own checks
top_signoff_job=
if [ $top_built -eq 0 ]; then
  step top-signoff make --no-print-directory top-signoff &
  top_signoff_job=$!
fi

step x-reset make --no-print-directory check-x-reset
step x-reset-netlist make --no-print-directory check-x-reset-netlist \
  "X_RESET_NETLISTS=build/dcu_top/final.v build/dcu_engine/final.v"
step slvt make --no-print-directory check-slvt "SLVT_INPUTS=build/dcu_engine/final.odb build/dcu_top/final.odb"
step scan make --no-print-directory check-scan SCAN_DATABASE=build/dcu_engine/final.odb
step channels make --no-print-directory check-channels
step bus-plan make --no-print-directory check-bus-plan
step flat-timing make --no-print-directory check-flat-timing
step bus-plan-faults make --no-print-directory check-bus-plan-faults
step gatesim-netlists make --no-print-directory check-gatesim-netlists GATESIM_JOBS=2
[ -n "$top_signoff_job" ] && wait $top_signoff_job

# Check the drop once both sign-off runs have written their power
step ir make --no-print-directory check-ir

echo
cat "$summary"
! grep -q '^FAIL' "$summary"
