Tangram-XBAR integration notes
==============================

Tangram-XBAR is delivered as a hard macro of 400 x 312 um for a chip that
places sixteen copies of it. In functional operation each copy is one clock
domain with one synchronous reset. Its ingress ports are on the west edge, its
egress ports on the east edge, and its clock, reset and scan pins on the south
edge. It routes up to M7, and one third of its M7 tracks is left free for your
buses. Port behaviour is given in the Tangram-XBAR interface.

Outline and layers
------------------

The die is 400 x 312 um (124,800 um2). The core runs one row (0.27 um) in
from the south and north edges, and there is no I/O ring.
The core uses M1 to M7, and M7 runs vertically. M8 and M9 are yours, and your
M8 power straps must cross the core (see Power).

You can place a copy in R0 or mirrored (MX, MY or R180). Never rotate it by
90 degrees, because its M7 must stay vertical. A mirror about the y axis puts
the ingress pins on the east, and a mirror about the x axis puts the clock,
reset and scan pins on the north. The corridors stay in place under either
mirror.

M7 corridors
~~~~~~~~~~~~

Eight corridors of 17 um every 48 um run north to south across the whole
core and hold 34% of its M7 tracks (136 um of 400 um). The core puts no wire,
strap or via on M7 inside a corridor, so your buses can cross the core on M7
there. Corridor k spans x = 23.5 + 48k to 40.5 + 48k um from the west edge,
for k = 0 to 7. The last one ends at 376.5 um, so the corridors lie
symmetrically about the centre line at 200 um.

Copies in one column, at the same x, have their corridors in the same places.
Copies in different columns line up only if their x origins differ by a
multiple of 48 um.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Pins
     - Order
   * - West
     - ``ing_valid``, ``ing_ready``, ``ing_data`` (528 pins on M4,
       y = 104 to 208 um)
     - From south to north, port 0 to port 7. Each port's group runs
       ``ing_valid[p]``, ``ing_ready[p]``, then ``ing_data[64p]`` to
       ``ing_data[64p+63]``.
   * - East
     - ``egr_valid``, ``egr_ready``, ``egr_data`` (528 pins on M4,
       y = 104 to 208 um)
     - As on the west edge, with ``egr_valid[p]``, ``egr_ready[p]`` and
       ``egr_data``
   * - South
     - ``clk``, ``scan_clk``, ``rst_n``, ``scan_mode``, ``scan_en``,
       ``scan_in[53:0]``, ``scan_out[53:0]`` (113 pins on M5,
       x = 180 to 220 um)
     - From west to east, ``scan_in[0]`` to ``scan_in[53]``, ``scan_en``,
       ``scan_mode``, ``scan_clk``, ``clk``, ``rst_n``, ``scan_out[0]`` to
       ``scan_out[53]``
   * - North
     - None
     -

The ingress and egress pins lie in a band of 104 um beside the middle of the
core, where its ingress and egress logic sits. The band reaches about 12 um
beyond the channels on either side of the middle row, and each port's group
takes about 13 um of it. ``clk`` is near the centre of the south edge. The
pin order deliverable gives the position of each pin. Place the logic of a
port beside its group, because the ingress budget assumes port logic next to
the core and the egress budget a channel between them.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The top level of the core carries
M7 strap pairs outside the corridors, each a ``VSS`` strap and a ``VDD`` strap
of 0.544 um, 2.0 um apart. The pairs lie at x = 14.5 + 48k and 46.5 + 48k um
(the ``VSS`` strap), 6 and 22 um into each 31 um gap between corridors. The
gap at the centre holds three more straps over the middle of the queueing
partition: two ``VDD`` straps of 0.544 um centred at 199.676 and 200.332 um
and two ``VSS`` straps of 0.544 um centred at 198.804 and 201.204 um. These straps are the
supply pins, and you feed them through vias where your M8 straps cross them.

The core is signed off under the following assumption, which your grid must
meet. Your M8 straps run west to east, with one ``VDD`` and one ``VSS`` strap
every 24 um (each rail at a pitch of 24 um). The top's sign-off sources are
then the points where those straps cross the top's M7 straps, every 24 um along
each M7 strap. If your pitch is coarser, the drop in the core must be judged
again with your sources.

The static drop in the core is at most 2.5% of the supply per rail (17.5 mV at
the typical 0.70 V), measured from those crossings. The drop down to your M8
comes on top of it. The memory macros draw 77 mW at the figures used for
sign-off. The total power of the core has not been measured yet.

Clock
-----

``clk`` has a period of 888.8 ps. ``scan_clk`` (10 ns) is asynchronous to it
and is used only for scan shift. A root mux inside the core selects
``scan_clk`` while ``scan_mode`` is 1. Hold ``scan_mode`` and ``scan_en`` at 0
in functional operation.

The port budgets below count from the mean arrival of ``clk`` at the core's
registers. Balance your clock at the ``clk`` pin against your port logic with
the insertion delay that the Liberty view of the core gives.

Reset
-----

``rst_n`` is a synchronous reset, active low, sampled by one register at the
core's pin. Drive it from the same synchronous reset that resets the port
logic beside the core, so both sides enter and leave reset in the same cycle.
All cells stored in the core are then lost, and so is any cell that has
crossed a port in part, on both sides. The cycle rules are given in the
Tangram-XBAR interface, section Reset.

