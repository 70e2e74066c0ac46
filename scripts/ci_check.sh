#!/bin/bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
status=0

# Run one step and record its verdict
step() {
  local name=$1
  shift
  echo "start $name"
  local begin=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "pass  $name ($((SECONDS - begin)) s)"
  else
    echo "FAIL  $name ($((SECONDS - begin)) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log"
    return 1
  fi
}

# Check the function: model, four-state reset of the RTL, bench and mutants
function_checks() {
  step model python3 model/test_model.py &&
  step x-reset-rtl env X_RESET_DIR=build/ci/x_reset bash scripts/check_x_reset.sh &&
  step top-bench signoff run signoff/dcu_top.toml --only lock,design,bench,coverage,mutants -j "${MUTANT_JOBS:-8}" --out build/ci/signoff_top &&
  step engine-bench signoff run signoff/dcu_engine.toml --only lock,design,bench -j 2 --out build/ci/signoff_engine
}

# Check the flow: engine through placement, its checks, early sign-off of both levels
flow_checks() {
  step engine-flow make --no-print-directory flow-check NUM_CORES=4 &&
  step top-synth make --no-print-directory top-synth NUM_CORES=4 &&
  step top-views make --no-print-directory top-views ENGINE_ODB=build/dcu_engine/6_detail_place.odb &&
  step top-early signoff run signoff/dcu_top.toml --early build/dcu_top/synth.v -j 4 --out build/ci/early_top
}

function_checks >"$logs/function.out" 2>&1 &
function_job=$!
flow_checks >"$logs/flow.out" 2>&1 &
flow_job=$!

wait $function_job || status=1
cat "$logs/function.out"
wait $flow_job || status=1
cat "$logs/flow.out"

if [ $status -eq 0 ]; then
  echo "CI PASS"
else
  echo "CI FAIL"
fi
exit $status
