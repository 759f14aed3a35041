Run 03: the queueing partition's size
=====================================

The first RTL of the queueing partition synthesised to 38,635 cells (5,059
flops) and, with the first tree design, to 44,730. Placed in its 260 x 49 um
outline it reached 71.1% utilization and missed by 257.6 ps, in the middle
nodes' slot arbitration::

    Startpoint: middle[1].u_node.room[1]$_SDFF_PN0_
    Endpoint: middle[1].u_node.store_residue[11]$_DFF_P_
                                   -257.60   slack (VIOLATED)

Synthesising each unit alone showed where the cells went: the four pointer
banks (12,392 generic cells), the four free maps (12,196) and the two count
engines (5,604). The RTL was changed unit by unit, each step checked by the
partition's directed test and the top-level testbench:

* free maps search a 16-bit summary of 16-bit groups, then the chosen group,
* head staging rows keep a read index behind a registered head output,
* each count macro has one 8-entry merge ring (the cycle-level model peaks at
  3 waiting releases, the directed test at 7),
* the root keeps descriptors in one store and the nodes and leaves share a
  small copy buffer that records which outputs still owe a copy.

.. image:: xbar_queue_place.png

.. list-table::
   :header-rows: 1

   * - Figure
     - First RTL
     - Smaller RTL
   * - Cells after synthesis
     - 38,635
     - 24,783
   * - Flops
     - 5,637
     - 4,786
   * - Cells after placement
     - 47,768
     - 24,134
   * - Utilization after placement
     - 75.7%
     - 55.7%
   * - Worst slack (ps)
     - +13.8
     - +19.1

The worst path is now ``head_cell[52]`` to its port (+19.11 ps). Utilization
is still above the base revision's 47 to 51%, before the clock tree, so the
free maps (about 4 cells per map bit) stay on the list of open items.
