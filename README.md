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

![Top after placement](runs/xbar_top_place_r23.png)

The top on its 400 x 312 um outline after placement (run 23): the four
slices in two rows, the queueing partition between them, the port logic in
the west and east columns and the channels, and the eight M7 corridors
reserved for the chip.

## State

The levels sit on outlines derived from the frozen design's routed areas
(see the plan, section Outlines and utilization): the slice is 182.034 x
104.22 um, the queueing partition 284.04 x 56.16 um and the top 400 x
312 um, and the locked limits hold each level's die width and height. The
base revision's RTL is frozen at commit 9a9434a. It has changed since at
commit 1087f08 (the configuration reply is registered at the decoder and
again in egress port 0, for run 20's worst path) and after run 22, where
every signal between the top's two logic columns became registered at both
ends (see the plan, section RTL freeze).

The build machine was replaced, and `make signoff` was started on a clean
clone of commit 2a56e6a (run 23). When this revision was written it had
built and signed off both partitions and taken the top through global
routing; the top's detailed routing, its sign-off and the own checks were
still running, so the run has no summary yet.

- The queueing partition signs off: SIGNOFF PASS with 28 checks in run 23,
  with the same figures as run 21's third build (48.0% routed).
- The slice passed in run 21 (SIGNOFF PASS, 28 checks) but misses in run
  23 by 0.26 ps of hold at FF on one endpoint (`scan_in[2]` to the first
  flop of chain 2), with the same flow on this machine. The flow reads
  +15.2 ps on that path: sign-off's extraction puts the capture clock
  12.1 ps later and its reference register 3.9 ps earlier. The endpoint
  stands in `signoff/pending`.
- The top has not been signed off on the new outline. In run 23 it reads
  -31.6 ps after global-route repair (hold +2.1 ps, no overflow), as trial
  F of run 22 did; the worst paths there were `rst_n` to the west column's
  port flags. Its last full sign-off run is run 18 on the old outline.
- The drop revision (`eco/drop`) now meets setup after placement in the
  base's queue outline (+22.0 ps, 48.2%): the root registers the
  descriptor at the pins as the base does and marks the copies in its
  entry stage. Its testbench and model are a second patch, with drop tests
  behind seven of the twelve runs, and the top's `a_write_free_cell`
  check, which a dropped copy broke, is left out of the drop revision.
  With both patches, the sign-off's design, bench, coverage and mutant
  checks pass on the drop top (twelve runs, 10.8 s of simulation, mutants
  30 of 30 and 20 of 20) and on the drop queue (eight runs, 29 of 30 and
  18 of 20). The counters' wrap is too long for the sign-off's bench and
  runs under `make drop-wrap`. It has not been routed with this patch.

The drop revision's layout is built by `make drop LEVEL=xbar_queue` and
`make drop LEVEL=xbar_top` after the base levels, in a work folder under
`build/drop/work` (stages in `flow/drop/stages.mk`). The queueing partition
is implemented again inside the base's outline, pins, macro placement and
grid, which its floorplan stage reads from the base's floorplan database,
and the top is built on the base top's floorplan with the drop queue's
views. `make drop-check-frozen` compares die, core, macros, pins and grid
shapes with the base (its broken cases run under `make
drop-test-frozen-check`), and `signoff/xbar_queue.drop.toml` and
`signoff/xbar_top.drop.toml` sign the revision off with the same limits and
a `[frozen]` table against the base. A first build of the drop queue in
this flow, from the earlier patch, imported the floorplan at 47.6%, placed
at 48.3% and routed with no violation, at -130.5 ps before its post-route
repair; it has to be built again with the restructured patch. The
configurations have been read by `signoff validate` only. `make handoff`
does not exist yet.

The layout figures of the partitions come from run 23 (commit 2a56e6a) and,
for the slice's passing run, run 21 (the slice built at commit 44e83b2 with
the stage changes up to 97b4525, its sign-off at d07db63). The testbench,
top-level coverage and mutant figures come from a clean-clone run of the
landing checks at commit a1f15b4 (5 passed, 0 failed), which includes the
registered crossings; the partitions' coverage and mutants from their
sign-off runs of run 21.

![Slice after routing](runs/xbar_slice_route_r23.png)

