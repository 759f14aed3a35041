# Tangram-XBAR

Tangram-XBAR is an 8-port multicast shared-buffer switch core for ASAP7 at
1.125 GHz (clk 888.8 ps). Each port moves 64-byte cells as eight 64-bit beats.
A cell is stored once in a buffer of 1,024 cells, held in four buffer slices
(`xbar_slice`, 16 data banks of 256 x 128), and read once for every output in
its fanout. The queueing partition (`xbar_queue`) keeps the free maps, a
three-level replication tree, 16 pointer queues in four 256 x 64 banks and the
reference counts in two 64 x 64 register files. The top (`xbar_top`) holds the
port interfaces, the data-bank scheduler, the egress arbiters and stores, and
the configuration decoder.

![Top after placement](runs/xbar_top_place_r22.png)

The top on its 400 x 312 um outline after placement (run 22): the four
slices in two rows, the queueing partition between them, the port logic in
the west and east columns and the channels, and the eight M7 corridors
reserved for the chip.

## State

The levels moved in this revision to outlines derived from the frozen
design's routed areas (see the plan, section Outlines and utilization): the
slice is 182.034 x 104.22 um, the queueing partition 284.04 x 56.16 um and
the top 400 x 312 um, and the locked limits now hold each level's die
width and height. The base revision's RTL is frozen at commit 9a9434a.
It has changed since at commit 1087f08 (the configuration reply is
registered at the decoder and again in egress port 0, for run 20's worst
path) and after run 22, where every signal between the top's two logic
columns became registered at both ends (see the plan, section RTL freeze).

- Both partitions sign off: `signoff run` ends SIGNOFF PASS with 28
  checks for the slice (run 21, 52.0% routed against 53%) and for the
  queueing partition (run 21, third build, 48.0% routed against about 47
  to 51%).
- The top has not been signed off on the new outline. Run 22 took it to
  global routing on run 21's first partition views and stopped at -132.6 ps
  after repair: the reset input and the scheduler's read arbitration cross
  between the two logic columns without a register, and their gates land
  wherever placement puts them (four trials ranged from -64.6 to
  -139.8 ps). The RTL now registers those crossings, and the flow fixes
  the scheduler's request registers in the west column during global
  placement: a trial with both (run 22, trial F) reads -31.1 ps after
  global-route repair, at 17 endpoints, all but one of them `rst_n` to the
  west column's port flags. Its last full sign-off run is run 18 on the
  old outline.
- The drop revision exists as a patch (`eco/drop`). Placed in the base
  revision's queue outline it reads 48.3% (run 21), so the outline holds
  it, but its timing after placement is -111.9 ps and it has not been
  routed.

Both partitions were built by `make abstract LEVEL=... THREADS=7`, side by
side, and their stamps are fresh at this commit. The top's stages in
`build/` are those of run 22 up to global routing; the queue's views
changed after it, so make would build the top again. `make signoff`, which
rebuilds every level from a clean checkout and runs the sign-off and the
own checks, has not been run end to end (about six hours on this machine).

