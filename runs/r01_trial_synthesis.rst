Run 01: trial synthesis and the bank count
==========================================

The slice was synthesised with ``flow/synth/synth.tcl`` at ``NUM_BANKS`` of 4,
5 and 6, from the RTL of commit e58c2ea. The values 5 and 6 were set in a
scratch copy of the package, so only the slice's crossbars and command
register changed. Counts are the mapped ASAP7 cells of ``synth_stat.txt``,
macros included.

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - Cells
     - Flops
     - Cell area (um2, macros included)
     - Data macros
   * - 4
     - 20,702
     - 4,401
     - 8,726
     - 4
   * - 5
     - 24,059
     - 4,431
     - 10,318
     - 5
   * - 6
     - 27,035
     - 4,461
     - 12,048
     - 6

The plan estimates 19,000 cells for the slice. Four banks come nearest, and
they keep the 1,024-cell buffer, the 10-bit cell address, six pointers to a
pointer row and the 170 x 98 um outline, so ``NUM_BANKS`` stays 4.

The first synthesis of the other levels, from the same commit:

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Cells
     - Flops
   * - ``xbar_slice``
     - 19,000
     - 20,702
     - 4,401
   * - ``xbar_queue``
     - 22,000
     - 44,730
     - 5,059
   * - ``xbar_top``
     - 9,000 plus the egress stores
     - 16,555
     - 5,460

The queueing partition came out at twice its plan. Its first placement reached
71% utilization in the 260 x 49 um outline and -257.6 ps of worst slack, in
the middle nodes' slot arbitration (``middle[1].u_node.room`` to
``store_residue``). Both call for a smaller and shallower tree and pointer
queue logic, which the next queue run records.
