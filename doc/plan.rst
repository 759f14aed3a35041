Tangram-XBAR plan
=================

Tangram-XBAR is an eight-port switch core for 64-byte cells with multicast.
A cell is written once into a shared buffer of 1,024 cells held in four
single-port data banks. It is read once for each output in its fanout, or
once for all outputs that ask for it in the same cycle. The core is built
in ASAP7 for a clock of 888.8 ps (1.125 GHz) as a top level, ``xbar_top``,
with five hardened partitions. Two revisions are signed off from one
floorplan. The base revision holds cells when the buffer or a queue is full.
The drop revision adds a depth threshold to each queue and drops the copies
above it.

Ports, cycle behaviour and registers are those of the Tangram-XBAR interface.
The sizes and budgets below are derived from the requirements. If you change
one of them, derive the tables that follow from it again before the floorplan
changes.

Requirements
------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Requirement
   * - Core clock ``clk``
     - 888.8 ps (1.125 GHz)
   * - Scan clock ``scan_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
   * - Modes
     - ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift``
       (``scan_mode`` = 1, ``scan_en`` = 1)
   * - Setup
     - SS, 0.63 V, 100 C, with 5% OCV on cells and nets and 27 ps of
       uncertainty
   * - Hold
     - SS and FF, with 8 ps of uncertainty
   * - Top port budgets
     - Given in the Tangram-XBAR integration notes, section Port timing
   * - Threshold voltage
     - SLVT at most 35% of the cells
   * - Utilization
     - Slice 53%, queueing partition 55% in the drop revision and about 47
       to 51% in the base revision
   * - Channels
     - At most 12 um wide
   * - Routing layers
     - Partitions up to M6, top up to M7, with one third of the M7 tracks left
       to the chip for other cores' buses
   * - Static IR drop
     - 2.5% per rail, split into 1.5% for the top and 1.0% inside each
       partition
   * - Outline
     - About 1.3:1, with ingress on the west edge, egress on the east edge and
       clock, reset and scan on the south edge
   * - Idle latency
     - At most 24 cycles from the first ingress beat to the first egress beat
   * - Test
     - Full scan with clock gating, at most 600 flops a chain

Structure
---------

.. list-table:: Levels
   :header-rows: 1
   :widths: 20 14 46 20

   * - Instance
     - Module
     - Contents
     - Cells (estimate)
   * - ``u_slice0`` to ``u_slice3``
     - ``xbar_slice``
     - Lane k (bits 16k+15 to 16k) of each beat, four data banks, two
       ingress and two egress row buffers for each port
     - 19,000 each
   * - ``u_queue``
     - ``xbar_queue``
     - Free maps, replication tree, 16 pointer queues, reference counts,
       configuration registers
     - 22,000 (26,000 in the drop revision)
   * - Top logic
     - ``xbar_top``
     - Clock root mux, reset pipeline, ingress ports, bank scheduler,
       configuration decoder, egress arbiters, egress ports with their stores
     - 9,000, plus about 4,000 for the egress stores

The core therefore holds about 111,000 placed cells (115,000 in the drop
revision) and 22 memory macros.

A cell's beats are registered at the ingress pins, and each slice writes its
lane of each beat straight into one of the port's two row buffers. When beat
7 has arrived, the ingress port asks the bank scheduler for a write. The
scheduler picks a bank and one of the free rows that the queueing partition
has handed over ahead of time, registers one command word for all four slices
and sends a descriptor to the queueing partition. The replication tree turns
the descriptor into one pointer in the queue of each output in its fanout.
Each output's egress arbiter takes the head of its unicast or its multicast
queue, pops it and asks the scheduler for a read. The scheduler grants one read
a bank a cycle, and all outputs that want the same row in that cycle are
served by that read. The slices load the row into the egress row buffers of
those outputs and shift it out lane by lane, and the egress port gathers the
four lanes into beats in its store behind the pin register.

Registered partition boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition inputs are sampled by registers near their pins and partition
outputs come from registers. A path between levels therefore runs from
register to register. The only exception is the slice's ingress lanes, which
are written straight into the row assembly flops. Each beat slot of a row
buffer is loaded through a separate clock gate there, which removes the data
mux. A path
between levels is split as follows.

.. list-table:: Budget of a path between levels
   :header-rows: 1

   * - Part
     - Share
     - Time (ps)
   * - Inside the source partition
     - 30%
     - 266.6
   * - Top wires and repeaters
     - 40%
     - 355.5
   * - Inside the destination partition
     - 30%
     - 266.6

A partition's port constraints therefore put 70% of the period (622.2 ps)
outside the partition, on inputs and outputs alike.

Command register
~~~~~~~~~~~~~~~~

The scheduler decides a cycle's grants in one cycle. The grant logic and up to
250 um of wire to the farthest slice do not fit in one period. The grant is
therefore registered in a command register in the top. That register drives the
``cmd_`` pins of all four slices and the ``desc_``, ``rel_`` and
``alloc_take`` pins of the queueing partition. It costs one cycle on the idle
path (see Latency).

Read combining
~~~~~~~~~~~~~~

