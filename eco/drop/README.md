# Drop revision of the queueing partition

The drop revision gives each of the 16 output queues of `xbar_queue` a depth
threshold and drops the copies of a cell whose queue is at its threshold. The
base revision's RTL is frozen, so the drop revision is kept here as a patch,
`rtl.patch`, against the files in `rtl/`. It changes the queueing partition's
logic only, and the partition keeps its ports, pins and 12 scan bits. In the
top's RTL it changes one assertion of `xbar_bank_scheduler`, which synthesis
does not see, so the top's netlist is the base revision's. The rule, the
registers and the overshoot bound are given in the Tangram-XBAR interface,
section Dropping (drop revision), and the bound is derived in the Tangram-XBAR
plan, section Revisions.

## Design

Each leaf compares the depth of its four queues with their thresholds and
registers an over-threshold flag for each. The root registers the 16 flags
together with each descriptor, which it takes straight from the pins as the
base revision does. In its entry stage it marks the copies whose queue is
flagged and writes the multicast count with the surviving copies only. A cell
without survivors takes no count and is freed in its entry cycle. The marked
copies still travel down the tree, and the leaves count them instead of
pushing them.

| Module | Change |
|---|---|
| `xbar_queue_root` | Registers the flags beside the descriptor, marks the copies in the entry stage, keeps the marks and the survivors in each store slot, passes the survivors to the count engines and frees cells without survivors |
| `xbar_queue_node` | Carries four mark bits with each copy |
| `xbar_queue_leaf` | Pushes surviving copies only, counts marked copies in four 16-bit counters, registers the four flags, checks the overshoot bound |
| `xbar_queue_config` | `DROP_THRESHOLD` registers behind clock gates, `DROP_COUNT` reads, `ID` revision 1 |
| `xbar_queue` | Connects the flags, marks, thresholds and counters, and sends the root's frees to port 0 of the free maps, with the row steered by the lanes' banks |

`xbar_pointer_bank`, `xbar_count_engine`, `xbar_free_map`, `xbar_queue_fifo`
and `xbar_pkg` are unchanged, and the patch adds no file. A free from the root
shares port 0 with the unicast releases. The top sends a descriptor from its
command register together with the write of the cell, and that register reads
nothing else from the same bank in that cycle, so the two never meet, and the
two lanes of a cycle name different banks. Port 0 therefore takes its row from
the release when there is one, else from lane 0 when lane 0 holds a descriptor
of the bank, else from lane 1, and the row does not wait for the marks.
Assertions check both facts for every descriptor, freed or not. A first
version with a third free-map port, and with threshold registers that had no
clock gates, synthesized to 30,378 cells.

| Address | Register | Reset | Drop revision |
|---|---|---|---|
| 0x00 | `ID` | 0x58420101 | Bits 7:0 read 1 (0 in the base revision) |
| 0x20 + q | `DROP_THRESHOLD[q]` | 0 | RW, bits 9:0 in pointers, 0 turns dropping off |
| 0x30 + q | `DROP_COUNT[q]` | 0 | RO, dropped copies of queue q, 16 bits, wrapping |

A queue passes its threshold by 10 pointers at most. The assertions added are
the overshoot bound in each leaf, in the root that no count is requested for
a descriptor without survivors and that the two lanes of a cycle name
different banks, and in `xbar_queue` that no pointer is queued for a cell that
the root freed and that no descriptor enters while its bank is read. The marks
are computed from the entry registers themselves, so the earlier checks of the
marks and the class against the registered flags would only restate that
logic and were dropped.

## Applying the patch

    eco/drop/apply.sh OUT        # writes OUT/rtl, OUT/tb and OUT/model
    eco/drop/test_apply.sh       # the script against the base and three changed copies

