#!/usr/bin/env bash
# Flat timing, every mode and corner
set -uo pipefail
cd "$(dirname "$0")/.."
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export FLAT_OUT=${FLAT_OUT:-build/flat_timing}
threads=${THREADS:-4}
root=${FLAT_ROOT:-build}
mkdir -p "$FLAT_OUT"

# The revision of the hierarchy, read from its queueing partition netlist;
# with REVISION set, a netlist of the other revision stops the run
if ! line=$(python3 scripts/netlist_revision.py "$root/xbar_queue/final.v" ${REVISION:+--expect "$REVISION"}); then
  echo "flat_timing: $line"
  echo "flat_timing: 0 passed, 4 failed"
  exit 1
fi
echo "flat_timing: $line"

passed=0
failed=0
for mode in func shift; do
  for corner in ss ff; do
    log=$FLAT_OUT/${mode}_$corner.log
    echo "flat_timing: $mode $corner started"
    if MODE=$mode CORNER=$corner sta -no_init -exit -threads "$threads" scripts/flat_timing.tcl > "$log" 2>&1; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    # Show the session's result, or the end of its log when it stopped early
    if ! grep "^flat_timing: $mode $corner " "$log"; then
      echo "flat_timing: $mode $corner FAIL: no result, last lines of $log:"
      tail -n 10 "$log"
    fi
  done
done

echo "flat_timing: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