One read of a row serves all egress ports that ask for that row in the same
cycle, and it gives one release of that many copies. Without it, a broadcast
cell on an idle switch needs eight reads of one single-port bank and its
eighth output starts 7 cycles after its first (finding R5 of the Tangram-XBAR
design review).

Bank choice and count macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference counts of cells in even banks are kept by count macro 0 and
those of odd banks by count macro 1. A multicast write prefers the banks of
the macro with fewer pending operations, which the queueing partition
publishes on ``alloc_prefer``. Releases of one cell that wait together are
merged into one decrement, and each macro's read-modify-write pipeline has a
bypass for a count written in the previous cycles, which keeps decrements of
one cell in consecutive cycles correct (R6).

Replication tree order
~~~~~~~~~~~~~~~~~~~~~~

The root and the nodes of the replication tree give each child's two copy
slots of a cycle to the oldest descriptors that need them. Round-robin among
the held descriptors was rejected because it can let a younger descriptor's
copy reach a queue before an older one's and so break the order of that queue
(R13).

Release merge buffer
~~~~~~~~~~~~~~~~~~~~

Releases on ``rel_`` have no flow control. A count macro can receive two
releases a cycle, one from each of its banks, but retires one decrement a
cycle. Each macro therefore keeps a merge ring of 8 releases. The cycle-level
model peaks at 3 waiting releases a macro under full load and the partition's
own directed test at 7, and an assertion in the RTL flags an overflow (R14).

Free row prefetch
~~~~~~~~~~~~~~~~~

Each bank's free map is a 256-bit register in the queueing partition (1 marks a
free row). The partition hands the top up to 4 free rows of each bank ahead of
use, and a write therefore does not wait for a search of the map. The hand-over
loop takes about four cycles, and a bank takes at most one write a cycle, so 4
rows are enough.

Egress flow control
~~~~~~~~~~~~~~~~~~~

Each egress port has a store of 6 beats behind its pin register. The port
gives the slices a shift only when the store has room for that beat and for
every beat still in flight (a beat shifted in cycle m is in the store in
cycle m+3). All skid capacity therefore sits at the pin, and the hops between
the slices and the store are plain pipeline registers. When ``egr_ready``
falls in mid-cell, up to 5 beats are already on their way behind the pin
register, and the store holds one more than that (R9).

Empty bitmaps
~~~~~~~~~~~~~

A cell with an empty bitmap on ports 1 to 7 is discarded by its ingress port
and counted. Because it is not given a row, it cannot leak buffer space
(R11).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 36 20

   * - Macro
     - Size (um)
     - Count
     - Use
     - Wrapper
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 16
     - Data banks, four in each slice
     - ``xbar_sram_256x128``
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 4
     - Pointer banks, one for each output pair
     - ``xbar_sram_256x64``
   * - ``fakeregfile_64x64``
     - 8.36 x 28
     - 2
     - Reference counts
     - ``xbar_regfile_64x64``

Macros are used only through their wrappers. The shipped Verilog models are
not used. The two-port register file's model has the wrong ports and the RAM
models OR a write into the old word, so the project writes new models from
the LEF. The macros' Liberty has a typical view only, and the macros are
derated by 10% at all corners. Clock to output is 218 ps and setup
and hold are 50 ps in the Liberty (240 ps and 55 ps with the derate). All
pins of a macro are on its left edge on M4, so macros are placed upright (R0
or MY) and not rotated.

A cell takes the same row of the same bank in all four slices, 128 bits in
each, and is named ``{bank, row}`` in 10 bits. Each pointer bank holds the
four queues of one output pair in 64 rows each. A row of 64 bits holds six
10-bit pointers, so a queue holds 64 x 6 = 384 pointers. Counts are 4 bits
(1 to 8 copies), 16 to a 64-bit word. Count macro m keeps the counts of the
banks whose low bit is m, indexed by ``{bank >> 1, row}``, and it uses
2 x 256 / 16 = 32 of its 64 words.

Bank count
~~~~~~~~~~

``NUM_BANKS`` is 4. The RTL must also accept 5 and 6 and must reject any
other value at elaboration. Three banks would hold only 768 cells. At 5 or 6
banks a cell name needs 11 bits, six pointers would need 66 bits of a 64-bit
row, and the slice outline no longer holds the banks with their logic. Before
you change the value, derive the pointer layout, the slice outline and the
floorplan again from the table below. The trial synthesis run records the
choice.

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - Cells
     - Cell name (bits)
     - Pointers a row
     - Queue capacity
     - Free map bits
     - Count words used a macro
     - Bank macros along a slice (um)
   * - 4
     - 1,024
     - 10
     - 6
     - 384
     - 4 x 256
     - 32
     - 66.9
   * - 5
     - 1,280
     - 11
     - 5
     - 320
     - 5 x 256
     - 48
     - 83.6
   * - 6
     - 1,536
     - 11
     - 5
     - 320
     - 6 x 256
     - 48
     - 100.3

Outlines and utilization
------------------------

Utilization counts standard cells and taps (no fill or decap) and macros over
the core area. A partition's core is its die less one row (0.27 um) at the
south and north edges. The outlines are derived from the routed areas of run
19, the last build of both partitions from the frozen base revision, because
the first outlines, sized from the cell estimates, routed at 59.4% (slice) and
60.0% (queueing partition).

