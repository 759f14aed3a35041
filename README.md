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

![Top level after placement](runs/xbar_top_place.png)

The top after placement (run 05): slices north and south, the queueing
partition in the middle row, the M7 bus corridors in orange.

## State

This is the base revision. The flow now runs every stage to GDS (`cts`,
`groute`, `route`, `finish`, `gds`). The queueing partition is routed and
streamed, and its full `signoff run` (both modes) ends in SIGNOFF FAIL with
16 checks passed (run 11). The slice does not route yet and the top has no
usable clock tree yet, so they have no GDS and no full run. Nothing is signed
off. The testbench, coverage and mutant figures come from the landing checks
on commit d0dea3c (run 10). The layout figures come from the flow of commit
843d00b on the RTL of commit 9a9434a (runs 07 to 09), and the queueing
partition's routing and sign-off from the stages of commit 4108815 (run 11).

![Queueing partition after routing](runs/xbar_queue_route_r11.png)

| Target | Required | Measured | Run |
|---|---|---|---|
| Port rate, sustained workload | at least 99% | 99.9% | 10, `+test=workload` |
| Idle latency, first beat in to first beat out | at most 24 cycles (22 in the specification) | 20 cycles, every output, unicast, multicast and broadcast | 10, `+test=latency` |
| Coverage, lines and branches | at least 90% | 99.66% and 99.63% | 10 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 10 |
| Slice setup and hold after the tree, SS and FF | at least 0 | -1.5 ps (TNS -1.9 ps), hold +8.5 ps | 08 |
| Queueing partition setup and hold after the tree | at least 0 | +1.8 ps, hold +1.8 ps | 08 |
| Slice global route | no overflow | 2,153 overflowing edges, -544 ps (open) | 08 |
| Queueing partition global route | no overflow | none; -22.0 ps, hold +2.9 ps after repair | 08 |
| Queueing partition sign-off, both modes | SIGNOFF PASS | FAIL: setup -4.9 ps, hold +4.3 ps, 162 router violations, IR 2.99%, gate-level simulation fails; 16 checks pass | 11 |
| Queueing partition power | | 47.2 mW | 11 |
| Top clock tree against the partitions' insertion delay | within 30 ps | top registers about 50 ps ahead of the partitions' (fourth attempt, before repair) | 09 |
| Top global route | no overflow | no overflow on M2 to M7, but -1,296 ps against intermediate views (open) | 09 |
| Top setup slack after placement, against intermediate partition views | | -28.3 ps, TNS -316.3 ps | 09 |
| Slice cells (plan 19,000) | | 20,702 synthesised, 26,345 after the tree | 01, 08 |
| Queueing partition cells (plan 22,000) | | 24,783 synthesised, 28,753 after global route | 03, 08 |
| SLVT share | at most 35% | slice 0.5%, queue 0.9% after the tree | 08 |
| Slice utilization | 53% (routed) | 56.8% placed, 60.5% after the tree (open) | 08 |
| Queueing partition utilization | about 47 to 51% base (routed) | 56.7% placed, 60.2% after the tree, 60.4% routed (open) | 08, 11 |
| Channels | at most 12 um | 11.916 to 12.000 um | floorplan check |
| M7 corridors | a third of the tracks | 8 corridors of 16 um every 48 um (34.0%) | floorplan check |
| Scan chains | at most 600 flops, balanced | 54 chains: slice 571 to 572, queue 398 to 399, top 548 to 549 flops | placement, runs 08 and 09 |
| Static IR drop | 1.0% each partition column, 1.5% top | queue 2.99% VDD, 2.74% VSS (open); slice and top not run | 11 |
| Slice and top: hold after routing, DRC, LVS, GDS | | not run | |

## Open items

- The slice does not route. Its global route overflows over the second bank
  (M6 1,385, M4 597, M2 161 edges) and the repair after it starts from
  -544 ps (run 08). Every west-east wire crosses a bank on M6, and four banks
  in a row with their pins west leave too little room. A capacity adjustment
  over the macros made it worse. This may need a change of the slice's
  floorplan or of its row and read paths, so RTL freeze is not declared.
- The top's clock tree (run 09): the builder's own balancing put the top's
  registers about 250 ps after the partitions' registers, and hold repair
  ran out of buffers. The flow now feeds the partitions' pins through
  repeaters and sizes a trunk in front of the top's tree, which brought the
  top's registers to about 50 ps ahead of the partitions'. After that tree,
  global routing showed no overflow in the channels but -1,296 ps, and that
  run was stopped during repair. The top was built against partition views
  from intermediate databases.
- The queueing partition fails sign-off (run 11, `signoff/pending`). Its
  gate-level simulation fails `a_pointers_mirror` from random starts, so
  some state depends on its power-up value; this needs an RTL fix. Its
  detailed route stopped at 162 violations at the edge pins, and its static
  drop is 2.99% at a count macro west of the first M7 strap. Coverage and
  mutants counted over its own modules fall short (86.99% of branches,
  20 of 30 and 8 of 20).
- Utilization after the tree is above target in both partitions (slice 60.5%
  against 53%, queue 60.2% against about 51%). The slice's ingress pin
  registers and about 4,400 hold buffers on the lanes behind the slot gates
  account for much of the slice's growth.
- The own checks (flat timing, target check, scan shift and four-state
  reset simulations) ran on placed stand-in netlists only: 54 of 54 chains
  shifted and no control output stayed unknown after reset. Flat timing in
  shift mode leaves the registers behind clock gates untimed, because
  OpenSTA passes no edge through a gate held open by its test enable.
- `signoff/pending` lists every failed item of the queueing partition's run.
  The slice and the top have no full run, so they have no rows yet. The
  slice's static drop is to be judged once for each column of slices
  (review finding R16).
- The drop revision is not started. Its configuration addresses and scan chain
  count are already in the base revision.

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
`route`, `finish` and `gds`, each saving its database under `build/LEVEL/`.
Stages are redone only when the content of their inputs changes. `THREADS`
sets the thread count of every OpenROAD run (default 4).

## Test

The landing checks run with

    make ci

They run the testbench, coverage and mutant checks, the cycle-level model,
the slice flow through placement with the floorplan check and its broken
cases, the early sign-off checks on every level, and print
`ci: N passed, N failed`.
