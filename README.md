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

![Top after routing](runs/xbar_top_route_r18.png)

The top after routing (run 18): the four slices in two rows, the queueing
partition between them, the port logic in the west and east columns and the
channels, and the top's M7 straps between the reserved corridors.

## State

This is the base revision, and its RTL is frozen as it stands at commit
9a9434a (see the plan, section RTL freeze). The flow has a stage for each step to GDS
(`floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `finish`, `gds`).
Every level has a GDS and a full `signoff run` in both modes on record:
the partitions in run 19 (rebuilt from synthesis) and the top in run 18,
built on the partitions of run 17. Nothing is signed off: the top ends
SIGNOFF OPEN (run 18), the queueing partition SIGNOFF OPEN (run 19; two
setup misses of 5.0 and 3.2 ps are left) and the slice SIGNOFF OPEN (run
19; hold -1.7 ps at one scan input and 61.9 ps of clock slew at six
registers are left), each with every miss pending. Both partitions now
meet the static drop (queue 0.999%; slice 0.62% with the east column's
sources and 0.99% with the west column's) and the slew limit.

The partitions' run 19 was made by `make abstract LEVEL=... THREADS=7`,
side by side, every stage by make; their stamps are fresh at this commit.
The top's run 18 was made by `make gds LEVEL=xbar_top THREADS=8
FLOORPLAN_PRE=` on the partitions of run 17; its databases in `build/`
have since been replaced up to global routing by run 20 (the top on the
views of run 19, stopped there at -89.1 ps), whose stages from floorplan to
global routing are fresh at this commit. `make signoff`, which
rebuilds every level from a clean checkout and runs the sign-off and the
own checks, has not been run end to end: by the stage times of runs 18 and
19 it takes about six hours on this machine (the partitions side by side
about an hour and three quarters, the top about two and three quarters
while the partitions' sign-off runs, the top's sign-off about an hour and
a quarter, the own checks about twenty minutes). Its own
checks were run as it runs them on the finals of runs 17 and 18, and the
target checks of the partitions on run 19.

The testbench and top-level coverage figures come from the landing checks
of commit d0dea3c (run 10) and the top's sign-off run (run 18); the
partitions' coverage and mutants from their sign-off runs. The layout
figures of the top come from run 18 (commit 13d794e), those of the slice
from run 19 (commit 9c6136f) and of the queueing partition from run 19
(commit bb5cb0c).

![Slice after routing](runs/xbar_slice_route_r19.png)

![Queueing partition after routing](runs/xbar_queue_route_r19.png)

| Target | Required | Measured | Run |
|---|---|---|---|
| Port rate, sustained workload | at least 99% | 99.9% | 10, 18 (`+test=workload`) |
| Idle latency, first beat in to first beat out | at most 24 cycles (22 in the specification) | 20 cycles, every output, unicast, multicast and broadcast | 10, 18 |
| Coverage, lines and branches, whole design | at least 90% | 99.66% and 99.63% | 10, 18 |
| Coverage of the queueing partition's branches | at least 90% | 99.19% | 14, 17, 19 |
| Mutants caught, whole design | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 10, 18 |
| Mutants caught, queueing partition | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 14, 17, 19 |
| Slice global route | no overflow | none | 12, 17, 19 |
| Slice detailed route | no violations | 0 | 12, 14, 17, 19 |
| Queueing partition global route | no overflow | none | 17, 19 |
| Queueing partition detailed route | no violations | 0 | 14, 17, 19 |
| Slice sign-off, both modes | SIGNOFF PASS | OPEN (every miss pending), 25 checks pass, open slack and clocks: hold -1.7 ps at FF (one scan input), clock slew 61.9 ps at 6 flops; setup +0.3 ps, IR 0.62% (east column), no pin over the slew limit (70 in run 17) | 19 |
| Slice power | | 39.4 mW | 19 |
| Queueing partition sign-off, both modes | SIGNOFF PASS | OPEN (every miss pending), 26 checks pass, slack open: setup -5.0 ps (`pop_valid[1]` to `pop_q[1]`, 3 endpoints) and -3.2 ps at the output `head_cell[18]`; hold +10.0 ps, IR 0.999%, no pin over the slew limit (worst 0.319 ns) | 19 |
| Queueing partition power | | 47.4 mW | 19 |
| Top sign-off, both modes | SIGNOFF PASS | OPEN (every miss pending): setup -15.5 ps (hold +9.4 ps), 151 pins over the slew limit, port clock spread 87.6 ps and clock slew 129.6 ps, 1 M6 short at the queue's edge, IR 5.97% at the queue's node, partitions not signed off; drc passes on 228 of 1,140 windows | 18 |
| Top power | | 224.9 mW (TT, workload run) | 18 |
| Top clock tree against the partitions' registers | within 30 ps | top registers at 564.3 ps, partitions' registers at 507.2 to 573.1 ps (spread 65.9 ps) at SS after routing, 26.4 ps at FF; 647.8 ps against 631.8 to 662.4 ps after the tree | 18 |
| Top global route | no overflow | none in the router's final table; -45.5 ps, hold -12.8 ps after repair | 18 |
| Top detailed route | no violations | 1 (M6 short at the queue's east edge) after routing and at sign-off; the post-route repair's router reported 29 | 18 |
| Flat timing, whole hierarchy | no misses | func SS -160.4 ps (top to slice ingress), func FF passes (+92.8 ps, hold +4.0 ps), shift untimed behind clock gates | 18 |
| Scan shift simulation, final netlists | every chain | 54 of 54 chains | 18 |
| Four-state reset simulation, final netlists | no unknown control output | pass | 18 |
| Slice cells (plan 19,000) | | 20,608 after placement, 23,008 after the tree, 23,330 routed | 19 |
| Queueing partition cells (plan 22,000) | | 24,434 after placement, 26,960 after the tree, 27,217 routed | 19 |
| SLVT share | at most 35% | top 1.6%; slice 0.7% and queue 1.5% of logic cells, target check on the final databases | 18, 19 |
| Top utilization | band 68 to 82% | 76.3% routed | 18 |
| Slice utilization | 53% (routed) | 59.4% routed, target check fails (open) | 19 |
| Queueing partition utilization | about 47 to 51% base (routed) | 60.0% routed, target check fails (open) | 19 |
| Channels | at most 12 um | 12.000 um widest | 18 |
| M7 corridors | a third of the tracks, kept free | 8 corridors of 16 um every 48 um (34.0%); no M7 wire in them after routing | floorplan check, 18 |
| Scan chains | at most 600 flops, balanced | 54 chains: slice 571 to 572, queue 398 to 399, top 548 to 549 flops | 18, 19 |
| Static IR drop | 1.0% each partition, 1.5% top | queue 0.999% VDD and 0.93% VSS; slice 0.62% VDD and 0.70% VSS (east column), 0.99% VDD and 0.81% VSS (west column); top 5.97% VDD and 5.80% VSS at the queue's node, 1.47% at worst elsewhere (open) | 19, 18 |

## Open items

- No level passes sign-off (`signoff/pending`). The queueing partition
  (run 19) misses setup by 5.0 ps at three port inputs (`pop_valid[1]` to
  `pop_q[1]`, whose register the tree clocks 43 ps before the register the
  budget counts from) and by 3.2 ps at the output `head_cell[18]` (64 of the
  160 head registers sit by pointer banks 0 and 1, 85 to 130 um from their
  east pins). The slice (run 19) misses hold by 1.7 ps
  at FF at one scan input (`scan_in[6]` to the first flop of a chain, on a
  gated egress row clock about 70 ps after the mean arrival that the
  input's budget counts from) and has 61.9 ps of clock slew at TT (60
  allowed) at six registers behind a BUFx4 balance buffer. The top (run 18, on the partitions of
  run 17) misses setup by 15.5 ps on port paths of the east column
  (`egr_ready` to the egress FIFO counters), has 151 pins over the slew
  limit (worst on the scan enable's buffer tree, the rest mostly on long
  top nets), a port-register clock spread of 87.6 ps and 129.6 ps of clock
  slew on a gated ingress leaf net, and one M6 short where a top net
  reaches the queue's east edge.
- The top has not been finished on the partitions of run 19. Run 20 took
  it with the flow changes since run 18 (scan enable leaves by place, late
  clock gates moved to earlier tree nets, a third M7 strap pair over the
  queue) to global routing: the registers' spread after balancing fell
  from 93.6 to 50.1 ps and the wire from 527,356 to 506,656 um, but setup
  read -89.1 ps after global-route repair (run 18: -45.5 ps), so detailed
  routing was not started. The worst paths run from a reply stage
  register of `g_egress[0]` to its FIFO slots through 890 ps of data, 451
  ps of it on a net of 33 loads and a repeated long wire: the path goes
  from the east column to logic that global placement put by the queue's
  west end (in run 18 too) and back; why the repairs buffered it worse
  this time is not read yet.
- The global-route stage counts the entries of a congestion report that
  the router writes only when congestion is left, so a report of an
  earlier run can stand in its place (run 20 printed 9 congested edges
  where the router's table shows none). The stage should remove the file
  first.
- Static drop: both partitions now meet 1.0% (run 19: queue 0.999% VDD
  and 0.93% VSS, slice 0.62% and 0.70% with the east column's sources,
  0.99% and 0.81% with the west column's). The top's own cells are all under 1.5%;
  the 5.97% (VDD) and 5.80% (VSS) of run 18 sit at the queueing
  partition's node, which the sign-off's drop analysis puts at the centre
  of the queue's full-width supply pins, 8 um along M6 from the nearest
  strap pair (run 19 explains it). The third strap pair over the queue's
  middle (commit 946be97) is untried at the top.
- Slew into partition pins and flat timing: flat timing of the whole
  hierarchy (run 18) reads -160.4 ps at SS on paths from the top's ingress
  registers into u_slice1, where the top's own timing on the slices' views
  reads -15.5 ps. In run 16 the cause was a top net reaching a slice pin at
  a slew of 1.28 ns, far outside the slews that the views were written
  for. The sign-off's 320 ps as the top's design-wide maximum transition
  (commit a4ac637) bounded those slews at placement, but it put 525 more
  cells into the channel between the queue and the north slices, and
  global routing then sent nets round the queue (615,139 um of wire
  against 527,613, -1,801 ps before repair); commit 13d794e took it out
  again. A limit that holds those slews without crowding the channels is
  not found yet. At FF flat timing passes.
- Clock: the top's tree puts its registers 65.9 ps from the partitions'
  registers at SS (30 allowed), and the gated egress FIFO slots come about
  80 ps after the median (run 18); a split of long clock leaf nets (commit
  420baa0) moved the long wire ahead of its buffers and broke hold by
  217 ps, and was taken out. In the partitions, a balance buffer is a
  BUFx4 whatever its load: two ways of making the last one stronger took
  back the delay that balancing had added (run 19). The queue's balance
  stops after ten steps with early groups left. In shift mode OpenSTA
  passes no edge through a clock gate held open by its test enable, so
  27,042 endpoints stay untimed there and the flat shift sessions fail.
- Two of the slice's scan enable leaf nets still span 107 and 184 um (run
  19): the nearest leaf with room is not always near.
- The post-route repair's fallback (routing the neighbours' nets again
  after DRT-0206) took 3,963 nets up in run 18 and left the router
  reporting 29 violations, 28 of them new at the west edge's `ing_data`
  pins, which the sign-off's routing check does not show; its guard
  compares slack only.
- `make signoff` has not been run end to end (about six hours).
- Utilization after routing is above target in both partitions (queue
  60.0% against about 51%; slice 59.4% against 53%).
- The top bench has at most twelve runs, so it does not run the
  partitions' directed run `+test=queue`; the partitions' sign-off benches
  run it.
- The drop revision exists only as a patch on the frozen RTL, with its apply
  script and notes in `eco/drop`. Its queueing partition synthesizes to
  28,092 cells and 5,318 flops (base 24,783 and 4,786), and the 12 bench
  runs pass on it once the bench expects its `ID` and leaves every threshold
  at 0. No drop test exists yet, and it has not been placed.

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
sets the thread count of every OpenROAD run (default 4); it is part of each
stage's stamp, so a level built at one count is built again at another.
Run 19 built the partitions at 7 threads each, side by side, and run 18
the top at 8, as `make signoff` does (`PARTITION_THREADS`, `TOP_THREADS`).

## Test

The landing checks run with

    make ci

They run the testbench, coverage and mutant checks, the cycle-level model,
the slice flow through placement with the floorplan check and its broken
cases, the early sign-off checks on every level, and print
`ci: N passed, N failed`.
