Run 11: the queueing partition routed, streamed and signed off (fail)
====================================================================

The queueing partition went through placement, the tree and global routing
with the flow of commit 843d00b (run 08), then through detailed routing,
finishing and GDS with the stage scripts of commit 4108815 at eight threads.
Detailed routing was stopped after ten iterations to finish within the
session (the committed stage allows 64): it left 162 violations after going
12,098, 2,740, 2,320, 391, 241, 213, 199 and so on down.

.. image:: xbar_queue_route_r11.png

The finishing stage (two corners in one session, extracted) read::

    finish: WS 9.6 ps, TNS 0.0 ps, hold WS -17.5 ps, utilization 60.4%, 77 s

``signoff run signoff/xbar_queue.toml -j 8 --record`` then took 19 minutes
and ended ``SIGNOFF FAIL xbar_queue (not signed off): 16 passed; failed:
design, coverage, mutants, gatesim, routing, ir, drc, lvs, slack,
electrical``. Its figures are in ``runs/signoff.csv`` (setup -4.9 ps, hold
+4.3 ps, 47.2 mW, 24,777 synthesised cells, 188,906 um of wire).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result and cause
   * - placement, size, structure, grid, crossings, parasitics, corners,
       equiv, rtl, power, bench, exceptions, constrained, clocks, sdc, macros
     - Pass. The final netlist is proved equal to the synthesised one and to
       the RTL, and the clocks check passes with the balanced tree.
   * - design
     - The partition's design file listed no memory macros. Fixed in commit
       4108815, not run again.
   * - gatesim
     - ``a_pointers_mirror`` in the top's scheduler fails from three random
       starts and from all ones, on the synthesised and the final netlist.
       The RTL passes because the simulator starts every register at 0, so
       some state of the partition depends on its power-up value. Not found
       yet.
   * - coverage, mutants
     - Counted over the partition's own modules, the top bench reaches
       86.99% of branches (90 needed) and catches 20 of 30 and 8 of 20
       mutants (26 and 14 needed). The top-level figures of run 10 are over
       the whole design.
   * - routing, lvs, drc
     - The 162 router violations sit at the pins on the west and east edges,
       where M3 and M4 pin wires run against the supply rails: 38 shorts, 2
       of them supply to signal in the trace, and M3, M4 and V3 markers in
       the deck at x = 0.25 um.
   * - electrical, slack
     - ``head_cell[7]`` and ``[6]`` D pins at 0.41 ns slew (0.32 allowed)
       and ``head_cell[11]`` 4.9 ps late at its output, all beside the
       violating east edge.
   * - ir
     - 2.99% on VDD and 2.74% on VSS against 1.0%, worst at count macro 0
       (x 31.8 um), which lies west of the first M7 strap over the partition
       (x 24 um for VSS) and is fed along M6 and through the macro's M4 pins.

Not run: the own checks on this netlist (flat timing needs every level), and
the drop revision. Each failing item has a row in ``signoff/pending``.
