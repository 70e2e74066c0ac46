#!/usr/bin/env bash
# Unknown outputs after reset

set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/cell_models.sh

out=${X_RESET_DIR:-build/checks/x_reset}

fail() {
  echo "x-reset: FAIL, $*"
  exit 1
}

# Find the tools
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot create $out"

# Collect the RTL, or the netlists given
defines=""
if [ $# -eq 0 ]; then
  mode=RTL
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/dcu_top.json"))["files"]))') \
    || fail "cannot read the file list of designs/dcu_top.json"
  sources="$sources scripts/icg_model.v"
else
  mode=netlist
  sources=""
  index=0
  for netlist in "$@"; do
    [ -f "$netlist" ] || fail "$netlist not found"
    if grep -q 'SDFH' "$netlist"; then
      defines="-DSCAN_INSERTED"
      echo "x-reset: $netlist has scan chains, so the scan_out pins are not checked"
    fi
    map_flavours "$netlist" "$out/netlist$index.v" || fail "cannot copy $netlist"
    sources="$sources $out/netlist$index.v"
    index=$((index + 1))
  done
  sources="$sources $cell_models $sequential_models"
fi
sources="$sources $sram_models"
for file in $sources tests/cases/lines_onebeat.hex; do
  [ -f "$file" ] || fail "$file not found"
done

# Compile dcu_top and the testbench
echo "x-reset: compiling dcu_top ($mode) with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -gno-assertions $defines -o "$out/sim.vvp" -s x_reset_tb scripts/x_reset_tb.sv $sources > "$out/compile.log" 2>&1; then
  grep -v -e 'sorry: constant selects in always_' -e 'sorry: ifnone with an edge' "$out/compile.log" | head -n 20
  fail "Icarus could not compile dcu_top ($mode), see $out/compile.log"
fi

# Simulate
echo "x-reset: simulating"
timeout 900 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status (124 is the time-out)"
grep -q 'FAIL' "$out/sim.log" && fail "see $out/sim.log"
grep -q '^x-reset: PASS$' "$out/sim.log" || fail "the testbench did not finish"
echo "x-reset: pass ($mode)"
