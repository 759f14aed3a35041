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

    eco/drop/apply.sh OUT        # writes OUT/rtl

The script copies `rtl/` and applies the patch with no fuzz. It fails when
`OUT/rtl` exists, when a hunk does not apply and when a hunk applies only at
moved lines, which shows that `rtl/` is not the frozen base. On a copy with
one changed line in `rtl/xbar_queue_node.sv` it stopped with
`Hunk #2 FAILED at 16` and left no `OUT/rtl`.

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

The top testbench was built with Verilator (`--assert`) from the files of the
bench in `design.json`, with the patched RTL in place of `rtl/`, and run with
all 12 plusargs. The base testbench writes `DROP_THRESHOLD` in its `config`
and random traffic and expects 0 back, and it expects `ID` 0x58420100. On the
drop revision it fails in 6 runs for those reasons alone:

| Run | Result | Errors |
|---|---|---|
| `workload`, `latency`, `one_bank`, `multicast`, `stalls`, `full` | BENCH PASS | 0 |
| `discard` | BENCH FAIL | `ID` read once, 3 threshold replies |
| `config` | BENCH FAIL | `ID` read 8 times, 3 threshold replies |
| `reset` | BENCH FAIL | `ID` read 5 times, 1 threshold reply |
| `random +seed=1` | BENCH FAIL | `ID` read 5 times, 1 threshold reply |
| `random +seed=2` | BENCH FAIL | `ID` read 3 times, 3 threshold replies |
| `scan` | BENCH FAIL | `ID` read once |

With a copy of the testbench whose model expects 0x58420101 and which sends
every write to 0x20 to 0x2F as a read, so that every threshold stays at 0, all
12 runs end in BENCH PASS. In both sets the output of every run is the same,
line for line, as that of the first version of the patch under the same
build, and no RTL assertion fired. The output of the copy's 12 runs is also
the same as that of the base revision under the base testbench.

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

## Not done

- No test in the repository drops cells on purpose. The runs with small
  thresholds above compared this patch with the first version only, in a
  scratch build, and checked no dropped copy against a model. The overshoot
  check, unchanged from the first version, was seen then to fire on a copy
  whose bound was tightened below the threshold, and it did not fire in those
  runs. The two bank checks were seen to fire on a scratch copy in which lane
  1 took lane 0's bank bits and the releases were registered a cycle late
  (`two descriptors of one bank in one cycle` 21 times in `workload`,
  `descriptor of bank 0 entered while the bank is read` 11 times in `random`).
  That copy is not kept, because the drop revision's tests are not part of
  this patch.
- The top's `a_write_free_cell` check is left out of the drop revision by
  the patch. A dropped copy is never read, so the check's shadow count keeps
  it and a row can come back free with copies left in that count. The top
  cannot tell those copies from copies still queued, so the check that a
  written row is free rests in this revision on the queueing partition's
  assertions on freed cells and on the testbench's data checks.
- The drop revision was placed only. Clock tree, routing and sign-off have not
  been run, so its slack after routing is not known.
- `design.json` and the signoff configuration still describe the base
  revision. The drop revision's scan shift, frozen check of ports and pins and
  R8 and R10 runs are still to do.