The script copies `rtl/` and applies `rtl.patch`, then copies `tb/` and
`model/` and applies `tb.patch`, both with no fuzz. It fails when `OUT/rtl`,
`OUT/tb` or `OUT/model` exists, when a hunk does not apply and when a hunk
applies only at moved lines, which shows that the copied folder is not the
frozen base. It writes nothing into `OUT` unless both patches apply. On a copy
with one changed line in `rtl/xbar_queue_node.sv` it stopped with
`Hunk #2 FAILED at 16` and left no `OUT/rtl`. `test_apply.sh` keeps three such
cases: a changed line in the testbench (`Hunk #1 FAILED at 8`), a line added
at the top of the model (hunks at an offset) and an `OUT/tb` in the way. With
the offset check taken out of a copy of `apply.sh`, it reported the second
case as failed.

To synthesize the drop revision, run the level's script on the patched files.
The script puts `rtl/xbar_pkg.sv` first by that name, so you pass the package
as `rtl/xbar_pkg.sv`, which the patch does not change. `FLOW_HOME` must be set
as for make:

    files="rtl/xbar_pkg.sv"
    for name in xbar_clock_gate xbar_sram_256x64 xbar_regfile_64x64 xbar_count_engine \
                xbar_free_map xbar_pointer_bank xbar_queue xbar_queue_config xbar_queue_fifo \
                xbar_queue_leaf xbar_queue_node xbar_queue_root; do
      files="$files OUT/rtl/$name.sv"
    done
    env TOP=xbar_queue OUT=OUT/synth.v RTL_FILES="$files" \
      yosys -q -l OUT/synth_full.log -c flow/synth/synth.tcl

## Synthesis

Both netlists come from `flow/synth/synth.tcl` with the file list of the
Makefile's `synth` target. The drop revision's figures are from the synthesis
that `make place LEVEL=xbar_queue THREADS=2` ran in a clone of this branch
whose `rtl/` held the output of `apply.sh` (the last build under Timing after
placement). Areas include the four pointer macros and two count macros
(3,210.5 um2).

| `xbar_queue` | Base | Drop | Added |
|---|---|---|---|
| Cells | 24,783 | 28,104 | 3,321 (13.4%) |
| Flops (DFFHQNx1) | 4,786 | 5,314 | 528 |
| Clock gates | 150 | 166 | 16 |
| Cell area (um2) | 6,582.2 | 6,983.5 | 401.3 |
| Standard cell area (um2) | 3,371.7 | 3,773.0 | 401.3 (11.9%) |

The 528 flops are the thresholds (160), the drop counters (256), the flags in
the leaves (16), the flags registered in the root's entry stage (16), the
marks of the six root slots (48), the marks in the middle nodes (16) and the
leaves' registered drop pulses (16). The first version registered 20 marks,
class and survivor bits at the entry stage instead and had 5,318 flops and
28,092 cells. The 12 scan chains hold about 443 flops each against the limit
of 600. The netlist has the same ports as the base revision's.

## Timing after placement

The first version marked the copies from the `desc_fanout` pins and the flags
before the root's entry registers, on an input path that holds no gate in the
base revision. The input budget leaves 266.6 ps inside the partition, and in
the base's outline that version missed setup by 111.9 ps after placement (TNS
-1,516 ps), worst path `desc_fanout[1]` to `u_root.entry_kept[0]`.

The root now registers the descriptor at the pins as the base revision does
and registers the 16 flags in the same edge. The marks, the class and the
survivors are computed from those registers in the entry stage, which sees
the flags of the cycle in which the descriptor was at the pins, exactly as the
first version did. The partition's pins therefore behave as before in every
cycle, no stage is added, and the overshoot bound of the plan stays at 10.
Two more paths of the entry stage were taken off the marks: the store slots
hold the survivors instead of the fanout, so the count engines read them with
no gate in front, and the row of free-map port 0 is steered as described
under Design.

The figures below come from `make place LEVEL=xbar_queue THREADS=2` in a clone
of this branch at 2a56e6a whose `rtl/` held the output of `apply.sh`, one
build for each step of the change. The last build is of the patch as
committed in 57dcbb6. The paths were read with `report_checks` on
`3_place.odb` under the flow's SDC, with placement parasitics, at the SS
corner.

| `xbar_queue` after placement | Base (run 21) | First version (run 21) | This patch |
|---|---|---|---|
| Setup, worst slack | +21.7 ps | -111.9 ps | +22.0 ps |
| Setup, TNS | 0 | -1,516 ps | 0 |
| Utilization | 45.4% | 48.3% | 48.2% |
| Logic cells | 24,480 | 27,769 | 27,707 |

