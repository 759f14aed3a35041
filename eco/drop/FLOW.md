# Drop revision flow

The drop revision changes only the RTL of `xbar_queue`, so it is built again
from that RTL on the base revision's frozen floorplans. The queue keeps the
base queue's outline, rows, pins, macro places and power grid, and the top
keeps the base top's netlist, outline, partition places, corridors, pins and
grid. Only the cells, the clock trees and the wires are new. Both revisions
are signed off from those floorplans.

## Running

Build the base levels first (`make abstract` for both partitions and
`make gds LEVEL=xbar_top`, or `make signoff`), because the drop stages read
the base's databases under `build/`. Then run:

    make drop LEVEL=xbar_queue            # patch, synthesis, stages to the views
    make drop LEVEL=xbar_top              # the top on the drop queue's views, to GDS
    make drop-check-frozen LEVEL=xbar_queue
    make drop-test-frozen-check LEVEL=xbar_queue
    make drop-check-targets LEVEL=xbar_queue
    make handoff                          # both revisions' hand-off packages

| Target | What it does |
|---|---|
| `drop-src` | Applies `eco/drop/rtl.patch` with `eco/drop/apply.sh build/drop/src` |
| `drop-synth` | Synthesizes the drop queue with `flow/synth/synth.tcl` on the patched files |
| `drop-work` | Makes the work folder `build/drop/work` |
| `drop-STAGE` | Runs one stage of `flow/drop/stages.mk` in the work folder (`floorplan`, `place`, `cts`, `groute`, `route`, `eco`, `finish`, `gds`, `abstract`) and the stages before it |
| `drop` | `drop-abstract` for the queue, `drop-gds` for the top |
| `drop-check-frozen` | Compares a drop database with the base floorplan (`FROZEN_STAGE`, default `finish`) |
| `drop-test-frozen-check` | Runs the frozen check on the broken copies in `tests/cases/frozen_LEVEL_*.tcl` |
| `drop-check-targets` | The base's routed targets check on the drop level |
| `drop-sim` | Builds the drop testbench with Verilator in `build/drop/sim` (`DROP_SIM_JOBS`, default 2) |
| `drop-wrap` | Runs `+test=discard,drop_wrap`, the drop counters' wrap, on that build and fails unless it ends in BENCH PASS after the wrap |
| `test-drop-wrap-check` | Runs the wrap check on the bad runs in `tests/drop_wrap/test_bad_inputs.sh` |
| `handoff` | Writes `build/handoff/base` and `build/handoff/drop` |

