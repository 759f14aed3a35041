#!/usr/bin/env bash
# Broken cases that a check must catch
set -uo pipefail
check=$1
shift
logs=build/$LEVEL/logs
mkdir -p "$logs"
if [ $# -eq 0 ]; then
  echo "expect_failures: no case for $LEVEL"
  exit 1
fi
for case in "$@"; do
  expect=$(sed -n 's/^# expect: //p' "$case")
  log=$logs/$(basename "$case" .tcl).log
  echo "== $case: expecting FAIL $expect"
  if CASE=$case openroad -exit -no_init -threads "${THREADS:-4}" "$check" > "$log" 2>&1; then
    echo "== $case: check passed a broken layout"
    exit 1
  fi
  if ! grep -q "^FAIL  *$expect" "$log"; then
    echo "== $case: check failed, but not on $expect"
    tail -n 5 "$log"
    exit 1
  fi
  grep "^FAIL" "$log"
  echo "== $case: caught"
done
