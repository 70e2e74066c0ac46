#!/usr/bin/env bash
# Read the handed-off engine SDC files
# Usage: handoff_read.sh ENGINE_HANDOFF_DIR LOG_DIR

set -uo pipefail
engine=$(realpath "$1")
logs=$(realpath -m "$2")
checkout=$(realpath "$(dirname "$0")/..")
script=$checkout/scripts/handoff_read.tcl
mkdir -p "$logs"

# Work in an empty folder outside the checkout
# A relative path in a file then finds nothing of the repository.
scratch=$(mktemp -d /tmp/dcu_handoff_read.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
case "$scratch/" in
  "$checkout"/*) echo "handoff read: $scratch is inside the checkout"; exit 1 ;;
esac

failed=0
count=0
for mode in func shift; do
  for corner in SS TT FF; do
    sdc=$engine/dcu_engine_${mode}_$corner.sdc
    log=$logs/handoff_read_${mode}_$corner.log
    count=$((count + 1))
    if [ ! -f "$sdc" ]; then
      echo "handoff read: FAIL $sdc is missing"
      failed=$((failed + 1))
      continue
    fi
    (cd "$scratch" && HANDOFF_ENGINE=$engine HANDOFF_SDC=$sdc HANDOFF_CORNER=$corner HANDOFF_MODE=$mode \
      FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} sta -no_init -no_splash -exit "$script") > "$log" 2>&1
    result=$?
    line=$(grep -E '^handoff read: (PASS|FAIL)' "$log" | tail -n 1)
    if [ $result -ne 0 ] || ! echo "$line" | grep -q PASS || grep -qE '^\[ERROR|^Error' "$log"; then
      echo "handoff read: FAIL $(basename "$sdc"), see $log"
      [ -n "$line" ] && echo "  $line"
      failed=$((failed + 1))
    else
      echo "$line"
    fi
  done
done
echo "handoff read: $((count - failed)) of $count engine SDC files read outside the checkout"
[ $failed -eq 0 ]
