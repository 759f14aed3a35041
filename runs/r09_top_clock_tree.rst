Run 09: the top's clock tree against the partitions' insertion delay
===================================================================

The top cannot wait for routed partitions in this pass, so it was placed and
given a tree against views written from the partitions' own intermediate
databases: the slice's after its tree (commit 843d00b flow) and the queueing
partition's after global routing, with placement parasitics, one session per
corner. Those views give these clock tree paths at SS:

.. list-table::
   :header-rows: 1

   * - Partition
     - min_clock_tree_path (ps)
     - max_clock_tree_path (ps)
   * - ``xbar_slice``
     - 190
     - 418
   * - ``xbar_queue``
     - 161
     - 340

.. image:: xbar_top_place_r09.png

The top placed at -28.3 ps (TNS -316.3 ps) and 75.7% with these views. Three
ways of building its tree were tried, and none gave a usable tree:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Partition clk pins (ps)
     - Top registers, median (ps)
     - Outcome
   * - Builder's balancing with the partitions' insertion delays (flow of
       commit 843d00b)
     - 238 to 311
     - 823 to 916 before balancing
     - -216.3 ps and hold -119.7 ps before repair; hold repair stopped at
       8,412 buffers with RSZ-0060
   * - Trunk of 8 buffers in front of the top's own sinks, then the tree on
       the listed nets
     - not built
     - 1,203
     - The builder skipped both the root and the trunk's end net (CTS-0105,
       already has a clock buffer), which left 1,450 sinks on one buffer
   * - Tree without insertion delays, then the partitions' pins moved to the
       root and a trunk of 6 buffers put in front of the tree
     - 524 to 617
     - 1,077
     - The root net, an AO22x2 driving five pins up to 250 um away, was left
       unbuffered; stopped before repair

A fourth attempt, now in the flow, builds the tree without insertion delays,
then feeds each partition's pin from the root through BUFx12f repeaters about
every 60 um, and puts LVT buffers in front of the rest of the tree one at a
time until the median of the top's registers meets the partitions' mean
internal arrival (each pin's arrival plus the middle of its view's clock tree
path)::

    cts: top registers at 596.5 ps, partitions' registers at 636.4 ps
    cts: top registers at 627.0 ps, partitions' registers at 636.4 ps
    cts: u_slice0/clk at 313.2 ps   ...   cts: u_queue/clk at 278.8 ps
    clock balance: step 4, 5482 registers, median 585.7 ps, spread 126.2 ps
    cts: before repair WS -140.1 ps, hold WS -139.9 ps

The top's registers now sit about 50 ps ahead of the partitions' registers
instead of 250 ps behind them. The feeds still take 279 to 350 ps, and the
root cell (an AO22x2 in RVT) drives them and the trunk. After repair the
tree stage ended at -108.8 ps (TNS -1,425 ps), hold +6.6 ps and 76.3%. Its
global route found no overflow on any layer, which answers review finding R1
for the channels, but timed at -1,295.5 ps and hold -495.0 ps on the
global-route parasitics::

    M2              821810        263553           32.07%             0 /  0 /  0
    M6              506577         88246           17.42%             0 /  0 /  0
    M7              386333         17743            4.59%             0 /  0 /  0
    route: after global route WS -1295.5 ps, hold WS -495.0 ps

That run was stopped during the repair that followed, and its worst paths
were not read.

The first attempt shows the cause. The builder puts the partitions' pins and
the top's clock gates on its macro tree and delays the register tree to
match the largest insertion it sees, and the top's registers then come about
250 ps after the partitions' registers instead of with them. The fourth attempt
answers that with repeated feeds and a trunk sized against the partitions'
mean internal arrival. Only the fourth reached global routing, and the top has no routed database,
GDS or sign-off run yet.