Cell counts
~~~~~~~~~~~

The cell counts in the Structure table are estimates. They are not targets,
and no level is padded or cut in function to meet them. The outlines follow
the measured counts instead.

.. list-table:: Cell counts against the estimates
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Placed
     - After the tree
     - Routed
     - Routed / estimate
   * - ``xbar_slice`` (run 19)
     - 19,000
     - 21,421
     - 20,608
     - 23,008
     - 23,330
     - 1.23
   * - ``xbar_queue``, base revision (run 19)
     - 22,000
     - 24,777
     - 24,434
     - 26,960
     - 27,217
     - 1.24
   * - ``xbar_queue``, drop revision
     - 26,000
     - Not built
     - Not built
     - Not built
     - Not built
     -
   * - Top logic (run 18)
     - 13,000 (9,000 plus about 4,000 for the egress stores)
     - 17,216
     - 19,240
     - 23,858
     - 25,014
     - 1.92

Taps are not counted in these figures. The synthesized counts are those that
the sign-off reads from each level's netlist. The run records account for the
differences as follows.

.. list-table:: Where the cells came from
   :header-rows: 1
   :widths: 20 16 16 48

   * - Step
     - Slice
     - Queueing partition
     - Cause
   * - Estimate to synthesis
     - +2,421
     - +2,777
     - The slice's flops matched the estimate in run 01 (4,401 against
       4,440), and run 07 then added 168 pin registers a slice. The queueing
       partition synthesized with 4,786 flops against about 4,400 (run 03).
       The rest are cells other than flops, not broken down (not measured).
   * - Synthesis to placement
     - -813
     - -343
     - Not measured.
   * - Clock tree and hold repair
     - +2,400
     - +2,526
     - 1,124 and 969 clock buffers (run 19). The rest is hold and repair
       buffers, which run 19 did not count apart. Run 17 counted 1,257 and
       997 hold buffers after the tree.
   * - Global route and post-route repair
     - +322
     - +257
     - Slew, setup and hold repair. Run 19's post-route repair changed 181
       and 50 cells, and run 17 added 205 hold buffers at the slice's global
       route. Not broken down further.

The top's synthesized count was 16,555 in run 01, with 5,460 flops against
about 5,000 in the scan chain estimate. The rest of its difference from the
estimate, and the 7,798 cells that its placement, tree and repairs added in
run 18, were not broken down in the records (not measured).

Each cell is also larger than assumed. The estimates priced a cell at
0.112 um2, a typical ASAP7 average. Run 19's routed cells average 0.176 um2 in
the slice and 0.155 um2 in the queueing partition (the sign-off's cell area
of 4,113 and 4,231 um2 over the routed counts), or 0.181 and 0.158 um2 with
the taps. The records do not split the larger average among scan flops,
clock and hold buffers or drive strengths, so its cause is not measured.
Count and size together put the routed cell area at 1.93 times the
estimate's 2,128 um2 in the slice and 1.72 times the 2,464 um2 in the
queueing partition, where the first outlines (170 x 98 um and 260 x 49 um)
had left room for 51% and, in the base revision, 31% of growth.

Partition outlines
~~~~~~~~~~~~~~~~~~

Each outline is its nominal size (182 x 104 um for the slice, 284 x 56 um
for the queueing partition) snapped outward to whole sites of 0.054 um and
rows of 0.27 um.

.. list-table:: Partition outlines
   :header-rows: 1

   * - Partition
     - Die (um)
     - Sites by rows
     - Die area (um2)
     - Core area (um2)
     - Macro area (um2)
     - Macro share of the core
   * - Slice
     - 182.034 x 104.22
     - 3,371 x 386
     - 18,971.6
     - 182.034 x 103.68 = 18,873.3
     - 4 x 1,404.5 = 5,617.9
     - 29.8%
   * - Queueing partition
     - 284.04 x 56.16
     - 5,260 x 208
     - 15,951.7
     - 284.04 x 55.62 = 15,798.3
     - 4 x 702.2 + 2 x 234.1 = 3,277.1
     - 20.7%

Run 19's routed cells and taps are taken from its utilization, less the
macros. Its cores were 170.046 x 97.47 um (16,574.4 um2) for the slice and
260.01 x 48.6 um (12,636.5 um2) for the queueing partition. Over the new
cores these areas give 52.2% and 48.0% as they stand, and the taps that the
larger cores add bring them to the predictions below. The last column is
measured on the routed databases of run 21, by the target check.

.. list-table:: Utilization of the new outlines
   :header-rows: 1
   :widths: 18 30 16 16 20

   * - Partition
     - Cells and taps (um2)
     - Predicted from run 19
     - Target
     - Routed on the new outline
   * - Slice
     - 0.594 x 16,574.4 - 5,617.9 = 4,227
     - 52.5%
     - 53%
     - 52.0% (run 21)
   * - Queue, base revision
     - 0.600 x 12,636.5 - 3,277.1 = 4,305
     - 48.3%
     - About 47%, at most 51%
     - 48.0% (run 21)
   * - Queue, drop revision
     - 4,305 + 620 to 769 (estimate)
     - 52.3 to 53.2% (from the estimate)
     - 55%
     - Not routed; 48.3% after placement (run 21), about 51% expected

