#!/usr/bin/env bash
# Bad-input tests of the netlist simulations
set -uo pipefail
cd "$(dirname "$0")/../.."

top=${TOP_NETLIST:-build/xbar_top/final.v}
slice=${SLICE_NETLIST:-build/xbar_slice/final.v}
queue=${QUEUE_NETLIST:-build/xbar_queue/final.v}
work=${WORK:-build/netsim/bad_inputs}
mkdir -p "$work"
caught=0

label="netsim bad inputs"
source tests/expect_case.sh

# Swap two scan inputs in chain 5 of the queueing partition, top bit 37
echo "netsim bad inputs: scan_swap started"
python3 tests/netsim/break_scan_chain.py "$queue" "$work/xbar_queue_swap.v" --bit 5 --mode swap
python3 scripts/scan_shift_sim.py --top "$top" --slice "$slice" --queue "$work/xbar_queue_swap.v" \
  --work "$work/scan_swap" > "$work/scan_swap.log" 2>&1
expect scan_swap $? "^scan shift: 37 .* FAIL$"

# Tie the D of the egr_valid[3] flop so that it never clears
echo "netsim bad inputs: reset_stuck started"
python3 tests/netsim/cut_reset.py "$top" "$work/xbar_top_stuck.v" --port "egr_valid[3]" --mode stuck
python3 scripts/reset_xsim.py --top "$work/xbar_top_stuck.v" --slice "$slice" --queue "$queue" \
  --work "$work/reset_stuck" > "$work/reset_stuck.log" 2>&1
expect reset_stuck $? "^reset xsim: RESET egr_valid\[3\] reads 1"

# Make the ing_ready[5] flop hold its power-up value
echo "netsim bad inputs: reset_hold started"
python3 tests/netsim/cut_reset.py "$top" "$work/xbar_top_hold.v" --port "ing_ready[5]" --mode hold
python3 scripts/reset_xsim.py --top "$work/xbar_top_hold.v" --slice "$slice" --queue "$queue" \
  --work "$work/reset_hold" > "$work/reset_hold.log" 2>&1
expect reset_hold $? "^reset xsim: X ing_ready\[5\] unknown"

echo "netsim bad inputs: $caught of 3 caught"
[ "$caught" -eq 3 ]
