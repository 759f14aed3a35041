Run 05: the top with its wires estimated on M5
==============================================

Run 04 left the top at -53.9 ps, on ``rst_n`` to the egress valid flags and on
``cmd_row`` of bank 3. Both are long top-level nets: the reset runs about
300 um from the middle of the south edge to the east logic, and the command
rows run from the scheduler in the west to all four slices. At the top such
nets can only run in the 12 um channels on M4 and M6 and over the partitions on
M7, but placement estimated every signal wire with the platform's default
resistance and capacitance, an average of the lowest routing layers
(32.3 ohm and 0.173 fF a micron). The top now estimates its signal wires on M5
(19.3 ohm and 0.172 fF a micron), which still lies above the M4, M6 and M7
values. The partitions keep the default, and their results did not change.

The run was made with ``make place LEVEL=xbar_top THREADS=8`` in a copy of
commit b817e2e. The change to the estimate is the only difference from run 04.

.. image:: xbar_top_place.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Worst slack (ps)
     - -53.9
     - -18.2
   * - TNS (ps)
     - -456.8
     - -67.1
   * - Cells
     - 19,432
     - 18,937
   * - SLVT share
     - 1.4%
     - 0.1%
   * - Utilization
     - 75.6%
     - 75.5%

The worst paths now::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: g_egress[6].u_egress.egr_valid$_DFF_P_
                                    -18.21   slack (VIOLATED)
    Startpoint: u_scheduler.g_free[1].u_free_rows.row_valid$_SDFF_PN0_
    Endpoint: u_scheduler.g_free[3].u_free_rows.count[1]$_SDFF_PN0_
                                     -7.30   slack (VIOLATED)

This meets the placement target of -44 ps, but the estimate is only an
estimate. Global routing and extraction of the top will show whether these
nets get the upper layers, and the reset path keeps little margin in any
case. It was not checked here, nor were hold, the clock tree or routing.
