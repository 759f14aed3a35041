Run 21: both partitions on the outlines from the frozen design
================================================================

Both partitions sign off on their new outlines: the slice in its first
build, the queueing partition in its third.


Both partitions were built by make from synthesis to their views at 7
threads each, side by side (``make abstract LEVEL=xbar_slice THREADS=7``
and ``LEVEL=xbar_queue``). The runs started at commit 44e83b2; the stage
changes of commits fd8001e (views with an input slew limit) and 97b4525
(post-route repair guard) landed before those stages ran, so the
partitions' flow is that of commit 97b4525, and the slice's stamps are
fresh at the commit that records this run. The slice was then
signed off in full (``signoff run signoff/xbar_slice.toml -j 3 --record``)
and the queueing partition once without ``--record``.

What changed, and why
---------------------

- Outlines from run 19's routed areas (cells and taps, plus macros, over
  the core). The slice is 182.034 x 104.22 um (3,371 sites by 386 rows),
  the queueing partition 284.04 x 56.16 um (5,260 by 208). Run 19 had
  59.4% and 60.0% on 170 x 98 and 260 x 49 um, against 53% and about 47%.
- Slice floorplan: the west column grows from 36 to 40 um (ingress row
  flops at a 3.0 um pitch), the east column from 30.3 to 38.3 um (egress
  row flops at 2.8 um; run 19's array ended 0.17 um from the edge), and
  the banks sit at y 8.64 um.
- Queueing partition floorplan: root area 88 um, count macros centred on
  the top's M7 VDD columns at 39.06 and 87.06 um, pointer banks at y
  12.96 um so that they still end inside their halo under the core's top
  edge, and placement density 0.70 (0.80) for the larger core.
- Head registers in an east array (``flow/xbar_queue/heads.tcl``): in run
  19, 64 of the 160 head registers sat by pointer banks 0 and 1, 85 to
  130 um from their pins, and ``head_cell[18]`` missed its output budget
  by 3.2 ps. The registers are fixed in three columns at the east edge in
  the order of their pins through global placement, and freed before
  legalisation, as the slice's row flops are (the array code moved to
  ``flow/lib/arrays.tcl``). In this run the pop registers (``pop_q``)
  went into the array too.
- The global-route stage removes an earlier congestion report before
  routing, since the router writes none when nothing overflows.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Slice
     - Run 19 (170 x 98 um)
     - Run 21 (182 x 104 um)
   * - Utilization at floorplan; placement; tree
     - ; 56.8%; 
     - 49.4%; 49.9%; 51.9%
   * - Cells after placement; after the tree; routed
     - 20,608; 23,008; 23,330
     - 20,561; 22,874; 22,956
   * - Tree
     - +3.0 ps, hold +2.8 ps (balance converged in 8 steps, spread 62.3 ps)
     - +11.4 ps, hold +9.4 ps (converged in 6 steps, spread 31.9 ps)
   * - Global route, after repair
     - -1.1 ps, hold -1.9 ps
     - +11.2 ps, hold +3.8 ps, no overflow
   * - Detailed route
     - 0 violations, 3,372 s
     - 0 violations, 2,535 s
   * - Post-route repair (flow extraction)
     - routed -30.3 ps; +0.3 ps, hold -6.4 ps, 343 nets again
     - routed -7.9 ps, hold +6.7 ps; +15.1 ps, hold +9.8 ps, 13 cells
       changed, 29 nets routed again, 0 violations
   * - Utilization, routed
     - 59.4%
     - 52.0% (target 53%)

The first full sign-off run failed only on two pending rows (hold and
clock slew) under which nothing failed any longer, and on the recorded
figures of the old outline. With the rows removed, the run with
``--record`` ended::

    SIGNOFF PASS xbar_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=21421 die_area_um2=18972 core_area_um2=18873 cell_area_um2=4079 wire_length_um=3.1836e+05 power_mw=38.802 period_ns=0.8888 setup_slack_ns=0.017707 hold_slack_ns=0.001799 timed_endpoints=19956