The predicted 52.5% leaves the slice 94 um2 under its target, about 535
cells at 0.176 um2. At 182 x 103 um it would have landed at 52.95 to 53.10%
(predicted), a margin of about 55 cells, which is less than hold and repair
buffering change from one run to the next (R20).

The queueing partition is sized for the drop revision, since both revisions
share one floorplan. The drop revision's 4,000 cells over the base revision
are an estimate (26,000 against 22,000). Because the routed counts of both
partitions came in at 1.23 and 1.24 times their estimates, the addition is
taken as 4,000 to 4,950 cells at run 19's 0.155 um2 a cell (620 to 769 um2).
This predicts 52.3 to 53.2%, which leaves 1.8 to 2.7 points under 55%. The
base revision then sits at 48.3% against about 47%, because the outline
cannot change between revisions, and stays under 51%. The drop revision is
synthesized and placed in this outline before the top is rebuilt, so that a
miss shows while the outline can still move (R19).

The die is 400 x 312 um (124,800 um2, aspect 1.28:1). The top logic columns
beside the queueing partition are 45.984 x 56.16 um (west) and
45.976 x 56.16 um (east), 5,164 um2 together, and the channels add
27,798 um2 for repeaters and pipeline registers. The top's utilization
counts its cells and taps with the partitions as blocks over its core of
400 x 311.46 um (124,584 um2). Run 18's routed top cells and taps
(4,384 um2) and the new partitions (91,838 um2) give (4,384 + 91,838) /
124,584 = 77.2%, predicted from run 18 with its taps not scaled, against the
target check's band of 68 to 82%.

Floorplan
---------

.. list-table:: Rows, from north to south
   :header-rows: 1
   :widths: 18 20 62

   * - Row
     - y (um)
     - Contents
   * - North strip
     - 300.060 to 312.000
     - Ingress lanes of ``u_slice1``
   * - North row
     - 195.840 to 300.060
     - ``u_slice0`` (west), ``u_slice1`` (east)
   * - Upper channel
     - 184.080 to 195.840
     - Egress lanes of ``u_slice0``, command words of the north row
   * - Middle row
     - 127.920 to 184.080
     - West top logic (x 12.000 to 57.984: scheduler, configuration
       decoder, ingress port control), ``u_queue`` (x 57.984 to 342.024),
       east top logic (x 342.024 to 388.000: egress arbiters, egress ports
       and stores)
   * - Lower channel
     - 116.184 to 127.920
     - Egress lanes of ``u_slice2``, command words of the south row
   * - South row
     - 11.964 to 116.184
     - ``u_slice2`` (west), ``u_slice3`` (east), both placed MX
   * - South strip
     - 0 to 11.964
     - Ingress lanes of ``u_slice3``

In x the die is 12 + 182 + 12 + 182 + 12 = 400 um (west strip, slice, channel
between the slices, slice, east strip), and in y it is 12 + 104 + 12 + 56 +
12 + 104 + 12 = 312 um. The partitions are snapped outward to whole sites and
rows and the channels inward, so that no channel is wider than 12.000 um. The
queueing partition is centred on the die in both directions.

.. list-table:: Partition places
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - Orientation
   * - ``u_slice0``
     - (12.000, 195.840)
     - R0
   * - ``u_slice1``
     - (205.968, 195.840)
     - R0
   * - ``u_slice2``
     - (12.000, 11.964)
     - MX
   * - ``u_slice3``
     - (205.968, 11.964)
     - MX
   * - ``u_queue``
     - (57.984, 127.920)
     - R0

The R0 origins lie on the 0.048 um pitch of the M4 and M5 tracks, so that the
partition pins land on the top's tracks. A slice mirrored about x has its top
edge 0.024 um off that pitch instead, which puts its mirrored M4 pins on the
tracks.

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - Extent (um)
     - Width (um)
   * - West strip
     - x 0 to 12.000
     - 12.000
   * - Between the slice columns
     - x 194.034 to 205.968
     - 11.934
   * - East strip
     - x 388.002 to 400.000
     - 11.998
   * - South strip
     - y 0 to 11.964
     - 11.964
   * - Lower channel
     - y 116.184 to 127.920
     - 11.736
   * - Upper channel
     - y 184.080 to 195.840
     - 11.760
   * - North strip
     - y 300.060 to 312.000
     - 11.940

.. list-table:: Partition pins
   :header-rows: 1

   * - Partition
     - Edge
     - Pins
   * - Slice
     - West
     - ``ing_lane``, ``ing_valid``, ``ing_beat``, ``ing_buf``
   * - Slice
     - East
     - ``egr_lane``
   * - Slice
     - Facing the middle row
     - ``cmd_`` pins, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - Queue
     - West
     - ``desc_``, ``alloc_``, ``rel_``, ``cfg_``
   * - Queue
     - East
     - ``head_``, ``pop_``
   * - Queue
     - South
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

The ingress control pins sit on the west edge with the lanes that they
enable, which keeps 40 wires a slice out of the channels beside the middle
row. The south slices are mirrored about the x axis so that their command
edge faces the middle row as well.

