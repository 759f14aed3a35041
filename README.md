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

![Top after routing](runs/xbar_top_route_r16.png)

The top after routing (run 16): the four slices in two rows, the queueing
partition between them, the port logic in the west and east columns and the
channels, and the top's M7 straps between the reserved corridors.

## State

This is the base revision, and its RTL is frozen as it stands at commit
9a9434a (see the plan, section RTL freeze). The flow has a stage for each step to GDS
(`floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `finish`, `gds`).
Every level has a GDS and a full `signoff run` in both modes on record:
the partitions in run 14, the top in run 16 (against the partitions of
run 14), and both partitions again after a rebuild from synthesis in
run 17. Nothing is signed off: the top ends SIGNOFF FAIL, the queueing
partition SIGNOFF OPEN (every miss pending), and the slice SIGNOFF OPEN (every miss pending).

The top's run 16 was not made by make end to end: its stage stamps had gone
stale (a floorplan hook for the slice, and the slice's views written again
after the top's floorplan), so its repair, finishing and GDS ran by their
stage scripts outside make, on the routed database of run 15, and the
repair stage's guard was run by hand after its session stopped (run 16
says how). `make signoff`, which rebuilds every level from a clean checkout
and runs the sign-off and the own checks, has not been run end to end; its
own checks were run one by one on the final netlists of runs 14 and 16.

The testbench and top-level coverage figures come from the landing checks
of commit d0dea3c (run 10) and the top's sign-off run (run 16); the
partitions' coverage and mutants from their sign-off runs. The layout
figures of the top come from run 16 (placement to routing with the flow of
commit e0631f9, later stages with commits c17057d and 1c0b92e), those of the
partitions from run 17 (commits c17057d to 1c0b92e; run 17 says which).

![Slice after routing](runs/xbar_slice_route_r17.png)

![Queueing partition after routing](runs/xbar_queue_route_r17.png)

| Target | Required | Measured | Run |
|---|---|---|---|
| Port rate, sustained workload | at least 99% | 99.9% | 10, 16 (`+test=workload`) |
| Idle latency, first beat in to first beat out | at most 24 cycles (22 in the specification) | 20 cycles, every output, unicast, multicast and broadcast | 10, 16 |
| Coverage, lines and branches, whole design | at least 90% | 99.66% and 99.63% | 10, 16 |
| Coverage of the queueing partition's branches | at least 90% | 99.19% | 14, 17 |
| Mutants caught, whole design | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 10, 16 |
| Mutants caught, queueing partition | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 14, 17 |
| Slice global route | no overflow | none | 12, 17 |
| Slice detailed route | no violations | 0 | 12, 14, 17 |
| Slice sign-off, both modes | SIGNOFF PASS | OPEN (every miss pending), 22 checks pass: setup -3.2 ps, hold -1.1 ps at FF (one scan input), IR 1.42%, 70 scan enable pins over the slew limit, clock slew 67.4 ps at 9 flops; no rail short (8 in run 14) | 17 |
| Slice power | | 39.6 mW | 17 |
| Queueing partition sign-off, both modes | SIGNOFF PASS | OPEN (every miss pending), 23 checks pass: setup -3.1 ps at a scan input in func mode, hold +9.5 ps, IR 2.50%, two pins over the slew limit | 17 |
| Queueing partition power | | 47.2 mW | 17 |
| Top sign-off, both modes | SIGNOFF PASS | FAIL, 23 checks pass: setup -46.5 ps (hold +5.5 ps), 124 pins over the slew limit, port clock spread 97.4 ps and clock slew 212 ps, 3 M6 shorts at partition edges, IR 34.6%, partitions not signed off | 16 |
| Top power | | 225.3 mW (TT, workload run) | 16 |
| Top clock tree against the partitions' registers | within 30 ps | top registers at 607.2 ps, partitions' register medians at 528.8 to 587.0 ps (spread 78.4 ps) at SS after routing; 645.1 ps against 629.7 to 662.4 ps after the tree | 16, 15 |
| Top global route | no overflow | none; -86.8 ps, hold -14.1 ps after repair | 15 |
| Top detailed route | no violations | 3 (M6 shorts at partition edges) after the post-route repair; 5 before | 16 |
| Flat timing, whole hierarchy | no misses | func SS -149.3 ps (top to slice ingress), func FF hold -18.4 ps (inside the slice), shift untimed behind clock gates | 16 |
| Scan shift simulation, final netlists | every chain | 54 of 54 chains | 16 |
| Four-state reset simulation, final netlists | no unknown control output | pass | 16 |
| Slice cells (plan 19,000) | | 20,620 after placement, 23,229 after the tree | 17 |
| Queueing partition cells (plan 22,000) | | 24,426 after placement, 26,656 after the tree | 17 |
| SLVT share | at most 35% | top 1.4%; slice 1.2% and queue 1.2% of logic cells, target check on the final databases | 16, 17 |
| Top utilization | band 68 to 82% | 76.5% routed | 16 |
| Slice utilization | 53% (routed) | 59.5% routed, target check fails (open) | 17 |
| Queueing partition utilization | about 47 to 51% base (routed) | 59.8% routed, target check fails (open) | 17 |
| Channels | at most 12 um | 12.000 um widest | 16 |
| M7 corridors | a third of the tracks, kept free | 8 corridors of 16 um every 48 um (34.0%); no M7 wire in them after routing | floorplan check, 16 |
| Scan chains | at most 600 flops, balanced | 54 chains: slice 571 to 572, queue 398 to 399, top 548 to 549 flops | 16, 17 |
| Static IR drop | 1.0% each partition, 1.5% top | top 34.6% VDD and 5.80% VSS; queue 2.50% VDD and 1.75% VSS; slice 1.42% VDD and 1.34% VSS (east column), 1.42% VDD and 1.28% VSS (west column) (all open) | 16, 17 |

## Open items

- No level passes sign-off (`signoff/pending`). The top (run 16) misses
  setup by 46.5 ps on port paths of the east column (`rst_n` to the egress
  valid flops, `egr_ready` to the egress FIFO counters), has 124 pins over
  the slew limit on long top nets from the slices' `egr_lane` outputs
  (the post-route repair does not buffer), a port-register clock spread of
  97.4 ps and 212 ps of clock slew on gated ingress leaf nets up to 171 um
  long, and 3 M6 shorts where top nets reach partition pins at the
  partitions' edges. The queueing partition (run 17) misses setup by
  3.1 ps at a scan input in func mode and has two D pins over the slew
  limit. The rebuilt slice (run 17) misses setup by 3.2 ps and hold by 1.1 ps at FF (one scan input), has 70 scan enable pins of its egress rows over the slew limit and 67.4 ps of clock slew at 9 flops; the rail shorts of run 14 are gone.
- Static drop: the top reads 34.6% (VDD). Its M5 straps stop 1 um short of
  each partition, so the rows next to the queue and to u_slice1 reach a
  strap only at the channels' ends (run 16 has the map). The top grid now has no halo round the partitions, and a floorplan of commit d25262f puts M2 to M5 vias on those rows' rails; the drop needs a top rebuild to measure.
  The queueing partition reads 2.50% (VDD) and 1.75% (VSS) against 1.0%,
  down from 2.99% with its macros' own M5 straps, worst now at a clock leaf
  buffer on its north edge. The rebuilt slice reads 1.42% (VDD) with either column's sources (1.05% east and 1.13% west in run 14), worst at a BUFx12f clock buffer at x 55.2 um rather than near the columns' first straps (R16).
- Flat timing of the whole hierarchy (run 16, partitions of run 14) reads
  -149.3 ps at SS on paths from the top's ingress registers into the
  slices, where the top's timing on the slices' views read -30.6 ps and
  sign-off -46.5 ps. The cause found so far: a top net of 72 fF from a
  BUFx3 reaches the slice's `ing_beat[15]` pin with a slew of 1.28 ns,
  which the views' tables are read at far outside the slews that the
  partitions see, and no slew limit stands on partition pins at the top,
  so the top's repair left such nets alone (run 16). The top's SDC now
  sets the sign-off's 320 ps as the design's maximum transition; on a
  placement against the partitions of run 17 no partition input pin was
  left over it (190 in run 15's placement), but no routed top has it yet. The top's tree put its registers 78.4 ps from the
  partitions' register medians after routing (30 allowed), against a spread of 32.7 ps
  after the tree. The views and the tree's balance need checking against
  flat timing before the next top build. At FF flat timing shows the
  run 14 slice's own hold miss (-18.4 ps) in each copy; the rebuilt slice
  reads -1.1 ps at its own sign-off, and flat timing has not run on it. In shift mode OpenSTA
  passes no edge through a clock gate held open by its test enable, so
  27,042 endpoints stay untimed there and the flat shift sessions fail.
- The top's run 16 came from stage scripts run outside make (stale
  stamps), and `make signoff` has not been run end to end. The next top
  build has to start from the rebuilt partitions of run 17, which changes
  its views.
- Utilization after routing is above target in both partitions (queue
  59.8% against about 51%; slice 59.5% against 53%).
- The top bench has at most twelve runs, so it does not run the
  partitions' directed run `+test=queue`; the partitions' sign-off benches
  run it.
- The drop revision is not started. Its configuration addresses and scan
  chain count are already in the base revision.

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
sets the thread count of every OpenROAD run (default 4).

## Test

The landing checks run with

    make ci

They run the testbench, coverage and mutant checks, the cycle-level model,
the slice flow through placement with the floorplan check and its broken
cases, the early sign-off checks on every level, and print
`ci: N passed, N failed`.
