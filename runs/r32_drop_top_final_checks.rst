Run 32: both tops to their final databases, and the own checks on both revisions' final netlists
=================================================================================================

The machine and run 31's builds were kept. The partitions, the drop queue
and both tops' routed databases are run 31's (flow of commit 3c7a32f,
unchanged at commit 1b72194, where this run's stages and checks ran). The
drop top resumed at its post-route repair and the base top at its own,
side by side at 8 threads each; their detailed routes peaked at about 15
GB each, and a guard outside the repository would have stopped the base
top below 3 GB of free memory (it did not act). Layout pictures:
``runs/xbar_top_route_r32.png`` (base) and
``runs/xbar_top_drop_route_r32.png`` (drop).

Post-route stages
-----------------

Figures on the flow's extraction at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1

   * - Stage
     - Base top
     - Drop top
   * - Routed (run 31)
     - +1.5 / +0.8 ps, 23 pins over the slew limit, 0 violations
     - +27.3 / -2.3 ps, 22 pins over the slew limit, 0 violations
   * - Post-route repair
     - 123 slew buffers in 122 nets; 236 nets routed again with 0
       violations: +16.6 / +1.5 ps, 6 pins left over the slew limit; no
       flop to swap for hold; 4,659 s
     - 144 slew buffers, 3 cells resized, 37 hold buffers; 353 nets
       routed again with 0 violations: +17.1 / +5.8 ps, 0 pins over the
       slew limit; 4,650 s
   * - Slew stage
     - 6 cells (a buffer halfway along each remaining wire), 12 nets
       routed again with 0 violations: +16.5 / +1.5 ps, 0 pins over the
       slew limit; 3,472 s, almost all of it the whole-die detailed route
     - not needed, 86 s
   * - Final
     - +16.5 / +1.5 ps, utilization 77.7%, 228 s
     - +17.1 / +5.8 ps, utilization 77.7%, 152 s

The post-route repair's log of the drop top::

   eco: routed WS 27.3 ps, hold WS -2.3 ps
   eco: 22 pins over the slew limit, 0 routing violations
   eco: 184 cells changed, 353 nets to route again, 0 keep-outs
   eco: repaired WS 17.1 ps, hold WS 5.8 ps, 0 pins over the slew limit
   eco: 353 nets routed again, 0 violations, 4650 s

and of the base top, with its slew stage::

   eco: routed WS 1.5 ps, hold WS 0.8 ps
   eco: 23 pins over the slew limit, 0 routing violations
   eco: 123 cells changed, 236 nets to route again, 0 keep-outs
   eco: repaired WS 16.6 ps, hold WS 1.5 ps, 6 pins over the slew limit
   eco_vt: 0 flops swapped, WS 16.6 ps, hold WS 1.5 ps
   eco_slew: 6 cells changed, 12 nets to route again
   eco_slew: buffered WS 16.5 ps, hold WS 1.5 ps, 0 pins over the slew limit, 0 routing violations

Own checks on the drop revision's final netlists
------------------------------------------------

Each ran with the command that ``make signoff`` gives it, in its own
folder.

Flat timing (``FLAT_ROOT=build/drop/work/build FLAT_OUT=build/flat_timing_drop
REVISION=drop``; all five partition copies annotated, 0 loaded drivers
unannotated)::

   flat_timing: revision drop (256 drop counter registers in build/drop/work/build/xbar_queue/final.v)
   flat_timing: func ss setup WNS -21.3 TNS -154.7 ps, hold WNS 14.2 TNS 0.0 ps, 0 unannotated, 192 s: FAIL
   flat_timing: func ff setup WNS 118.1 TNS 0.0 ps, hold WNS 5.8 TNS 0.0 ps, 0 unannotated, 166 s: PASS
   flat_timing: shift ss setup WNS 4687.0 TNS 0.0 ps, hold WNS 14.2 TNS 0.0 ps, 0 unannotated, 183 s: PASS
   flat_timing: shift ff setup WNS 5112.0 TNS 0.0 ps, hold WNS 5.8 TNS 0.0 ps, 0 unannotated, 214 s: PASS
   flat_timing: 3 passed, 1 failed

The func SS misses are input port paths inside the top: rst_n to the
egress ports' ``egr_valid`` registers (-21.3 ps at ``g_egress[5]``, -11.9
ps at ``g_egress[7]``) and egr_ready to the slot clock gates' enables
(-9.2 ps). The drop top's sign-off passes the worst of them by +13.8 ps.
Both count the input delay (450 ps) from the register at the mean clock
arrival: in the sign-off that is a top register at 555.2 ps
(``g_egress[2].u_egress.fifo[168]``), in the flat run a register at 590.3
ps, since the mean there takes in the partitions' registers. The 35.1 ps
between them is the difference in slack. It is the base revision's miss
of run 30 (below), listed in ``signoff/pending`` as ``flat_timing_drop``.