Before `repair_timing` this patch read -27.9 ps on 13 endpoints, worst
`head_valid[3]`, which the repair resized up to its 20 ps margin. The worst
path after it is the output `head_valid[9]` at +22.0 ps, which starts at a
pointer bank's head register and holds no drop logic. The drop logic's own paths read:

| Path | Worst slack |
|---|---|
| `desc_*` pins to the entry registers | +115.7 ps (`desc_fanout[4]`, through its input buffer only) |
| Entry registers to the middle nodes' copy buffers | +72.7 ps |
| Entry registers to the free counter of the configuration registers | +86.6 ps |
| Entry registers to the free maps | +98.3 ps |
| Count engine ring through the root slots to the count macros' write data | +34.6 ps |
| Into the leaves' flags, the drop counters and the thresholds | +254.8 ps or more |

The three steps were placed one after the other:

| Build | Worst slack | Entry stage to free maps | Count write | Utilization |
|---|---|---|---|---|
| Marks computed behind the entry registers | +20.4 ps | +63.1 ps | +34.4 ps | 48.3% |
| Survivors stored in the slots as well | +20.3 ps | +44.2 ps | +38.0 ps | 48.5% |
| Free row steered by the lanes' banks as well (this patch) | +22.0 ps | +98.3 ps | +34.6 ps | 48.2% |

Placement moves these figures by some picoseconds from one netlist to the
next, so only the free path's gain from the steering is clear. The count
write was at the same level in all three builds. The queue lost about 20 ps
between placement and routing in past runs (run 21: +21.7 ps placed, +12.1 ps
at the routed sign-off). The drop revision's worst paths after placement are
outputs that the patch does not touch, so its margin is about the base
revision's.

## Testbench

The drop revision's testbench and transaction model are a second patch,
`tb.patch`, against `tb/xbar_tb.sv` and `model/xbar_model.sv`. Two design
descriptions give them to the sign-off. `designs/xbar_top_drop.json` is
`design.json` with the RTL, the bench and the model taken from the patched
copies under `build/drop/src` and with the runs below.
`designs/xbar_queue_drop.json` is the queueing partition's description on
the same copies, tested as `dut.u_queue`, with the runs given under
Queueing partition's bench. You must write the copies before the sign-off
reads either file, and you must use `--only` with the function checks,
because the drop levels' frozen start and layout files come from the drop
flow:

    make drop-src
    signoff run signoff/xbar_queue.drop.toml --only design,bench,coverage,mutants -j 2 \
      --out build/signoff/drop_queue_function
    signoff run signoff/xbar_top.drop.toml --only design,bench -j 2 --out build/signoff/drop_top_function

To build and run the bench by hand, run `make drop-sim`. It writes models
of the three kit cells that the RTL instantiates and compiles the files
that the top's description lists with Verilator, assertions on, with
`DROP_SIM_JOBS` jobs (default 2):

    make drop-sim
    build/drop/sim/obj/sim +test=stalls,drop_burst +period_ns=0.8888

The build took 13 minutes with 2 jobs on this machine while other jobs
ran, most of it in the testbench's own C++.

### Runs

A run names one test or several, separated by commas. They run in that
order, and the switch and the bench are reset for 10 cycles between them.
The sign-off takes at most twelve runs, so each drop test runs behind one of
the twelve base runs, which come first and are unchanged. The exception is
`drop_wrap`, which runs under make (see Counter wrap). Every test ends on
an idle switch and reads `FREE_COUNT`, which must be 1,024, and every
`DROP_COUNT[q]`, which must equal the copies offered to queue q that did not
leave, modulo 65,536.

