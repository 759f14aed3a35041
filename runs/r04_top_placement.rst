Run 04: the top through placement
=================================

The top was placed with both partitions as blocks read from their placed
abstracts (LEF and one Liberty view per corner, each written in its own
session): four slices, the queueing partition in the middle row, eight M7
corridors of 16 um every 48 um as obstructions, ingress pins west, egress
pins east, clock, reset and scan south.

.. image:: xbar_top_place.png

The first run missed by 308.1 ps (TNS -57.8 ns). Every one of the 226 worst
endpoints was in the data-bank scheduler, on a loop from a free-row FIFO's
count through the two chained round-robin port picks, the bank choice and
the take, back into the FIFO's shifting rows: about 20 levels of logic plus
two long wires::

    Startpoint: u_scheduler.g_free[2].u_free_rows.count[1]$_SDFF_PN0_
    Endpoint: u_scheduler.g_free[2].u_free_rows.rows[20]$_DFFE_PP_
                                   -308.07   slack (VIOLATED)

The scheduler was rebuilt without changing its cycle behaviour: two
independent port pickers (the second scans from the other end), bank and cell
choices prepared from the open banks alone, and free rows in 4-entry rings
whose take only moves an index. With ideal wires the worst scheduler path went
from -18.7 ps to +248.7 ps, and the write loop from 22 cells to 14. The
testbench still passes with 20 cycles of idle latency.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the scheduler change
   * - Worst slack (ps)
     - -308.1
     - -53.9
   * - TNS (ps)
     - -57,817.9
     - -456.8
   * - Cells
     - 19,089
     - 19,432
   * - SLVT share
     - 3.4%
     - 1.4%

Two groups of paths remain. ``rst_n`` reaches the egress valid flags about
300 um from its pin, inside its 450 ps input budget (-53.86 ps), and the
read pick of bank 3 reaches ``cmd_row[24..31]`` (-20.2 ps)::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: g_egress[7].u_egress.egr_valid$_DFF_P_
                                    -53.86   slack (VIOLATED)

A placement region for the scheduler and egress logic was tried, but global
placement ignored it in this form, so the result did not change. The miss is
open.
