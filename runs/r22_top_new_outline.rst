Run 22: the top on the 400 x 312 um outline, to global routing
================================================================

The top was built by make at commit 3f55aeb (``make groute LEVEL=xbar_top
THREADS=8 FLOORPLAN_PRE=``) on run 21's first partition views (the queue
with its pop registers in the east array). It includes the registered
configuration reply (commit 1087f08), the partitions' 80 ps input slew
limit in their views, and the slew margin of 20% at global-route repair.
Four trials in checkouts of their own (4 threads, floorplan to global
route) came before and after it, and a fifth (8 threads) on the RTL that
registers every crossing between the top's logic columns (merged at
commit 4ae6b62, from the paths below), and a sixth (6 threads) that adds
the west column's request registers fixed in place. None went on to
detailed routing: the best, trial F, ended 31.1 ps short after
global-route repair.

Floorplan
---------

The die is 400.0 x 312.0 um with the partitions at (12.000, 195.840) and
(205.968, 195.840) for the north slices, (12.000, 11.964) and (205.968,
11.964) for the south slices (mirrored about x) and (57.984, 127.920) for
the queueing partition. The widest channel is 12.000 um (the west strip),
the narrowest 11.736 um (below the queue). Eight M7 corridors of 17 um
every 48 um from x 23.5 um reserve 34% of the M7 tracks, symmetric about
x = 200 um, and the 31 um gap at the centre holds the channel between the
slice columns. The floorplan stage reads 76.5% for the top's own cells;
the picture ``xbar_top_place_r22.png`` shows the placement. The floorplan
check (``scripts/check_floorplan.tcl``, run directly on run 22's placed
database, since the queue's views changed after it was built) passes
every item: utilization 76.9% (band 68 to 82%), every macro on its grid
and halo, 28 channel widths from 11.736 to 12.000 um, eight corridors on
the pitch at full height (34.0%), pin sides, routing layers, and 10 scan
chains of 558 flops.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run or trial
     - What differs
     - Placement
     - Tree (after repair)
     - Global route, before and after repair
   * - Trial A
     - old RTL, run 19's views with LEFs of the new partition floorplans
     - -23.6 ps
     - +0.2 ps, hold +5.2 ps
     - -267.5 ps; -81.9 ps, hold -4.4 ps
   * - Run 22
     - reply registered, run 21's views
     - -4.8 ps
     - -50.9 ps, hold +8.3 ps
     - -189.7 ps; -132.6 ps, hold -0.5 ps
   * - Trial B
     - run 22 with the scheduler's 96 read request registers fixed in the
       west column during global placement
     - +22.9 ps
     - -41.0 ps, hold +7.1 ps
     - -249.9 ps; -113.8 ps, hold -21.1 ps
   * - Trial C
     - B, and the ``core_rst_n`` register fixed on the centre line in the
       lower channel (200.0, 121.8 um)
     - +25.0 ps
     - +1.1 ps, hold -14.8 ps
     - -155.7 ps; -64.6 ps, hold -17.6 ps
   * - Trial D
     - C, and the egress arbiters' 152 registers fixed in the east column
     - -2.7 ps
     - -9.1 ps, hold -21.0 ps
     - -130.6 ps; -139.8 ps, hold -17.9 ps
   * - Trial E
     - run 22's flow on the RTL of commit a1f15b4 (crossings registered at
       both ends, a reset copy per column, the read arbitration repeated in
       the east) and run 21's final partition views
     - +12.5 ps
     - +1.9 ps, hold -9.0 ps
     - -166.6 ps; -59.3 ps, hold -3.8 ps
   * - Trial F
     - E, and the scheduler's 104 request registers
       (``u_scheduler.u_read``) fixed in the west column during global
       placement (commit b21de0e)
     - +52.5 ps
     - -4.4 ps, hold +8.3 ps
     - -47.7 ps; -31.1 ps, hold +5.0 ps

No run overflowed in global routing. The tree put the registers within
49.4 ps of each other after balancing in run 22 (8 steps; 52.1 ps in
trial A), against 93.6 ps in run 18 before the late clock gates were
moved.

The worst path groups after global-route repair (slack in ps of the worst
endpoint, endpoints in the group; for the ``egr_ready`` row the counters
first, then the slot gates):