Each slice has its four banks in a row at y 8.64 um, with their pins west.
That height is a multiple of 2.16 um, so the banks' M4 pins fall on tracks.
The ingress rows and the four banks' write selects lie in a 40.0 um column
west of the first bank, and the egress rows with their read selects in the
38.25 um column east of the last, so that only the four selected write rows
and the four banks' read data cross the banks on M6. The floorplan places
the row flops in arrays, the ingress rows in 12 columns at a 3.0 um pitch
from x 1.08 um and the egress rows in 12 columns at 2.8 um from 2.5 um east
of the last bank (R18). The 12.3 um columns between the banks are left to
buffers.

In the queueing partition the root area takes the west 88 um. The two count
macros sit in it at y 12.96 um, centred 39.06 and 87.06 um from the west
edge, on columns of the top's M7 VDD straps. The four pointer banks stand
east of the root area in five equal gaps of 25.83 um, each near the logic of
its output pair. They are placed at y 12.96 um and end 0.93 um under the
core's top edge, inside their halo, so that no row is left above them. The
160 head registers and 16 pop registers are placed in an array at the east
edge, 8 um wide in three columns, in the order of their pins.

The partitions use M1 to M6 (signals on M2 to M6). The top routes M2 to M7,
and M7 runs vertically, so no top wire crosses a partition from west to east.
All west-east traffic therefore uses the four channels that span the die,
which are the north strip, the upper and lower channels beside the middle row
and the south strip. The chip gets 34% of the M7 tracks as eight corridors of
17 um every 48 um from x 23.5 um (136 um in all), placed symmetrically about
the die's vertical centre line at x 200 um and written into the top
floorplan as M7 routing obstructions. The 31 um gap between the corridors at
the centre (x 184.5 to 215.5 um) holds the channel between the slice columns.

Channel loads
~~~~~~~~~~~~~