`DROP_THREADS` (default 4) sets the thread count of every drop stage and is
part of each stage's stamp, as `THREADS` is for the base. `make drop
LEVEL=xbar_top` builds the drop queue's views first. Pass `DROP_TOP_PRE=` to
skip that step when the queue is already built at the same thread count.
`scripts/signoff.sh` runs both drop levels after the base, signs them off
with `signoff/xbar_queue.drop.toml` and `signoff/xbar_top.drop.toml`, and
runs the targets check, the frozen check and its broken copies.

## Work folder

The base stage scripts read and write `build/LEVEL/`, so the drop levels are
built in a folder of their own, `build/drop/work`. It holds links to the
repository's `flow/`, `constraints/`, `macros/`, `scripts/` and `tests/`, a
link `rtl` to the patched RTL, a link `base` to the repository's `build/`,
and a `build/` whose `lib` and `xbar_slice` link to the base's. The drop
queue and the drop top are built in `build/drop/work/build/xbar_queue` and
`build/drop/work/build/xbar_top`, so the drop top reads the base slice and
the drop queue.

The synthesis script finds its files from the repository's root even through
the link, so the drop queue is synthesized from the root, with the package
`rtl/xbar_pkg.sv` and the other files from `build/drop/src/rtl`. `drop-src`
fails when the patched package differs from `rtl/xbar_pkg.sv`.

## Stages

| Stage | Script | Reads | Writes |
|---|---|---|---|
| `synth` (queue) | `flow/synth/synth.tcl` | patched RTL | `synth.v` |
| `synth` (top) | copy | base top's `synth.v` | `synth.v` |
| `export` | `flow/drop/export_floorplan.tcl` | base `2_floorplan.odb` | `base_floorplan.def` |
| `floorplan` | `flow/drop/floorplan.tcl` | `synth.v`, `base_floorplan.def` | `2_floorplan.odb` |
| `place`, `cts`, `groute`, `route` | `flow/stages/*` | as in the base | as in the base |
| `eco` | `flow/drop/eco.sh` around `flow/stages/eco.tcl` | `5_route.odb` | `5_eco.odb` |
| `finish`, `gds`, `abstract` | `flow/stages/*` | as in the base | as in the base |

The export reads the base floorplan, removes every cell but the macros and
partitions, and writes a DEF without its signal nets. The DEF holds the die,
the rows as the base's taps cut them, the tracks, every pin, the fixed
macros, the routing obstructions (the top's M7 corridors) and the special
nets. The floorplan stage links the drop netlist and reads that DEF with
`read_def -floorplan_initialize`. The reader only updates nets and pins that
the netlist has, so the stage creates the supply nets and their pins first.
It then adds the taps, places the level's own arrays (the queue's head
registers, the top's request registers) and swaps in the scan flops as the
base floorplan stage does, and connects the supplies to the imported grid.
No `initialize_floorplan`, pin placement, macro placement or `pdngen` runs.

The eco stage runs the base stage script unchanged. That script routes again
once when the router stops on a pin without an access point (DRT-1231), with
the nets of the changed cells' neighbours taken up too. On the drop queue the
second pass stopped on DRT-1231 as well, and the script ended without a
database. `flow/drop/eco.sh` then keeps the routed block as `5_eco.odb` and
records that in `reports/eco.rpt`, as the base stage does when a repair
leaves routing violations. Any other failure stops the flow.

## Frozen floorplan check

`scripts/check_frozen_floorplan.tcl` loads a drop database (`DB`) and the
base floorplan (`BASE`) and fails on any difference in the items below. A
missing database fails the check.

| Item | Compared |
|---|---|
| `outline` | Die and core boxes |
| `rows` | Every row's site, orientation, origin, site count and spacing |
| `macros` | Every macro's and partition's master, location and orientation, and their count |
| `pins` | Every shape of every pin, the supply pins included |
| `grid` | The special wires and vias of each supply net, by layer (or layer pair for vias) |
| `obstructions` | Every routing obstruction with its layer |

Each broken copy applies one fault to the loaded drop database and must make
the check fail on its item:

| Case | Fault | Item |
|---|---|---|
| `frozen_xbar_queue_moved_bank` | Pointer bank 2 moved 0.432 um east | `macros` |
| `frozen_xbar_queue_shifted_pin` | `desc_valid[0]` moved one M4 pitch north | `pins` |
| `frozen_xbar_queue_dropped_strap` | One M6 VDD strap removed | `grid` |
| `frozen_xbar_queue_wider_die` | Die one site wider | `outline` |
| `frozen_xbar_queue_missing_row` | One row segment removed | `rows` |
| `frozen_xbar_top_moved_queue` | `u_queue` moved one M4 track north | `macros` |
| `frozen_xbar_top_missing_corridor` | One M7 corridor obstruction removed | `obstructions` |

## Sign-off configurations

`signoff/xbar_queue.drop.toml` and `signoff/xbar_top.drop.toml` include the
same locked limits and feed-point files as the base configurations, time the
same SDC files, and read the drop build. The queue's design description is
`designs/xbar_queue_drop.json`, which lists the patched files under
`build/drop/src`. The top's is `designs/xbar_top_drop.json`. The drop top's
`xbar_queue` macro points at the drop queue's sign-off report
(`build/signoff/xbar_queue_drop`), and its slice at the base slice's.

Each has a `[frozen]` table whose start is the base level's `final.odb`. The
queue keeps `ports`, `pins`, `pin_order` and `outline`, because its cells and
wires are new. The top's netlist is the base top's synthesis output, so the
top keeps `logic` as well. Its flow only sizes and buffers that netlist and
builds its tree, and the scan chains are stitched again by place, so they may
come out in another order than the base's.

## Hand-off

`make handoff` writes one folder for each revision under `build/handoff`
from the top's final databases (`build/xbar_top` for the base,
`build/drop/work/build/xbar_top` for the drop revision). `scripts/handoff.sh`
copies the files as built, and `scripts/handoff_views.tcl` writes the views
in one session for each corner.

| File | Contents |
|---|---|
| `xbar_top.gds` | The top's `final.gds`, with the partitions and cells merged in |
| `xbar_top.lef` | `write_abstract_lef -bloat_occupied_layers` of the top, with the M7 corridors cut out of the M7 obstruction |
| `xbar_top_ss.lib`, `_tt.lib`, `_ff.lib` | `write_timing_model` at SS, TT and FF, from the functional SDC without `set_driving_cell` |
| `xbar_top.v` | The final netlists of the top, the slice and the queue in one file |
| `LEVEL_CORNER.spef` | The final parasitics of each level at each corner |
| `xbar_top.func.sdc`, `xbar_top.shift.sdc` | The committed constraints of each mode |
| `xbar_top_pins.txt` | Edge, order, pin, layer and position of every pin, from `final.odb` |
| `manifest.txt` | Source and checksum of each file |

The kit has one set of RC rules, so the three corners' SPEF files of a level
hold the same extraction. The SDC files source the sign-off command's
`/opt/signoff/sdc.tcl` for `at_mean_arrival`.

## Runs

The base levels were those of a full base build at commit 2a56e6a
(partitions at 7 threads, top at 8), copied into the build folder with their
stamps. The drop queue was built from the patch at that commit, first to
global routing at 2 threads as a trial, then from the floorplan onward at 4
threads by `make drop LEVEL=xbar_queue`. The trial's figures equal those of
the 4-thread build at every stage they share.

| Stage | Base queue | Drop queue |
|---|---|---|
| Floorplan utilization | 44.8% | 47.6% |
| Placement: utilization, worst slack | | 48.3%, -111.9 ps (TNS -1,516.1 ps) |
| Clock tree: worst slack, hold | | -148.7 ps, +8.8 ps (51.0%) |
| Global route: overflow, worst slack, hold | 0, -6.7 ps, -5.5 ps | 0, -145.8 ps, +8.0 ps |
| Detailed route: violations | 0 | 0 (5,997 s) |
| Final: logic cells | 26,975 | 30,539 |
| Final: utilization | 48.0% | 51.1% |
| Final: worst slack, TNS, hold | +5.3 ps, 0, +1.3 ps | -130.5 ps, -1,949.2 ps, +4.6 ps |

Every miss of the drop queue runs from a `desc_fanout` pin to the root's
entry registers (`u_root.entry_kept`, `u_root.entry_prune`), through the
marking logic that the patch puts on that input path:

    desc_fanout[2] u_root.entry_kept[0]$_DFF_P_   -130.52
    desc_fanout[9] u_root.entry_kept[1]$_DFF_P_   -127.95
    desc_fanout[9] u_root.entry_prune[12]$_DFF_P_ -124.12

The eco stage read -130.5 ps and +4.6 ps on the routed block, resized and
added 86 cells, and its second detailed route stopped on DRT-1231 at
`drop_count[130]`/SE, so the routed block was kept (see Stages). The final
utilization, 51.1%, lies just above the base revision's routed band of 47 to
51% in `scripts/check_targets.tcl`, and below the 55% that the queue's
outline was sized for.

The frozen check passed on the drop queue's floorplan, placement and final
databases against the base queue's floorplan (1,114 rows, 6 macros, 433 pins,
20 grid items by net and layer, no obstructions), and each of its five broken
copies failed on its item. With `DB` pointing at a missing file it failed on
`inputs`. On the base top's floorplan, loaded as both databases, it passed
and caught both of the top's broken copies. The drop top's floorplan passed
it too (2,949 rows, 5 partitions, 1,171 pins, 8 corridors), with the same
taps (2,306 end caps, 1,672 taps) and utilization (76.6%) as the base top.

`signoff validate` read both drop configurations: "The keys, types and limits
are valid. No check was run." An early run of `signoff/xbar_queue.drop.toml`
on the drop queue's placement ended SIGNOFF PARTIAL with `placement`,
`exceptions`, `constrained` and `sdc` passed.

The drop top was built at 4 threads on the base top's floorplan with the
drop queue's views, by `make drop-groute LEVEL=xbar_top DROP_TOP_PRE=`:

| Stage | Base top | Drop top |
|---|---|---|
| Floorplan utilization | 76.6% | 76.6% |
| Placement: worst slack, utilization | +51.3 ps, 77.0% | +49.5 ps, 77.0% |
| Clock tree: worst slack, hold, utilization | +4.2 ps, +6.7 ps, 77.5% | +3.7 ps, +4.8 ps, 77.4% |
| Global route, before repair: worst slack, hold | -72.2 ps, -25.5 ps | -357.6 ps, -107.3 ps |
| Global route, after repair: worst slack, hold | -31.6 ps, +2.1 ps | -94.0 ps, -2.2 ps |
| Hold repair at global route | 120 endpoints, 140 buffers | 458 endpoints, 173 buffers |

In both tops the worst hold miss before repair is an `ing_data` input to
the lane registers of ingress port 5 (-25.5 ps in the base, -107.3 ps in the
drop top). In the drop top the setup repair reached -13.4 ps, and the hold
buffers that followed on those inputs took it to -94.0 ps. A timing report
on the drop top's global route (placement parasitics) lists
`ing_data[348]` to `g_ingress[5].u_ingress.lane_data[28]` at -92.5 ps,
through seven hold buffers ahead of the input buffer and three after it.
