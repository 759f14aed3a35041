Run 23: make signoff from a clean clone on a new machine
=========================================================

The build machine was replaced, so nothing of the earlier builds was left.
``make signoff`` was started at 12:57 UTC on a clean clone of commit
2a56e6a, at the pinned thread counts (partitions 7 each, side by side; top
8; sign-off runs 4). This record covers what had finished when it was
written: both partitions built to their views and signed off, and the top
built through global routing. The top's detailed routing, its sign-off and
the own checks were still running, so the run has no summary yet.

Partitions
----------

The queueing partition came out with the figures that run 21 recorded for
its third build at every stage, and sign-off passes. The slice came out a little different at
the same flow and thread count, and misses hold at FF by 0.26 ps on one
endpoint.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice, run 21
     - Slice, run 23
     - Queue, run 21
     - Queue, run 23
   * - Placement (WS, utilization)
     - +22.9 ps, 49.9%
     - +22.9 ps, 49.9%
     - not recorded
     - +14.3 ps, 45.4%
   * - Tree (WS, hold)
     - +11.4, +9.4 ps
     - +11.4, +9.4 ps
     - +10.6, +8.1 ps
     - +10.6, +8.1 ps
   * - Global route, after repair
     - +11.2, hold +3.8 ps
     - -0.9, hold +4.1 ps
     - -6.7, hold -5.5 ps
     - -6.7, hold -5.5 ps
   * - Detailed route
     - -7.9, hold +6.7 ps; 2,535 s
     - -2.9, hold +6.0 ps; 5,874 s
     - +5.3, hold +1.3 ps; 1,508 s
     - +5.3, hold +1.3 ps; 4,424 s
   * - Post-route repair
     - +15.1, hold +9.8 ps (29 nets)
     - +15.8, hold +9.7 ps (22 nets)
     - not needed
     - not needed
   * - Sign-off
     - PASS (28 checks): setup +17.7, hold +1.8 ps
     - FAIL (27 of 28 pass): setup +20.5, hold -0.26 ps at FF
     - PASS (28 checks): setup +12.1, hold +1.3 ps
     - PASS (28 checks): setup +12.1, hold +1.3 ps

The slice's stages agree with run 21 up to the tree and part at global
routing. The flow's inputs and thread count are the same, so the difference
arises in global routing on this machine. Detailed routing took 2.3 to 2.9
times as long as in run 21, with other runs sharing the cores.

Slice sign-off (``build/signoff/xbar_slice``)::

    hold/func/FF   fail  -0.000261 ns (at least 0), scan_in[2] to
                   ingress[2].u_ingress.row[1]$_DFF_P_/SI; 1 of 9842 endpoints miss
    hold/shift/FF  fail  (the same path)
    slew/func/TT   pass  59.59 ps (at most 60), cmd_shift_beat_q[0]$_DFF_P_/CLK
    ir             pass  0.73% (5.1 mV)
    SIGNOFF FAIL xbar_slice (not signed off): 27 passed; failed: slack

The flow's own timing of the routed slice reads +15.2 ps on that path at
FF. Read in the flow's way (both corners loaded, the flow's parasitics), the
capture clock reaches the flop at 199.7 ps. Sign-off, with its own
extraction, has it at 211.8 ps. The reference register that sign-off picks
at FF alone comes 3.9 ps before the one that the flow picks over both
corners (169.0 against 172.9 ps). The data path agrees within 1 ps. The
flow's hold margin of 10 ps does not cover a 16 ps difference on a path
that starts at a port, so the endpoint is listed in ``signoff/pending``.
It is not fixed in this run. The clock slew of 59.59 ps also leaves less
than half a picosecond against its limit.

Queueing partition sign-off::

    SIGNOFF PASS xbar_queue: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

Top
---

The top was built from the partitions' new views with the flow of trial F
(run 22):

.. list-table::
   :header-rows: 1

   * - Stage
     - Trial F (run 22)
     - Run 23
   * - Placement
     - not recorded
     - +51.3 ps, 77.0%
   * - Tree, after repair
     - -4.4 ps, hold +8.3 ps
     - +4.2 ps, hold +6.7 ps, 77.5%
   * - Global route, before repair
     - not recorded
     - -72.2 ps, hold -25.5 ps, no overflow
   * - Global route, after repair
     - -31.1 ps, hold +5.0 ps
     - -31.6 ps, hold +2.1 ps, no overflow

The reset paths of run 22 are the cause that this record follows. Read on
the placed database (placement parasitics, ideal clocks), ``rst_n`` reaches
the west column through three buffers placed by repair: a BUFx16f at the
pin, a BUFx10 at the crossing of the channels (200.6, 125.8 um), and one
BUFx2 at (29.9, 147.4 um) that drives eleven of the twelve west loads
(115.8 ps slew, 142.3 ps on that stage)::

    450.0  input external delay
    489.6  wire2695/Y  (BUFx16f_ASAP7_75t_R)    200.8   1.1 um
    565.6  place8941/Y (BUFx10_ASAP7_75t_L)     200.6 125.8 um
    707.9  place8940/Y (BUFx2_ASAP7_75t_L)       29.9 147.4 um, fanout 11
    760.8  g_ingress[0].u_ingress.ing_ready D   slack +71.9 (ideal clocks)

``rst_n`` has 14 loads in all: 12 in the west column (the ingress flag
gates, ``u_reset_pipe.core_rst_n`` and ``g_ingress[0].u_ingress.core_rst_n``)
and 2 in the east (``east_rst_n`` and the gate of the egress flags). A
reset spine of seven BUFx12f repeaters about 60 um apart along the centre
channel and the channel below the queueing partition
(``runs/r23_reset_spine.tcl`` with the settings in ``runs/r23_reset_spine_setup.diff``, in trial, not in the flow) was tried in a
scratch session on the same placed database, with the repair buffers of
``rst_n`` taken out and no repair after it. The west branch's last buffer
then switched at 669.6 ps, against 707.9 ps at the BUFx2 above, with each
stage at 32 to 42 ps. A top build with the spine (4 threads, otherwise the
flow of this run) then read, at global routing:

.. list-table::
   :header-rows: 1

   * - Top, global route
     - Run 23
     - Reset spine trial
   * - Before repair
     - -72.2 ps, hold -25.5 ps
     - -94.8 ps, hold -43.3 ps
   * - After repair
     - -31.6 ps, hold +2.1 ps
     - -58.8 ps, hold -22.3 ps

The spine made the top worse, so it stays out of the flow. Its paths have
not been read yet; the spine's buffers and nets were dont_touch, which
keeps repair from sizing or moving them, and the trial ran at another
thread count, so placement also differs from run 23's.

Not run
-------

The top's detailed routing, post-route repair, GDS and sign-off; the slice's
west-column IR run; flat timing, the scan shift simulation and the reset
simulation on this build; the own targets checks. The run continues, and
its summary is not part of this record.
