# Drop revision of the queueing partition

The drop revision gives each of the 16 output queues of `xbar_queue` a depth
threshold and drops the copies of a cell whose queue is at its threshold. The
base revision's RTL is frozen, so the drop revision is kept here as a patch,
`rtl.patch`, against the files in `rtl/`. It changes the queueing partition
only, and the partition keeps its ports, pins and 12 scan bits. The rule, the
registers and the overshoot bound are given in the Tangram-XBAR interface,
section Dropping (drop revision), and the bound is derived in the Tangram-XBAR
plan, section Revisions.

## Design

Each leaf compares the depth of its four queues with their thresholds and
registers an over-threshold flag for each. The root reads the flags as a
descriptor enters, marks the copies whose queue is flagged, and writes the
multicast count with the surviving copies only. A cell without survivors takes
no count and is freed in its entry cycle. The marked copies still travel down
the tree, and the leaves count them instead of pushing them.

| Module | Change |
|---|---|
| `xbar_queue_root` | Marks copies from the flags before the entry registers, keeps the marks in each store slot, passes the surviving fanout to the count engines and frees cells without survivors |
| `xbar_queue_node` | Carries four mark bits with each copy |
| `xbar_queue_leaf` | Pushes surviving copies only, counts marked copies in four 16-bit counters, registers the four flags, checks the overshoot bound |
| `xbar_queue_config` | `DROP_THRESHOLD` registers behind clock gates, `DROP_COUNT` reads, `ID` revision 1 |
| `xbar_queue` | Connects the flags, marks, thresholds and counters, and sends the root's frees to port 0 of the free maps |

`xbar_pointer_bank`, `xbar_count_engine`, `xbar_free_map`, `xbar_queue_fifo`
and `xbar_pkg` are unchanged, and the patch adds no file. A free from the root
shares port 0 with the unicast releases. The top sends a descriptor from its
command register together with the write of the cell, and that register reads
nothing else from the same bank in that cycle, so the two never meet. An
assertion checks this. A first version with a third free-map port, and with
threshold registers that had no clock gates, synthesized to 30,378 cells.

| Address | Register | Reset | Drop revision |
|---|---|---|---|
| 0x00 | `ID` | 0x58420101 | Bits 7:0 read 1 (0 in the base revision) |
| 0x20 + q | `DROP_THRESHOLD[q]` | 0 | RW, bits 9:0 in pointers, 0 turns dropping off |
| 0x30 + q | `DROP_COUNT[q]` | 0 | RO, dropped copies of queue q, 16 bits, wrapping |

A queue passes its threshold by 10 pointers at most. The assertions added are
the overshoot bound in each leaf, the marking rule and the counts of
descriptors without survivors in the root, and in `xbar_queue` that no pointer
is queued for a cell that the root freed and that a root free never meets a
release of its bank.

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
Makefile's `synth` target. Areas include the four pointer macros and two count
macros (3,210.5 um2).

| `xbar_queue` | Base | Drop | Added |
|---|---|---|---|
| Cells | 24,783 | 28,092 | 3,309 (13.4%) |
| Flops (DFFHQNx1) | 4,786 | 5,318 | 532 |
| Clock gates | 150 | 166 | 16 |
| Cell area (um2) | 6,582.2 | 6,986.3 | 404.1 |
| Standard cell area (um2) | 3,371.7 | 3,775.7 | 404.1 (12.0%) |

The 532 flops are the thresholds (160), the drop counters (256), the flags
(16), the marks, class and survivor bits of the entry stage (20), the marks of
the six root slots (48), the marks in the middle nodes (16) and the leaves'
registered drop pulses (16). The 12 scan chains then hold about 443 flops each
against the limit of 600. The netlist has the same ports as the base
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
| `reset` | BENCH FAIL | `ID` read 6 times, 2 threshold replies, then 10 multicast copies to output 5 missing after the bench had set the thresholds of queues 10 and 11 to 8 and 7 |
| `random +seed=1` | BENCH FAIL | `ID` read 5 times, 1 threshold reply |
| `random +seed=2` | BENCH FAIL | `ID` read 3 times, 3 threshold replies |
| `scan` | BENCH FAIL | `ID` read once |

With a copy of the testbench whose model expects 0x58420101 and which sends
every write to 0x20 to 0x2F as a read, so that every threshold stays at 0, all
12 runs end in BENCH PASS. Their output is the same as the base revision's
under the same build, line for line. No RTL assertion fired in either set.

## Not done

- No test in the repository drops cells on purpose, so the drop path is
  unverified there apart from the `reset` run above. The overshoot check was
  seen to fire on a copy whose bound was tightened below the threshold.
- The marking logic sits between the `desc_fanout` pins and the root's entry
  registers, on an input path that had no logic before. Its timing against
  the 266.6 ps inside the partition has not been checked.
- `design.json` and the signoff configuration still describe the base
  revision. The drop revision has not been placed, and its scan shift, frozen
  check of ports and pins and R8 and R10 runs are still to do.
