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
`groute`, `route`, `finish`, `gds`), but in this pass no level has reached a
clean routed database, so nothing is signed off and no full `signoff run`
exists yet. The testbench, coverage and mutant figures come from the landing
checks on commit d0dea3c (run 10). The layout figures come from the flow of
commit 843d00b on the RTL of commit 9a9434a (runs 07 to 09).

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
| Top clock tree against the partitions' insertion delay | within 30 ps | not built (open) | 09 |
| Top setup slack after placement, against intermediate partition views | | -28.3 ps, TNS -316.3 ps | 09 |
| Slice cells (plan 19,000) | | 20,702 synthesised, 26,345 after the tree | 01, 08 |
| Queueing partition cells (plan 22,000) | | 24,783 synthesised, 28,753 after global route | 03, 08 |
| SLVT share | at most 35% | slice 0.5%, queue 0.9% after the tree | 08 |
| Slice utilization | 53% (routed) | 56.8% placed, 60.5% after the tree (open) | 08 |
| Queueing partition utilization | about 47 to 51% base (routed) | 56.7% placed, 60.2% after the tree (open) | 08 |
| Channels | at most 12 um | 11.916 to 12.000 um | floorplan check |
| M7 corridors | a third of the tracks | 8 corridors of 16 um every 48 um (34.0%) | floorplan check |
| Scan chains | at most 600 flops, balanced | 54 chains: slice 571 to 572, queue 398 to 399, top 548 to 549 flops | placement, runs 08 and 09 |
| Static IR drop | 1.0% each partition column, 1.5% top | not run (no routed level) | |
| Hold at FF after routing, DRC, LVS, GDS | | not run | |

## Open items

- The slice does not route. Its global route overflows over the second bank
  (M6 1,385, M4 597, M2 161 edges) and the repair after it starts from
  -544 ps (run 08). Every west-east wire crosses a bank on M6, and four banks
  in a row with their pins west leave too little room. A capacity adjustment
  over the macros made it worse. This may need a change of the slice's
  floorplan or of its row and read paths, so RTL freeze is not declared.
- The top's clock tree is not usable yet (run 09). The tree builder put the
  top's registers about 250 ps after the partitions' registers, and hold
  repair ran out of buffers. The next attempt needs buffered feeds from the
  root to the partitions' pins and a trunk in front of the top's own tree.
- The queueing partition's detailed route ran past 199 violations after
  seven iterations at the first attempt; it is being routed again with at
  most ten iterations (see the run table).
- Utilization after the tree is above target in both partitions (slice 60.5%
  against 53%, queue 60.2% against about 51%). The slice's ingress pin
  registers and about 4,400 hold buffers on the lanes behind the slot gates
  account for much of the slice's growth.
- The own checks (flat timing, target check, scan shift and four-state
  reset simulations) ran on placed stand-in netlists only: 54 of 54 chains
  shifted and no control output stayed unknown after reset. Flat timing in
  shift mode leaves the registers behind clock gates untimed, because
  OpenSTA passes no edge through a gate held open by its test enable.
- `signoff/pending` is not written, because no full run exists yet. The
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
