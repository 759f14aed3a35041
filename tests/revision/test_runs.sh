#!/usr/bin/env bash
# Flat timing and the reset simulation, each pointed at the other revision's
# netlists, must stop with a FAIL line that names the revision they read
set -uo pipefail
cd "$(dirname "$0")/../.."

base=${BASE_ROOT:-build}
drop=${DROP_ROOT:-build/drop/work/build}
work=${WORK:-build/revision_cases}
rm -rf "$work"
mkdir -p "$work"
caught=0

label="revision cases"
source tests/expect_case.sh

# The base build asked for as the drop revision, and the drop build as the base
for case in "$base drop base" "$drop base drop"; do
  set -- $case
  root=$1 asked=$2 read=$3
  FLAT_ROOT=$root FLAT_OUT=$work/flat_$asked REVISION=$asked bash scripts/flat_timing.sh \
    > "$work/flat_$asked.log" 2>&1
  expect "flat_$asked" $? "^flat_timing: FAIL revision $read .* asks for the $asked revision"
  python3 scripts/reset_xsim.py --top "$root/xbar_top/final.v" --slice "$root/xbar_slice/final.v" \
    --queue "$root/xbar_queue/final.v" --revision "$asked" --work "$work/reset_$asked" \
    > "$work/reset_$asked.log" 2>&1
  expect "reset_$asked" $? "^reset xsim: FAIL revision $read .* asks for the $asked revision"
done

echo "revision cases: $caught of 4 caught"
[ "$caught" -eq 4 ]
