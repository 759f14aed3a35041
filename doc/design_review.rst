Tangram-XBAR design review
==========================

Each finding against the Tangram-XBAR plan is listed here with the case that
failed, its fix and the test or run that shows the fix. All findings so far
are serious, which means that the design would miss a requirement without the
fix. A finding is covered once all tests and runs named for it have passed on
the current design. It stays open while one of them has not run or has
failed, and it is pending the drop revision when only that revision can show
it.

Tests and runs
--------------

The testbench runs are named by their plusargs. A run checks each egress
beat against the reference model and ends by reading ``FREE_COUNT``, which
must be 1,024.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Test or run
     - What it shows
   * - ``+test=workload``
     - Sustained traffic at one cell per 8 cycles on all ports without
       oversubscribing an output, and the port rate (at least 99%)
   * - ``+test=latency``
     - Idle latency of unicast, multicast and broadcast cells on each output
   * - ``+test=one_bank``
     - All outputs reading cells that were placed in bank 0. Then banks 0 to 3
       are filled in turn behind stalled outputs, and all eight outputs are
       released together once for each bank. Every release must keep each
       output within one cell time of line rate, and an output that the bank
       serves later in its round-robin turn must not finish earlier
   * - ``+test=multicast``
     - Sustained fanout-2 and sustained broadcast traffic, each at a rate of
       at least 99%. Then all eight ports end a broadcast cell in the same
       cycle every 64 cycles for 48 rounds, followed at once by unicast
       traffic at full rate, with every copy delivered and ``FREE_COUNT``
       back at 1,024
   * - ``+test=stalls``
     - Random ``egr_ready`` stalls, in mid-cell too
   * - ``+test=full``
     - A full buffer and a full queue, with ``ing_ready`` falling and nothing
       lost or reordered once the outputs resume. Then output 0's multicast
       queue is filled while cells A and B of one ingress port to outputs 0
       and 1 back up in a leaf, a middle node and the root, and A must leave
       output 0 before B
   * - ``+test=discard``
     - Empty bitmaps on ports 1 to 7 among traffic
   * - ``+test=config``
     - Configuration cells and replies among data traffic on port 0
   * - ``+test=reset``
     - Reset in mid-traffic, then a transfer offered in the first cycle after
       reset ends. The first round holds ``rst_n`` low for one cycle while
       every ingress port is in mid-cell and every egress port is sending
   * - ``+test=random``
     - Everything mixed, with random gaps and stalls
   * - Cycle-level model
     - Throughput, idle latency and the peak occupancy of the release merge
       buffers
   * - Trial synthesis record
     - The bank count and the cell count of each level
   * - Placement runs
     - Utilization and slack of each level after placement
   * - Target check
     - Utilization of a level's routed database against its target, SLVT
       share, pin sides and order, and at the top also the channel widths,
       the M7 corridors and the clock skew across levels
   * - Sign-off goals
     - Die width, height and area of each level against its locked limits
   * - Floorplan check
     - Channel widths, M7 corridors, pin sides, macro orientation and scan
       chains
   * - Top global route
     - Overflow in the channels
   * - IR drop
     - ``signoff ir`` at each level with the stated sources, and at the slice
       once for each column of slices
   * - Scan shift simulation
     - A flush through all chains of both revisions

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 25 23 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - Serious
     - With all five partitions in one row, all west-east wires ran in
       bands of 20 um, over the 12 um channel limit. At the west end the 528
       ingress wires needed 97% of a band's M4 and M6 tracks after the 0.25
       capacity cut.
     - Three rows, with four 12 um channels spanning the die and 128 crossing
       lanes in each.
     - Top global route without overflow. Floorplan check of each channel
       at 12 um or less.
     - Covered (run 30): both tops' global routes end with no overflow,
       and the floorplan check of the top at commit c7473d5 passes every
       channel at 11.736 to 12.000 um
   * - R2
     - Serious
     - At 46 x 245 um (11,270 um2) and 55%, ``u_queue`` had 2,921 um2 for
       standard cells after its macros. The drop revision's 26,000 cells take
       2,912 um2 at 0.112 um2 a cell before scan, clock tree and repair.
     - ``u_queue`` at 260 x 49 um (12,740 um2). At 55% this leaves 3,730 um2
       for cells, 28% over the drop revision's estimate.
     - Utilization of the routed database of both revisions.
     - Covered (run 28) on the outline of R19: 48.3% routed for the base
       revision and 51.4% for the drop revision by the target check
   * - R3
     - Serious
     - M7 corridors 65 um wide over the slices left the middle of a slice
       34 um from the nearest M7 strap. The drop along M6 there, about 0.64%,
       was counted at neither level.
     - Corridors of 16 um every 48 um. Each partition is judged with its
       sources on its M6 straps at the x positions of the top's M7 straps.
     - IR drop at each level with those sources. Floorplan check of the
       corridors against the sources.
     - Open
   * - R4
     - Serious
     - ``NUM_BANKS`` = 3 holds 768 cells, short of 1,024. At 5 or 6 banks six
       11-bit pointers need 66 bits of a 64-bit row, and the slice outline no
       longer holds the banks.
     - ``NUM_BANKS`` limited to 4, 5 or 6. Pointer width, pointers a row, free
       map size and slice outline follow it and are derived again before the
       floorplan is fixed.
     - Trial synthesis record with the chosen value. Elaboration check in the
       RTL that rejects other values.
     - Open
   * - R5
     - Serious
     - A broadcast cell on an idle switch needed eight reads of one
       single-port bank, so its eighth output started 7 cycles late, past
       24 cycles.
     - Read combining.
     - ``latency`` with a broadcast cell on each output.
     - Open
   * - R6
     - Serious
     - Writes to the lowest idle bank put all cells in banks 0 and 1, whose
       counts shared one macro. Fanout-2 traffic then needed 1.5 count
       operations a cycle from a macro that does one (about 67% of line
       rate), and a broadcast's 8 decrements in consecutive cycles broke a
       plain read-modify-write pipeline.
     - Count macros interleaved by the bank's low bit, releases of one cell
       merged, multicast writes steered to the less loaded macro, and a
       bypass in the read-modify-write pipeline.
     - ``multicast`` at a port rate of 99% or more for fanout 2 and for
       broadcast. Assertions that no count goes below zero or is decremented
       before it is written.
     - Open
   * - R7
     - Serious
     - The latency table left out the head staging row, the ``head_``
       register and the slice's command register. Counted register by
       register, a unicast cell's first beat left in cycle 24 or 25.
     - A register-by-register latency table, with 22 cycles as the
       specification's limit.
     - ``latency`` at 22 cycles or less.
     - Open
   * - R8
     - Serious
     - In the drop revision a copy could reach output 0's queue and be read
       before leaf 3 had pruned the cell's other copy, so the number of
       survivors was unknown when the decrement came.
     - Leaves publish registered over-threshold flags. The root marks the
       copies to prune, writes the count with the survivors and frees a cell
       with none at once. The specification bounds the overshoot of a
       threshold.
     - Drop revision runs.
     - Covered by the drop revision's bench run ``full,drop_r8`` (a copy to
       output 0 read while the cell's copy to output 7 is pruned, the read
       freeing the cell), which passes on both patches in a Verilator build
       made by hand; the sign-off's own bench check has not run it
   * - R9
     - Serious
     - When ``egr_ready`` fell in mid-cell, the stall reached the slice's
       shifter 3 cycles later with 5 beats behind the pin register, and a
       two-entry skid buffer lost 3 of them.
     - A store of 6 beats at each egress pin, and a shift only when the store
       has room for it and for every beat in flight.
     - ``stalls`` with ``egr_ready`` dropped at random, in mid-cell too.
     - Open
   * - R10
     - Serious
     - The drop revision adds 400 to 650 flops to ``xbar_queue``. Chains of at
       most 600 flops sized for the base would need another chain and a new
       scan port.
     - 12 chains in ``xbar_queue`` and 54 scan bits at the top, sized for the
       drop revision with margin.
     - Scan shift simulation through all chains of both revisions. The drop
       revision's frozen check of ports and pins.
     - Covered (run 29): the scan shift simulation passes 54 of 54 chains
       on the final netlists of both revisions (the drop queue's 12 chains
       hold 442 to 443 flops, against 600 at most), and the drop top's
       sign-off keeps the base top's ports, pins, pin order and outline in
       its frozen check
   * - R11
     - Serious
     - A cell with an empty bitmap on port 3 was written and never freed.
       After 1,024 such cells the base revision held all ports.
     - Such cells are discarded at the port, not allocated, and counted in
       ``DISCARD_COUNT``.
     - ``discard`` with such cells among traffic and ``FREE_COUNT`` back at
       1,024.
     - Open
   * - R12
     - Serious
     - A reset in mid-cell left the sender holding beat 4, which the port then
       took as beat 0.
     - The reset is shared with the neighbouring port logic and a cell cut by
       reset is lost on both sides. The testbench resets its drivers and
       monitors with ``rst_n``.
     - ``reset`` in mid-traffic, with a transfer offered in the first cycle
       after reset ends.
     - Open
   * - R13
     - Serious
     - Round-robin among the descriptors held at a tree node could send a
       younger descriptor's copy to a queue before an older one's, which
       breaks the order of that queue.
     - Each child's two copy slots of a cycle go to the oldest descriptors
       that need them.
     - ``multicast`` and ``random``, which check the order for each ingress
       port, egress port and class, and the tree-order phase of ``full``. That
       phase failed on RTL copies whose leaf, middle node or root picked the
       youngest descriptor or went round-robin.
     - Open
   * - R14
     - Serious
     - Releases have no flow control. A count macro can receive two releases
       a cycle but retires one, so a burst of releases can overflow its
       buffer.
     - A merge ring of 8 releases at each count macro, sized by the
       cycle-level model's peak occupancy, and an assertion on overflow.
     - Cycle-level model with a peak occupancy of 3. The overflow
       assertion in ``multicast``, ``one_bank`` and ``random``.
     - Open

   * - R15
     - Serious
     - Eight ports ending a broadcast cell in the same cycle send eight
       descriptors to the queueing partition in four cycles while its leaves
       take two copies a cycle each. A single holding register at the root
       with a registered stall would lose descriptors and leak their rows.
     - The top spends one of 6 descriptor credits for each descriptor, and
       the queueing partition returns a credit when the descriptor leaves its
       storage. An assertion at the root fires on a descriptor without a
       credit.
     - ``multicast`` burst phase (48 rounds, unicast at 100.0% after it). The
       phase failed on an RTL copy with two extra credits.
     - Covered
   * - R16
     - Serious
     - The east column of slices starts 181.968 um east of the west one, not
       a multiple of the 48 um corridor pitch. Its last 26 um lie under a
       corridor with no M7 strap, so a slice judged with the west column's
       sources passes on a supply that the east column lacks.
     - The slice's static drop is judged once with each column's sources,
       and both runs must meet 1.0%.
     - IR drop of the slice with the east and the west sources. Run 14:
       1.05% (east) and 1.13% (west, 22 um from the first strap), both over.
       Run 17 (slice rebuilt): 1.42% with either column's sources, both
       worst at a clock buffer at x 55.2 um, both over. On the new outline
       (run 25's slice, the build that signs off in run 26): 0.73% with the
       east column's sources (run 25's sign-off) and 0.61% (VDD) and 0.65%
       (VSS) with the west column's (run 26), both under 1.0%.
     - Covered (runs 25 and 26)
   * - R17
     - Serious
     - With ``rst_n`` low for one cycle, a registered ``ing_ready`` could
       still be 1 in the next cycle. The neighbour, already reset, would have
       beat 0 accepted while the port counted it as a lost beat, and every
       later cell on that port would be misframed. Partitions leave reset
       later and could still drive old outputs.
     - ``ing_ready`` and ``egr_valid`` are cleared straight from the
       ``rst_n`` pin. Partition outputs are ignored until the partitions
       have left reset, and ``ing_ready`` rises in cycle r+2.
     - ``reset`` one-cycle round with every port busy. It failed on RTL
       copies whose ``ing_ready`` or ``egr_valid`` was not cleared from the
       pin.
     - Covered

   * - R18
     - Serious
     - In the slice, every west-east wire crosses a bank on M6, since a bank
       blocks M1 to M4. The ingress rows in the west reach all four banks and
       every bank's read data reaches the egress rows in the east, and the
       global route overflowed over the second bank (M6 1,385, M4 597 edges).
     - The ingress rows and write selects sit in a 36 um column west of the
       banks and the egress rows in the east column, with the row flops
       placed in arrays by the floorplan and the columns between the banks
       left to buffers (run 12). Placement regions did not hold the rows.
     - Slice global route without overflow. Run 12: no overflow, detailed
       route 0 violations.
     - Closed

   * - R19
     - Serious
     - At 284 x 54 um the queueing partition priced the drop revision at
       4,000 cells of 0.155 um2. Routed counts have come in at 1.23 and 1.24
       times their estimates in the two partitions, so the drop revision adds
       nearer 4,950 cells (769 um2). It would land at 55.2% with no room
       left, and the base revision at 50.1% against about 47% (both
       predicted from run 19). The drop
       revision must be built inside this outline, so a miss cannot be
       mended later.
     - ``u_queue`` at 284 x 56 um, predicted from run 19 at 48.3% for the
       base revision and 52.3 to 53.2% for the drop revision. The drop
       revision is synthesized and placed in the outline early, before the
       top is rebuilt.
     - Utilization of the routed database of both revisions by the target
       check.
     - Covered (run 28): the base revision routed at 48.3% and the drop
       revision, built inside the base's outline, pins, macros and grid, at
       51.4% by the target check; both sign off (setup +15.39 and +21.93
       ps, IR 0.95% each). The drop adds 3,563 routed cells, under the
       4,000 to 4,950 that the outline was priced for
   * - R20
     - Serious
     - At 182 x 103 um the slice would land at 52.95 to 53.10% (predicted
       from run 19) once its taps grow with the core. That is a margin of
       about 55 cells under 53%, less than hold and repair buffering change
       from one run to the next.
     - The slice at 182 x 104 um, 52.5% predicted from run 19.
     - Routed utilization by the target check.
     - Covered: 52.0% routed by the target check, and the slice signs off
       (run 21); run 25's slice, 52.1% on the flow's count, signs off in
       run 26
   * - R21
     - Serious
     - A goal on die area alone, with a band of a few percent, admits a slice
       at 54.7%, a queueing partition whose drop revision passes 55%, a top
       2% wider with channels of 14.7 um, and other shapes of the same area.
       It would also let the drop revision move an edge. Every channel is at
       12 um already, so an edge snapped outward breaks the channel limit.
     - The locked limits hold the die width and height of each level within
       one row and a few sites. Partitions are snapped outward and channels
       inward, so that no channel is wider than 12.000 um.
     - Sign-off goals on die width, height and area at every level. The
       floorplan check's channel widths.
     - Partitions covered: the goals pass in the slice's and the queueing
       partition's sign-off runs (run 21). Top covered (run 29): its
       sign-off's goals pass, and the target check reads a widest
       channel of 12.000 um on both tops

A failed test or run keeps its finding open, and the failure is recorded with
the run. When you change a finding's status, change this table together with
the run record that shows it.