Four-state reset simulation (``--revision drop``, Icarus)::

   reset xsim: ing_ready is all 1 from cycle 10 (rst_n rose in cycle 8)
   reset xsim: note: egr_data has 512 unknown bits in cycle 18 and 512 in cycle 118 (not judged)
   reset xsim: pass, ing_ready and egr_valid known in cycles 18 to 118

Scan shift simulation: ``scan shift: 54 of 54 chains pass`` (187 s).

Drop top's target check, every item passing: utilization 77.7%, SLVT
0.8% of 28,123 logic cells, widest channel 12.000 um, 0 nets without
wires, 0 M7 shapes in the corridors, clock spread over the top and the
five partitions 11.0 ps at SS and 11.3 ps at FF (run 29's drop top: 49.9
and 30.5 ps), pins on their sides and in order. Its broken cases
(corridor wire, swapped ports) are caught. The frozen-floorplan check
passes (0 failures: die, core, macros, 1,171 pins, grid shapes on every
layer, obstructions) and catches its two broken cases (missing corridor,
moved queue).

Each revision's run pointed at the other's build
------------------------------------------------

``tests/revision/test_runs.sh`` on both revisions' final builds, as ``make
signoff`` runs it::

   revision cases: flat_drop caught
   revision cases: reset_drop caught
   revision cases: flat_base caught
   revision cases: reset_base caught
   revision cases: 4 of 4 caught

Own checks on the base revision's final netlists
------------------------------------------------

Flat timing (``REVISION=base``)::

   flat_timing: func ss setup WNS -18.4 TNS -101.1 ps, hold WNS 15.8 TNS 0.0 ps, 0 unannotated, 144 s: FAIL
   flat_timing: func ff setup WNS 116.8 TNS 0.0 ps, hold WNS 0.1 TNS 0.0 ps, 0 unannotated, 136 s: PASS
   flat_timing: shift ss setup WNS 4608.5 TNS 0.0 ps, hold WNS 15.8 TNS 0.0 ps, 0 unannotated, 217 s: PASS
   flat_timing: shift ff setup WNS 5049.4 TNS 0.0 ps, hold WNS -5.2 TNS -6.6 ps, 0 unannotated, 167 s: FAIL
   flat_timing: 2 passed, 2 failed

