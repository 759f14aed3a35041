#!/usr/bin/env bash
# Apply script against the frozen base and against changed copies of it
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

# Copy what apply.sh reads into a folder of its own
make_copy() {
  mkdir -p "$1/eco"
  cp -r "$root/rtl" "$root/tb" "$root/model" "$1/"
  cp -r "$root/eco/drop" "$1/eco/"
}

# Run apply.sh in a copy and compare the outcome with the expected one
check() {
  local name=$1 expect=$2 copy=$scratch/$1 rc
  "$copy/eco/drop/apply.sh" "$copy/out" > "$copy.log" 2>&1
  rc=$?
  if [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && [ -d "$copy/out/rtl" ] && [ -d "$copy/out/tb" ] && [ -d "$copy/out/model" ]; then
      echo "test_apply: $name: applied as expected"
      return
    fi
  elif [ $rc -ne 0 ] && [ ! -e "$copy/out/rtl" ] && [ ! -e "$copy/out/model" ] && [ -z "$(ls -A "$copy/out/tb" 2>/dev/null)" ]; then
    echo "test_apply: $name: refused as expected ($(grep -m1 'FAILED\|exists' "$copy.log"))"
    return
  fi
  echo "test_apply: $name: FAILED (exit $rc, expected $expect), last lines of its log:"
  tail -n 5 "$copy.log"
  failures=$((failures + 1))
}

# frozen base
make_copy "$scratch/base"
check base pass

# one line of the testbench changed inside a hunk
make_copy "$scratch/tb_changed"
sed -i 's/localparam int STALL_TIMEOUT = 1500;/localparam int STALL_TIMEOUT = 1501;/' "$scratch/tb_changed/tb/xbar_tb.sv"
check tb_changed fail

# a line added at the top of the model, so every hunk lands at an offset
make_copy "$scratch/model_moved"
sed -i '1i // moved' "$scratch/model_moved/model/xbar_model.sv"
check model_moved fail

# an earlier testbench copy in the way
make_copy "$scratch/out_exists"
mkdir -p "$scratch/out_exists/out/tb"
check out_exists fail

if [ $failures -ne 0 ]; then
  echo "test_apply: $failures of 4 cases failed"
  exit 1
fi
echo "test_apply: 4 of 4 cases as expected"