| Run | Drop test |
|---|---|
| `+test=workload` | none |
| `+test=latency` | none |
| `+test=one_bank` | none |
| `+test=multicast,drop_multicast` | Egress ports 4 to 7 stalled, thresholds 3 to 6 on their multicast queues. 40 cells one at a time keep their copies to ports 0 to 3 and lose those to full queues. 24 cells one at a time and 112 back to back have every copy pruned, and `FREE_COUNT` must not move. 112 cells back to back are pruned in part. A cell to ports 3 and 7 whose copy to 7 is pruned waits in the multicast queue of port 3 (`QUEUE_DEPTH[7]` 4, `[6]` 3) |
| `+test=stalls,drop_burst` | Queue 4 gets 24 cells one at a time under threshold 12 behind stalled port 2: 14 leave, `QUEUE_DEPTH[4]` reads 12 and `DROP_COUNT[4]` 10. Then 56 multicast cells back to back from seven ports reach queue 5 under threshold 20 in mid-burst: its depth must be 20 to 30 and equal the copies that leave later, and every port keeps only its first cells. Then 168 cells against an output that takes one beat in four |
| `+test=full,drop_r8` | Queue 15 at threshold 2 behind stalled port 7. 28 cells to ports 0 and 7 back to back: the copy to 0 is read while the copy to 7 is pruned, and that read must free the cell (`FREE_COUNT` back to its value before). 16 cells to ports 0, 3 and 7 with port 3 stalled must stay held, 14 of them, until port 3 reads them. The buffer is then filled to `FREE_COUNT` 0 behind five more stalled ports, so a row freed early would show as a wrong payload on port 3 |
| `+test=discard` | none |
| `+test=config,drop_threshold` | Queue 10 behind stalled port 5 holds 18 under threshold 40. The threshold is lowered to 8 in mid-burst, and every copy stored after its reply must drop. The queue is drained to 5, filled to exactly 8, drained under new bursts at a quarter of the rate, refilled under 8, raised to 30 and filled to exactly 30, then set to 0, which keeps everything. Last, threshold 1,000 drops nothing and a full queue of 384 still holds the senders |
| `+test=reset,drop_reset` | Queue 4 at threshold 6 behind stalled port 2, and 40 cells back to back for it among random traffic. `rst_n` falls for one cycle once 12 of them have dropped. In the first cycle after reset port 0 offers a write of 3 to `DROP_THRESHOLD[6]`, then reads `DROP_COUNT[6]` and `DROP_THRESHOLD[2]`. Every threshold but queue 6's and every counter must read 0, and queue 6 then keeps exactly 3 |
| `+test=random,drop_random +seed=1` | Thresholds of 2 to 24 on eight queues, random traffic with gaps, stalls and a reset, and port 0 writing small thresholds and reading counters and depths |
| `+test=random,drop_random +seed=2` | The same with another seed |
| `+test=scan` | none |

The base tests now expect `ID` 0x58420101, read back what they write to
`DROP_THRESHOLD` (bits 9:0, so 0xFFFFFFFF reads 0x3FF), and `config` writes and
reads a different threshold for each of the 16 queues.

### Counter wrap

`drop_wrap` takes the drop counters through their wrap. Ports 1 to 7 are
stalled with threshold 1 on every multicast queue, and 65,594 broadcast
cells are sent. `DROP_COUNT[3]` is read exactly every 8,192 cells, just
before the wrap (65,501) and after it (58), and `DROP_COUNT[1]`, `[3]`,
`[15]` and `QUEUE_DEPTH[1]` are polled throughout. The wrap needs 65,536
drops of one queue, about 80,000 cycles, and the run took 28 s of CPU on
its own. The sign-off asks for all runs of a bench to stay under 40 s
together, because gate-level runs and mutants repeat them many times, so
`drop_wrap` is in neither description and runs under make instead:

    make drop-wrap               # +test=discard,drop_wrap on the hand build
    make test-drop-wrap-check    # bad runs that the check must fail

`scripts/drop_wrap.sh` runs the simulator at 0.8888 ns with a time limit
(300 s, `--seconds`). The run passes only when the simulator exits with 0,
the log holds no BENCH FAIL, `ERROR`, `%Error` or failed assertion, its
last line before Verilator's report is BENCH PASS, and `DROP_COUNT[3]` was
read after 65,536 drops or more. `make signoff` runs both targets among the
drop revision's own checks. The bad runs are kept in
`tests/drop_wrap/test_bad_inputs.sh`, and all four were caught:

| Case | Run | Verdict of the check |
|---|---|---|
| `no_wrap` | `+test=discard`, which ends in BENCH PASS without a drop | `FAIL no DROP_COUNT[3] read in the log` |
| `bench_fail` | `+test=discard,drop_unknown` | `FAIL 2 error lines` (`unknown test 'drop_unknown'`, BENCH FAIL) |
| `time_out` | `+test=discard,drop_wrap` with `--seconds 3` | `FAIL time-out after 3 s` |
| `no_sim` | a simulator path that does not exist | `FAIL no simulator at ...` |

`make drop-wrap` itself ended in `PASS, DROP_COUNT[3] read after 65594
drops (58 after the wrap)` after 27.8 s, and after 28.3 s in a second run.

### Queueing partition's bench

The partition's description first had only `+test=workload` and
`+test=queue`, which never set a threshold, so the drop logic was not
exercised there. It now runs every drop test except the wrap, each on its
own, because the base tests in front of them already run in the top's
bench:

| Run | Catches |
|---|---|
| `+test=workload` | |
| `+test=queue` | |
| `+test=drop_multicast` | Mutant 6, lane 1's multicast survivors taken from a fanout with bit 3 inverted: cells are not freed, `FREE_COUNT` read 990 where 1,012 to 1,024 was due |
| `+test=drop_burst` | Mutant 7, the flags of leaf 1 (queues 4 to 7) never rise: `QUEUE_DEPTH[4]` read 17 against a bound of 14 |
| `+test=drop_r8` | |
| `+test=drop_threshold` | |
| `+test=drop_reset` | Mutants 103 and 104, a write to any register loads `DROP_THRESHOLD[9]` or `[0]`: each read 3 after the reset, where 0 was due |
| `+test=drop_random +seed=1` | |

The mutant numbers are those of the sign-off's draw on this patch. Before
and after, from `signoff run signoff/xbar_queue.drop.toml --only
design,bench,coverage,mutants -j 2`:

| Check | Two runs | Eight runs |
|---|---|---|
| design | PASS, 14 of 14 | PASS, 14 of 14 |
| bench | PASS, 5 of 5 | PASS, 11 of 11 |
| Lines | 99.05% (521 of 526) | 99.43% (523 of 526) |
| Branches | 98.66% (147 of 149) | 99.33% (148 of 149) |
| Mutants, all modules | 27 of 30 (26 needed) | 29 of 30 |
| Mutants, control logic | 16 of 20 (14 needed) | 18 of 20 |
| Survivors | 6, 7, 19, 90, 93, 103, 104 | 19, 90, 93 |
| Simulation of all runs (`rtl_simulation_s`) | 2.5 s | 6.2 s |
| Sign-off run, wall clock | 34.5 min | 37.8 min |

Both runs passed all four checks, but with two runs four of the seven
survivors sat in the drop logic. The three left are in logic that the patch
does not change: a merge ring allocation of count engine 0
(`xbar_count_engine.sv`, `next_valid`), the wait of an initialisation
behind a decrement (`init_waiting`) and the root's hold of a lane 1
descriptor for a busy count engine (`entry_ready`). The base partition's
sign-off leaves the same three mutants. By the RTL, the last two only hold
an initialisation or a descriptor longer, which the specification leaves
free. The first was not analysed further and has no test. The branch
still not covered is the leaf buffer taking a push while it moves its
second entry forward (`xbar_queue_fifo.sv`, line 52).

In the sign-off's own build the runs took from 0.29 s (`drop_reset`) to
2.9 s (`queue`) of CPU. The hand build of `make drop-sim`, which is
compiled with other options, runs them about three times slower (20.2 s
together).

### How the model judges drops

The model books every copy of a stored cell to its queue. The specification
lets the depth that decides a drop be a few cycles old, so the model checks
what it guarantees rather than the RTL's cycle:

- A written threshold may be in force from the write's request to its reply,
  and so may the one before it. A copy must leave if every threshold that may
  be in force for its queue is 0.
