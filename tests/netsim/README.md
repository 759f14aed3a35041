# Netlist simulations

Two checks run on the final netlists of the three levels together: the top,
its four slices and its queueing partition, with models of the memory macros
and of the ASAP7 cells. The scan shift simulation checks that every one of
the 54 scan chains shifts with the length and polarity that the flow reported.
The reset simulation checks that reset brings the control outputs out of the
unknown power-up state.

Both checks exit with 0 when they pass and 1 otherwise. A missing file, a tool
error, a time-out or a log that cannot be read is a failure. Run them from the
root of the repository.

| Command | Simulator | Time on 4 threads |
|---|---|---|
| `python3 scripts/scan_shift_sim.py` | Verilator, two-state | about 3.5 minutes, nearly all of it the build |
| `python3 scripts/reset_xsim.py` | Icarus, four-state | about 1.5 minutes |
| `tests/netsim/test_bad_inputs.sh` | both | about 5.5 minutes |

By default the checks read `build/<level>/final.v` and, for the scan check,
`build/<level>/scan_chains.txt`. You can point them at other netlists with
`--top`, `--slice` and `--queue` (and the chain tables with `--top-chains`,
`--slice-chains` and `--queue-chains`). `--work` sets the build folder, which
is `build/netsim/<check>` by default, and `--timeout` limits every tool run
(900 s).

## Cell models

There are no Verilog models of the ASAP7 cells in the kit, so each check
writes its own from the TT Liberty of every flavour (`build/lib`, or the
platform's `lib/NLDM` when `build/lib` is missing). Only the cells that the
netlists use are written. Combinational outputs follow the Liberty `function`
exactly, in its sum-of-products form. Flip-flops follow the `ff` group. In the
four-state models, an edge from or to X on the clock keeps the state only
where it equals the next state, as a vendor UDP model does.

The latch of the integrated clock gate is given in Liberty only as a
statetable, so it is modelled by hand in `scripts/models/asap7_icg.v`. The
generator checks that every ICG cell is a `latch_posedge_precontrol` gate with
the statetable that this model implements. It stops on any other clock gate,
and on any cell with a latch, a clear or a preset. Tap, filler and decap cells
become empty modules.

The memory macros come from `macros/`.

## Scan shift simulation

The bench sets `scan_mode` and `scan_en` to 1, runs `scan_clk` at 100 MHz and
keeps `clk` stopped. At every falling edge of `scan_clk` it samples all 54
bits of `scan_out` and drives new random bits on `scan_in`. It shifts for the
longest chain plus 456 cycles.

For every bit the check searches all delays up to the longest chain plus 200
cycles, in both polarities, for the one at which `scan_out` repeats
`scan_in`. A chain passes when exactly one delay matches, that delay equals
its length in `scan_chains.txt`, and the polarity is inverted for an odd
length and direct for an even one. Bits map to the tables as follows.

| Bits | Instance | Table | Chain |
|---|---|---|---|
| 8k to 8k+7 | `u_slice<k>` | `xbar_slice` | bit - 8k |
| 32 to 43 | `u_queue` | `xbar_queue` | bit - 32 |
| 44 to 53 | top | `xbar_top` | bit |

The last line reads `scan shift: N of 54 chains pass`. A chain that shows
`none` under `seen` did not repeat its input at any delay, which is typical of
a tied or broken link.

## Reset simulation

The bench runs in functional mode with `clk` at 888.8 ps, `ing_valid` at 0,
`egr_ready` at all 1 and a fixed known pattern on `ing_data`. Every flop,
latch and macro starts unknown. `rst_n` is low in cycles 0 to 7 and rises in
cycle 8 (r). Cycle m ends with rising edge m, and the bench samples it at the
falling edge inside it.

| Rule | Cycles | Result |
|---|---|---|
| `ing_ready` and `egr_valid` have no X or Z bit | r+10 to r+110 | `X` line, fail |
| `ing_ready` reads 0 | 1 to r+1 | `RESET` line, fail |
| `egr_valid` reads 0, because no cell enters | 1 to r+110 | `RESET` line, fail |
| Unknown bits of `egr_data` | r+10 and r+110 | note only |

Every `X` and `RESET` line names the port bit, the value and the cycles in
which it was seen. The check also prints the cycle from which `ing_ready` is
all 1. `egr_data` is expected to stay unknown here, because its pin registers
have no reset and load only with a beat.

When an unknown control output is reported, trace it back in the netlist
before you treat it as a design fault. The cell models are pessimistic where
Verilog is: a cell whose output would be the same for either value of an X
input can still give X (an AO22 used as a mux with both data inputs at 1 and
an X select, for example), and a flop clocked by a gate with an unknown enable
turns X unless its D equals its state.

## Bad inputs

`tests/netsim/test_bad_inputs.sh` writes three broken copies and expects each
check to fail on exactly the broken part. It takes the netlists from
`TOP_NETLIST`, `SLICE_NETLIST` and `QUEUE_NETLIST` and writes to `WORK`
(`build/netsim/bad_inputs`). It ends with `netsim bad inputs: N of 3 caught`
and exits with 0 only when all three are caught.

| Case | Broken copy | Expected result |
|---|---|---|
| `scan_swap` | SI of two neighbouring flops in the middle of chain 5 of `xbar_queue` swapped | bit 37 fails with 398 direct instead of 399 inverted |
| `reset_stuck` | D of the `egr_valid[3]` flop tied so that the port reads 1 | `RESET egr_valid[3] reads 1` |
| `reset_hold` | D of the `ing_ready[5]` flop fed from its own state | `X ing_ready[5] unknown` |

You can write other copies with `tests/netsim/break_scan_chain.py` (`--mode
tie` ties one SI low) and `tests/netsim/cut_reset.py`. Both print what they
changed.