.. list-table::
   :header-rows: 1

   * - Slice sign-off item
     - Run 19
     - Run 21
   * - Setup, SS; hold, FF
     - +0.3 ps; -1.7 ps (``scan_in[6]``)
     - +17.7 ps; +1.8 ps
   * - Clock slew, TT; port skew, SS
     - 61.9 ps (60 allowed); passes
     - 58.65 ps; 24.8 ps
   * - Static drop (east column's sources)
     - 0.62%
     - 0.73% (5.1 mV)
   * - Power
     - 39.4 mW
     - 38.8 mW

The target check (``make check-targets LEVEL=xbar_slice THREADS=7``)
passes: utilization 52.0% (band 47 to 53%), SLVT 1.2%, pin sides, pin
order. The clock slew passes by 1.35 ps and the hold by 1.8 ps, so both
have little margin.

Queueing partition
------------------

.. list-table::
   :header-rows: 1

   * - Queueing partition
     - Run 19 (260 x 49 um)
     - Run 21 (284 x 56 um)
   * - Utilization at floorplan; placement; tree
     - ; 56.7%; 
     - 44.8%; 45.4%; 47.8%
   * - Cells after placement; after the tree; routed
     - 24,434; 26,960; 27,217
     - 24,480; 26,754; 27,004
   * - Tree
     - -9.2 ps, hold -4.7 ps (balance stopped after 10 steps)
     - +5.6 ps, hold +6.7 ps (converged in 9 steps, spread 61.3 ps)
   * - Global route
     - -13.3 ps, hold +0.7 ps after repair
     - -35.4 ps, hold -20.4 ps before repair; -80.5 ps, hold -20.6 ps
       after it, no overflow
   * - Detailed route
     - 0 violations, 2,171 s
     - 0 violations, 2,070 s
   * - Post-route repair (flow extraction)
     - routed -19.5 ps; -11.1 ps, hold +2.9 ps
     - routed -0.1 ps, hold +2.9 ps; +15.9 ps, hold +2.4 ps, 57 cells
       changed, 113 nets routed again, 0 violations
   * - Utilization, routed
     - 60.0%
     - 47.9% (band about 47 to 51%)

After global-route repair the worst paths ran from the pop registers in
the east array into pointer bank 1's access logic (-80.5 ps, 14
endpoints), and the input ``pop_valid`` to its register missed hold by
20.6 ps. Both estimates were pessimistic: the routed block read -0.1 ps.
The sign-off run without ``--record`` then gave setup +11.3 ps at SS, hold
+5.2 ps at FF, static drop 0.94% (6.6 mV), 0 routing and DRC violations,
and 47.4 mW, and nothing failed under the two setup rows of run 19. It
failed the clock checks::

    fail port_skew/func/SS/clk: 0.047041 ns (at most 0.04444), pop_q[8]$_SDFF_PN0_/CLK at 0.3063, mean 0.2593; 3 of 424 port registers over
    fail slew/func/TT: 105.48 ps (at most 60), pop_q[8]$_SDFF_PN0_/CLK; 25 of 4786 pins over

