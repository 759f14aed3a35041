#!/usr/bin/env bash
# Broken cases that a check must catch
set -uo pipefail
check=$1
shift
logs=${CASE_LOGS:-build/$LEVEL/logs}
mkdir -p "$logs"
if [ $# -eq 0 ]; then
  echo "expect_failures: no case for $check"
  exit 1
fi

# Tcl checks run in OpenROAD, Python checks on the folder in CHECK_ARGS
case $check in
  *.py) runner=(python3 "$check" ${CHECK_ARGS:-}) ;;
  *) runner=(openroad -exit -no_init -threads "${THREADS:-4}" "$check") ;;
esac

for case in "$@"; do
  expect=$(sed -n 's/^# expect: //p' "$case")
  name=$(basename "$case")
  log=$logs/${name%.*}.log
  echo "== $case: expecting FAIL $expect"
  if CASE=$case "${runner[@]}" > "$log" 2>&1; then
    echo "== $case: check passed a broken input"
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