A west-east channel of width w has w / 0.048 tracks on M4 and w / 0.064 on
M6 (the pitches of the platform's track setup), and 75% of them remain after
the 25% capacity cut of the platform's global route setting. The lower
channel, the narrowest at 11.736 um, has 244.5 + 183.4 = 427.9 tracks and
320.9 after the cut. M2 is not counted and stays as reserve.

.. list-table:: West-east loads at the busiest section of each channel
   :header-rows: 1
   :widths: 16 10 10 40 10 14

   * - Channel
     - Width (um)
     - Tracks after the cut
     - Crossing wires
     - Wires
     - Share
   * - North strip
     - 11.940
     - 326.5
     - Ingress lanes (128) and ingress control (40) of ``u_slice1``
     - 168
     - 51%
   * - Upper channel
     - 11.760
     - 321.6
     - Egress lanes of ``u_slice0`` (128), scheduler command fields (96),
       shift command fields (40)
     - 264
     - 82%
   * - Lower channel
     - 11.736
     - 320.9
     - The same for ``u_slice2`` and the south row
     - 264
     - 82%
   * - South strip
     - 11.964
     - 327.1
     - Ingress lanes and ingress control of ``u_slice3``
     - 168
     - 51%

The 128 data lanes alone take 39 to 40% of a channel. The scheduler's command
fields (``cmd_valid`` to ``cmd_load_buf``) start in the west and the shift
fields (``cmd_shift``, ``cmd_shift_buf``, ``cmd_shift_beat``) start at the
egress ports in the east. Both pass the egress lanes of the west slice near
x = 200 um, between the two slice columns, where the load is highest.

The two top logic areas also exchange 148 wires, listed below. In the channels
beside the middle row they would raise the load to 338 (105%), and they must
take the north and south strips, which then carry 168 + 74 = 242 wires (74%).
Every one of them leaves a register at the edge of one area and enters a
register in the other, with a full cycle for the wire. The read grants do not
cross, because the east area arbitrates the reads again from the same
registered requests (``u_read_grants``) and gets the scheduler's grants in the
same cycle. Each area also samples ``rst_n`` and keeps ``partition_live`` in
registers of its own.

.. list-table:: Wires between the west and east top logic
   :header-rows: 1
   :widths: 30 30 30 10

   * - Signal
     - Sent from
     - Received in
     - Wires
   * - ``read_request``, ``read_request_cell``, ``read_request_multi``
     - Request registers of the egress arbiters
     - ``request_new``, ``held_cell``, ``held_multi`` of the scheduler's read
       arbitration
     - 96
   * - ``reply_valid``
     - Offer register of the configuration decoder
     - ``reply_ready`` of egress port 0
     - 1
   * - ``config_reply_word`` (bits that are not constant)
     - Word register of the configuration decoder
     - ``reply_held`` of egress port 0
     - 49
   * - ``reply_take``, ``reply_sent``
     - Registers of egress port 0
     - ``take_seen``, ``sent_seen`` of the configuration decoder
     - 2

The valid bits are received through the receiving area's synchronous reset,
one gate beside the register, so that a request or flag sent just before a
one-cycle reset is not taken after it.

A vertical channel has w / 0.036 tracks on M3 and w / 0.048 on M5, which
gives 437.5 after the cut in the 12.000 um west strip, and the top can also
use M7 over the partitions outside the corridors. The ingress and egress pins
lie in a band beside the middle row, so the busiest vertical section is the
west strip at the south corner of ``u_slice0``. There the lanes and ingress
control of both north slices go up, 2 x 168 = 336 wires or 77% before any
M7. The same holds at the north corner of ``u_slice2``. The east strip
(11.998 um, 437.4 tracks after the cut) carries only the 128 egress lanes of
``u_slice1`` or ``u_slice3`` (29%).

Throughput
----------

Each port carries one cell in 8 cycles. In 8 cycles the buffer therefore
takes at most 8 writes and 8 reads.

.. list-table::
   :header-rows: 1
   :widths: 22 38 24 16

   * - Resource
     - Capacity in 8 cycles
     - Demand in 8 cycles
     - Speedup
   * - Data banks
     - 4 banks x 8 = 32 accesses
     - 8 writes + 8 reads = 16
     - 2
   * - Write grants
     - 2 a cycle, 16
     - 8
     - 2
   * - Root of the tree
     - 2 descriptors a cycle, 16
     - 8
     - 2
   * - Copies to a middle node
     - 2 a cycle, 16
     - 4 outputs x 1 = 4
     - 4
   * - Pointers into a leaf's queues
     - 2 a cycle, 16
     - 2 outputs x 1 = 2
     - 8

A single bank gives 8 accesses in 8 cycles, which is exactly what eight
outputs reading different rows of that bank need. That case has no slack at
all. The ``one_bank`` run releases eight stalled outputs against each bank
in turn and allows each output one cell time more than line rate, the time
that the bank takes for its first round of grants.

The descriptor credits follow from the latency list. A credit spent by a grant
in cycle n returns for a grant in cycle n+4 when the descriptor leaves the
root at once, so 4 credits would sustain exactly one descriptor a cycle, the
full ingress rate, with no margin. The design holds 6, so that the loop can
grow by two cycles before it limits the rate.

The count macros carry the most load under fanout-2 traffic. At the highest
load that oversubscribes no output, each output takes one copy every 8 cycles.
The eight together then take one copy a cycle, and 0.5 multicast cells arrive a
cycle. Each cell needs one initialisation and up to two releases, one for each
copy when its reads are not combined.

.. list-table:: Count operations a cycle
   :header-rows: 1

   * - Traffic
     - Initialisations
     - Releases (at most)
     - Total
     - Each macro, balanced
   * - Fanout 2, full load
     - 0.5
     - 1.0
     - 1.5
     - 0.75 of 1
   * - Broadcast, full load
     - 0.125
     - 1.0
     - 1.125
     - 0.56 of 1
   * - Unicast
     - 0
     - 0
     - 0
     - 0

Unicast releases free the cell without a count. If the counts of banks 0 and
1 were on one macro, lowest-bank steering would put all fanout-2 cells there.
That macro would see 1.5 operations a cycle against the one it retires, which
limits the ports to about 67% of line rate (R6).

Latency
-------

Cycle 0 is the cycle in which the first beat of a cell is at the ingress pins.
The table lists each register on the idle path of a unicast cell.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Register
   * - 1
     - Ingress register (beat 0)
   * - 2 to 9
     - Slice row assembly, beats 0 to 7
   * - 8
     - Beat 7 in the ingress register with the write request, write grant
   * - 9
     - Command register at the slice pins, descriptor at the queue pins
   * - 10
     - Slice command register (the bank is written), root
   * - 11
     - Middle node
   * - 12
     - Leaf
   * - 13
     - Head staging row on ``head_``, egress arbiter decision
   * - 14
     - Pop and read request registers
   * - 15
     - Read request at the scheduler, read grant
   * - 16
     - Command register at the slice pins
   * - 17
     - Slice command register (the bank is read), shift of beat 0 at the
       slice pins
   * - 18
     - Read data
   * - 19
     - Slice lane register
   * - 20
     - Egress pin register, first beat at ``egr_data``

The idle latency is 20 cycles, which leaves 2 cycles to the testbench limit of
22 and 4 to the requirement of 24. A multicast or broadcast cell follows the
same path, since one read serves all its outputs. Without the command register
the path would be 19 cycles, but its grant paths would not meet the period.

A row is written at the end of cycle 10 and read at the end of cycle 17 at the
earliest, 7 cycles later. A read therefore cannot meet the write of the same
row, and the banks need no write-through.

Clock, reset and scan
---------------------

A root mux in the top (``xbar_clock_mux``, built from kit cells because the
kit has no clock mux cell) selects ``scan_clk`` when ``scan_mode`` is 1. One
top-level tree feeds the top's registers and the ``clk`` pins of all
partitions.
It is balanced against each partition's insertion delay as given by that
partition's Liberty view, the middle of its shortest and longest clock tree
paths, and the top's registers must lie within 30 ps of every partition's.
Each partition's ``clk`` pin hangs on the root through repeaters, a
partition whose registers come early gets delay stages at its pin, and the
top's own tree waits behind a trunk of buffers. The trunk aims 10 ps past
the latest partition, because on routed wires the top's registers came 11
to 21 ps earlier against the partitions' than on placement estimates (run
29). A clock net whose registers spread wider than 40 um gets a copy of its
driver for each run of registers along that span.

