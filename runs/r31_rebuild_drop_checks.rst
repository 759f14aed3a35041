Run 31: every level rebuilt on a replaced machine, and the drop revision's own checks in make signoff
=====================================================================================================

The build machine had been replaced again and every build was gone. All
levels were built again from committed files with the flow of commit
3c7a32f; the later commits of this run change scripts, tests, the drop
stages' check targets and documents only, so no stage's inputs differ at
the final commit. The partitions ran at 7 threads each side by side, the
drop queue at 4 beside them, the base top and the drop top at 8 each. This
machine (15 cores of a 2.0 GHz Xeon) ran the flow about 1.8 times slower
than runs 28 to 30's: the slice's stages took 102 minutes to its views (57
in run 28), the queue's 90, the drop queue's 156, and the base top's
detailed route 3,252 s (1,804 s in run 30).

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Routed (flow's extraction)
     - Post-route repair
     - Sign-off (``--record``)
   * - Slice
     - -7.9 / +5.3 ps, 0 violations, 3,553 s
     - 14 cells changed, 28 nets routed again: +15.1 / +7.0 ps, kept
       (1,183 s); slew stage not needed
     - SIGNOFF PASS, 28 checks: setup +8.68 ps, hold +3.36 ps, power 39.0
       mW, IR 0.65% (VDD) and 0.73% (VSS) with the east column's sources
   * - Queueing partition
     - +14.6 / -1.1 ps, 0 violations, 3,119 s
     - one scan flop swapped to RVT: +14.6 / +0.1 ps (350 s), as in run 28
     - SIGNOFF PASS, 28 checks: setup +15.39 ps, hold +0.065 ps, power
       49.1 mW, IR 0.95% (VDD) and 0.94% (VSS)
   * - Drop queue
     - +22.1 / +3.1 ps, 0 violations, 4,364 s at 4 threads
     - no flop to swap; the buffer repair (41 cells, 82 nets) was no
       better and was dropped (2,137 s), as in run 28
     - SIGNOFF PASS, 29 checks: setup +21.93 ps, hold +2.25 ps, power
       50.7 mW, IR 0.95% (both nets), frozen floorplan passes

The queue and the drop queue came out with run 28's slack figures. The slice
differs from run 28's (routed +8.5 / +3.8 ps there), as it did between
the machines of runs 26 and 27; its repair was kept this time because it
raised hold as well as setup. Both partitions' sign-offs count 28 passing
checks where run 28's counted 29; this run lists the record check as not
applicable ("13 figures were written to runs/signoff.csv, not compared").
The queue's and the drop queue's sign-offs are their first full ones with
the feed points of commit 992f722 (run 30 had only partial IR runs with
them).

Tops
----

Both tops share the floorplan of this run (commit 3c7a32f's flow).

.. list-table::
   :header-rows: 1

   * - Stage
     - Base top
     - Drop top
   * - Tree (setup / hold)
     - +26.3 / +7.6 ps, 77.5%, 453 s
     - +21.3 / +0.4 ps, 491 s
   * - Global route, after repair
     - +16.8 / +7.1 ps, no overflow, 989 s
     - +16.7 / +7.8 ps, no overflow, 905 s
   * - Detailed route
     - 0 violations, 3,252 s
     - 0 violations, 4,131 s

The tree stage's trunk log of the base top::

   cts: u_slice0/clk at 342.1 ps, its registers at 586.6 ps (latest 584.0 ps)
   cts: u_queue/clk at 348.2 ps, its registers at 583.5 ps (latest 584.0 ps)
   cts: top registers at 594.5 ps, partitions' registers at 584.0 ps, aim 594.0 ps
   clock leaves: 9 driver copies on 8 nets wider than 40 um

The base top's post-route repair was held back while the drop top ran its
own, because the two repairs' detailed routes together (a top's repair
peaked near 24 GB at 8 threads in run 30) do not fit in this machine's 48 GB; run 30 lost a repair to
the out-of-memory killer that way.

The drop top's post-route repair read the routed block at +27.3 ps setup
and -2.3 ps hold on the flow's extraction, with 22 pins over the slew
limit, and changed 184 cells, so it routes 353 nets again::

   eco: routed WS 27.3 ps, hold WS -2.3 ps
   eco: 22 pins over the slew limit, 0 routing violations
   eco: 184 cells changed, 353 nets to route again, 0 keep-outs

The repair was still running when the run ended, so the drop top has no
final netlist in this run.

The drop revision's own checks
------------------------------

``make signoff`` ran flat timing and the four-state reset simulation on
the base revision only. It now runs both on the drop revision's final
netlists and parasitics too (``FLAT_ROOT=build/drop/work/build``, output in
``build/flat_timing_drop`` and ``build/netsim/reset_xsim_drop``), and the
target check's broken cases on the drop top. The other own checks already
ran on both revisions (scan shift, targets) or concern one revision only
(the drop counters' wrap and the frozen-floorplan check on the drop
revision; the floorplan check in the landing checks on the slice, which
both revisions share).

Each run reports the revision that it reads, from the queueing
partition's netlist (``scripts/netlist_revision.py``: the drop counters'
registers are present in the drop revision only), and stops when asked for
the other. On this run's final netlists::

   $ python3 scripts/netlist_revision.py build/drop/work/build/xbar_queue/final.v --expect drop
   revision drop (256 drop counter registers in build/drop/work/build/xbar_queue/final.v)
   $ python3 scripts/netlist_revision.py build/xbar_queue/final.v --expect drop
   FAIL revision base (0 drop counter registers in build/xbar_queue/final.v), where the run asks for the drop revision

