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

This is the base revision, placed at every level. No level has a clock tree,
routing or GDS yet, so nothing is signed off. The figures below come from the
runs recorded in `runs/`. The testbench and mutant figures come from the
landing checks on commit baa8eef (run 06), the placement figures from the
flow of commit b817e2e (runs 02, 03 and 05), on the same RTL.

| Target | Required | Measured | Run |
|---|---|---|---|
| Port rate, sustained workload | at least 99% | 99.9% | 06, `+test=workload` |
| Idle latency, first beat in to first beat out | at most 24 cycles (22 in the specification) | 20 cycles, every output, unicast, multicast and broadcast | 06, `+test=latency` |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 06 |
| Slice setup slack after placement, SS, ideal clock | at least -44 ps in this phase | +11.6 ps, TNS 0 | 02 |
| Queueing partition setup slack after placement | at least -44 ps | +19.1 ps, TNS 0 | 03 |
| Top setup slack after placement | at least -44 ps | -18.2 ps, TNS -67.1 ps | 05 |
| Slice cells (plan 19,000) | | 20,702 synthesised, 19,492 placed | 01, 02 |
| Queueing partition cells (plan 22,000) | | 24,783 synthesised, 24,134 placed | 03 |
| Top cells (plan 9,000 plus egress stores) | | 17,216 synthesised, 18,937 placed | 04, 05 |
| SLVT share | at most 35% | slice 0.5%, queue 0.2%, top 0.1% | 02, 03, 05 |
| Slice utilization | 53% (routed) | 55.8% after placement (open) | 02 |
| Queueing partition utilization | about 47 to 51% base (routed) | 55.7% after placement (open) | 03 |
| Channels | at most 12 um | 11.916 to 12.000 um | floorplan check |
| M7 corridors | a third of the tracks | 8 corridors of 16 um every 48 um (34.0%) | floorplan check |
| Static IR drop | 1.0% partition, 1.5% top | not run | |
| Hold at FF, clock tree, routing, DRC, LVS | | not run | |

## Open items

- The top is at -18.2 ps after placement, within this phase's -44 ps but not
  yet met, on `rst_n` to the egress pin registers' valid flags. The reset pin sits in the middle of the south
  edge and the egress logic in the east, about 300 um away, within the 450 ps
  input budget. This figure rests on signal wires estimated on M5, which only
  global routing can confirm.
- The slice and the queueing partition sit above their utilization targets
  after placement (55.8% and 55.7%), before the clock tree adds its buffers.
  The queueing partition was cut from 38,635 to 24,783 cells, and its free maps
  are the largest remaining logic.
- Scan flops are swapped in and chains stitched by location at every level,
  but no scan shift simulation has run yet.
- Clock trees, routing, GDS, hand-off views other than the placed abstracts,
  coverage, gate-level simulation, equivalence and the full sign-off runs are
  not done. `signoff/pending` is not written yet, because no full run exists.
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