``rst_n`` is sampled at the top pin (stage 1) by a register in each top logic
area, which resets that area's logic, and by a third that starts the
partitions' reset. Two more registers carry it to each partition,
the second being the register at the partition pin. The partitions therefore
leave reset two cycles after the top. The reset is synchronous, and all flops
are clocked on the rising edge of ``clk``. Only control state is reset.

Clock gates are ``xbar_clock_gate`` wrappers around the ICG cell, with
``scan_en`` as their test enable. The scan chains are sized for the drop
revision.

Each level's tree is built without the tree builder's insertion-delay
balancing, and registers that come more than 20 ps before the median
arrival get delay buffers at their leaf until they meet it. The tree builder
takes a clock gate's clock pin for a register, so the registers behind a
gate come a gate and a subtree later; at the top, a gate whose registers
come late is hung on the ungated tree net whose arrival is nearest below
what it needs, within 80 um. In the partitions every clock buffer sits
within a micron of an M5 strap that crosses its row (Power). The scan
enable reaches its registers through a buffer tree whose leaves each take
the nearest registers.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Chains
     - ``scan_in`` and ``scan_out`` bits
     - Flops (estimate)
     - Flops a chain
   * - ``u_slice<k>``
     - 8
     - 8k to 8k+7
     - 4,440
     - 555
   * - ``u_queue``
     - 12
     - 32 to 43
     - 4,400 base, 4,800 to 5,050 drop
     - 367 base, up to 421 drop
   * - Top
     - 10
     - 44 to 53
     - About 5,000
     - About 500

No chain may hold more than 600 flops. The slice estimate counts the row
buffers (4 x 1,024 bits), the lane registers (128), the command register
(136) and the read pipeline (80). The top estimate is mostly the egress
stores (3,072 bits) and the ingress and egress pin registers (1,048 bits).

Power
-----

.. list-table:: Power grid
   :header-rows: 1
   :widths: 16 44 40

   * - Level
     - Grid
     - Supply
   * - Partitions
     - M1 followpins, M5 and M6 straps
     - Supply pins on the M6 straps
   * - Top
     - M7 straps outside the corridors, joined to the partitions' M6
     - Fed by the chip's M8 straps where they cross the top's M7 straps

Static drop is judged at the typical corner (0.70 V) with each macro's power
added as in the table.

.. list-table:: IR drop budget
   :header-rows: 1

   * - Level
     - Share of the supply
     - At 0.70 V
     - Macro power
   * - Top grid and cells
     - 1.5%
     - 10.5 mV
     - None
   * - Each slice
     - 1.0%
     - 7.0 mV
     - 4 x 4.0 = 16.0 mW
   * - Queueing partition
     - 1.0%
     - 7.0 mV
     - 4 x 2.5 + 2 x 1.5 = 13.0 mW
   * - Core
     - 2.5%
     - 17.5 mV
     - 77.0 mW

A partition is judged alone with its sources at points on its M6 straps at the
x positions of the top's M7 straps, which is where the top feeds it. With
corridors of 16 um every 48 um from x = 12 um, the top places two strap pairs
in each 32 um gap, 6 and 22 um into it, so the pairs are 16 and 32 um apart in
turn. Corridors of 65 um left the middle of a slice 34 um from the nearest
strap, with a drop along M6 of about 0.64% that neither level counted (R3).

The two columns of slices do not see the same straps, because the east column
starts 181.968 um east of the west one, which is not a multiple of the 48 um
corridor pitch. Each column has one end under a corridor, where no M7 strap can
stand:

.. list-table:: M7 straps over the slices (VSS strap x in slice coordinates)
   :header-rows: 1
   :widths: 22 48 30

   * - Column
     - Straps
     - Longest reach along M6
   * - West (``u_slice0``, ``u_slice2``)
     - 22, 38, 70, 86, 118, 134, 166 um
     - 22 um from the west edge
   * - East (``u_slice1``, ``u_slice3``)
     - 0, 32, 48, 80, 96, 128, 144 um
     - 26 um to the east edge

The slice is therefore signed off twice for static drop, once with the sources
of each column, and both runs must meet 1.0%. The full sign-off run uses the
east column, whose unfed end is longer, and a second run of power and drop uses
the west column. The queueing partition has one place and one set of sources.

Over the middle of the queueing partition the top adds two ``VDD`` straps
of 0.544 um, 0.112 um apart on either side of x 200.004 um, between two
``VSS`` straps of 0.544 um at 198.804 and 201.204 um. The deck allows no M7
wider than 0.64 um. The sign-off's drop analysis draws a partition's current at the
centre of each of its supply pin shapes, and the queue's M6 straps run its
full width, so about 70 mA of each net enters the top's grid at the queue's
middle. With one pair beside the middle (``VDD`` on it, ``VSS`` 2.5 um off)
the top read 1.52% (``VDD``) and 1.98% (``VSS``) there, and with these
straps 1.447% (at a port buffer by the west edge) and 1.396% on run 30's
routed database. The
queueing partition has M6 straps of 0.416 um (the slice 0.288 um), its two
count macros (about 7.7 mW each) centred on the top's first two strap
columns over it, and its pointer banks ending inside their halo under the
core's top edge, so that no row lies above them. Within a partition, a
strap in a macro's halo crosses no row, so cells at a column's edge can be
5 um along the rails from the column's one strap of each net; clock buffers
are moved onto a strap that crosses their row.
scripts/ir_sources.tcl derives every level's sources from the floorplans. The
top's sources are given in the Tangram-XBAR integration notes, section Power.