Pointed at the other revision's build, flat timing stops before it reads
a netlist::

   $ FLAT_ROOT=build FLAT_OUT=build/revision_demo/flat_drop REVISION=drop bash scripts/flat_timing.sh
   flat_timing: FAIL revision base (0 drop counter registers in build/xbar_queue/final.v), where the run asks for the drop revision
   flat_timing: 0 passed, 4 failed
   $ FLAT_ROOT=build/drop/work/build FLAT_OUT=build/revision_demo/flat_base REVISION=base bash scripts/flat_timing.sh
   flat_timing: FAIL revision drop (256 drop counter registers in build/drop/work/build/xbar_queue/final.v), where the run asks for the base revision
   flat_timing: 0 passed, 4 failed

The reset simulation stops in the same way (``--revision drop`` with the
base queue's netlist, and ``--revision base`` with the drop queue's). No
top had a final netlist when these ran, so its ``--top`` was the top's
synthesized netlist, which the check never reached.
``tests/revision/test_runs.sh``, which ``make signoff`` runs, makes these
four runs on both revisions' final builds. Run on this run's builds, it
caught the two flat timing cases and failed, as it must, on the two reset
cases, whose top netlists (``final.v``) did not exist yet::

   revision cases: flat_drop caught
   revision cases: reset_drop NOT caught (exit 1), see build/revision_cases_try/reset_drop.log
   revision cases: flat_base caught
   revision cases: reset_base NOT caught (exit 1), see build/revision_cases_try/reset_base.log
   revision cases: 2 of 4 caught

As an early look, and not the check that ``make signoff`` asks for, the
reset simulation ran on the top's synthesized netlist with the slice's and
the drop queue's final netlists (the drop revision leaves the top's
netlist as the base's at synthesis)::

   reset xsim: revision drop (256 drop counter registers in build/drop/work/build/xbar_queue/final.v)
   reset xsim: ing_ready is all 1 from cycle 10 (rst_n rose in cycle 8)
   reset xsim: pass, ing_ready and egr_valid known in cycles 18 to 118

Own checks of the partitions on this run's builds, as ``make signoff``
runs them: the target checks of the slice (52.1%), the queue (48.3%) and
the drop queue (51.4%, band 47 to 55%) pass every item; the slice's broken
target case is caught; the drop queue's frozen-floorplan check passes and
catches its 5 broken cases. The slice's static drop with the west column's
sources reads 0.61% (VDD) and 0.65% (VSS) (``--only power,ir``), as
in run 28.

Because the drop top has no final netlist yet, flat timing and the reset
simulation on the drop revision's final netlists did not run. The pending
rows ``flat_timing_drop`` and
``reset_xsim_drop`` say so.

Landing checks
--------------

Clean clones of commits 236a655 and 88c11c6, each run with ``.ci/run``
and an empty home beside this run's builds (at the lowest priority):
``ci: 7 passed, 0 failed`` both times, the revision reader's cases among
them. The later commits change documents and runs/ only.