The partitions of the core leave reset two cycles after its top level. If
``rst_n`` is first sampled high in cycle r, ``ing_ready`` rises in cycle r+2.
Your port logic must restart its framing at beat 0. The length of the low
pulse is given in the Tangram-XBAR interface, section Reset.

Ready rules
-----------

Each port is a valid/ready stream, as the Tangram-XBAR interface, section
Streams and cells, defines. Three rules matter most at the chip level.

* ``ing_ready`` comes from a register and may be 1 while ``ing_valid`` is 0.
  Your source must hold ``ing_valid`` and ``ing_data`` until the beat
  transfers.
* ``egr_valid`` and ``egr_data`` come from registers and are held while
  ``egr_ready`` is 0. The core does not wait for ``egr_ready`` before it raises
  ``egr_valid``, so your sink may make ``egr_ready`` depend on ``egr_valid``.
* All outputs of the core come from registers, so no path runs through the
  core from an input to an output and no loop can form through it.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 18 18 26

   * - Ports
     - Dir
     - Outside the core (ps)
     - Inside the core (ps)
     - Driver and load
   * - ``ing_valid``, ``ing_data``
     - in
     - 360
     - 528.8
     - BUFx4_ASAP7_75t_R
   * - ``ing_ready``
     - out
     - 360
     - 528.8
     - 4 fF
   * - ``egr_ready``
     - in
     - 445
     - 443.8
     - BUFx4_ASAP7_75t_R
   * - ``egr_valid``, ``egr_data``
     - out
     - 445
     - 443.8
     - 10 fF
   * - ``rst_n``
     - in
     - 450
     - 438.8
     - BUFx4_ASAP7_75t_R
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out`` in ``func``
     - both
     - Held at 0 or carrying no data
     -
     - BUFx4_ASAP7_75t_R, 4 fF
   * - All ports in ``shift``
     - both
     - 4,000
     - 6,000 of the 10 ns ``scan_clk``
     - BUFx4_ASAP7_75t_R, 4 fF

The times are the largest delays. For an input, your logic may take up to the
outside time after the clock edge at the core's registers to settle the pin.
For an output, the core settles the pin within the inside time, and your
logic has the outside time before the next edge. The smallest delays are 0,
so keep each input stable until the clock edge at those registers. The
core changes no output before that edge. Setup is timed at SS 0.63 V 100 C
and hold at SS and FF, with 5% OCV, 27 ps of setup uncertainty and 8 ps of
hold uncertainty on the core's side.

Scan
----

The core has 54 scan chains, all shifted by ``scan_clk`` while
``scan_mode`` and ``scan_en`` are 1. Chains 8k to 8k+7 run through
``u_slice<k>``, chains 32 to 43 through ``u_queue`` and chains 44 to 53
through the top's own registers, and no chain holds more than 600 flops.
Each chain inverts, because the kit's scan flop has only an inverted output,
so your pattern tool must be given the chains' polarity from the netlist.
``scan_en`` is also the test enable of every clock gate. In functional
operation hold ``scan_mode`` and ``scan_en`` at 0, and ``scan_in`` carries
no data. The ``shift`` constraints time every port against ``scan_clk``
with 4 ns outside and 6 ns inside the core.

Revisions
---------

Two revisions of the core are built from one floorplan. The base revision
holds cells in a full output queue. The drop revision drops the copies of a
cell whose output queue has reached its threshold, as the Tangram-XBAR
interface, section Dropping (drop revision), describes. Only the queueing
partition's logic differs.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - Drop revision
   * - ``ID`` bits 7:0
     - 0
     - 1
   * - ``DROP_THRESHOLD[q]``, ``DROP_COUNT[q]``
     - Reserved, read 0
     - Threshold per queue (0 turns dropping off) and 16-bit drop counter
   * - Outline, pins, pin order, M7 corridors, power straps
     - Same in both
     - Same in both
   * - Port timing, latency and reset behaviour
     - Same in both
     - Same in both
   * - Liberty, netlist and parasitics
     - Own views
     - Own views

With every threshold at 0, which is the reset value, the drop revision
behaves as the base revision. Both revisions have the same outline and
pins, so your floorplan does not depend on the choice, but the chip's
timing and power sign-off need the views of the revision that you use.

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Deliverable
     - Contents
     - State
   * - GDS
     - Layout of ``xbar_top`` with its partitions and memory macros
     - Not produced yet
   * - LEF
     - Outline, pins and obstructions on M1 to M7, with the corridors open
     - Not produced yet
   * - Liberty
     - One view for each corner: SS 0.63 V 100 C, TT 0.70 V 25 C,
       FF 0.77 V 0 C
     - Not produced yet
   * - Netlist
     - Final Verilog netlist with the scan chains stitched
     - Not produced yet
   * - SPEF
     - Parasitics of the final layout, from the kit's one set of RC rules
     - Not produced yet
   * - SDC
     - One file for each mode, ``func`` and ``shift``
     - Written, not signed off
   * - Pin order
     - Edge, order, layer and position of each pin
     - Not produced yet
   * - Sign-off report
     - Timing, power, IR drop and layout checks of the core
     - Not produced yet