- A copy may drop only if its queue could have held such a threshold, either
  in the 16 cycles before the cell was stored or later, until another copy of
  the same cell leaves. The copies owed to the queue, plus one, bound its
  depth.
- A copy that may have dropped counts as dropped once a later copy of the same
  source and class leaves the same output, or once that output has been ready
  for 96 cycles with no data beat and no data cell entering.
- Every delivered copy is compared beat by beat and in order per source, class
  and output, as in the base revision.
- A `DROP_COUNT` read must lie between the drops known at its request and every
  drop possible by its reply, modulo 65,536, and never go back. Read on a
  settled switch it is exact.
- A `QUEUE_DEPTH` read must be at most T + 10 once the write of T has been
  answered and the queue has held T or fewer since, as shown by the copies
  owed or by an earlier read.

Where the specification leaves no choice, the directed tests give the fate of
each copy. Cells sent one at a time, 32 cycles or more apart, find the switch
settled, and a stalled output holds its first two copies in its row buffers,
so the test knows each queue's depth exactly. A queue at its threshold behind
a stalled output drops every later copy.

### Results

With both patches applied as they stand (`make drop-src`), every run of the
top's description ends in BENCH PASS in the sign-off's bench check, and so
does the wrap under `make drop-wrap`. No RTL assertion fires.
`signoff run signoff/xbar_top.drop.toml --only design,bench -j 2` ended
with design 14 of 14 and bench 16 of 16 items passed (the twelve runs, the
instance, both clocks and the reset), `bench_idle_latency_cycles` 20 and
`bench_port_rate_pct` 99.9. The times below are CPU seconds of each run in
the sign-off's own build and in the hand build of `make drop-sim`, both made
one run at a time on a machine that was running other jobs:

| Run | Sign-off's build | Hand build |
|---|---|---|
| `test=workload` | 0.61 s | 1.84 s |
| `test=latency` | 0.50 s | 2.27 s |
| `test=one_bank` | 1.56 s | 4.68 s |
| `test=multicast,drop_multicast` | 1.60 s | 5.89 s |
| `test=stalls,drop_burst` | 0.91 s | 2.35 s |
| `test=full,drop_r8` | 1.24 s | 5.70 s |
| `test=discard` | 0.16 s | 0.72 s |
| `test=config,drop_threshold` | 2.01 s | 5.29 s |
| `test=reset,drop_reset` | 0.75 s | 4.06 s |
| `test=random,drop_random +seed=1` | 0.65 s | 2.94 s |
| `test=random,drop_random +seed=2` | 0.74 s | 3.27 s |
| `test=scan` | 0.12 s | 0.31 s |
| All twelve | 10.85 s (`rtl_simulation_s`) | 39.3 s |
| `test=discard,drop_wrap` (`make drop-wrap`) | not run | 27.8 s (wall clock) |

The hand build runs three to four times slower than the sign-off's. The
wrap alone took 27.8 s in the hand build (33.4 s in an earlier hand build
on a busier machine) and is not counted in the twelve.

`signoff run signoff/xbar_top.drop.toml --only coverage,mutants -j 2` then
passed both checks in 29 minutes:

| Top, twelve runs | Result |
|---|---|
| Lines | 99.69% (953 of 956) |
| Branches | 99.67% (302 of 303) |
| Mutants, all modules | 30 of 30 |
| Mutants, control logic | 20 of 20 |

The one branch not covered is the leaf buffer's, as in the queueing
partition's bench.

On the earlier RTL patch, which kept the top's `a_write_free_cell` check,
eight of the twelve runs stopped at that assertion. The check kept a shadow
of each cell's copies, set to the full fanout when the cell was written and
lowered only by reads, so a dropped copy held the shadow above 0 and the
check fired when the freed row was written again. The RTL patch now leaves
it out of the drop revision (see the opening section). In the drop tests of those runs,
with the check removed in a scratch copy, 146 copies dropped in
`drop_burst`, 640 in `drop_multicast` (136 cells pruned whole), 44 in
`drop_r8`, 517,690 in `drop_wrap`, 89 in `drop_threshold`, 3 after the
reset in `drop_reset`, and 18 and 273 in the two `drop_random` runs. The
overshoot bound was checked on 31, 90, 607 and 76 depth reads in
`drop_burst`, `drop_multicast`, `drop_wrap` and `drop_threshold`, and the
deepest read was T + 5.

