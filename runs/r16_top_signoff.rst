Run 16: the top repaired after routing, streamed and signed off
==============================================================

The top's routed database of run 15 went through the post-route repair,
finishing and GDS, then a full ``signoff run`` in both modes (``-j 8``,
``--record``), with the partitions' final views, netlists and GDS of run 14.

How the stages were run
-----------------------

``make eco LEVEL=xbar_top`` started the floorplan again: the stamps of the
top's stages had gone stale when commit cf061c3 changed the floorplan stage
(a hook that only the slice uses) and the slice's views were written again
after the top's floorplan (run 14). The run was stopped before it wrote a
database, and the repair, finishing and GDS stages were run outside make, by
their stage scripts, with the same environment and eight threads:

- repair: ``flow/stages/eco.tcl`` of commit c17057d (unchanged cells locked
  during legalisation);
- the stage's guard by hand: its session stopped with a Tcl error after it
  had written ``5_eco.odb``, because the script was edited while the session
  was reading it (OpenROAD reads its script as it goes). The guard's
  extraction (``flow/stages/eco_rc.tcl``) was then run on ``5_eco.odb``;
- finishing: ``flow/stages/finish.tcl`` of commit 1c0b92e (timing on the
  written SPEF at each corner); GDS: ``flow/stages/gds.py``.

Post-route repair
-----------------

A first try (commit 7019f15, stopped before its detailed route ended)
legalised with every cell free: 57 resized cells and one hold buffer moved
2,220 cells, and 2,563 nets were taken up to be routed again. With the
unchanged cells locked (commit c17057d), 4 cells moved and 755 nets, all of
whose wires the repair itself had taken up, were routed again. The stage
counted none of them, because it counted only the wires that it destroyed
itself, and so it skipped its guard; commit b5ad8af counts every net of a
changed cell.

.. list-table::
   :header-rows: 1

   * - Top
     - Routed (run 15)
     - Repaired
   * - Setup, flow extraction at SS
     - -51.4 ps
     - -30.6 ps (TNS -220.1 ps)
   * - Hold, flow extraction at FF
     - -28.4 ps
     - +4.2 ps
   * - Router violations
     - 5
     - 3 (64 iterations, 66 minutes in all)

The three violations left are M6 shorts between top nets and the partitions'
obstructions at their edges: ``egr_lane[361]`` at u_slice2 and
``egr_lane[8]`` at u_slice0 (x 181.88 to 182.05 um, the slices' east edge,
beside their M4 pins) and ``net3725`` at u_queue (x 317.94 um).

The finishing stage now reads the same slack as the repair stage's
extraction (-30.6 ps, hold +4.2 ps), where run 14's slice report had read
+37.6 ps against -30.1 ps. Utilization 76.5%.

.. image:: xbar_top_route_r16.png

Sign-off
--------

``signoff run signoff/xbar_top.toml -j 8 --record`` took 79 minutes and
ended::

    SIGNOFF FAIL xbar_top (not signed off): 23 passed; failed: routing, ir, slack, clocks, electrical, levels
    figures: ... power_mw=225.32 period_ns=0.8888 setup_slack_ns=-0.046504 hold_slack_ns=0.00545

