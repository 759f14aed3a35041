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

![Top after routing](runs/xbar_top_route_r28.png)

The top on its 400 x 312 um outline after routing (run 28): the four
slices in two rows, the queueing partition between them, the port logic in
the west and east columns and the channels (M5 and M6 wires faint), and
the eight M7 corridors reserved for the chip.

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

Run 28 (see `runs/r28_edge_pins.rst`) rebuilt everything on a replaced
machine: the partitions and the drop queue from commit 37620af, the top
three times, the last from the flow of commit 7ea6515, which routes it
with no violation. The design is not signed off: the top has no full
sign-off run on the new outline, the drop top is not built, and `make
signoff` has not ended on any commit.

- The slice signs off: SIGNOFF PASS with 29 checks (run 28), setup
  +8.57 ps, hold +2.88 ps, power 39.0 mW, IR 0.73% with the east column's
  sources and 0.65% with the west's.
- The queueing partition signs off: SIGNOFF PASS with 29 checks (run 28,
  the same block as runs 26 and 27), setup +15.39 ps, hold +0.065 ps at FF,
  IR 0.95%. The post-route repair now tries threshold swaps before hold
  buffers; the queue's repair took 237 s instead of about 1.6 hours, since
  the buffer repair that runs 25 to 27 dropped no longer runs.
- The drop revision's queueing partition signs off: SIGNOFF PASS with 29
  checks (run 28, built on the base floorplan), setup +21.93 ps, hold
  +2.25 ps, IR 0.95%, 51.4% routed; its frozen-floorplan and target checks
  pass. The drop adds 3,321 cells at synthesis and 3,563 routed.
- The top routes with no violation (run 28, flow of commit 7ea6515, its
  build in a separate clone at 8 threads): 10,107 violations after the
  first iteration, 6 after the fourth, 0 after the eleventh (run 27: 386
  after the eleventh, still routing). The causes, read in the router's
  reports and the routed database: the core grid's M5 strap pairs at the
  die's west and east edges had put via stacks beside the ingress and
  egress pins (left out now); the straps ended 0.107 um short of the
  slices' M5 pins (a grid halo of 0.5 um above and below the partitions
  now); M7 wires ran just inside a partition's west or east edge and came
  down to the channel on M6 inside it (M7 bands in which the global router
  has no capacity and the detailed router a keep-out); four south scan
  pins sat under the end of a strap (the south pins now sit between the
  strap pairs). Global route +19.2 ps, hold +8.0 ps after repair, no
  overflow; on the extracted routed wires +15.3 ps, hold -2.0 ps, and
  +5.9 ps after one flop's threshold swap, with no new wire.

- The drop revision's benches: with both patches, the sign-off's design,
  bench, coverage and mutant checks pass on the drop top (twelve runs,
  mutants 30 of 30 and 20 of 20, run 24) and on the drop queue (run 28's
  sign-off). The counters' wrap, which alone takes about 28 s, is too long
  for the sign-off's bench and runs under `make drop-wrap`.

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
check on four broken packages. The drop top and `make handoff` have not
run yet, because no top has been finished on the new outline.

The partitions' layout and sign-off figures come from run 28 (partitions
built at commit 37620af on this machine, signed off with the configuration
of that commit). The testbench, top-level coverage and mutant figures come
from a clean-clone run of the landing checks at commit a1f15b4 (5 passed,
0 failed), which includes the registered crossings; the landing checks at
commit 4a9f520 passed again (6 passed, 0 failed).

![Slice after routing](runs/xbar_slice_route_r28.png)

