#!/usr/bin/env bash
# Drop counter wrap run
set -uo pipefail
cd "$(dirname "$0")/.."

seconds=300
log=
while [ $# -gt 0 ]; do
  case $1 in
    --seconds) seconds=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 2 ]; then
  echo "usage: drop_wrap.sh [--seconds N] [--log FILE] SIM PLUSARG..." >&2
  exit 2
fi
sim=$1
shift
name=$(printf '%s' "$*" | sed 's/^+//; s/ +/ /g' | tr -c 'A-Za-z0-9_,=.-' '_')
log=${log:-build/drop/logs/wrap/$name.log}
mkdir -p "$(dirname "$log")"

fail() {
  echo "drop wrap: FAIL $*"
  exit 1
}

# A missing build fails the check
[ -x "$sim" ] || fail "no simulator at $sim"

# Run at the sign-off's clock period, within a time limit
echo "drop wrap: running $* at 0.8888 ns, limit $seconds s, log in $log"
start=$(date +%s%N)
timeout "$seconds" "$sim" "$@" +period_ns=0.8888 > "$log" 2>&1
status=$?
tenths=$(( ($(date +%s%N) - start) / 100000000 ))
echo "drop wrap: simulator exited with $status after $((tenths / 10)).$((tenths % 10)) s"

# Judge the log as the sign-off's bench does
[ "$status" -eq 124 ] && fail "time-out after $seconds s"
errors=$(grep -cE 'BENCH FAIL|^ERROR at cycle|%Error|%Fatal|Assertion failed' "$log")
if [ "$errors" -gt 0 ]; then
  grep -m 5 -E 'BENCH FAIL|^ERROR at cycle|%Error|%Fatal|Assertion failed' "$log"
  fail "$errors error lines"
fi
[ "$status" -ne 0 ] && fail "simulator exit status $status"
last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
[ "$last" = "BENCH PASS" ] || fail "last line is '$last', not BENCH PASS"

# The queue 3 counter must have been read after its wrap
dropped=$(sed -n 's/.*drop_wrap: [0-9]* cells sent, \([0-9]*\) copies to queue 3 dropped.*/\1/p' "$log" | sort -n | tail -n 1)
[ -n "$dropped" ] || fail "no DROP_COUNT[3] read in the log"
[ "$dropped" -ge 65536 ] || fail "DROP_COUNT[3] read after $dropped drops only, no read after the wrap"
echo "drop wrap: PASS, DROP_COUNT[3] read after $dropped drops ($((dropped % 65536)) after the wrap)"