In the array, the 16 pop registers were the only ungated sinks at the
east edge (the head registers hang on their queues' gated clocks). The
tree put ``pop_q[6]`` to ``pop_q[8]`` on a leaf with eight FIFO registers
of the tree 100 um to the west (x 176.6 to 277.7 um), and the balance
step then drove that net through a BUFx4 (``clock_balance_2_412680``) at
105 ps of slew. Commit f3ca635 frees the pop registers again.

The queueing partition was then built a second time, the same way, with
the pop registers free (its stamps are fresh at f3ca635):

.. list-table::
   :header-rows: 1

   * - Queueing partition, second build
     - Figures
   * - Utilization after placement; tree; routed
     - 45.4%; 48.0%; 48.1%
   * - Cells after placement; after the tree; routed
     - 24,462; 27,125; 27,294
   * - Tree
     - +13.7 ps, hold +1.0 ps (balance stopped after 10 steps)
   * - Global route
     - -11.0 ps, hold -10.3 ps before repair; -3.6 ps, hold -0.5 ps after
   * - Detailed route
     - 0 violations, 1,573 s
   * - Post-route repair
     - not needed: routed +19.5 ps, hold +0.1 ps

With the run-19 setup rows removed from ``signoff/pending``, the full run
with ``--record`` failed only the clock slew at TT::

    fail slew/func/TT: 67.499 ps (at most 60), u_pointer_bank0.read_row[3]$_SDFF_PN0_/CLK; 22 of 4786 pins over

The pins sit on the tree's leaf net ``clknet_leaf_29_clk``: a BUFx8 drives
25 sinks (pointer bank 0's row pointers and clock gates, the root's order
registers) spread over 67 um (x 69.8 to 136.5 um), although the leaf
clusters are set to 30 um. At SS the same pins read 88.4 ps; the slice's
worst register clock pin reads 78.9 ps at SS and 58.65 ps at TT. With the
miss pending, the run with ``--record`` ended::

    SIGNOFF OPEN xbar_queue (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4239.4 wire_length_um=1.7543e+05 power_mw=47.438 period_ns=0.8888 setup_slack_ns=0.01816 hold_slack_ns=0.000109 timed_endpoints=21084

Setup +18.2 ps, hold +0.1 ps (no margin), static drop 0.97% (6.8 mV),
port skew 35.1 ps, lines 99.36%, branches 99.19%, mutants 29 of 30 and 18
of 20. The target check passes: utilization 48.1% (band 47 to 51%), SLVT
0.7%, pin sides and order.

Third build: leaf clusters of 16 sinks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder's leaf clusters are set to 30 um, but the leaf above
spanned 67 um, so the cluster size was cut from 24 to 16 sinks (commit
c69aaa8) and the queueing partition built a third time:

.. list-table::
   :header-rows: 1

   * - Queueing partition
     - Second build (24 sinks)
     - Third build (16 sinks)
   * - Utilization after the tree; routed
     - 48.0%; 48.1%
     - 47.9%; 48.0%
   * - Cells after the tree; routed
     - 27,125; 27,294
     - 26,881; 26,975
   * - Tree
     - +13.7 ps, hold +1.0 ps
     - +10.6 ps, hold +8.1 ps (balance stopped after 10 steps)
   * - Global route, after repair
     - -3.6 ps, hold -0.5 ps
     - -6.7 ps, hold -5.5 ps
   * - Routed (flow extraction); post-route repair
     - +19.5 ps, hold +0.1 ps; not needed
     - +5.3 ps, hold +1.3 ps; not needed
   * - Worst register clock pin slew, SS
     - 88.4 ps (``clknet_leaf_29_clk``)
     - 77.2 ps (a balance net)

With the clock slew row removed from ``signoff/pending``, the full run
with ``--record`` (at 7 threads) ended::

    SIGNOFF PASS xbar_queue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4230 wire_length_um=1.7517e+05 power_mw=48.091 period_ns=0.8888 setup_slack_ns=0.012067 hold_slack_ns=0.001277 timed_endpoints=21084

.. list-table::
   :header-rows: 1

   * - Queueing partition sign-off item
     - Run 19
     - Run 21, third build
   * - Setup, SS; hold, FF
     - -5.0 ps; +10.0 ps
     - +12.1 ps; +1.3 ps
   * - Output setup
     - -3.2 ps at ``head_cell[18]``
     - passes
   * - Clock slew, TT; port skew, SS
     - 52.6 ps; 34.9 ps
     - 56.4 ps; 34.7 ps
   * - Static drop
     - 0.999%
     - 0.95% (6.6 mV)
   * - Power
     - 47.4 mW
     - 48.1 mW
   * - Utilization, routed
     - 60.0%
     - 48.0%

The target check passes (utilization 48.0%, SLVT 0.7%, pin sides and
order). Hold (+1.3 ps) and the static drop (0.95%) leave little margin.

Drop revision in the new outline
--------------------------------

The drop revision's queueing partition (``eco/drop``, 28,092 cells and
5,318 flops at synthesis against 24,783 and 4,786) was placed in a
checkout of its own with the base's floorplan settings and the pop
registers free (4 threads, floorplan and placement only; the tree stage
was stopped to free the cores):

.. list-table::
   :header-rows: 1

   * - Queueing partition
     - Base (run 21)
     - Drop revision
   * - Utilization at floorplan; placement
     - 44.8%; 45.4%
     - 47.6%; 48.3%
   * - Logic cells after placement
     - 24,480
     - 27,769
   * - Setup after placement
     - +21.7 ps
     - -111.9 ps (TNS -1,516 ps), ``desc_fanout[1]`` to
       ``u_root.entry_kept[0]``

The base grew 2.5 points from placement to routing, so the drop revision
is expected near 51% routed, below the 55% target and the 56% at which
the outline would need a new derivation. Its timing is not met: the
copies' marking sits between the ``desc_fanout`` pins and the root's
entry registers, on an input path that had no gates before. That is the
drop revision's to fix before its own runs.

The slice's west column sources (``-D column=west --only power,ir``) give
a static drop of 0.65% (4.6 mV).

Not run
-------

Flat timing, the scan shift and reset simulations on the new partitions
(they need a finished top). The drop revision beyond placement.
