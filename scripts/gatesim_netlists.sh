#!/usr/bin/env bash
# Gate-level bench on the routed netlists

set -uo pipefail
cd "$(dirname "$0")/.."
source scripts/cell_models.sh

if [ $# -ne 2 ]; then
  echo "usage: $0 TOP_NETLIST ENGINE_NETLIST"
  echo "gatesim: FAIL, two netlists expected"
  exit 1
fi
top_netlist=$1
engine_netlist=$2
out=${GATESIM_DIR:-build/checks/gatesim_netlists}
tests=${GATESIM_TESTS:-latency workload credits}
seed=${GATESIM_SEED:-1}
jobs=${GATESIM_JOBS:-4}
limit=${GATESIM_TIMEOUT:-3600}
latency_limit=22
throughput_floor=1990

fail() {
  echo "gatesim: FAIL, $*"
  exit 1
}

# Find the tools and inputs
for tool in verilator make timeout python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$top_netlist" "$engine_netlist" $cell_models $sequential_models $sram_models \
            tb/dcu_tb.sv scripts/gatesim_probe.sv tests/cases/lines_onebeat.hex; do
  [ -f "$file" ] || fail "$file not found"
done
[ -n "$sram_models" ] || fail "no register file models in rtl/models"
mkdir -p "$out" || fail "cannot create $out"
started=$SECONDS
echo "gatesim: dcu_top from $top_netlist, dcu_engine from $engine_netlist"

# Check where dcu_engine comes from
# The top must only instantiate the engine, four times, and the engine netlist
# must be the one file that defines it.
grep -q '^module dcu_top\b' "$top_netlist" || fail "$top_netlist does not define dcu_top"
grep -q '^module dcu_engine\b' "$top_netlist" && fail "$top_netlist defines dcu_engine itself"
grep -q '^module dcu_engine\b' "$engine_netlist" || fail "$engine_netlist does not define dcu_engine"
instances=$(grep -oE '^\s*dcu_engine\s+u_engine[0-9]+\b' "$top_netlist" | awk '{print $2}' | sort | tr '\n' ' ')
[ "$instances" = "u_engine0 u_engine1 u_engine2 u_engine3 " ] \
  || fail "$top_netlist instantiates dcu_engine as '$instances', expected u_engine0 to u_engine3"
for file in $cell_models $sequential_models $sram_models; do
  grep -q '^\s*module\s\+dcu_engine\b' "$file" && fail "$file defines dcu_engine too"
done

# Map the netlists onto the RVT models
map_flavours "$top_netlist" "$out/dcu_top.v" || fail "cannot copy $top_netlist"
map_flavours "$engine_netlist" "$out/dcu_engine.v" || fail "cannot copy $engine_netlist"

# Copy the sequential models with a clock-to-output delay
# Verilator races without it too. The reset synchronizers then release several
# cycles early and the first line never leaves engine 0.
problem=$(delayed_sequential_models "$out/seq_models.v") || fail "$problem"
sources="tb/dcu_tb.sv scripts/gatesim_probe.sv $out/dcu_top.v $out/dcu_engine.v $cell_models $out/seq_models.v $sram_models"

# Build the simulator
# The kit's files declare 1ns/10ps, which would round the bench's 0.8888 ns
# period, so every file runs at 1 ps.
echo "gatesim: compiling with $(verilator --version), $jobs jobs"
rm -rf "$out/obj"
compile_started=$SECONDS
timeout $limit verilator --binary --timing --timescale-override 1ns/1ps -j $jobs \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
  --x-assign unique --x-initial unique --top-module dcu_tb -Itb \
  --Mdir "$out/obj" -o gatesim $sources > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out/obj/gatesim" ]; then
  grep -E '%Error' "$out/compile.log" | head -n 20
  fail "Verilator could not build the simulator (status $status, 124 is the time-out), see $out/compile.log"
fi
echo "gatesim: simulator built in $((SECONDS - compile_started)) s"

# Make sure no RTL crept in
[ -f "$out/obj/Vdcu_tb__verFiles.dat" ] || fail "Verilator wrote no list of the files it read"
grep -E 'rtl/(common|engine|top)/' "$out/obj/Vdcu_tb__verFiles.dat" && fail "RTL files were read into the simulator"

# Read one figure from a log
figure() {
  sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" "$2" | tail -n 1
}

# Run one test
run_test() {
  local test=$1 log=$out/$1.log test_started=$SECONDS status verdict detail cycles value
  local plusargs="+test=$test +seed=$seed +period_ns=0.8888 +verilator+rand+reset+2 +verilator+seed+$seed"
  [ $test = workload ] && plusargs="$plusargs +decode_width=8"
  echo "gatesim: $test, simulating"
  timeout $limit stdbuf -oL "$out/obj/gatesim" $plusargs 2>&1 | tee "$log" | sed -u -n 's/^\[/gatesim:   [/p'
  status=${PIPESTATUS[0]}
  verdict=PASS
  detail=""

  # Check the probe, the status and the bench's own verdict
  value=$(grep -c '^gatesim: engine instance dcu_tb\.dut\.u_engine[0-3]\.engine_probe$' "$log")
  [ "$value" -eq 4 ] || { verdict=FAIL; detail="$detail, $value of 4 engine instances are netlist dcu_engine"; }
  [ $status -eq 0 ] || { verdict=FAIL; detail="$detail, simulator stopped with status $status (124 is the time-out)"; }
  if grep -q '^BENCH FAIL' "$log"; then
    verdict=FAIL
    detail="$detail, $(grep -m 1 '^BENCH FAIL' "$log")"
  elif ! grep -q '^BENCH PASS$' "$log"; then
    verdict=FAIL
    detail="$detail, no BENCH PASS"
  fi
  cycles=$(figure cycles "$log")
  [ -n "$cycles" ] || { verdict=FAIL; detail="$detail, no cycle count"; }

  # Read the test's figures
  case $test in
    latency)
      detail="$detail, engines 0 to 3 take"
      for engine in 0 1 2 3; do
        value=$(figure latency_engine$engine "$log")
        if [ -z "$value" ]; then
          verdict=FAIL
          value=unreadable
        fi
        [ $value = unreadable ] || [ "$value" -le $latency_limit ] || verdict=FAIL
        detail="$detail $value"
      done
      detail="$detail cycles (at most $latency_limit)"
      ;;
    workload)
      value=$(figure lines_per_kcycle "$log")
      if [ -z "$value" ]; then
        verdict=FAIL
        detail="$detail, throughput unreadable"
      else
        [ "$value" -ge $throughput_floor ] || verdict=FAIL
        detail="$detail, $value lines per 1000 cycles (at least $throughput_floor)"
      fi
      ;;
  esac
  echo "gatesim: $test $verdict$detail, ${cycles:-?} cycles in $((SECONDS - test_started)) s"
  [ $verdict = PASS ]
}

# Run the tests
failures=0
for test in $tests; do
  run_test $test || failures=$((failures + 1))
done
echo "gatesim: logs in $out, $((SECONDS - started)) s in all"
[ $failures -eq 0 ] || fail "$failures of $(echo $tests | wc -w) tests failed"
echo "gatesim: pass, $tests on $top_netlist with $engine_netlist"
