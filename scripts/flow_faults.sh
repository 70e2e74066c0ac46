#!/bin/bash
# Engine flow and floorplan checks against damaged inputs
set -uo pipefail
cd "$(dirname "$0")/.."

engine=build/dcu_engine
scratch=build/flow_faults
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

# Run one damaged case and expect it to stop with the given message
expect_failure() {
  local name=$1 message=$2
  shift 2
  local log=$scratch/$name/run.log
  mkdir -p "$scratch/$name/logs" "$scratch/$name/reports"
  echo "fault $name: expecting '$message'"
  if "$@" >"$log" 2>&1; then
    echo "FAIL $name: the run passed"
    failed=$((failed + 1))
  elif grep -q -- "$message" "$log"; then
    echo "PASS $name: $(grep -m1 -- "$message" "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: stopped without '$message', see $log"
    failed=$((failed + 1))
  fi
}

stage() {
  local name=$1 script=$2 sdc=${3:-flow/dcu_engine/func.sdc}
  DESIGN=dcu_engine STAGE_DIR=$scratch/$name SDC_FILE=$sdc FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} NUM_CORES=4 \
    openroad -no_init -exit -threads 4 flow/scripts/$script.tcl
}

edit() {
  local fault=$1 input=$2 output=$3
  mkdir -p "$(dirname "$output")"
  FAULT=$fault FAULT_IN=$input FAULT_OUT=$output openroad -no_init -exit scripts/fault_edit.tcl >/dev/null 2>&1
}

check() {
  local name=$1
  STAGE_DIR=$engine FLOORPLAN_DB=${FLOORPLAN_DB:-$engine/1_floorplan.odb} PLACED_DB=${PLACED_DB:-$engine/6_detail_place.odb} \
    openroad -no_init -exit scripts/check_floorplan.tcl
}

# Constraints that name a missing port
mkdir -p "$scratch/sdc_typo"
cp $engine/synth.v "$scratch/sdc_typo/"
sed "s|flow/dcu_engine/budgets.tcl|$scratch/sdc_typo/budgets.tcl|" flow/dcu_engine/func.sdc >"$scratch/sdc_typo/func.sdc"
sed 's/{eg_credit}/{eg_credt}/' flow/dcu_engine/budgets.tcl >"$scratch/sdc_typo/budgets.tcl"
expect_failure sdc_typo "FLW-0002" stage sdc_typo floorplan "$scratch/sdc_typo/func.sdc"

# Constraints that leave the egress outputs without a delay
mkdir -p "$scratch/unconstrained"
cp $engine/synth.v "$scratch/unconstrained/"
sed "s|flow/dcu_engine/budgets.tcl|$scratch/unconstrained/budgets.tcl|" flow/dcu_engine/func.sdc >"$scratch/unconstrained/func.sdc"
grep -v '^ *eg_beats ' flow/dcu_engine/budgets.tcl >"$scratch/unconstrained/budgets.tcl"
expect_failure unconstrained "FLW-0003" stage unconstrained floorplan "$scratch/unconstrained/func.sdc"

# Overlapping register files and an open supply pin, caught before global placement
edit macro_overlap $engine/3_scan_swap.odb "$scratch/macro_overlap/3_scan_swap.odb"
expect_failure macro_overlap "FLW-0004" stage macro_overlap global_place
edit supply_open $engine/3_scan_swap.odb "$scratch/supply_open/3_scan_swap.odb"
expect_failure supply_open "FLW-0005" stage supply_open global_place

# Floorplan check, one damaged database a check
edit utilization $engine/1_floorplan.odb "$scratch/utilization/1_floorplan.odb"
FLOORPLAN_DB=$scratch/utilization/1_floorplan.odb expect_failure utilization "FAIL utilization" check utilization
for fault in moved_macro slvt keepout pins layers scan; do
  edit $fault $engine/6_detail_place.odb "$scratch/$fault/6_detail_place.odb"
  case $fault in
    moved_macro) message="FAIL macros" ;;
    *) message="FAIL $fault" ;;
  esac
  PLACED_DB=$scratch/$fault/6_detail_place.odb expect_failure $fault "$message" check $fault
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
