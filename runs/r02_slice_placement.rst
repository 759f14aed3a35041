Run 02: the buffer slice through placement
==========================================

The slice was synthesised, floorplanned and placed with ``make place
LEVEL=xbar_slice THREADS=4``: four banks in a row at x 20.736, 57.888, 95.472
and 132.624 um, each with about 20 um of logic in front of its pin edge,
ingress lanes on the west edge, egress lanes on the east edge and commands,
clock and scan on the south edge. Timing is at SS with 5% OCV, 27 ps of
uncertainty and an ideal clock.

.. image:: xbar_slice_place.png

The first run missed by 91.5 ps (TNS -1,968 ps), mostly on paths to
``scan_out`` and from ``ing_lane``, because every chain's last flop sat far
from its scan pin and the lane pins fed the row assembly flops unbuffered.
Placing each chain's ``scan_in`` and ``scan_out`` pins together under the strip
of flops that the chain walks, buffering every port, and ``repair_timing``
with a 20 ps margin closed it. Legalisation took back up to 15 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Worst slack (ps)
     - -91.5
     - +11.6
   * - TNS (ps)
     - -1,968
     - 0
   * - Cells
     -
     - 19,492
   * - Utilization
     -
     - 55.8%
   * - SLVT share
     -
     - 0.5%

The worst path now runs from ``ing_lane[101]`` to
``ingress[6].u_ingress.row[213]`` (+11.60 ps), a pin straight into a row
assembly flop. The floorplan check passes every item and catches its two
broken slice cases (a rotated bank, a broken chain).

Utilization is 55.8% against the 53% target, before the clock tree. Hold,
the clock tree and routing were not run.