![Queueing partition after routing](runs/xbar_queue_route_r23.png)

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
| Slice sign-off, both modes | SIGNOFF PASS | run 23: FAIL, 27 of 28 checks pass: setup +20.5 ps, hold -0.26 ps at FF (one endpoint, listed as pending), clock slew 59.59 ps (TT), port skew 20.8 ps, IR 0.73% (east column), 0 routing violations; run 21 on the earlier machine: PASS, 28 checks, setup +17.7 ps, hold +1.8 ps | 23, 21 |
| Slice power | | 38.8 mW | 23 |
| Queueing partition sign-off, both modes | SIGNOFF PASS | PASS, 28 checks: setup +12.1 ps, hold +1.3 ps, clock slew 56.4 ps (TT), IR 0.95%, 0 routing violations (runs 21 and 23 alike) | 23 |
| Queueing partition power | | 48.1 mW | 23 |
| Slice static drop, west column's sources | 1.0% | 0.65% | 21 |
| Top sign-off, both modes | SIGNOFF PASS | not run on the new outline; run 18 on the old one: OPEN, setup -15.5 ps, 151 pins over the slew limit, port clock spread 87.6 ps, 1 M6 short, IR 5.97% at the queue's node | 18 |
| Top global route | no overflow | none; -31.6 ps, hold +2.1 ps after repair (run 23, the flow of trial F); -132.6 ps in run 22 before the crossings were registered | 23, 22 |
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
| Queueing partition utilization, drop revision | 55% | 48.2% after placement with the restructured entry stage, not routed | placement of the drop patch at 57dcbb6 |
| Top utilization | band 68 to 82% | 77.0% after placement, 77.5% after the tree | 23 |
| Channels | at most 12 um | 11.736 to 12.000 um (floorplan check) | 22 |
| M7 corridors | a third of the tracks, kept free | 8 corridors of 17 um every 48 um from x 23.5 um (34.0%), symmetric about x = 200 um (floorplan check); routed wires not checked on the new outline | 22 |
| Scan chains | at most 600 flops, balanced | top 10 chains of 558 flops (run 22); slice 571 to 572, queue 398 to 399 (run 18/19) | 22, 19 |
| Static IR drop | 1.0% each partition, 1.5% top | queue 0.95%; slice 0.73% (east column) and 0.65% (west column); top 5.97% at the queue's node on the old outline (open) | 21, 18 |

## Open items

- The top. In run 23 it reads -31.6 ps after global-route repair. On the
  placed database `rst_n` reaches the west column's port flags through a
  BUFx16f at the pin, a BUFx10 at the channels' crossing and one BUFx2
  that drives eleven of the twelve west loads from 170 um away. A reset
  spine of repeaters along the channels (`runs/r23_reset_spine.tcl`) read
  worse in a trial (-58.8 ps, hold -22.3 ps after global-route repair), so
  it is not in the flow (see run 23). Detailed routing, which read
  20 to 45 ps better than global routing in earlier runs, was still
  running when this revision was written.
- The top's run-18 misses (slew at partition pins and on the scan enable
  tree, port register clock spread, the M6 short at the queue's edge, the
  static drop at the queue's node) have not been measured on the new
  outline. The partitions' views carry an 80 ps limit on input slew, which
  the top's repair buffers to, and the top repairs slew with a 20% margin
  at global routing; neither has reached a routed top yet.
- The slice's hold at FF on `scan_in[2]` (-0.26 ps in run 23): the flow's
  hold repair reads 15.5 ps more margin on that path than sign-off does,
  and its margin of 10 ps does not cover that. The partitions also pass
  with little margin in places: the queue's hold (+1.3 ps) and static drop
  (0.95%), the slice's clock slew (59.59 ps against 60).
- Flat timing: in shift mode the scan enable is freed in the own check, so
  that open clock gates pass the scan clock (27,042 endpoints were
  untimed). Func SS on run 18 read -160.4 ps into the slices; it has not
  been measured with the new views.
- The drop revision: not routed with the restructured patch, sign-off
  run on its function checks only (no gate-level runs), and no scan shift
  run on its netlist (R10).
- The post-route repair keeps the routed block when its router count would
  end above zero; that guard has not yet met a top run.
- `make signoff` has not ended on any commit. Run 23 took about 2.7 hours
  for the partitions' builds alone on this machine, so the whole run,
  with the top's routing and sign-off, takes longer than one working
  session here.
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
| `tests/cases/`, `tests/netsim/`, `tests/drop_wrap/` | Broken layouts, netlists and runs that the own checks must catch |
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
