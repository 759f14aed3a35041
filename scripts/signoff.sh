#!/usr/bin/env bash
# Full rebuild and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."
# Thread counts are part of every stage's stamp: the partitions were built
# side by side at 7 threads each and the top at 8
threads=${THREADS:-4}
partition_threads=${PARTITION_THREADS:-7}
top_threads=${TOP_THREADS:-8}
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"

run() {
  local name=$1
  shift
  echo "signoff: $name started $(date -u +%H:%M:%S)"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "signoff: $name passed"
    echo pass > "$out/$name.status"
  else
    echo "signoff: $name FAILED, last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log"
    echo fail > "$out/$name.status"
  fi
}


# Build both partitions to GDS side by side, then the top from their views
make --no-print-directory libs > "$out/libs.log" 2>&1 || { cat "$out/libs.log"; exit 1; }
run build_xbar_slice make --no-print-directory abstract LEVEL=xbar_slice THREADS="$partition_threads" &
run build_xbar_queue make --no-print-directory abstract LEVEL=xbar_queue THREADS="$partition_threads" &
wait

# The drop revision's stages are stamped at their own thread counts: its
# queue at 4 beside the base top, its top at the base top's count once the
# base top's cores are free
drop_threads=${DROP_THREADS:-4}
drop_top_threads=${DROP_TOP_THREADS:-$top_threads}

# The top's build, the partitions' sign-off runs and the drop queue (built
# on the base queue's floorplan, then signed off) side by side; the top's
# own sign-off reads the partitions' verdicts, so it waits for both
run build_xbar_top make --no-print-directory gds LEVEL=xbar_top THREADS="$top_threads" FLOORPLAN_PRE= &
run signoff_xbar_slice signoff run signoff/xbar_slice.toml -j "$threads" --out build/signoff/xbar_slice &
run signoff_xbar_queue signoff run signoff/xbar_queue.toml -j "$threads" --out build/signoff/xbar_queue &
{
  run build_drop_xbar_queue make --no-print-directory drop LEVEL=xbar_queue DROP_THREADS="$drop_threads"
  run signoff_xbar_queue_drop signoff run signoff/xbar_queue.drop.toml -j "$threads" --out build/signoff/xbar_queue_drop
} &
wait

# The top's sign-off beside the own checks of the base revision. The drop
# top waits for both: a top's detailed routing peaks near 28 GB, and a top
# route beside two partition routes was stopped by the kernel for memory
# on this 48 GB machine (run 24)
run ir_xbar_slice_west signoff run signoff/xbar_slice.toml -D column=west --only power,ir -j "$threads" \
  --out build/signoff_ir/xbar_slice_west &
run signoff_xbar_top signoff run signoff/xbar_top.toml -j "$threads" --out build/signoff/xbar_top &

# Own checks on the final netlists and databases. Each level with the
# thread count that built it, and the top without rebuilding the
# partitions' views, so that make finds every stage fresh.
level_args() {
  case $1 in
    xbar_top) echo "THREADS=$top_threads FLOORPLAN_PRE=" ;;
    *) echo "THREADS=$partition_threads" ;;
  esac
}
for level in xbar_slice xbar_queue xbar_top; do
  run "targets_$level" make --no-print-directory check-targets LEVEL=$level $(level_args $level)
done
run flat_timing env REVISION=base bash scripts/flat_timing.sh
run scan_shift_sim python3 scripts/scan_shift_sim.py
run reset_xsim python3 scripts/reset_xsim.py --revision base

# Each own check must fail on its broken inputs
for level in xbar_slice xbar_top; do
  run "targets_cases_$level" make --no-print-directory test-targets-check LEVEL=$level $(level_args $level)
done
run netsim_cases bash tests/netsim/test_bad_inputs.sh
wait

# The drop top from the base top's floorplan and the drop queue's views,
# then its sign-off
run build_drop_xbar_top make --no-print-directory drop LEVEL=xbar_top DROP_THREADS="$drop_top_threads" DROP_TOP_PRE=
run signoff_xbar_top_drop signoff run signoff/xbar_top.drop.toml -j "$threads" --out build/signoff/xbar_top_drop

# Own checks of the drop revision: those of the base revision on its final
# netlists and parasitics, each in a folder of its own, the drop counters'
# wrap, which the sign-off's bench leaves out, the frozen floorplan, and the
# bad inputs that these checks must catch
drop_level_threads() {
  case $1 in
    xbar_top) echo "$drop_top_threads" ;;
    *) echo "$drop_threads" ;;
  esac
}
drop_build=build/drop/work/build
run flat_timing_drop env FLAT_ROOT=$drop_build FLAT_OUT=build/flat_timing_drop REVISION=drop \
  bash scripts/flat_timing.sh
run scan_shift_sim_drop python3 scripts/scan_shift_sim.py \
  --top $drop_build/xbar_top/final.v --queue $drop_build/xbar_queue/final.v \
  --top-chains $drop_build/xbar_top/scan_chains.txt --queue-chains $drop_build/xbar_queue/scan_chains.txt \
  --work build/netsim/scan_shift_drop
run reset_xsim_drop python3 scripts/reset_xsim.py --top $drop_build/xbar_top/final.v \
  --slice $drop_build/xbar_slice/final.v --queue $drop_build/xbar_queue/final.v --revision drop \
  --work build/netsim/reset_xsim_drop
# Each revision's run pointed at the other's netlists must stop
run revision_cases env BASE_ROOT=build DROP_ROOT=$drop_build bash tests/revision/test_runs.sh
run drop_wrap make --no-print-directory drop-wrap
run drop_wrap_cases make --no-print-directory test-drop-wrap-check
for level in xbar_queue xbar_top; do
  for check in check-targets check-frozen test-frozen-check; do
    run "${check}_drop_$level" make --no-print-directory "drop-$check" LEVEL=$level \
      DROP_THREADS="$(drop_level_threads $level)" DROP_TOP_PRE=
  done
done
run test-targets-check_drop_xbar_top make --no-print-directory drop-test-targets-check LEVEL=xbar_top \
  DROP_THREADS="$drop_top_threads" DROP_TOP_PRE=
wait

# Hand-off packages of both revisions, and the broken packages that their
# check must catch
run handoff make --no-print-directory handoff
run handoff_cases make --no-print-directory test-handoff-check

# Summary
echo "signoff: results"
for status in "$out"/*.status; do
  printf '  %-28s %s\n' "$(basename "$status" .status)" "$(cat "$status")"
done
passed=$(grep -l pass "$out"/*.status | wc -l)
failed=$(grep -l fail "$out"/*.status | wc -l)
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