Func SS misses by 18.4 ps on the same kind of paths (rst_n to
``g_egress[7]``'s ``egr_valid``); the base sign-off passes it by +13.1 ps,
with its reference register at 562.2 ps against 593.7 ps flat (31.5 ps
apart). Shift FF misses hold by 5.2 ps from scan_in[22] to
``u_slice2/egress[6].u_egress.row[0]`` (through the slice's scan_in[6]),
and by 1.4 ps from scan_in[23] into the same slice; run 30's build passed
shift FF. The sign-off passes the first path by +3.0 ps on the slice's
timing view, whose hold arc at scan_in[6] asks 137.0 ps after the slice's
clock pin. Flat, the capturing register clocks at 377.2 ps against the
reference's 290.8 ps. Why the view asks less than the flat path was not
read further. Both misses are in the pending row ``flat_timing``.

Reset simulation (``--revision base``): pass, ing_ready all 1 from cycle
10. Scan shift: 54 of 54 chains pass. Target check: every item passes
(77.7%, SLVT 0.8% of 27,647 logic cells, clock spread 13.0 ps at SS and
9.6 ps at FF); its broken cases are caught.

Sign-off
--------

Both tops' full sign-offs ran at commit 1b72194 with ``--record``, at 4
threads each and side by side: the drop top's from 04:19, while the base
top was still in its slew stage, and the base top's from 05:16. Neither
ended in the run: each was in its DRC (256 windows of the top, about five
minutes a window at 4 threads on this machine) when the run ended, with
the mutant, level and goal checks still to run. So neither has a verdict
and no figures were recorded. The drop top's mutant, level and goal
checks ran in ``--only`` runs of their own. What each check that ended said:

.. list-table::
   :header-rows: 1

   * - Check
     - Base top
     - Drop top
   * - slack (setup / hold, every mode and corner)
     - pass: +13.1 ps (rst_n to ``g_egress[7]``'s egr_valid, func SS),
       +1.5 ps (``egr_data[411]`` to ``g_egress[7].u_egress.fifo[113]``)
     - pass: +13.8 ps (rst_n to ``g_egress[5]``'s egr_valid), +3.3 ps
       (scan_in[46] to ``g_egress[0]``'s reply_held[37])
   * - electrical
     - failed only on its pending row for run 30's slew pins, which
       nothing now fails under; with the row removed, ``--only
       electrical`` passes 13 of 13 (worst slew 72.8 ps at
       ``u_slice0/ing_lane[84]`` against 80)
     - pass
   * - clocks
     - pass, 10 of 10
     - failed only on its pending row for run 29's misses, which nothing
       now fails under; the row was removed and ``--only clocks,ir`` run
       again: it passes 10 of 10, clock slew 51.7 ps at TT (at most 60, at
       ``g_egress[0]``'s reply_first), port registers within 33.4 ps of
       their mean at FF (at most 44.4)
   * - ir
     - pass: 1.33% (VDD), 1.40% (VSS) against 1.5%
     - failed only on its pending row for run 29's drop, which nothing now
       fails under: 1.39% (VDD, at a port buffer at x 0.3 um), 1.44% (VSS,
       at the queueing partition's node at x 200.0 um); run again with the row
       removed, ``--only clocks,ir`` passes ir 2 of 2
   * - frozen
     - not applicable (the base freezes nothing)
     - errored in the full run, which started before the base top's final
       database existed; ``--only frozen`` afterwards passes 4 of 4
       (ports, pins, pin order, outline: 0 changes)
   * - lock, size, structure, design, equiv, placement, crossings, lvs,
       grid, parasitics, corners, power, rtl, exceptions, constrained,
       sdc, coverage, bench, macros, routing, gatesim
     - pass
     - pass
   * - mutants, levels, goals
     - not ended
     - not ended in the full run; ``--only mutants,levels,goals``: mutants
       30 of 30 and 20 of 20 caught, levels pass (the slice's and the drop
       queue's sign-offs say PASS); goals errored there, since its figures
       come from the bench, size and placement checks, which that run
       left out; ``--only bench,size,placement,goals`` passes goals 8 of
       8 (port rate 99.9%, idle latency 20 cycles, die 400 x 312 um)
   * - drc, record
     - not ended
     - not ended

The pending rows ``xbar_top:electrical:slew/*``, ``xbar_top-drop:ir:*``
and ``xbar_top-drop:clocks:*`` were removed, since their checks pass.
``xbar_top:drc:rule/M7.W.2`` stays: the DRC has not ended on the
two-strap grid. ``reset_xsim_drop`` was removed (the simulation passes),
and ``flat_timing`` and ``flat_timing_drop`` now hold this run's misses.

Landing checks
--------------

Clean clones of commits aef6473 and f533473, each run with ``.ci/run``
and an empty home beside this run's builds (at the lowest priority):
``ci: 7 passed, 0 failed`` both times. The later commit changes the
README and this record only.