.. list-table::
   :header-rows: 1

   * - Group
     - Trial A
     - Run 22
     - Trial B
     - Trial C
     - Trial D
   * - ``rst_n`` to ``egr_valid`` (east column)
     - -2.4 (3)
     - -132.6 (8)
     - -113.8 (8)
     - -59.7 (8)
     - -139.8 (8)
   * - ``rst_n`` to ``ing_ready`` and ``lane_valid`` (west column)
     - -81.9 (7); -21.1 (5)
     - -38.4 (8); -54.3 (8)
     - -66.8 (7); -22.7 (6)
     - -29.3 (8); -39.4 (8)
     - -105.8 (8); -26.4 (7)
   * - Scheduler's ``pending_cell`` to the free row lists and commands
     - -77.2 (47)
     - -23.9 (23)
     - gone
     - gone
     - -38.2 (arbiter's ``read_grant``)
   * - ``egr_ready`` to the egress FIFO counters and slot gates
     - -14.8 (1); -27.3 (6)
     - -3.0 (1); -21.3 (16)
     - -48.5 (8); -51.9 (25)
     - -29.3 (2); -32.9 (12)
     - -34.7 (8); -21.9 (20)
   * - ``core_rst_n`` to an egress arbiter's ``request_valid``
     - none
     - none
     - none
     - -64.6 (3)
     - none
   * - Egress port 0's reply stage to its FIFO slots
     - -10.4 (6)
     - gone
     - gone
     - gone
     - gone

Causes read from the paths
--------------------------

- Reset. ``rst_n`` and the registered ``core_rst_n`` meet in one gate that
  clears the port flags of both columns (``egr_valid``, ``ing_ready``,
  ``lane_valid``). In run 22 that gate sat at x 120 um, so the east leg ran
  from the pin at (200.7, 0.3 um) up to the lower channel, 72 um west and
  then 250 um east to ``g_egress[3]`` (1,506 ps arrival against 1,374 ps
  required). Fixing the ``core_rst_n`` register on the centre line moved
  the gate there in trial C (-59.7 ps) but not in trial D (-139.8 ps), so
  the register's place does not hold the gate.
- The scheduler. Its read request registers followed their D inputs to the
  east column, so the read arbitration sat there and fed the write
  scheduler's bank choice in the west column in the same cycle (a 213 ps
  wire in trial A). Fixed in the west column during global placement
  (trial B), those paths are gone, but the egress arbiters then follow the
  requests west (trial C, ``core_rst_n`` to ``request_valid`` at x 28 um),
  and fixed east (trial D), the arbitration's result crosses the die
  into the arbiters' ``read_grant`` register instead.
- Port paths of the east column. The egress FIFO counters and slot gates
  behind ``egr_ready`` carry hold buffers on the input wire (two to three
  BUFx2 of 30 to 45 ps) and a capture clock 97 ps before the mean arrival
  that their budget counts from at SS (OCV derate on a tree of 640 ps,
  the gates moved earlier, no pessimism removed against the reference
  pin).

In trial E the reset and ``egr_ready`` groups are gone (``rst_n`` to
``lane_valid`` -9.7 ps at one endpoint is left) and every remaining miss
starts at the scheduler's new request registers
(``u_scheduler.u_read.held_cell``): -59.3 ps (12 endpoints) to the free
row counters, -58.2 ps to their read indexes, -42.3 ps (19) to the
descriptor registers and -31.3 ps to the commands. Those registers, meant
for the west column, were placed at x 344 to 360 um next to the egress
arbiters that feed them, so the read arbitration behind them again fed the
write scheduler across the die. With the arbiters now producing their own
grants in the east, fixing these registers in the west column (as trial B
did for the old ones) no longer pulls the arbiters west.

Trial F fixed them there (``flow/xbar_top/scheduler.tcl``). After
global-route repair only 17 endpoints miss: ``rst_n`` to the west
column's ``ing_ready`` (-31.1 ps, 8) and ``lane_valid`` (-24.4 ps, 8),
and ``ing_valid`` to an ingress clock gate's enable (-1.4 ps). The reset
paths run from the pin at the die's south centre to the west column's
port flags, which the specification clears in the cycle after the pin
falls.

The registered configuration reply took its path out of every list. Runs
22 to D show that the top's logic columns exchanged signals combinationally:
a gate or register between the columns settles wherever placement puts it
in each run, so slack swings by 80 ps between runs that differ in one
fixed register. Registering every crossing between the columns at both
ends, as the plan's section Channel loads asks for the read requests and
grants, is the fix these paths point to. That RTL change was made after
run 22 and tried in trials E and F above. Of the trials' placement code
only trial F's, for the new request registers, was carried into the flow
(commit b21de0e).

Not run
-------

Detailed routing, the post-route repair, sign-off, the target check and
flat timing of the top on the new outline. The top's sign-off record is
still run 18 on the old outline.
