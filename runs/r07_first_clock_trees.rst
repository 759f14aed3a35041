Run 07: first clock trees of the partitions
===========================================

The first version of the tree stage (stock ``clock_tree_synthesis`` from LVT
buffers, then the constraints read again and setup and hold repaired at SS and
FF) ran on the placed partitions of commit fb1c7cb with ``make gds
THREADS=4``. It left both partitions far from their placement figures:

.. list-table::
   :header-rows: 1

   * - Figure after the tree and repair
     - Slice
     - Queueing partition
   * - Worst setup slack (ps)
     - -189.4
     - -48.4
   * - TNS (ps)
     - -45,484
     - -1,840
   * - Hold slack at FF (ps)
     - +2.0
     - -12.5
   * - Cells (placed: 19,492 and 24,134)
     - 25,770
     - 28,467
   * - Clock skew before repair (ps)
     - 236
     - 266

Two causes were found in the reports.

The slice's worst paths ran from ``ing_valid``, ``ing_beat`` and ``ing_buf``
straight into the enables of the row-assembly clock gates::

    Startpoint: ing_valid[3] (input port clocked by clk)
    Endpoint: ingress[3].u_ingress.row_buffer[1].beat_slot[5].u_gate.u_icg
                            339.43  339.43   clock network delay (propagated)
                            622.20  961.63 ^ input external delay
                            163.16 1051.96   clock network delay (propagated)
                            -92.86  932.10   library setup time
                                   -189.42   slack (VIOLATED)

The gate's clock comes 176 ps before the registers' mean, and its setup is
93 ps, which leaves nothing of the 30% budget inside the slice. The plan asks
for a register at every partition pin, and the slice broke that rule here.
The RTL now registers the four signals at the pins (168 flops a slice). The
row completes one cycle later, which the bank write in cycle 10 still meets,
and the idle latency stays at 20 cycles.

The tree builder put the 152 clock gates of a slice (and the macros) on a
separate "macro" tree and then balanced the ungated registers against it with
nine delay buffers (about 180 ps) in a row. Arrivals at the slice's registers
then spread from 146 to 382 ps. These variants were built on the slice's
placed database and compared by the arrival at every register clock pin:

.. list-table::
   :header-rows: 1

   * - Variant
     - Skew over all sinks (ps)
     - Note
   * - Stock
     - 236
     - delay chain of 9 buffers in front of the ungated registers
   * - Memory clock pins held off the tree
     - 234
     - the gates stay on the macro tree
   * - ``-balance_levels``
     - 235
     - no change
   * - Gates resized to ICGx2 or ICGx3 (LVT)
     - 279
     - gate arrivals spread over 130 ps
   * - ``-clk_nets clk`` only
     - 461
     - gated nets unbuffered
   * - ``-no_insertion_delay`` with ICGx2
     - ungated 180 to 214, gated 260 to 357
     - one tree, no delay chain, the ungated registers 100 ps early

The flow now swaps every clock gate to ICGx2 (LVT), builds the tree with
``-no_insertion_delay``, and then delays the early registers with a buffer in
front of each early group (``flow/lib/clock_balance.tcl``) until every
register lies within 20 ps below the median. On the slice the spread fell from
169 to 64 ps in five steps, and on the queueing partition from 178 to 109 ps
in seven (that run was stopped during repair). The slice then met setup (+8.4 ps) and hold (+6.8 ps) after repair,
at 25,320 cells and 59.9% utilization.

That run also showed 3,193 hold buffers. The flow had started to time
``scan_en`` as a plain input, at the clock source, so that its fanout would
be buffered. Its loads are clocked 300 ps later, and hold repair delayed the
net. The input is now referenced to the mean arrival like every other port.
Timing ``scan_en`` also showed how ``repair_design`` buffers it: one chain of
40 slew buffers, -122 ps at placement in the queueing partition. Gain
buffering builds a tree but added 7,229 buffers when it ran on every net, so
it now runs with every other net held.

Not checked in this run: routing, the top, IR drop and the sign-off command.
