#!/usr/bin/env bash
# Flat timing of the top with its four engines

set -uo pipefail
cd "$(dirname "$0")/.."

out=${FLAT_DIR:-build/checks/flat_timing}
engine_dir=${ENGINE_DIR:-build/dcu_engine}
top_dir=${TOP_DIR:-build/dcu_top}
signoff_dir=${SIGNOFF_DIR:-build/signoff}
engine_lib=${ENGINE_LIB:-$top_dir/views/dcu_engine_SS.lib}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS FF}
clocks=${FLAT_CLOCKS:-auto}
budgets=${FLAT_BUDGETS:-flow/dcu_engine/budgets.tcl}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "flat: FAIL, $*"
  exit 1
}

# Find the tools
for tool in openroad sta timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/*.summary "$out"/*.status "$out"/*.budgets "$out"/*.sides "$out"/*_boundary.txt "$out"/*_groups.txt "$out"/*.rpt
[ -f "$budgets" ] || fail "the budget table $budgets is not found"
echo "flat: engine port budgets from $budgets"

# Pick each level's netlist and parasitics
# A routed level is read from signoff's netlist and SPEF of each corner, then from
# the finish stage's netlist and SPEF, each only when newer than the final database.
# Failing both, and until a level is routed, parasitics are estimated from placement.
pick_level() {
  local level=$1 dir=$2 corner
  if [ -f "$dir/final.odb" ]; then
    local spefs=1
    for corner in $corners; do
      [ "$signoff_dir/$level/parasitics/$corner.spef" -nt "$dir/final.odb" ] || spefs=0
    done
    if [ $spefs -eq 1 ] && [ "$signoff_dir/$level/layout/final.v" -nt "$dir/final.odb" ]; then
      echo "signoff $signoff_dir/$level/layout/final.v"
    elif [ "$dir/final.spef" -nt "$dir/final.odb" ] && [ "$dir/final.v" -nt "$dir/final.odb" ]; then
      echo "flow $dir/final.v"
    else
      echo "estimated $dir/final.odb"
    fi
  elif [ -f "$dir/6_detail_place.odb" ]; then
    echo "estimated $dir/6_detail_place.odb"
  else
    echo "missing $dir"
  fi
}

declare -A source netlist level_dir
for level in dcu_engine dcu_top; do
  dir=$([ $level = dcu_engine ] && echo "$engine_dir" || echo "$top_dir")
  level_dir[$level]=$dir
  read -r kind file <<< "$(pick_level $level "$dir")"
  [ "$kind" = missing ] && fail "$level has neither final.odb nor 6_detail_place.odb in $file"
  source[$level]=$kind
  case $kind in
    signoff)
      netlist[$level]=$file
      echo "flat: $level from $file with signoff's SPEF per corner";;
    flow)
      netlist[$level]=$file
      echo "flat: $level from $file with the finish stage's $dir/final.spef at every corner";;
    estimated)
      netlist[$level]=$out/$level.v
      case $file in
        */final.odb) echo "flat: $level from $file, no current SPEF from signoff or the finish stage, parasitics estimated from placement";;
        *) echo "flat: $level from $file, not routed yet, parasitics estimated from placement";;
      esac
      extra=()
      [ $level = dcu_top ] && extra=(ENGINE_LIB=$engine_lib)
      [ $level = dcu_top ] && { [ -f "$engine_lib" ] || fail "$engine_lib not found"; }
      env DATABASE="$file" NETLIST="$out/$level.v" SPEF="$out/$level.spef" "${extra[@]}" \
        timeout 1200 openroad -no_init -exit -threads 2 scripts/flat_export.tcl > "$out/export_$level.log" 2>&1
      status=$?
      grep '^flat:' "$out/export_$level.log"
      [ $status -eq 0 ] || fail "the export of $level stopped with status $status, see $out/export_$level.log"
      ;;
  esac
done

# Choose the clocks
# Propagated clocks mean something only once both levels have their trees. A placed
# clock net is one wire to every register, tens of nanoseconds long, so before that
# the clocks stay ideal and hold is shown but not judged.
if [ "$clocks" = auto ]; then
  if [ -f "$engine_dir/final.odb" ] && [ -f "$top_dir/final.odb" ]; then
    clocks=propagated
  else
    clocks=ideal
  fi
fi
echo "flat: clocks $clocks"

spef_of() {
  local level=$1 corner=$2
  if [ "${source[$level]}" = signoff ]; then
    echo "$signoff_dir/$level/parasitics/$corner.spef"
  elif [ "${source[$level]}" = flow ]; then
    echo "${level_dir[$level]}/final.spef"
  else
    echo "$out/$level.spef"
  fi
}

# Time one mode and corner
# The engine alone first records the times its own constraints give at its
# boundary cells. A first flat session finds the top's own reference registers
# for its port delays, and the second times the flat design and compares it.
run_pair() {
  local mode=$1 corner=$2 role status=0
  rm -f "$out/reference_${mode}_$corner.txt"
  for role in engine reference top; do
    env FLAT_ROLE=$role MODE=$mode CORNER=$corner CLOCKS=$clocks FLAT_DIR="$out" FLAT_BUDGETS="$budgets" \
      ENGINE_NETLIST="${netlist[dcu_engine]}" ENGINE_SPEF="$(spef_of dcu_engine $corner)" \
      TOP_NETLIST="${netlist[dcu_top]}" TOP_SPEF="$(spef_of dcu_top $corner)" \
      timeout 1800 sta -no_splash -exit scripts/flat_timing.tcl > "$out/${mode}_${corner}_$role.log" 2>&1
    status=$?
    [ $status -eq 0 ] || break
  done
  echo $status > "$out/${mode}_$corner.status"
}

# Run two pairs at a time
pairs=()
for mode in $modes; do
  for corner in $corners; do
    pairs+=("$mode $corner")
  done
done
echo "flat: timing ${#pairs[@]} mode and corner pairs, two at a time"
for pair in "${pairs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  read -r mode corner <<< "$pair"
  run_pair $mode $corner &
done
wait

status=0
for pair in "${pairs[@]}"; do
  read -r mode corner <<< "$pair"
  result=$(cat "$out/${mode}_$corner.status" 2> /dev/null || echo missing)
  grep -h '^flat:' "$out/${mode}_${corner}_engine.log" "$out/${mode}_${corner}_reference.log" "$out/${mode}_${corner}_top.log" 2> /dev/null
  if [ ! -f "$out/${mode}_$corner.summary" ]; then
    echo "flat: FAIL $mode $corner, no result (status $result), see $out/${mode}_${corner}_*.log"
    status=1
  elif [ "$result" != 0 ]; then
    status=1
  fi
done

# Tabulate
printf "flat: %-6s %-6s %10s %10s %10s %10s %8s %6s %6s %8s  %s\n" mode corner "setup WNS" "setup TNS" \
  "hold WNS" "hold TNS" boundary late early worst verdict
cat "$out"/*.summary 2> /dev/null | sed 's/^/flat: /'
echo "flat: times in ps, late and early are boundary checks outside the engine's budget"
[ "$clocks" = ideal ] && echo "flat: hold and early boundary checks not judged, as the clocks are ideal until both levels have their trees"
echo "flat: paths in $out/MODE_CORNER.rpt, boundary checks in $out/MODE_CORNER_boundary.txt, groups in $out/MODE_CORNER_groups.txt"
if [ $status -ne 0 ]; then
  echo "flat: FAIL"
  exit 1
fi
echo "flat: PASS"
