Run 17: both partitions rebuilt from synthesis
==============================================

Both partitions were built again from a clean build folder with
``make abstract LEVEL=... THREADS=4``, each in a clone of its own so that
the top's sign-off (run 16) kept reading the views, netlists and GDS of
run 14. Synthesis to the tree ran with the flow of commit c17057d (slice)
and 633bd61 (queue), the later stages with commit 1c0b92e; the commits in
between changed only the repair stage's count of rerouted nets, the
finishing report and, for the queueing partition, nothing before its
floorplan. Both sign-off runs used four threads (``-j 4``) and
``--record``.

What changed since run 14
-------------------------

- Scan chains stay on one gated clock while it has flops nearby: a step onto
  a flop of another gated clock costs as much as 30 um of wire (commit
  c17057d). Shift paths between gated branches had taken most of the hold
  buffers.
- The slice's row flops are placed after the taps have cut the rows around
  the banks (commit cf061c3), which run 14's rail shorts called for.
- The post-route repair legalises with unchanged cells locked, counts every
  net of a changed cell, and keeps the better of the routed and repaired
  blocks (commits c17057d, b5ad8af).
- The queueing partition's macros have M5 straps of their own every
  1.62 um, five a net over each count macro where one or two crossed it
  (commit 633bd61).
- The finishing stage times the written SPEF at each corner (commit
  1c0b92e).

Queueing partition
------------------

.. list-table::
   :header-rows: 1

   * - Queueing partition
     - Run 12/14
     - Run 17
   * - Hold buffers after the tree
     - 1,945
     - 997
   * - Cells after the tree, utilization
     - 27,603
     - 26,656, 59.6%
   * - Global route
     - no overflow
     - no overflow, +1.4 ps, hold -0.4 ps
   * - Detailed route
     - 0 violations, 2,723 s (8 threads)
     - 0 violations after 18 iterations, 2,988 s (4 threads)
   * - Post-route repair (flow extraction)
     - -13.2 ps, hold +4.3 ps
     - routed -16.6 ps and hold -6.4 ps; repaired -10.3 ps and hold
       +8.6 ps, 57 cells changed, 113 nets routed again, 0 violations
   * - Utilization, routed
     - 60.4%
     - 59.8%

A sign-off run of slack, electrical and IR alone came first, so that the
pending rows could follow the new figures: the output row had nothing left
under it and was removed, and the drop fell from 2.99% to 2.50% (VDD) and
from 2.74% to 1.75% (VSS), its worst point moving from the first count
macro to a clock leaf buffer on the north edge (146.7, 48.6 um).

The full run (``signoff run signoff/xbar_queue.toml -j 4 --record``, 35
minutes) ended::

    SIGNOFF OPEN xbar_queue (not signed off): 23 passed; open: ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... power_mw=47.23 period_ns=0.8888 setup_slack_ns=-0.003143 hold_slack_ns=0.009536

Setup misses by 3.1 ps at one endpoint (``scan_in[11]`` to
``head_cell[1]``'s scan input, in func mode, where the scan ports have a
tenth of the period outside), the output miss of run 14 is gone, hold is
+9.5 ps, two D pins of ``head_cell`` are over the slew limit (0.38 and
0.35 ns), and the drop is 2.50% (VDD) and 1.75% (VSS). The lock check
was not applicable in the clone, which had no locked originals beside it to
compare the limits with; the clone's limits are those of the checkout,
whose lock check passed in run 16.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Slice
     - Run 12/14
     - Run 17
   * - Hold buffers after the tree; at global route
     - 3,798; 537
     - 1,257; 205
   * - Cells after placement; after the tree, utilization
     - 20,608; 25,726, 60.2%
     - 20,620; 23,229, 59.4%
   * - Global route
     - no overflow, +7.7 ps, hold -10.5 ps
     - no overflow, -7.3 ps, hold -9.9 ps
   * - Detailed route
     - 0 violations, 3,628 s (8 threads)
     - 0 violations after 13 iterations, 6,627 s (4 threads)
   * - Post-route repair (flow extraction)
     - routed -30.1 ps, hold -18.4 ps; repair dropped (detours)
     - routed -55.4 ps and hold -6.7 ps; repaired -0.8 ps and hold
       -7.1 ps, 206 cells changed, 384 nets routed again, 0 violations,
       3,146 s
   * - Utilization, routed
     - 60.4%
     - 59.5%

The rows that hold the placed row flops are now cut around the banks, and
the sign-off's routing check finds no rail short (8 in run 14). A run of
slack, electrical, clocks, IR and routing came first, as for the queueing
partition:

.. list-table::
   :header-rows: 1

   * - Slice sign-off item
     - Run 14
     - Run 17
   * - Setup, SS
     - -30.1 ps, 34 endpoints
     - -3.2 ps, 18 endpoints (``cmd_shift_buf[4]`` to
       ``egress[4].u_egress.shift_buf``)
   * - Hold, FF
     - -18.4 ps, 77 endpoints (scan steps between clock gates)
     - -1.1 ps, one endpoint (``scan_in[6]`` to the first flop of a chain)
   * - Rail shorts
     - 8
     - 0
   * - Clock slew, TT
     - 73.3 ps at 22 flops
     - 67.4 ps at 9 flops
   * - Pins over the slew limit, SS
     - 55 (ingress rows' scan enable)
     - 70 (egress rows' scan enable), worst 0.43 ns
   * - Static drop, east column
     - 1.05% (VDD), 1.01% (VSS)
     - 1.42% (VDD), 1.34% (VSS) at the clock buffer ``clkbuf_1_0_0_clk``
       (55.2, 42.7 um)

The full run (``signoff run signoff/xbar_slice.toml -j 8 --record``, 18
minutes, beside the west column's IR run with ``-D column=west --only
power,ir``) ended::

    SIGNOFF OPEN xbar_slice (not signed off): 22 passed; open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... power_mw=39.588 period_ns=0.8888 setup_slack_ns=-0.003151 hold_slack_ns=-0.001065

Every miss is pending; routing, DRC, LVS, gate-level simulation, coverage
and mutants pass. With the west column's sources the drop is 1.42% (VDD)
and 1.28% (VSS), at the same clock buffer (a BUFx12f at x 54.7 um) as with
the east column's: the worst point no longer sits near a column's first
strap (R16), but beside the tree's first-level buffer.

.. image:: xbar_slice_route_r17.png

Target check on the final databases (``scripts/check_targets.tcl``, run by
hand in each clone): the slice 59.5% utilization (band 47 to 53%, fails),
SLVT 1.2% of 23,645 logic cells; the queueing partition 59.8% (band 47 to
51%, fails), SLVT 1.2% of 26,870; pin sides and order pass in both.

.. image:: xbar_queue_route_r17.png

The partitions of this run are not yet under the top: the top's run 16
read the views of run 14, and its next build has to start from these.