signoff/pending had no top rows during the run; every miss now has one.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - slack
     - setup at SS -46.5 ps, ``rst_n`` to ``g_egress[5].u_egress.egr_valid``,
       41 of 12,449 endpoints (622 ps in all); TT +38.8 ps, FF +81.6 ps; hold
       passes at every corner in both modes (worst +5.5 ps at FF). Timed on
       the partitions' views, not flat.
   * - electrical
     - 124 pins over the slew limit at SS (54 at TT, 58 at FF); worst
       0.69 ns at ``place4076/A``, at the end of a top net of about 240 um
       (97.6 x 139.4 um box) from ``u_slice2``'s ``egr_lane[102]`` output
   * - clocks
     - port registers' clock spread 97.4 ps at SS (78 of 1,255 over 44.4 ps),
       90.5 ps at TT, 87.1 ps at FF; clock slew 212.2 ps at TT (76 of 5,482
       pins over 60 ps) at ``g_ingress[4].u_ingress.lane_data[59]``, whose
       leaf net ``clknet_3_6_0_g_ingress[4].u_ingress.data_clk`` has 7 pins
       spread over 171.4 x 25.9 um; the same net stood so in the routed
       block before the repair
   * - routing
     - the router's 3 M6 shorts at the partitions' edges (above); no open net
   * - ir
     - 34.6% (VDD, 242 mV) at ``clock_delay_u_queue_55949`` (188.9,
       121.0 um), where the channel between the south slices meets the
       queue, and 5.80% (VSS) at the queue's edge (188.0, 146.4 um), against
       1.5%
   * - ir, cause
     - the 3,069 nodes under 0.66 V lie on two rows: row 446 (y 120.69 to
       120.96 um, under the queue, x 60 to 318 um) and row 672 (under
       u_slice1, x 200 to 320 um). The top's M5 straps stop 1 um short of a
       partition (the grid's halo), at y 120.443 um below the queue, so
       these rows' rails reach a strap only at the channels' ends. Candidate
       fixes: a grid halo that lets the straps cross every row outside the
       partitions, or no cells in those rows. Not tried.
   * - levels
     - the slice's own run says FAIL and the queue's OPEN (run 14)
   * - drc
     - passes on the 228 windows of 1,140 that the deck ran on (4,449 s)
   * - lvs, gatesim, bench, coverage, mutants, equiv, rtl, power
     - pass; 225.3 mW at TT on the workload run

Own checks on the final netlists
--------------------------------

Run one by one on the finals of this run (top) and run 14 (partitions):
``scripts/flat_timing.sh`` (two threads), ``scripts/scan_shift_sim.py`` and
``scripts/reset_xsim.py`` as ``make signoff`` runs them, and the target
check by ``openroad scripts/check_targets.tcl`` rather than ``make
check-targets``, whose stale stamps would have rebuilt the top.
``make signoff`` itself was not run.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - Targets (``scripts/check_targets.tcl``, top)
     - 7 of 9 pass: utilization 76.5% (band 68 to 82%), SLVT 1.4%, channels
       at most 12.000 um, every net routed, no wire in the M7 corridors, pin
       sides and order. Clock skew across levels fails: at SS the top's
       registers at 607.2 ps against the partitions' register medians at
       528.8 to 587.0 ps (spread 78.4 ps, at most 30), at FF 48.6 ps.
   * - Flat timing, func SS
     - -149.3 ps (TNS -2,091.8 ps), from ``g_ingress[5].u_ingress.lane_beat[0]``
       to ``u_slice1/ingress[5].u_ingress.beat_q[0]``: 620.8 ps at the
       slice's first hold buffer behind a 72 fF top net, and the slice's
       register clocked at 536.9 ps against the top's launch at 624.2 ps.
       The top's timing on the slice's views (the sign-off's own session,
       read again with ``report_checks -through place3771/Y``) passes the
       same path with +57.3 ps: the top net reaches the slice's pin
       ``ing_beat[15]`` 424.6 ps after ``place3771`` (a BUFx3 driving 72 fF)
       with a slew of 1,279 ps, and the view's setup time (142.1 ps) is read
       at that slew, far outside the slews that the partition's own runs
       see. No slew limit stands on a partition's pins at the top, so the
       top's repair left that net alone. Fix: the sign-off's limit of
       320 ps as a maximum transition on the top's design in its SDC
       (commit a4ac637). On a placement of the top against the
       partitions of run 17 it left 0 of 1,426 partition input pins over
       320 ps (worst 277.9 ps), where run 15's placement had 190 over
       (worst 503.3 ps), both read with placement parasitics; the
       sign-off's sdc, constrained and exceptions checks pass with it on
       run 16's database. Not yet routed.
   * - Flat timing, func FF
     - hold -18.4 ps (TNS -1,847.7 ps), the slice's own miss of run 14
       (scan step from ``egr_lane[3]`` to ``egress[4].u_egress.row[135]``)
       in each of its four copies; setup +84.1 ps
   * - Flat timing, shift SS and FF
     - hold +19.6 and +7.9 ps; fails, since 27,042 endpoints behind clock
       gates held open by their test enable are untimed in OpenSTA
   * - Scan shift simulation
     - 54 of 54 chains pass (179 s)
   * - Four-state reset simulation
     - pass: ``ing_ready`` and ``egr_valid`` known from cycle 18 to 118;
       ``egr_data`` has 512 unknown bits, which the check does not judge
