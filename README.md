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

![Top after routing](runs/xbar_top_route_r32.png)

The base top on its 400 x 312 um outline after routing and its
post-route stages (run 32): the four slices in two rows, the queueing partition between them, the port logic in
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

Run 31 (see `runs/r31_rebuild_drop_checks.rst`) rebuilt every level on a
replaced machine from committed files, with the flow of commit 3c7a32f,
which the later commits leave unchanged. Run 32 (see
`runs/r32_drop_top_final_checks.rst`) took both tops of run 31 through
their post-route stages on the same machine and ran the own checks and the
tops' sign-offs at commit 1b72194. The design is not signed off: see the
top rows below and the open items, and `make signoff` has not ended on
any commit.

- The slice signs off: SIGNOFF PASS with 28 checks (run 31), setup
  +8.68 ps, hold +3.36 ps, power 39.0 mW, IR 0.73% with the east column's
  sources. Its post-route repair was kept this time (+15.1 / +7.0 ps on the
  flow's extraction, from -7.9 / +5.3 ps routed).
- The queueing partition signs off: SIGNOFF PASS with 28 checks (run 31,
  the same figures as runs 26 to 28), setup +15.39 ps, hold +0.065 ps at
  FF, IR 0.95%, now with the feed points of the top's centre straps.
- The drop revision's queueing partition signs off: SIGNOFF PASS with 29
  checks (run 31, built on the base floorplan), setup +21.93 ps, hold
  +2.25 ps, IR 0.95% with the new feed points; its frozen-floorplan and
  target checks pass (51.4% routed). The drop adds 3,321 cells at
  synthesis and 3,563 routed (runs 28 and 31).
- Base top: tree +26.3 / +7.6 ps, global route +16.8 / +7.1 ps with no
  overflow, detailed route with no violation (3,252 s, run 31). Its
  post-route repair (123 slew buffers) and slew stage (6 buffers) left no
  pin over the slew limit and no routing violation: +16.5 / +1.5 ps on
  the flow's extraction (run 32).
- Drop top, on the base top's floorplan: tree +21.3 / +0.4 ps, global
  route +16.7 / +7.8 ps with no overflow, detailed route with no
  violation (4,131 s, run 31). Its post-route repair (144 slew buffers,
  37 hold buffers) left no pin over the slew limit: +17.1 / +5.8 ps, so
  the slew stage was not needed (run 32).
- Top sign-offs (run 32, commit 1b72194, with `--record`): neither has a
  verdict. Each full run was still in its DRC, which takes hours on a top
  at 4 threads on this machine, when the run ended. Every check that ended
  passes once the pending rows that it no longer needs are gone:
  - base top: setup +13.1 ps, hold +1.5 ps (FF), IR 1.33% (VDD) and
    1.40% (VSS), clocks, electrical (no pin over the slew limit; run
    again with `--only electrical` after its pending row was removed),
    routing, LVS, grid, gate-level, bench and coverage;
  - drop top: setup +13.8 ps, hold +3.3 ps, IR 1.39% (VDD) and 1.44%
    (VSS), clocks (run 29's misses are gone; run again with `--only
    clocks,ir` after their pending rows were removed), frozen (`--only
    frozen`: the full run had started before the base top's final
    database existed), electrical, routing, LVS, grid, gate-level, bench
    and coverage; mutants (30 of 30, 20 of 20), levels and goals in
    `--only` runs of their own.
- Own checks on both revisions' final netlists and parasitics (run 32):
  the four-state reset simulation passes on both, the scan shift
  simulation passes 54 of 54 chains on both, the target checks pass every
  item on both tops and catch their broken cases, and the drop top's
  frozen-floorplan check passes and catches its broken cases. Flat timing
  misses func SS setup on both revisions and shift FF hold on the base
  (see the open items). Each revision's flat timing and reset simulation
  stop when pointed at the other revision's build (4 of 4 cases).
- The drop revision's benches: with both patches, the sign-off's design,
  bench, coverage and mutant checks pass on the drop top (twelve runs,
  mutants 30 of 30 and 20 of 20, run 24) and on the drop queue (run 31's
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
a `[frozen]` table against the base. `make signoff` runs the project's
own checks on both revisions, each revision's in folders of its own:
flat timing in every mode and corner, the scan shift and four-state reset
simulations and the target checks with their broken cases, and on the
drop revision also the frozen-floorplan checks and the counters' wrap.
Flat timing and the reset simulation report the revision that they read
from the queueing partition's netlist (`scripts/netlist_revision.py`) and
stop when it is not the one asked for; `tests/revision/test_runs.sh`
points each at the other revision's build. `make handoff` writes each
revision's hand-off package under `build/handoff/` (GDS, physical view with
the M7 corridors open, Liberty for each corner, netlist with its
partitions, parasitics for each level and corner, SDC for each mode, pin
order and a manifest) and checks it, and `make test-handoff-check` runs the
check on four broken packages (first run on run 29's databases, 0
failures in both packages).

The partitions' layout and sign-off figures come from run 31 (built with
the flow of commit 3c7a32f on this machine, signed off with the
configuration of commit 236a655). The tops' layout, sign-off and own
check figures come from run 32 (run 31's routed tops, their post-route
stages with the same flow, sign-offs and own checks run at commit
1b72194). The testbench, top-level coverage and mutant figures come
from a clean-clone run of the landing checks at commit a1f15b4 (5 passed,
0 failed), which includes the registered crossings; the landing checks at
commits 4a9f520 and d38d2de passed again (6 passed, 0 failed), and at
236a655 and 88c11c6 with the revision reader's cases (7 passed, 0
failed), and at aef6473 and f533473 (run 32; 7 passed, 0 failed).

![Slice after routing](runs/xbar_slice_route_r31.png)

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
| Top outline | 399.8 to 400.0 by 311.8 to 312.0 um | 400.0 x 312.0 um (sign-off goals pass) | 30 |
| Slice sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +8.68 ps, hold +3.36 ps, IR 0.73% (VSS, east column's sources), 0 routing and DRC violations | 31 |
| Slice power | | 39.0 mW | 31 |
| Queueing partition sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks: setup +15.39 ps, hold +0.065 ps at FF, IR 0.95%, 0 routing and DRC violations (the same figures as runs 26 to 28) | 31 |
| Queueing partition power | | 49.1 mW | 31 |
| Slice static drop, west column's sources | 1.0% | 0.65% (VSS), 0.61% (VDD) | 31 |
| Top sign-off, both modes | SIGNOFF PASS | no verdict: the full run at commit 1b72194 was in its DRC when run 32 ended (mutants, levels and goals not run either). Every check that ended passes: setup +13.1 ps, hold +1.5 ps, IR 1.33% (VDD) and 1.40% (VSS), clocks, electrical (with the stale slew row removed, `--only electrical`), routing, LVS, grid, gate-level, bench, coverage. Run 30's DRC marker (M7.W.2 on the 1.2 um strap, since replaced by two 0.544 um straps) has not been checked again | 32 |
| Top global route | no overflow | none, +16.8 ps, hold +7.1 ps after repair; drop top +16.7 ps, hold +7.8 ps | 31 |
| Top detailed route | no violation | 0 on the base top (3,252 s at 8 threads, run 31); 0 on the drop top (4,131 s at 8 threads, run 31) | 31 |
| Top clock tree | | top registers spread 42.4 ps after balancing at SS on placement estimates; 8 clock nets wider than 40 um split; sign-off: clock slew 50.7 ps at TT (limit 60), port registers within 35.4 ps of their mean at FF (limit 44.4) (run 30); drop top 51.7 ps and 33.4 ps (run 32); base top's clock check passes (run 32) | 30, 32 |
| Top clock tree against the partitions' registers | within 30 ps | base top 13.0 ps at SS, 9.6 ps at FF; drop top 11.0 and 11.3 ps (final extracted wires, target check) | 32 |
| Flat timing, whole hierarchy, base revision | no misses | func SS misses setup by 18.4 ps (TNS -101.1 ps) on input port paths inside the top (rst_n to g_egress[7]'s egr_valid), which sign-off passes by +13.1 ps; shift FF misses hold by 5.2 ps (TNS -6.6 ps) from scan_in[22] into u_slice2, which sign-off passes by +3.0 ps; func FF (hold +0.1 ps) and shift SS pass | 32 |
| Scan shift simulation, final netlists | every chain | 54 of 54 chains, base and drop revision | 32 |
| Four-state reset simulation, final netlists, base revision | no unknown control output | pass (ing_ready all 1 from cycle r+2, egr_valid known) | 32 |
| Four-state reset simulation, final netlists, drop revision | no unknown control output | pass (ing_ready all 1 from cycle r+2, egr_valid known) | 32 |
| Flat timing, whole hierarchy, drop revision | no misses | func SS misses setup by 21.3 ps (TNS -154.7 ps) on input port paths inside the top (rst_n to g_egress[5]'s egr_valid), which sign-off passes by +13.8 ps; func FF (hold +5.8 ps), shift SS and shift FF pass | 32 |
| Each revision's own checks refuse the other revision's build | both flat timing and both reset runs stop | 4 of 4 caught (`tests/revision/test_runs.sh`) | 32 |
| Slice cells (plan 19,000) | | 20,561 after placement (run 25), 23,014 routed (run 28) | 25, 28 |
| Queueing partition cells (plan 22,000) | | 24,462 after placement, 27,358 routed (runs 25 and 28) | 25, 28 |
| SLVT share | at most 35% | slice 1.2%, queue 0.7% of logic cells (target check, run 21); top 0.8%, drop top 0.8% (run 32) | 21, 32 |
| Slice utilization | 53% (routed) | 52.0% | 28 |
| Queueing partition utilization | about 47 to 51% base (routed) | 48.3% | 28 |
| Queueing partition utilization, drop revision | 55% | 51.4% routed (target check) | 28 |
| Drop revision, queueing partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +21.93 ps, hold +2.25 ps, power 50.7 mW, IR 0.95%, frozen floorplan passes | 31 |
| Drop revision, added cells | | 3,321 at synthesis (24,777 to 28,098), 3,563 routed (27,358 to 30,921) | 28 |
| Drop revision, top sign-off | SIGNOFF PASS | no verdict: the full run at commit 1b72194 was in its DRC when run 32 ended. Every check that ended passes, mutants (30 of 30, 20 of 20), levels and goals in `--only` runs of their own: setup +13.8 ps, hold +3.3 ps, IR 1.39% (VDD) and 1.44% (VSS), clocks (clock slew 51.7 ps at TT, port registers within 33.4 ps of their mean at FF), frozen (`--only frozen`), electrical, routing, LVS, grid, gate-level, bench, coverage; the IR and clock rows of run 29 were removed and both checks run again with `--only clocks,ir` | 32 |
| Top utilization | band 68 to 82% | 77.7% routed, both tops | 32 |
| Channels | at most 12 um | widest 12.000 um (target check, both tops) | 32 |
| M7 corridors | a third of the tracks, kept free | 8 corridors of 17 um every 48 um from x 23.5 um (34.0%), symmetric about x = 200 um (floorplan check, run 22); 0 routed M7 shapes in them (target check, both tops, run 32) | 22, 32 |
| Scan chains | at most 600 flops, balanced | top 10 chains of 558 flops (run 22); slice 571 to 572, queue 398 to 399 (run 18/19) | 22, 19 |
| Static IR drop | 1.0% each partition, 1.5% top | queue 0.95% (drop revision 0.95%) with the feed points of commit 992f722; slice 0.73% (east column), 0.65% (west column) (run 31); base top 1.33% (VDD) and 1.40% (VSS), drop top 1.39% (VDD, a port buffer at the west edge) and 1.44% (VSS, the queue's node) (run 32) | 31, 32 |

## Open items

- Neither top has a sign-off verdict on the current flow: both full runs
  of run 32 were stopped in their DRC at the end of the run, with the
  mutant, level and goal checks not yet run (the drop top's ran in
  `--only` runs and pass). The DRC has therefore not
  run on the two-strap grid, and the pending row for run 30's strap width
  marker stays.
- Flat timing, func SS, both revisions: input port paths inside the top
  miss setup, by up to 18.4 ps in the base revision and 21.3 ps in the
  drop revision (rst_n to the egress ports' egr_valid registers, egr_ready
  to the slot clock gates' enables), which the sign-offs pass by +13.1 and
  +13.8 ps. The budgets count from the register at the mean clock
  arrival: in the sign-offs a top register at 562.2 ps (base) and 555.2 ps
  (drop) at SS, in the flat runs one at 593.7 and 590.3 ps, since the
  flat mean takes in the partitions' registers; the slack differs by just
  that. Run 29, with the top's trunk balanced to the partitions'
  registers' medians, passed func SS flat and missed hold at FF by 6.3 ps
  instead. Which registers the budgets count from in a flat run is not
  settled (pending rows `flat_timing` and `flat_timing_drop`, run 32).
- Flat timing, shift FF, base revision: hold misses by 5.2 ps from
  scan_in[22] to a register inside u_slice2 (through its scan_in[6]) and
  by 1.4 ps from scan_in[23], which the sign-off passes by +3.0 ps on the
  slice's timing view. Run 30's base top passed shift FF flat, and the
  drop top passes it (+5.8 ps). Why the view's hold arc asks less than
  the flat path inside the slice was not read (pending row
  `flat_timing`).
- `make handoff` ran for the first time on run 29's databases (both
  packages checked, 0 failures); its check's two LEF cases had put their
  obstruction into a pin and never applied their fault, now fixed, and
  `make test-handoff-check` catches all four. No release tag exists.
- `make signoff` has not ended on any commit: on run 31's machine the
  partitions take about 1.5 to 2.5 hours, each top's route about an hour
  and each repair about as long again (run 32 ran both tops' repairs side
  by side, about 15 GB each in their detailed routes), and a top's DRC in
  the sign-off alone runs for hours at 4 threads, so the whole run does
  not fit in one session.
- Both partitions sign off by thin hold margins: the slice by 3.36 ps,
  the queueing partition by 0.065 ps on an internal path
  (`u_count_engine1.op_index[1]` to `bypass_hit` at FF). The threshold
  swaps look at the 50 worst hold endpoints only. On the drop queue the
  post-route repair's hold buffers were dropped again in run 31 because
  the worst hold stayed where it was (+3.1 ps); the rule that drops a
  repair made for timing alone compares the worse of setup and hold only.
  The base top's sign-off reads hold +1.5 ps (egr_data[411] to
  g_egress[7]'s FIFO, run 32); its post-route repair found no flop to
  swap.
- The top bench has at most twelve runs, so it does not run the
  partitions' directed run `+test=queue`; the partitions' sign-off benches
  run it.
- Repeated code: `flow/xbar_top/ingress.tcl` repeats the site loop of the
  scheduler's register array (`flow/xbar_top/scheduler.tcl`);
  `flow/stages/route.tcl` and `flow/stages/eco_lib.tcl` hold the same short
  procedure that lists a violation report's nets; `flow/stages/eco_vt.tcl`
  and `flow/stages/eco_vt_setup.tcl` open their sessions with the same ten
  lines. Sharing them would change stage inputs and rebuild levels that
  are signed off. The slew stage's summary has the shape of the post-route
  repair's, its procedure that moves a point out of a partition has the
  shape of `clear_of_pins` in `flow/stages/eco_lib.tcl`, and its rule in `Makefile` repeats in `flow/drop/stages.mk`, as
  every stage's rule does.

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
| `tests/cases/`, `tests/netsim/`, `tests/drop_wrap/`, `tests/revision/` | Broken layouts, netlists and runs that the own checks must catch |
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
wire), `eco_slew` (a buffer halfway along each net still over the slew
limit), `finish` and `gds`, each saving its database under `build/LEVEL/`.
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
(`scripts/drc_summary.py`) on a good report and three bad ones, the
revision reader (`scripts/netlist_revision.py`) on short base and drop
netlists and four bad inputs, and print `ci: N passed, N failed`.