The layout figures of the partitions come from run 21 (the slice built at
commit 44e83b2 with the stage changes up to 97b4525, its sign-off at
d07db63; the queue's third build at c69aaa8), those of the top from run 22
(commit 3f55aeb). The testbench, top-level coverage and mutant figures
come from a clean-clone run of the landing checks at commit a1f15b4 (5
passed, 0 failed), which includes the registered crossings; the
partitions' coverage and mutants from their sign-off runs of run 21.

![Slice after routing](runs/xbar_slice_route_r21.png)

![Queueing partition after routing](runs/xbar_queue_route_r21.png)

| Target | Required | Measured | Run |
|---|---|---|---|
| Port rate, sustained workload | at least 99% | 99.9% | landing checks at a1f15b4 (`+test=workload`) |
| Idle latency, first beat in to first beat out | at most 24 cycles (22 in the specification) | 20 cycles, every output, unicast, multicast and broadcast | landing checks at a1f15b4 |
| Coverage, lines and branches, whole design | at least 90% | 99.67% and 99.64% | landing checks at a1f15b4 |
| Coverage of the queueing partition's branches | at least 90% | 99.19% | 21 |
| Mutants caught, whole design | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 (mutant 107 of the repeated read arbitration survived until `+test=one_bank` made every bank contend in turn) | landing checks at a1f15b4 |
| Mutants caught, queueing partition | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 21 |
| Slice outline | 181.9 to 182.1 by 103.9 to 104.3 um | 182.034 x 104.22 um | 21 |
| Queueing partition outline | 283.9 to 284.1 by 55.8 to 56.2 um | 284.04 x 56.16 um | 21 |
| Top outline | 399.8 to 400.0 by 311.8 to 312.0 um | 400.0 x 312.0 um (floorplan; no sign-off run on it) | 22 |
| Slice sign-off, both modes | SIGNOFF PASS | PASS, 28 checks: setup +17.7 ps, hold +1.8 ps, clock slew 58.65 ps (TT), port skew 24.8 ps, IR 0.73% (east column), 0 routing violations | 21 |
| Slice power | | 38.8 mW | 21 |
| Queueing partition sign-off, both modes | SIGNOFF PASS | PASS, 28 checks: setup +12.1 ps, hold +1.3 ps, clock slew 56.4 ps (TT), port skew 34.7 ps, IR 0.95%, 0 routing violations | 21 |
| Queueing partition power | | 48.1 mW | 21 |
| Slice static drop, west column's sources | 1.0% | 0.65% | 21 |
| Top sign-off, both modes | SIGNOFF PASS | not run on the new outline; run 18 on the old one: OPEN, setup -15.5 ps, 151 pins over the slew limit, port clock spread 87.6 ps, 1 M6 short, IR 5.97% at the queue's node | 18 |
| Top global route | no overflow | none; -132.6 ps, hold -0.5 ps after repair (run 22); -31.1 ps, hold +5.0 ps with the registered crossings and fixed request registers (trial F) | 22 |
| Top clock tree | | registers within 49.4 ps after balancing (93.6 ps in run 18) | 22 |
| Top clock tree against the partitions' registers | within 30 ps | 65.9 ps at SS (old outline) | 18 |
| Flat timing, whole hierarchy | no misses | func SS -160.4 ps, func FF passes (run 18); shift SS times every endpoint once the scan enable is freed (hold +9.0 ps on the finals of runs 18 and 19) | 18 |
| Scan shift simulation, final netlists | every chain | 54 of 54 chains | 18 |
| Four-state reset simulation, final netlists | no unknown control output | pass | 18 |
| Slice cells (plan 19,000) | | 20,561 after placement, 22,874 after the tree, 22,956 routed | 21 |
| Queueing partition cells (plan 22,000) | | 24,462 after placement, 26,881 after the tree, 26,975 routed | 21 |
| SLVT share | at most 35% | slice 1.2%, queue 0.7% of logic cells (target check); top 1.6% (run 18) | 21, 18 |
| Slice utilization | 53% (routed) | 52.0% (target check passes) | 21 |
| Queueing partition utilization | about 47 to 51% base (routed) | 48.0% (target check passes) | 21 |
| Queueing partition utilization, drop revision | 55% | 48.3% after placement, not routed | 21 |
| Top utilization | band 68 to 82% | 76.9% after placement | 22 |
| Channels | at most 12 um | 11.736 to 12.000 um (floorplan check) | 22 |
| M7 corridors | a third of the tracks, kept free | 8 corridors of 17 um every 48 um from x 23.5 um (34.0%), symmetric about x = 200 um (floorplan check); routed wires not checked on the new outline | 22 |
| Scan chains | at most 600 flops, balanced | top 10 chains of 558 flops (run 22); slice 571 to 572, queue 398 to 399 (run 18/19) | 22, 19 |
| Static IR drop | 1.0% each partition, 1.5% top | queue 0.95%; slice 0.73% (east column) and 0.65% (west column); top 5.97% at the queue's node on the old outline (open) | 21, 18 |

## Open items

- The top. In run 22 its paths between the two logic columns were not
  registered at both ends: `rst_n` and `core_rst_n` met in one gate that
  cleared the port flags of both columns, and the scheduler's read
  arbitration fed the write scheduler's bank choice in the same cycle.
  Wherever placement put that logic, one side crossed the die (-132.6 ps
  after global-route repair; trials ranged from -64.6 to -139.8 ps). The
  RTL now registers every crossing at both ends, with a reset register for
  each column and the read arbitration repeated in the east column for the
  grants (see the plan, sections Channel loads and RTL freeze). The bench
  passes on it with the idle latency at 20 cycles. Trial E of run 22 took
  it to global routing: the reset and `egr_ready` paths left the list
  (`rst_n` to `lane_valid` -9.7 ps at one endpoint remains), and every
  other miss (-59.3 ps, 12 endpoints, down to -2.9 ps) starts at the
  scheduler's request registers (`u_scheduler.u_read.held_cell`), placed
  at x 344 to 360 um by the egress arbiters that feed them. Fixed in the
  west column (trial F, commit b21de0e), they leave the list, and -31.1 ps
  remains on `rst_n` to the west column's `ing_ready` and `lane_valid`
  (16 endpoints), an input path from the pin at the south centre that the
  specification requires to clear the flags in the next cycle. Detailed
  routing, which read 20 to 45 ps better than global routing in earlier
  runs, has not been run on it. Before the change, the `egr_ready` input paths to the
  egress FIFO counters and slot gates missed by 21 to 52 ps (hold buffers
  on the input wire, a capture clock about 97 ps before the mean arrival
  that their budget counts from at SS).
- The top's run-18 misses (slew at partition pins and on the scan enable
  tree, port register clock spread, the M6 short at the queue's edge, the
  static drop at the queue's node) have not been measured on the new
  outline. The partitions' views now carry an 80 ps limit on input slew,
  which the top's repair buffers to, and the top repairs slew with a 20%
  margin at global routing; neither has reached a routed top yet.
- The partitions pass with little margin in places: the queue's hold
  (+1.3 ps) and static drop (0.95%), the slice's hold (+1.8 ps) and clock
  slew (58.65 ps against 60).
- Flat timing: in shift mode the scan enable is now freed in the own
  check, so that open clock gates pass the scan clock (27,042 endpoints
  were untimed). Func SS on run 18 read -160.4 ps into the slices; it has
  not been measured with the new views.
- The drop revision's queue misses setup by 111.9 ps after placement
  (`desc_fanout` to the root's entry registers, through the copy marking).
  Its bench (`eco/drop/README.md`) fails 8 of 12 runs at the scheduler's
  `a_write_free_cell` assertion, which does not allow for dropped copies.
- The post-route repair now keeps the routed block when its router count
  would end above zero; that guard has not yet met a top run.
- `make signoff` has not been run end to end (about six hours).
- The top bench has at most twelve runs, so it does not run the
  partitions' directed run `+test=queue`; the partitions' sign-off benches
  run it.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file, macro and clock-gate wrappers |
| `macros/` | Behavioural models of the three memory macros, written from their LEF and Liberty |
| `tb/`, `model/` | Top-level testbench, transaction model, and the cycle-level model of the scheduler, tree and count engine |
| `constraints/` | SDC of every level in `func` and `shift` |
| `flow/` | Tcl flow library, per-level settings and floorplans, synthesis and scan scripts |
| `scripts/` | Floorplan and target checks, flat timing, netlist scan and reset simulations, IR feed points, layout picture, landing and sign-off drivers |
| `signoff/` | Sign-off configurations and the locked limits |
| `designs/`, `design.json` | Design descriptions of the partitions and the top |
| `doc/` | Plan (the specification), interface, integration notes, review table |
| `runs/` | Run table and records |
| `tests/cases/`, `tests/netsim/` | Broken layouts and netlists that the own checks must catch |
| `eco/drop/` | The drop revision's RTL patch, its apply script and notes |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA (`sta`),
Verilator, Icarus Verilog, KLayout's Python module, Python 3, GNU make, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's
`signoff` command, which is the project's sign-off. Only a run of `signoff`
that ends in SIGNOFF PASS signs a level off.

## Building

Point `build/` at a scratch folder first if you like (`ln -s /var/cache/xbar build`).

    make abstract LEVEL=xbar_slice   # synthesis to GDS, then the views the top reads
    make abstract LEVEL=xbar_queue
    make gds LEVEL=xbar_top          # needs both partitions' views and GDS
    make check-targets LEVEL=xbar_top
    make model                       # cycle-level model
    make bench                       # lock, design and testbench checks
    make signoff                     # every level to GDS, signoff on each, own checks

The stages of a level are `synth`, `floorplan`, `place`, `cts`, `groute`,
`route`, `eco` (repair of the last setup and hold misses on the routed
block), `finish` and `gds`, each saving its database under `build/LEVEL/`.
Stages are redone only when the content of their inputs changes. `THREADS`
sets the thread count of every OpenROAD run (default 4); it is part of each
stage's stamp, so a level built at one count is built again at another.
Run 21 built the partitions at 7 threads each, side by side, and run 22
the top at 8, as `make signoff` does (`PARTITION_THREADS`, `TOP_THREADS`).

## Test

The landing checks run with

    make ci

They run the testbench, coverage and mutant checks, the cycle-level model,
the slice flow through placement with the floorplan check and its broken
cases, the early sign-off checks on every level, and print
`ci: N passed, N failed`.