![Queueing partition after routing](runs/xbar_queue_route_r28.png)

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
| Slice sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +8.57 ps, hold +2.88 ps, IR 0.73% (east column's sources), 0 routing and DRC violations | 28 |
| Slice power | | 39.0 mW | 28 |
| Queueing partition sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +15.39 ps, hold +0.065 ps at FF, IR 0.95%, 0 routing and DRC violations (the same block as runs 26 and 27) | 28 |
| Queueing partition power | | 49.1 mW | 28 |
| Slice static drop, west column's sources | 1.0% | 0.65% | 28 |
| Top sign-off, both modes | SIGNOFF PASS | no full run on the new outline; partial run (run 28): setup, hold and routing pass, 23 pins over the slew limit (worst 0.50 ns), clock slew 65.7 ps at TT, IR 1.62% at the west edge; run 18 on the old outline: OPEN, setup -15.5 ps, 151 pins over the slew limit, port clock spread 87.6 ps, 1 M6 short, IR 5.97% at the queue's node | 28, 18 |
| Top global route | no overflow | none, +19.2 ps, hold +8.0 ps after repair | 28 |
| Top detailed route | no violation | 0 after the 11th iteration, 1,705 s; routed +15.3 ps, hold +5.9 ps after one threshold swap (flow's extraction) | 28 |
| Top clock tree | | top registers within -16.7 to +19.6 ps of their mean at SS and -12.7 to +10.6 ps at FF on the global router's parasitics (run 26 trial on run 25's views; run 25's tree: -20.4 to +44.4 ps) | 26 |
| Top clock tree against the partitions' registers | within 30 ps | on the global router's parasitics at SS: top registers' median 604.4 ps, slices' registers 605.5 to 618.3 ps, queueing partition's 632.4 ps (28.0 ps) (run 26 trial); not measured on extracted wires | 26 |
| Flat timing, whole hierarchy | no misses | func SS -160.4 ps, func FF passes (run 18); shift SS times every endpoint once the scan enable is freed (hold +9.0 ps on the finals of runs 18 and 19) | 18 |
| Scan shift simulation, final netlists | every chain | 54 of 54 chains | 18 |
| Four-state reset simulation, final netlists | no unknown control output | pass | 18 |
| Slice cells (plan 19,000) | | 20,561 after placement (run 25), 23,014 routed (run 28) | 25, 28 |
| Queueing partition cells (plan 22,000) | | 24,462 after placement, 27,358 routed (runs 25 and 28) | 25, 28 |
| SLVT share | at most 35% | slice 1.2%, queue 0.7% of logic cells (target check); top 1.6% (run 18) | 21, 18 |
| Slice utilization | 53% (routed) | 52.0% | 28 |
| Queueing partition utilization | about 47 to 51% base (routed) | 48.3% | 28 |
| Queueing partition utilization, drop revision | 55% | 51.4% routed (target check) | 28 |
| Drop revision, queueing partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +21.93 ps, hold +2.25 ps, power 50.7 mW, frozen floorplan passes | 28 |
| Drop revision, added cells | | 3,321 at synthesis (24,777 to 28,098), 3,563 routed (27,358 to 30,921) | 28 |
| Top utilization | band 68 to 82% | 77.0% after placement, 77.6% routed | 28 |
| Channels | at most 12 um | 11.736 to 12.000 um (floorplan check) | 22 |
| M7 corridors | a third of the tracks, kept free | 8 corridors of 17 um every 48 um from x 23.5 um (34.0%), symmetric about x = 200 um (floorplan check); routed wires not checked on the new outline | 22 |
| Scan chains | at most 600 flops, balanced | top 10 chains of 558 flops (run 22); slice 571 to 572, queue 398 to 399 (run 18/19) | 22, 19 |
| Static IR drop | 1.0% each partition, 1.5% top | queue 0.95% (drop revision 0.95%); slice 0.73% (east column), 0.65% (west column); top 1.62% at a port buffer by the west edge (partial sign-off, open) | 28 |

## Open items

- The top's port inputs. With the ingress data registers beside their pins
  and the tree's arrivals within about 20 ps of the mean, the port inputs
  still need hold delay against the 5% derates on a tree of some 600 ps at
  SS: the top carries 3,782 hold buffers after global routing (run 26). The
  port registers' clocks against sign-off's mean, which counts the
  partitions' registers too, have not been measured on extracted wires.
- The top's sign-off: on run 28's routed top (0 violations, GDS written)
  only the timing, electrical, routing, grid, power and IR checks ran,
  with `--only`. Setup, hold and routing pass; 23 pins miss the slew limit
  at SS (worst 0.50 ns against 0.32), 11 clock pins miss 60 ps of clock
  slew at TT (worst 65.7 ps), and the static drop reads 1.62% against
  1.5% at a port buffer by the west edge (these three stand in
  `signoff/pending`). The grid's fix for the drop (a strap pair 2.7 um in
  from each edge, commit 88a71a8) has not been routed. The full sign-off
  run, flat timing, the scan shift and reset simulations, the top's target
  check and `make handoff` have not run on the new outline. At 8 threads
  on this machine the top reaches its detailed route in about 20 minutes
  and routes in about 30.
- `flow/xbar_top/ingress.tcl` repeats the site loop of the scheduler's
  register array (`flow/xbar_top/scheduler.tcl`); sharing it would change
  the top's flow files and rerun the top's build, which was routing.
- The top's run-18 misses on the new outline (run 28, partial sign-off):
  setup and the M6 short are gone, the port registers' clock spread
  passes; slew (23 pins), clock slew at TT (11 pins) and the static drop
  (1.62% at the west edge) remain.
- Both partitions sign off by thin hold margins: the slice by 2.88 ps,
  the queueing partition by 0.065 ps on an internal path
  (`u_count_engine1.op_index[1]` to `bypass_hit` at FF). The sign-off
  command's notes for this kit report internal hold 4 to 6 ps worse in flat
  timing than in the block alone; flat timing of the whole hierarchy has
  not run on these builds. The threshold swaps look at the 50 worst hold
  endpoints only. On the slice and the drop queue the post-route repair's
  hold buffers were dropped in run 28 because the worst hold stayed where
  it was to the tenth of a picosecond while setup improved (slice +8.5 to
  +15.1 ps); the rule that drops them compares the worse of setup and hold
  only.
- Flat timing: in shift mode the scan enable is freed in the own check, so
  that open clock gates pass the scan clock (27,042 endpoints were
  untimed). Func SS on run 18 read -160.4 ps into the slices; it has not
  been measured with the new views.
- The drop revision: its queue signs off (run 28); its top is not built,
  and its scan shift through all chains (R10), gate-level runs and
  hand-off need that top. No release tag exists.
- `make signoff` has not ended on any commit. On run 28's machine the
  partitions took about an hour side by side, but each session so far has
  started on a replaced machine with no build, so the partitions, the top
  with its route and sign-off, and the drop top have not all fitted in one
  session.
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
`route`, `eco` (repair of the last slew, setup and hold misses and of the
route's last violations on the routed block, on its extracted wires, with
one detailed route for all of them and threshold swaps that need no new
wire), `finish` and `gds`, each saving its database under `build/LEVEL/`.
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
cases, the early sign-off checks on every level, the route report summary
(`scripts/drc_summary.py`) on a good report and three bad ones, and print
`ci: N passed, N failed`.
