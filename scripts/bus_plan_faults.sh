#!/bin/bash
# Bus plan check against damaged layouts
set -uo pipefail
cd "$(dirname "$0")/.."

top=${TOP_DB:-build/dcu_top/final.odb}
scratch=${BUS_PLAN_FAULTS_DIR:-build/checks/bus_plan_faults}
mkdir -p "$scratch"
failed=0

# Run the check on one damaged copy and expect the item to fail
expect_failure() {
  local fault=$1 item=$2
  local log=$scratch/$fault.log
  echo "bus plan faults: damaging $top ($fault)"
  if ! TOP_DB=$top FAULT=$fault FAULT_DB=$scratch/$fault.odb \
      openroad -no_init -no_splash -exit -threads 2 scripts/bus_plan_faults.tcl > "$scratch/$fault.edit.log" 2>&1; then
    echo "FAIL $fault: the layout could not be damaged, see $scratch/$fault.edit.log"
    failed=1
    return
  fi
  TOP_DB=$scratch/$fault.odb openroad -no_init -no_splash -exit -threads 2 scripts/check_bus_plan.tcl > "$log" 2>&1
  if grep -q "^bus plan: FAIL $item" "$log"; then
    echo "PASS $fault: $(grep -m1 "^bus plan: FAIL $item" "$log" | cut -c1-200)"
  else
    echo "FAIL $fault: the check did not fail '$item', see $log"
    failed=1
  fi
}

expect_failure credit_gate "stations of engine0_eg"
expect_failure clock_gate "stations of engine0_eg"
exit $failed
