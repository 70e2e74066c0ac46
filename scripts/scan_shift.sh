#!/usr/bin/env bash
# Scan shift through the chains of both levels

set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 ENGINE_DATABASE [TOP_DATABASE]"
  echo "scan: FAIL, no engine database given"
  exit 1
fi
engine_database=$1
top_database=${2:-}
out=${SCAN_SHIFT_DIR:-build/checks/scan_shift}
source scripts/cell_models.sh
models="$cell_models $sram_models"

fail() {
  echo "scan: FAIL, $*"
  exit 1
}

# Find the tools and inputs
for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$engine_database" $top_database $models $sequential_models; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$out" || fail "cannot create $out"
if [ -n "$top_database" ]; then
  echo "scan: dcu_engine from $engine_database, dcu_top from $top_database"
else
  echo "scan: dcu_engine from $engine_database, no top database given, so dcu_top is not checked"
fi

# Copy the sequential models with a clock-to-output delay
problem=$(delayed_sequential_models "$out/seq_models.v") || fail "$problem"
models="$models $out/seq_models.v"

# Trace, compile and shift one level
run_level() {
  local level=$1 database=$2 report=$3 chains=$4
  local dir=$out/$level started=$SECONDS status
  mkdir -p "$dir" || fail "cannot create $dir"
  rm -f "$dir/chains.txt" "$dir/netlist.v" "$dir/sim.vvp" "$dir/sim.log"

  # Write the netlist and trace the chains
  echo "scan: $level, reading $database"
  local trace_env=(DATABASE="$database" NETLIST="$dir/netlist.v" CHAINS="$dir/chains.txt")
  [ $level = dcu_top ] && trace_env+=(ENGINE_CHAINS="$out/dcu_engine/chains.txt")
  env "${trace_env[@]}" timeout 900 openroad -no_init -threads 1 -exit scripts/scan_chains.tcl > "$dir/openroad.log" 2>&1
  status=$?
  grep '^scan:' "$dir/openroad.log"
  [ $status -eq 0 ] || fail "$level, openroad stopped with status $status, see $dir/openroad.log"
  [ -f "$dir/chains.txt" ] && [ "$(wc -l < "$dir/chains.txt")" -eq $chains ] \
    || fail "$level, the trace did not give $chains chains"
  grep -q "^module $level " "$dir/netlist.v" || fail "$level, $dir/netlist.v has no module $level"

  # Compare the own chains with the flow's chain report
  [ -f "$report" ] || fail "$level, no chain report at $report to compare the chains with"
  if [ -f "$report" ]; then
    while read -r index length parity; do
      [ "$index" -ge 5 ] && continue
      polarity=$([ "$parity" -eq 1 ] && echo inverted || echo true)
      line=$(grep "^chain $index " "$report") || fail "$level, chain $index is missing from $report"
      read -r _ _ _ _ _ flops _ reported <<< "$line"
      [ "$flops" = "$length" ] && [ "$reported" = "$polarity" ] \
        || fail "$level, chain $index is $length flops $polarity in the netlist, $flops flops $reported in $report"
    done < "$dir/chains.txt"
    echo "scan: $level, chains 0 to 4 agree with $report"
  fi

  # Compile the netlists with the kit's cell models
  local netlists=$dir/netlist_rvt.v defines=""
  map_flavours "$dir/netlist.v" "$dir/netlist_rvt.v" || fail "$level, cannot map the cell flavours"
  if [ $level = dcu_top ]; then
    netlists="$netlists $out/dcu_engine/netlist_rvt.v"
    defines=-DSCAN_TOP
  fi
  echo "scan: $level, compiling with $(iverilog -V 2>&1 | head -n 1)"
  if ! timeout 900 iverilog -g2012 $defines -o "$dir/sim.vvp" -s scan_shift_tb scripts/scan_shift_tb.sv $netlists $models \
      > "$dir/compile.log" 2>&1; then
    grep -v 'sorry: ifnone with an edge' "$dir/compile.log" | head -n 20
    fail "$level, Icarus could not compile the netlist, see $dir/compile.log"
  fi

  # Shift the patterns
  # The top's patterns change one bit in eight rather than one in two, which
  # keeps the logic behind its 24,000 flops quieter and its run time near 4 minutes.
  local plusargs toggle=2
  [ $level = dcu_top ] && toggle=8
  plusargs="$(awk '{printf " +length%d=%d +inverted%d=%d", $1, $2, $1, $3}' "$dir/chains.txt") +toggle=$toggle"
  echo "scan: $level, simulating $chains chains"
  timeout 1800 vvp -n "$dir/sim.vvp" $plusargs 2>&1 | tee "$dir/sim.log" | sed -u "s/^scan: /scan: $level, /"
  status=${PIPESTATUS[0]}
  [ $status -eq 0 ] || fail "$level, simulation stopped with status $status (124 is the time-out)"
  grep -q 'FAIL' "$dir/sim.log" && fail "$level, see $dir/sim.log"
  grep -q '^scan: PASS$' "$dir/sim.log" || fail "$level, the testbench did not finish"
  echo "scan: $level, every chain shifts, $((SECONDS - started)) s"
}

run_level dcu_engine "$engine_database" "${SCAN_REPORT:-$(dirname "$engine_database")/reports/scan_chains.rpt}" 5
if [ -n "$top_database" ]; then
  run_level dcu_top "$top_database" "${SCAN_TOP_REPORT:-$(dirname "$top_database")/reports/scan_chains.rpt}" 25
  echo "scan: pass, dcu_engine ($engine_database) and dcu_top ($top_database)"
else
  echo "scan: pass, dcu_engine ($engine_database) only, dcu_top not checked"
fi
