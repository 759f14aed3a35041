Run 30: the top's static drop at the queue, its clock against the partitions, and the drop top's wide leaf
==========================================================================================================

The machine and run 28's partitions and drop queue were kept. Both tops
were built again from one new floorplan (commit a77e927): the base top at
8 threads and the drop top at 4, side by side. The base top was signed
off; the drop top's post-route repair was killed by the kernel's
out-of-memory killer (23.6 GB) while a trial of the new slew stage and the
base top's sign-off ran beside it, so the drop top has no result.

Static drop at the queueing partition
-------------------------------------

Run 29's sign-off read 1.52% (VDD) and 1.98% (VSS) against 1.5% at the
queue's node (200.0, 156.0 um). Run 28's runs had read 1.48% there with the
queue's node not the worst, on the same grid. The sign-off's scripts
(``build/signoff/xbar_top/ir/VSS.tcl``) show the difference: in both of run
28's runs, made in a separate clone, every partition's power was 0.0 W, and
in run 29 the partitions counted with their own runs' power (39.0 mW a
slice, 49.1 mW the queue). So run 29 was the first drop analysis of the top
with its partitions' current.

The analysis joins each partition's supply pin to the centre of every pin
shape of that net. The queue's M6 straps run its full width, so about 70
mA of each net enters the top's grid at x 200.0 um, on each of its eleven
straps of that net. The currents and resistances in run 29's
``VSS.current.csv`` and ``VDD.current.csv`` split the drop as follows:

- VSS: the nearest VSS strap was at x 197.5 um, and 4.3 mA a strap ran
  2.5 um along the queue's 0.416 um M6 (0.38 ohm a square) to it, about
  10 mV of the 13.9 mV.
- VDD: the VDD strap lay on x 200.0 um, but 10.2 mA ran the last 0.8 um
  of the 0.544 um M7 strap (0.401 ohm a square) into its feed point at y
  150 um, about 6 mV of the 10.7 mV.

Three grids were tried on copies of run 29's routed database, with the
straps and their V6 vias moved by script and the sources moved with them,
each through ``signoff run signoff/xbar_top.toml --only ir`` in a clone:

.. list-table::
   :header-rows: 1

   * - Centre straps
     - VDD
     - VSS
   * - Run 29: VSS at 197.5, VDD at 200.044 um, 0.544 um wide
     - 1.52%
     - 1.98%
   * - VSS at 199.232, VDD at 200.776 um, 0.544 um wide
     - 1.76%
     - 1.68%
   * - VSS at 198.95, VDD at 201.05 um, 1.2 um wide
     - 1.54%
     - 1.73%
   * - VDD at 200.004 um, 1.2 um wide, VSS at 198.804 and 201.204 um
     - 1.46% (a port buffer at the west edge)
     - 1.40%
   * - VDD at 199.676 and 200.332 um, 0.544 um wide, VSS as above (on run
       30's routed top)
     - 1.447% (the same port buffer; the queue's node 8.5 mV)
     - 1.396%

The fourth row was built in run 30 (``flow/xbar_top/grid.tcl`` at commit
a77e927): the VDD strap lies on the queue's middle and is wide enough to
carry its current into the feed points, and each VSS strap of the queue
reaches a VSS via within 1.2 um on either side. The footprint in the gap
between the corridors is the same as run 29's pair, about 3 um. Its sign-off
then found the 1.2 um strap too wide for the deck (below), and the last row
replaces it. The sources of the top and of the queueing partition were
generated again from the new floorplan (``scripts/ir_sources.tcl``); the
slices' did not change.

Clock of the top against the partitions
---------------------------------------

The target check read 55.4 ps at SS (at most 30) in run 29: the top's
registers at 571.8 ps, the slices' at 516.4 to 523.0 ps and the queue's at
545.6 ps. The check takes a partition's insertion delay as its view states
it, the middle of the shortest and longest clock tree paths (240.6 ps in
the slice), as the plan says. The flow's trunk had balanced against the
register median that the abstract stage writes (302.6 ps in the slice,
262.6 ps in the queue), so it clocked the top 62 ps later against the
slices than the check counts. On the flow's own measure the routed run 29
was within 11 ps.

- The trunk now balances against the middle of each partition's clock tree
  paths, read from its slow view (``flow/xbar_top/clock_feeds.tcl``).
- It aims 10 ps past the latest partition and stops at the stage nearest
  that aim: on run 29's routed wires the top's registers came 11 to 21 ps
  earlier against the partitions' than on placement estimates.

The same offset made run 29's flat timing miss hold at FF by 6.3 ps, from
the slices' egress lanes and the queue's head cells into the top's
registers, which were clocked late.

Clock slew of the drop top
--------------------------

Run 29's drop top read 66.7 ps of clock slew at TT (at most 60) on 18
pins. They are all egress port 0's reply registers behind one BUFx8 leaf,
``clkbuf_leaf_69_core_clk``, which the tree builder gave 25 registers spread
over 90 um of the channel south of the queue (x 101.7 to 191.3 um). The
balance step had not touched it, since none of its registers came early.
In the base top the same registers sat on balance buffers, one of them
with 7 registers over 74 um. Clock nets whose registers spread wider than
40 um (the builder's cluster diameter) now get copies of their driver, one
for each run of registers, fed from the driver's input, so the number of
stages stays the same (``flow/xbar_top/clock_leaves.tcl``). On run 29's
placement this split 8 nets.

A trial of the tree stage on run 29's placed database, at the new flow:

.. code-block:: text

   cts: u_slice0/clk at 339.4 ps, its registers at 580.0 ps (latest 578.9 ps)
   cts: u_queue/clk at 348.5 ps, its registers at 583.8 ps (latest 578.9 ps)
   cts: top registers at 599.7 ps, partitions' registers at 578.9 ps, aim 588.9 ps
   clock leaves: clock_balance_net_1_24612371, 6 loads over 74.4 um, 2 runs
   clock leaves: 8 driver copies on 8 nets wider than 40 um
   cts: WS 21.5 ps, TNS 0.0 ps, hold WS -1.4 ps, utilization 77.6%, 314 s
   groute: 0 congested edges, WS 21.1 ps, hold WS 8.9 ps, 652 s

The trunk has two stages fewer than in run 29 and the queue's pin no delay
stage, so the top's registers come about 51 ps earlier against the slices
and 25 ps against the queue.

Base top at commit a77e927
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 29
     - Run 30
   * - Tree (setup / hold)
     - +23.9 / +8.0 ps
     - +21.5 / -1.4 ps
   * - Global route, after repair
     - +23.1 / +9.2 ps
     - +23.4 / +8.7 ps, no overflow
   * - Detailed route
     - 1 violation after 30 iterations
     - 0 violations, 1,804 s
   * - Post-route repair
     - 20 slew pins to 0; +6.4 / +1.1 ps
     - 30 slew pins to 3; +12.0 / +6.1 ps, 1,869 s
   * - Clock skew against the partitions (target check, SS / FF)
     - 55.4 / 33.2 ps
     - 13.9 / 11.8 ps
   * - Sign-off
     - FAIL: IR
     - FAIL: DRC, electrical

The sign-off (``--record``) passed 27 checks, IR among them (1.447% VDD at
the port buffer ``input10605`` by the west edge, 1.396% VSS at the queue's
node) and clocks (clock slew 50.7 ps at TT, port registers within 35.4 ps
of their mean). Setup +12.58 ps, hold +6.12 ps, power 228.3 mW. Two checks
failed:

.. code-block:: text

   fail rule/M7.W.2: 1 of 'Max. horizontal width of M7 : 640nm' at (200.00, 155.93) in xbar_top
   fail slew/func/SS: 3 pins over; worst place8183/A 0.3427 ns (at most 0.32),
        u_slice1/ing_lane[123] 0.08904 ns (at most 0.08)

- The 1.2 um VDD strap breaks the deck's widest M7 (0.64 um; the
  technology LEF's width table ends at 0.544 um). It is now two 0.544 um
  straps 0.112 um apart on either side of the queue's middle (commit
  c7473d5). The drop analysis with them, on a copy of this routed
  database with the straps and vias changed by script, read 1.447% (VDD,
  the same port buffer) and 1.396% (VSS); the queue's node reads 8.5 mV on
  VDD.
- The three pins over the slew limit are at the end of wires that the
  repair's estimates judged short enough: ``place8183/A`` at the end of
  213 um of the north channel from a BUFx3 (44 fF), ``u_slice1/ing_lane[123]``
  79 um from a BUFx24, and ``u_slice2/cmd_mask[26]`` 70 um from a BUFx4f.
  The first and the third appeared after the repair's own route; the second
  was over before it (90.4 ps) and the repair left it at 89.0. A new stage,
  ``eco_slew`` (``flow/stages/eco_slew.tcl``), runs between the post-route
  repair and the finishing stage: it buffers each load pin still over the
  limit halfway from its driver (moved 1 um out of a partition when the
  halfway point lies in one), routes the new nets, and keeps the result only
  if the route is clean, fewer pins are over and neither slack falls below
  zero. A trial of the stage outside make, at 3 threads on a copy of this
  top's repaired database, buffered the three pins and cleared them:

  .. code-block:: text

     eco_slew: place8183/A buffered at (117.3, 194.0) um
     eco_slew: u_slice1/ing_lane[123] buffered at (204.0, 254.3) um
     eco_slew: u_slice2/cmd_mask[26] buffered at (124.0, 126.0) um
     eco_slew: buffered WS 12.0 ps, hold WS 6.1 ps, 0 pins over the slew limit, 0 routing violations
     eco_slew: 3178 s

  Its first version put the second and third buffers halfway along the
  straight line, which lay 0.2 um inside ``u_slice0`` and 23 um inside the
  queueing partition; the halfway point is now moved 1 um out of a
  partition by its nearest edge.

Own checks on this top: the target check passes all 9 items, scan shift
passes 54 of 54 chains, and the reset simulation passes. Flat timing
passes func FF (hold +0.1 ps), shift SS and shift FF, and fails func SS:

.. code-block:: text

   flat_timing: func ss setup WNS -19.9 TNS -71.5 ps, hold WNS 16.2 TNS 0.0 ps, 0 unannotated, 81 s: FAIL
        -19.9  egr_ready[3] -> g_egress[3].u_egress.fifo_count[3]$_SDFF_PN0_/D
        -12.1  ing_valid[0] -> g_ingress[0].u_ingress.ing_ready$_DFF_P_/D

These are port paths inside the top, which the sign-off passes by +12.6 ps.
The constraints take each port's budget from the register at the mean
clock arrival (``at_mean_arrival``). Flat, that mean includes the
partitions' registers, whose median lies 62 ps (slice) and 27 ps (queue)
above the middle of their clock tree paths that the top is now balanced to,
so the reference register clocks later and the ports' input arrivals move
with it. In run 29, balanced to the medians, flat func SS passed and flat
func FF missed hold by 6.3 ps instead. Which register the budgets should
count from in a flat run is not settled.

Rebuild at commit c7473d5
-------------------------

Both tops were started again from the floorplan at commit c7473d5 (with
the shared extraction procedure of b08f657 by the time of the post-route
repair), with the two VDD straps and the slew stage, the base top at 8
threads and the drop top at 4 after it. The floorplan check of the base top
passes every item on its placement (channels 11.736 to 12.000 um, corridors
34.0%). The feed points of the top and of the queueing partition were
generated again (commit 992f722); partial runs of the partitions' drop
check with them read 0.948% and 0.940% for the queue, and 0.954% and
0.951% for the drop queue, as before.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base top
     - Drop top
   * - Tree (setup / hold)
     - +21.5 / -1.4 ps
     - +22.1 / +9.0 ps
   * - Global route, after repair
     - +24.7 / +9.5 ps, no overflow
     - +22.5 / +8.9 ps, no overflow
   * - Detailed route
     - 0 violations, 1,566 s
     - 0 violations, 2,804 s
   * - Post-route repair
     - routed +17.9 / +4.0 ps, 31 slew pins; repaired +11.0 / -0.1 ps with
       2 slew pins, dropped for hold below zero; 1,602 s
     - stopped by hand ten minutes in (below)
   * - Slew stage
     - 30 buffers, 53 nets routed again, 0 violations; +15.5 / +4.0 ps, 2
       pins left; 1,509 s
     -

The post-route repair's result was dropped, since its hold fell to -0.1
ps, so the slew stage met all 31 pins. One was an output pin
(``place10391/Y``), which it leaves. Partial sign-off of the base top
(``--only timing,ir``), with the target check:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst gain11807/A 0.327 ns (at most 0.32), place8183/A 0.3234 ns (at most 0.32)
   PASS  slack        30 of 30 items passed      (setup +14.32 ps, hold +3.97 ps)
   PASS  clocks       10 of 10 items passed      (clock slew 55.5 ps, port registers within 28.3 ps)
   PASS  ir           2 of 2 items passed        (1.452% VDD, 1.396% VSS)
   PASS  clock_skew_ss  spread 12.3 ps over the top and 5 partitions (at most 30)
   PASS  clock_skew_ff  spread 7.9 ps over the top and 5 partitions (at most 30)

Every target item passes. ``place8183/A`` was buffered halfway, but the
first half, 107 um from a BUFx3, still ends at 0.323 ns; one buffer at the
middle is not enough for a wire that long, nor for ``gain11807/A``. DRC,
LVS and the other checks were not run on this top.

The drop top's post-route repair was stopped ten minutes in, by hand, so
that its memory (23.6 GB in the same stage of the first drop top) could
not stop the base top's slew stage, and since it could not end before these
records. Its routed database is kept; a make at this commit resumes it from
its post-route repair.