RTL freeze
----------

The base revision's RTL is frozen as it stands at commit 9a9434a. The first
routed runs of the partitions and the top's run against their final views
(runs 12 to 15) called for no further RTL change: the slice's congestion was
solved in its floorplan, the top's timing in its clock tree and routing, and
the gate-level failure of the queueing partition was a testbench fault. From here on an RTL
change needs a reason from a report, a review finding or a failing test, and
its commit names that reason.

One change has been made since, at commit 1087f08. Run 20's worst path
after global routing (-89.1 ps) ran from the reply stage of egress port 0
in the east column through the reply mux, whose word came combinationally
from the configuration decoder in the west column, into the egress FIFO
slots. The decoder now registers the offered entry's word, and egress port
0 registers it again beside its FIFO. The reply leaves the pins in the
same cycle as before, and the change adds 98 flops to the top.

Three more changes followed run 22, whose global-route repair ended at
-132.6 ps (``rst_n`` to ``g_egress[3].u_egress.egr_valid``) and whose
trials ranged from -64.6 to -139.8 ps. Those paths crossed between the two
top logic areas through a gate or register that placement put in a
different place in each trial: the port flags' shared ``rst_n`` and
``core_rst_n`` gate, and the scheduler's read arbitration, which fed the
write bank choice in the west and the arbiters' grants in the east in the
same cycle. Every signal between the areas is now registered at both ends,
as the section Channel loads lists.

* Each area samples ``rst_n`` and keeps ``partition_live`` in registers of
  its own. Synthesis keeps the copies apart.
* The read requests are registered on arrival in each area, and the east
  area arbitrates the reads again to form the grants. The scheduler's copy
  still feeds the write bank choice in the same cycle, so a bank is still
  never read and written in one cycle.
* The configuration decoder registers its reply offer and egress port 0's
  take and sent flags. A reply is offered, taken and freed one cycle later.

The idle latency stays at 20 cycles and the sustained port rate at 99.9%.
The top synthesizes to 18,152 cells with 5,702 flops, 839 cells and 122
flops more than before, most of them in the east copy of the read
arbitration. The mutant check first caught 30 of 30 and 19 of 20. The
survivor held ``read_valid`` of bank 3 at 1 in the east copy, which moves only
that copy's round-robin pointer on idle cycles. The bench then contended for
bank 0 alone, and the assertion that compares the copies' grants is not part
of the mutant check. The ``one_bank`` run now releases all outputs against
each bank in turn and checks the order in which the bank serves them, which
catches that mutant, so the check catches 30 of 30 and 20 of 20.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Base revision
     - Drop revision
   * - Queue depth
     - Limited only by the 384 pointers of a queue
     - Copies to a queue at its threshold are dropped and counted
   * - ``ID`` bits 7:0
     - 0
     - 1
   * - ``DROP_THRESHOLD[q]``, ``DROP_COUNT[q]``
     - Reserved, read 0
     - Threshold and drop counter of each queue
   * - ``xbar_queue`` cells
     - 22,000 estimated, 24,777 synthesized and 27,217 routed (run 19)
     - 26,000 estimated, or 4,000 to 4,950 routed cells over the base
       revision (estimate)
   * - ``xbar_queue`` flops
     - About 4,400 estimated, 4,786 synthesized in run 03 (before the RTL
       freeze)
     - 400 to 650 more (estimate)

In the drop revision each leaf publishes a registered over-threshold flag for
each of its queues. The root registers the flags beside each descriptor, which
it takes from the pins into registers as in the base revision, and marks the
copies to prune in its entry stage, so a descriptor is judged by the flags of
the cycle in which it was at the pins. The leaves drop the marked copies
instead of pushing them. The root writes the count with the number of
surviving copies and frees a cell with no survivor at once. A count is
therefore not written with copies that a leaf drops later (R8). The root marks
a descriptor's copies as it enters, since the count must be written before any
copy leaves, so a queue can still pass its threshold by the copies that were
already past the marks when its flag rose. For one queue these are at most:

* 6 copies in the root, one for each descriptor credit, the descriptor being
  marked included,
* 2 in the middle node and 2 in the leaf, whose copy buffers hold two cells
  each, with at most one copy of a cell for a given queue,
* 1 pushed in the cycle in which the leaf registers the flag, since a queue
  takes one push a cycle.

The last copy that passes was marked while the queue held at most T - 1
pointers for a threshold T, so the queue holds at most T - 1 + 11 = T + 10
pointers. The total matches the first estimate of 10, which had counted 4
copies each in the node and the leaf, 2 for the flag's delay and none in the
root.

Both revisions keep the same ports, pins and floorplan, which the drop
revision's frozen check compares. The queueing partition's outline, its 12
scan chains and the top's 54 scan bits are all sized for the drop revision,
whose utilization in that outline is predicted at 52.3 to 53.2% (see
Outlines and utilization).

Verification
------------

The findings against this plan are listed with their fixes, tests, runs and
status in the Tangram-XBAR design review. The limits that the testbench
holds are those of the Tangram-XBAR interface.
