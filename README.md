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

![Top after placement](runs/xbar_top_place_r25.png)

The top on its 400 x 312 um outline after placement (run 25): the four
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

`make signoff` has not yet ended on any commit. Run 25 (commit 1df190a on
a clean clone, see `runs/r25_budgets_rebuild.rst`) is the current build;
when this revision was written it had built both partitions and was
signed them off, and the top was in detailed routing.

- Run 24 found why the flow and sign-off disagreed on port paths: every
  stage from global routing on read the constraints before the wires, so
  the port budgets counted from a register chosen on a network without
  parasitics. Read in sign-off's order, the flow's timing of run 23's slice
  equals sign-off's on its one hold miss (-0.26 ps at FF on `scan_in[2]`),
  and on run 23's top the budgets move by about 30 ps. The flow now reads
  the constraints on the wires, and its repairs keep the setup margin when
  they insert hold buffers, because the port inputs of early-clocked
  registers have a narrow window between hold at FF and setup at SS.
- The partitions in run 25: the slice ends at +15.1 ps, hold +3.3 ps on the
  flow's extraction (52.1%), the queueing partition at +14.6 ps, hold
  -1.1 ps (48.3%). The queue's post-route repair read +17.1 ps and hold
  +9.0 ps but left 6 router violations, so the routed block was kept; the
  repair now routes such nets again before it is judged, which has not run
  yet. Sign-off of run 25: the slice passes every check, but its verdict
  was FAIL because the run's pending list still carried run 23's hold row;
  a second sign-off of the same build at commit f4e12a0, without the row,
  had passed slack (36 of 36) and clocks when this revision was written,
  with DRC, IR and mutants still running. The queue fails on its 1.1 ps
  hold miss, which stands in `signoff/pending`.
- The top in run 25 meets setup after placement (+50.4 ps, 77.0%) and
  after the tree (+21.0 ps) but not hold (-10.0 ps), and reads -146.0 ps,
  hold -68.2 ps after global-route repair. On the wires its
  port registers show the clock spread that run 18's sign-off reported: the
  ingress data registers are clocked 82 ps after the reference register at
  FF, so each data input needs about 98 ps of delay there. The top has not
  been signed off on the new outline, and its detailed routing has not yet
  run in a flow that stops the router and routes the remaining
  violations' nets again (run 23's stalled at 82 to 83 violations).
