#!/usr/bin/env bash
# netlist_revision.py reads the revision from a queue netlist, and fails on a
# netlist of the other revision, on another partition's and on a missing file
set -uo pipefail
cd "$(dirname "$0")"
script=../../scripts/netlist_revision.py
status=0

# Good cases: the revision read, and the count of drop counter registers
for case in "base.v base 0" "drop.v drop 2"; do
  set -- $case
  if out=$(python3 $script $1 --expect $2) && grep -q "^revision $2 ($3 drop counter registers" <<< "$out"; then
    echo "ok: $1 reads as $2"
  else
    echo "FAIL: $1 did not read as $2 with $3 registers: $out"
    status=1
  fi
done

# Bad cases: each must exit non-zero with a FAIL line
for case in "base.v --expect drop" "drop.v --expect base" "slice.v" "missing.v"; do
  if out=$(python3 $script $case); then
    echo "FAIL: '$case' accepted: $out"
    status=1
  elif grep -q "^FAIL " <<< "$out"; then
    echo "ok: '$case' rejected: $out"
  else
    echo "FAIL: '$case' exited non-zero without a FAIL line"
    status=1
  fi
done
[ $status -eq 0 ] && echo "netlist_revision: all cases pass"
exit $status