### Comparison with the first version

Because the change should leave every pin of the partition as it was, a
scratch build of the top ran the first version of the queueing partition
beside this one on the same inputs, with its outputs used only for the
comparison. Every output, the root's frees, count requests and copies, the
free-map inputs and the drop counters were compared in every cycle. The 12 runs of the base testbench
showed no difference. They drop nothing, so 12 more runs were made with a copy
that sets every threshold to between 1 and 12 pointers after reset and has no
error limit. These marked 4,372 copies and freed 754 cells at the root, and
again showed no difference and no assertion of the queueing partition. The
top's `a_write_free_cell` check in `xbar_bank_scheduler` had to be left out
of that build, because its shadow count keeps the copies that were dropped and
fires when the row is written again.

### Faults

Each fault was put by hand into a scratch copy of the patched RTL that also
had the scheduler check removed, and all twelve runs were made on it.

| Fault | Change | Runs that fail | First error |
|---|---|---|---|
| A pruned copy not counted | The leaf counts no drop of its local queue 3, the multicast queues of outputs 1, 3, 5 and 7 | `drop_multicast`, `drop_r8`, `drop_wrap` | `DROP_COUNT[15] read 0, expected 10 to 10` |
| Threshold off by one | The leaf's flag compares `depth > threshold` | `drop_multicast`, `drop_burst`, `drop_r8`, `drop_wrap`, `drop_threshold`, `drop_reset` | `read of register 14 returned 0000000d, expected 0000000c` |
| A cell without survivors not freed | The root never frees a cell | `drop_burst`, `drop_multicast`, `drop_threshold`, `drop_reset`, `drop_wrap` | `FREE_COUNT 930 at the end, expected 1024` |
| A counter that does not wrap | The leaf's counters stop at 0xFFFF | `drop_wrap` | `DROP_COUNT[3] read 65535, expected 58 to 58` |

`drop_wrap` catches the unfreed cells only by its watchdog, after 150,000
cycles (23 s), because the cells still trickle in. The `drop_random` runs
caught none of the faults. Their model allows a drop wherever the queue could
have reached its threshold, so they check the counts, the order and the
payloads but not the exact depth at which a queue starts to drop.

### Points the specification leaves open

- "A few cycles old" has no number. The model lets a copy drop on the depth of
  the 16 cycles before its cell was stored, and the tests treat cells sent 32
  cycles apart as entering a settled switch, as the bank example in the
  interface does with 30.
- A dropped copy is counted "some cycles" after its cell was stored, with no
  bound. The bench reads a counter exactly only after 96 cycles with no data
  cell moving.
- The overshoot bound needs the queue to have held T or fewer since T was
  written, which no register shows at once. The bench takes it from the copies
  owed or from a `QUEUE_DEPTH` read.
- The description's "seconds" key is not documented by the sign-off. It was
  raised to 15 on the assumption that it bounds one run, while `drop_wrap`
  was still in the top's description, and has been left at 15.

## Not done

- The drop revision's scan shift through all chains and its frozen check of
  ports and pins (R10 in the design review) need its stitched netlist and
  have not been run.
- The gate-level runs of the drop revision need its netlists and have not
  been run. `drop_wrap` runs on the RTL only, under `make drop-wrap`, and
  has no gate-level run.
- Three mutants of the queueing partition's draw survive in logic that the
  patch does not change (see Queueing partition's bench), as in the base
  revision, and have no test.
- The two bank checks of the root were seen to fire on a scratch copy in
  which lane 1 took lane 0's bank bits and the releases were registered a
  cycle late (`two descriptors of one bank in one cycle` 21 times in
  `workload`, `descriptor of bank 0 entered while the bank is read` 11 times
  in `random`). That copy is not kept.
- The drop revision was placed only. Clock tree, routing and sign-off have
  not been run, so its slack after routing is not known.
