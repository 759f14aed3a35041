Run 08: the slice's global route overflows over its second bank
==============================================================

The slice was built with ``make abstract LEVEL=xbar_slice THREADS=4`` from
commit 843d00b (flow) on the RTL of commit 9a9434a. Placement and the tree
went as planned (placement +26.4 ps at 56.8%, after the tree -1.5 ps, hold
+8.5 ps at 60.5%), but the global route ended with overflow on M2, M4 and M6
after 30 iterations, and the repair that followed started from -544 ps::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              283253        129021           45.55%             2 /  0 / 161
    M3              375205        225724           60.16%             0 /  1 /  1
    M4              293766        111814           38.06%             2 /  1 / 597
    M5              337787         98148           29.06%             1 /  1 /  9
    M6              269973        122405           45.34%             3 /  0 / 1385
    route: after global route WS -544.0 ps, hold WS -176.4 ps

.. image:: xbar_slice_place_r08.png

The flow's own count of congested edges read 0 because it looked for the
wrong marker in the report. The report has 1,987 entries, and the count is
fixed in commit 4cb4b2d.

The entries, summed over 10 um squares of the slice (overflow, x to the right
and y up in um), lie almost all over the second bank (x 57.9 to 74.6) and the
logic column west of it:

.. list-table::
   :header-rows: 1

   * - y \\ x
     - 50
     - 60
     - 70
     - 90
     - 100
   * - 80
     - 36
     - 120
     - 41
     - 2
     - 13
   * - 50
     - 32
     - 120
     - 51
     - 18
     - 34
   * - 30
     - 34
     - 131
     - 64
     - 9
     - 17
   * - 10
     - 43
     - 140
     - 67
     - 0
     - 22

The nets named in the entries are mostly bank read data (4,683 mentions),
slot clock-gate enables and slot clocks of the ingress rows, and the lane
pin registers. A bank's obstruction covers M1 to M4, so a wire that crosses a
bank west to east has only M6, and the second bank is crossed by the write
rows on their way to banks 2 and 3 and by the read data of banks 0 and 1 on
their way to the egress rows in the east. The slice's floorplan, four banks in
a row with their pins west, does not leave room for that traffic. This is the
slice's counterpart of the review's finding R1, and it is open.

A second global route tried a capacity adjustment of 0.05 on M5 and M6 over
each macro (``set_global_routing_region_adjustment``), on the reasoning that
no cell pin needs access there. The router then reported 1,821,329 M6
resources instead of 269,973, and the overflow grew to 5,097 entries (M4
4,098, M6 4,230) with -831.9 ps after the global route. The adjustment was
taken out again and the run stopped; the slice has no routed database yet.

Where the placer put the rows explains the load. Counted from the database
after the tree, in columns of 20 um from the west edge:

.. list-table::
   :header-rows: 1

   * - Flops
     - 0
     - 20
     - 40
     - 60
     - 80
     - 100
     - 120
     - 140
     - 160
   * - Ingress lane pin registers (128)
     - 128
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Ingress rows (2,048)
     - 580
     - 58
     - 550
     - 158
     - 334
     - 158
     - 210
     - 0
     - 0
   * - Egress rows (2,048)
     - 0
     - 25
     - 352
     - 151
     - 382
     - 242
     - 282
     - 368
     - 246

The ingress rows are spread over the first three banks' columns, and every
row bit goes to the write selects of all four banks, so most of the 2,048 bits
cross one to three banks on M6. Kept in the west with each bank's write select
beside them, only 4 x 128 selected bits would cross. That needs the selects
held there (a fence, or a register stage after the select in the RTL), and it
was not tried in this pass.

Not done in this run: a fix. Candidates are egress rows placed beside the
banks that feed them rather than in the east, M6 capacity over the banks
(the grid's M6 straps take 12% of it), and a narrower read path.
