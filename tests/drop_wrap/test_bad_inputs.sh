#!/usr/bin/env bash
# Bad-input tests of the drop counter wrap check
set -uo pipefail
cd "$(dirname "$0")/../.."

sim=${1:-build/drop/sim/obj/sim}
work=build/drop/logs/wrap_cases
mkdir -p "$work"
caught=0

# Count a case as caught only if the check failed with the expected reason
expect() {
  local name=$1 pattern=$2
  shift 2
  echo "drop wrap bad inputs: $name started"
  bash scripts/drop_wrap.sh --log "$work/$name.sim.log" "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$work/$name.log"; then
    echo "drop wrap bad inputs: $name caught: $(grep -m 1 '^drop wrap: FAIL' "$work/$name.log")"
    caught=$((caught + 1))
  else
    echo "drop wrap bad inputs: $name NOT caught (exit $status), see $work/$name.log"
  fi
}

# Discard alone passes the bench but never drops
expect no_wrap "^drop wrap: FAIL no DROP_COUNT\[3\] read" "$sim" +test=discard

# An unknown test makes the bench fail
expect bench_fail "^drop wrap: FAIL [0-9]+ error lines" "$sim" +test=discard,drop_unknown

# The wrap cut short by the time limit
expect time_out "^drop wrap: FAIL time-out after 3 s" --seconds 3 "$sim" +test=discard,drop_wrap

# A missing build
expect no_sim "^drop wrap: FAIL no simulator" "$work/missing_sim" +test=discard,drop_wrap

echo "drop wrap bad inputs: $caught of 4 caught"
[ "$caught" -eq 4 ]
