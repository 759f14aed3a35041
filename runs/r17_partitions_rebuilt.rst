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

QUEUE_SIGNOFF

Slice
-----

SLICE_RESULT