- The drop revision's queue, built with the restructured patch on run 23's
  base floorplan with the flow of run 23 (run 24), routes with no
  violation and ends its post-route repair at +12.5 ps, hold +6.2 ps
  (flow's extraction). Its sign-off run (configuration of commit 9aa287a,
  with the queue bench of that commit) had passed 24 checks, the frozen
  floorplan, setup and hold among them, and failed none when this revision
  was written. With both patches, the sign-off's design, bench,
  coverage and mutant checks pass on the drop top (twelve runs, 10.8 s of
  simulation, mutants 30 of 30 and 20 of 20) and on the drop queue (eight
  runs, 29 of 30 and 18 of 20). The counters' wrap, which alone takes
  about 28 s, is too long for the sign-off's bench and runs under `make
  drop-wrap`.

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
a `[frozen]` table against the base. `make handoff` writes each
revision's hand-off package under `build/handoff/` (GDS, physical view with
the M7 corridors open, Liberty for each corner, netlist with its
partitions, parasitics for each level and corner, SDC for each mode, pin
order and a manifest) and checks it, and `make test-handoff-check` runs the
check on four broken packages. Neither has run yet, because no top has been
finished on the new outline.

The partitions' layout, coverage and mutant figures come from run 25 (the
partitions built at commit 1df190a, signed off there). The testbench,
top-level coverage and mutant figures come from a clean-clone run of the
landing checks at commit a1f15b4 (5 passed, 0 failed), which includes the
registered crossings.

![Slice after routing](runs/xbar_slice_route_r25.png)

![Queueing partition after routing](runs/xbar_queue_route_r25.png)

| Target | Required | Measured | Run |
|---|---|---|---|
| Port rate, sustained workload | at least 99% | 99.9% | landing checks at a1f15b4 (`+test=workload`) |
| Idle latency, first beat in to first beat out | at most 24 cycles (22 in the specification) | 20 cycles, every output, unicast, multicast and broadcast | landing checks at a1f15b4 |
| Coverage, lines and branches, whole design | at least 90% | 99.67% and 99.64% | landing checks at a1f15b4 |
| Coverage of the queueing partition's branches | at least 90% | 99.19% | 25 |
| Mutants caught, whole design | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 (mutant 107 of the repeated read arbitration survived until `+test=one_bank` made every bank contend in turn) | landing checks at a1f15b4 |
| Mutants caught, queueing partition | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 25 |
| Slice outline | 181.9 to 182.1 by 103.9 to 104.3 um | 182.034 x 104.22 um | 21 |
| Queueing partition outline | 283.9 to 284.1 by 55.8 to 56.2 um | 284.04 x 56.16 um | 21 |
| Top outline | 399.8 to 400.0 by 311.8 to 312.0 um | 400.0 x 312.0 um (floorplan; no sign-off run on it) | 22 |
| Slice sign-off, both modes | SIGNOFF PASS | run 25: every check passes (setup +11.9 ps, hold +0.32 ps, clock slew 32.1 ps, port skew 19.8 ps, IR 0.73%, 0 routing and DRC violations), but the verdict is FAIL because the run's pending list still held run 23's hold row, which nothing failed under; a run with the row removed was started at commit f4e12a0 | 25 |
| Slice power | | 39.0 mW | 25 |
| Queueing partition sign-off, both modes | SIGNOFF PASS | run 25: FAIL, 26 checks pass: hold -1.1 ps at FF on one scan step (now listed as pending, see Open items), setup +15.4 ps, clock slew 38.1 ps, port skew 34.5 ps, IR 0.95%, 0 routing and DRC violations; the record check failed on power (49.1 against 48.1 mW recorded), renewed since. Runs 21 and 23 passed with 28 checks | 25, 23 |
| Queueing partition power | | 49.1 mW | 25 |
| Slice static drop, west column's sources | 1.0% | 0.65% | 21 |
| Top sign-off, both modes | SIGNOFF PASS | not run on the new outline; run 18 on the old one: OPEN, setup -15.5 ps, 151 pins over the slew limit, port clock spread 87.6 ps, 1 M6 short, IR 5.97% at the queue's node | 18 |
| Top global route | no overflow | run 25 (budgets on the wires): none, -146.0 ps, hold -68.2 ps after repair (-293.5, -260.2 before); run 23: none, -31.6 ps, hold +2.1 ps after repair | 25, 23 |
| Top clock tree | | registers within 49.4 ps after balancing (93.6 ps in run 18) | 22 |
| Top clock tree against the partitions' registers | within 30 ps | 65.9 ps at SS (old outline) | 18 |
| Flat timing, whole hierarchy | no misses | func SS -160.4 ps, func FF passes (run 18); shift SS times every endpoint once the scan enable is freed (hold +9.0 ps on the finals of runs 18 and 19) | 18 |
| Scan shift simulation, final netlists | every chain | 54 of 54 chains | 18 |
| Four-state reset simulation, final netlists | no unknown control output | pass | 18 |
| Slice cells (plan 19,000) | | 20,561 after placement, 23,103 routed | 25 |
| Queueing partition cells (plan 22,000) | | 24,462 after placement, 27,358 routed | 25 |
| SLVT share | at most 35% | slice 1.2%, queue 0.7% of logic cells (target check); top 1.6% (run 18) | 21, 18 |
| Slice utilization | 53% (routed) | 52.1% | 25 |
| Queueing partition utilization | about 47 to 51% base (routed) | 48.3% | 25 |
| Queueing partition utilization, drop revision | 55% | 48.2% after placement, 51.1% after the tree (flow of run 23); routed figure not yet read | 24 |
| Top utilization | band 68 to 82% | 77.0% after placement, 77.5% after the tree | 25 |
| Channels | at most 12 um | 11.736 to 12.000 um (floorplan check) | 22 |
| M7 corridors | a third of the tracks, kept free | 8 corridors of 17 um every 48 um from x 23.5 um (34.0%), symmetric about x = 200 um (floorplan check); routed wires not checked on the new outline | 22 |
| Scan chains | at most 600 flops, balanced | top 10 chains of 558 flops (run 22); slice 571 to 572, queue 398 to 399 (run 18/19) | 22, 19 |
| Static IR drop | 1.0% each partition, 1.5% top | queue 0.95%; slice 0.73% (east column), 0.65% (west column, run 21); top 5.97% at the queue's node on the old outline (open) | 25, 21, 18 |

## Open items

- The top's port register clocks. On the wires, the ingress data registers
  come 82 ps after the reference register at FF, and each data input then
  needs about 98 ps of hold delay (run 25, after the tree). Run 18's
  sign-off measured the same class as a port clock spread of 87.6 ps
  against 44.4 ps. The port registers have to be clocked near the mean
  arrival (the tree's gated ingress branches), not padded with hold
  buffers.
- The top after global routing in run 25 reads -146.0 ps, hold -68.2 ps
  after repair. The worst paths are ingress data inputs that the repairs
  padded with up to 17 hold buffers despite the setup margin, because the
  top's registers are clocked about 590 ps after the root at SS and the 5%
  derates on the unshared part of the tree open a window of some 60 ps
  between hold at FF and setup at SS.
- The top's detailed routing: run 23's router stalled at 82 to 83
  violations (mostly M4 shorts) from iteration 29 to 46. The flow now stops
  the top's router at iteration 30 and routes the nets that the remaining
  violations name again; neither has run on a top. A capped run to obtain
  the violation report was stopped by the kernel for memory (run 24).
- The top's run-18 misses (slew on the scan enable tree and long top nets,
  the M6 short at the queue's edge, the static drop at the queue's node)
  have not been measured on the new outline.
- The partitions' sign-off in run 25 had not ended when this revision was
  written. The queueing partition's final reads hold -1.1 ps on the flow's
  extraction, since its post-route repair was dropped over 6 router
  violations.
- The slice's hold miss at FF of run 23 (`signoff/pending`) is explained
  and fixed in the flow (run 24), but no sign-off run has shown it passing
  yet, so the pending row stays.
- Flat timing: in shift mode the scan enable is freed in the own check, so
  that open clock gates pass the scan clock (27,042 endpoints were
  untimed). Func SS on run 18 read -160.4 ps into the slices; it has not
  been measured with the new views.
- The drop revision: its queue is routed (run 24, with the flow of run 23)
  and its sign-off run is in progress; its top is not built, and its scan
  shift through all chains (R10), gate-level runs and hand-off need that
  top. No release tag exists.
- `make signoff` has not ended on any commit. On this machine the
  partitions take about 2.2 hours side by side, the top about 5 hours, and
  a top route cannot share the machine's 48 GB with two partition routes,
  so the whole run, with the drop revision, takes longer than one working
  session here.
- The top bench has at most twelve runs, so it does not run the
  partitions' directed run `+test=queue`; the partitions' sign-off benches
  run it.
- `flow/stages/route.tcl` and `flow/stages/eco.tcl` each hold the same
  short procedure that lists a violation report's nets; sharing it in the
  flow library would rebuild every stage of every level.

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
    make drop LEVEL=xbar_queue       # drop revision's queue on the base floorplan
    make drop LEVEL=xbar_top         # drop revision's top on the base top's floorplan
    make drop-wrap                   # drop counters' wrap, outside the sign-off's bench
    make handoff                     # hand-off packages of both revisions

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
