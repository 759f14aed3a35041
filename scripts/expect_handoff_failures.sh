#!/usr/bin/env bash
# Broken hand-off packages that the check must catch
set -uo pipefail
folder=$1
shift
if [ $# -eq 0 ]; then
  echo "expect_handoff_failures: no case"
  exit 1
fi
mkdir -p "$folder/logs"
for case in "$@"; do
  expect=$(sed -n 's/^# expect: //p' "$case")
  log=$folder/logs/$(basename "$case" .py).log
  echo "== $case: expecting FAIL $expect"
  if CASE=$case python3 scripts/check_handoff.py "$folder" > "$log" 2>&1; then
    echo "== $case: check passed a broken package"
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
