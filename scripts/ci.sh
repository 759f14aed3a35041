#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Unpack the libraries once, before the levels run side by side
make --no-print-directory libs > "$out/libs.log" 2>&1 || { cat "$out/libs.log"; echo "ci: 0 passed, 1 failed"; exit 1; }

run() {
  local name=$1
  shift
  echo "ci: $name started"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "ci: $name passed"
    echo pass > "$out/$name.status"
  else
    echo "ci: $name FAILED, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
    echo fail > "$out/$name.status"
  fi
}

# Start the function checks, the slice flow and the other levels' synthesis together
run function signoff run signoff/xbar_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_ci/function &
run model make --no-print-directory -C model &
run drc_summary bash tests/drc_summary/test.sh &
run netlist_revision bash tests/revision/test.sh &
run slice_flow bash -c '
  make --no-print-directory place LEVEL=xbar_slice THREADS=4 &&
  make --no-print-directory check-floorplan LEVEL=xbar_slice THREADS=4 &&
  make --no-print-directory test-floorplan-check LEVEL=xbar_slice THREADS=4 &&
  signoff run signoff/xbar_slice.toml --early build/xbar_slice/3_place.odb -j 2 --out build/signoff_ci/early_slice' &
run queue_early bash -c '
  make --no-print-directory synth LEVEL=xbar_queue &&
  signoff run signoff/xbar_queue.toml --early build/xbar_queue/synth.v -j 2 --out build/signoff_ci/early_queue' &
run top_early bash -c '
  make --no-print-directory synth LEVEL=xbar_top &&
  signoff run signoff/xbar_top.toml --early build/xbar_top/synth.v -j 2 --out build/signoff_ci/early_top' &
wait

# Summary
passed=$(grep -l pass "$out"/*.status | wc -l)
failed=$(grep -l fail "$out"/*.status | wc -l)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
