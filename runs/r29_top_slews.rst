Run 29: the top's slews, clock slew and edge supply, and the drop top
====================================================================

The machine was the one of run 28, with its builds: the partitions and the
drop queue of run 28 (flow of commit 37620af) were kept as they were and
signed off, and only the tops were built again. Two tops ran side by side:
the base top at 8 threads and the drop top at 4, from the same floorplan.

Causes read on run 28's routed top
----------------------------------

A full sign-off run of run 28's top (the third route, built in a separate
clone at the flow of commit 7ea6515) ended with the same open checks as
the partial one, and read every pin over a limit. Each was traced in the
routed database and its extraction (``openroad`` sessions on
``final.odb`` and ``final.spef`` at SS and TT):

Slew, 23 pins at SS against 0.32 ns (0.08 ns at partition inputs):

- 14 inputs of placement buffers at the end of two-pin nets of 150 to
  240 um in the channels above and below the queueing partition, driven by
  BUFx2 or BUFx3, almost all on M6. The worst, ``place9635/A`` (0.4975
  ns), ends 237 um of M6 from a BUFx3: 59 fF and 3.1 kOhm extracted,
  where the global router's estimate (the kit's M6 figures) gives about 42
  fF and 2.8 kOhm. The global-route stage's slew repair (20% margin) had
  left these nets unbuffered; the extraction's coupling to the
  neighbouring wires in the channels is what the estimate leaves out.
- ``u_clock_mux.u_root_mux/A2`` (0.425 ns) and the driver's own output:
  the clock mux's select inverter (INVx2) stayed on the south edge by the
  scan_mode pin while the clock tree stage moved the mux to the die's
  centre, 183 um of M7 away. The net carries a constant in each mode, so
  no repair touched it.
- Four partition inputs (``u_slice1/ing_lane[104]``, ``[84]``,
  ``u_slice0/ing_lane[85]``, ``u_slice2/cmd_mask[26]``) at 81 to 92 ps
  against the 80 ps that their views allow, each 70 um of wire along the
  partition's edge from a buffer by the pin row.
- ``wire3520/A`` (0.325 ns): the port ``scan_in[39]``, 126 um of M3 from
  the south edge to its first buffer.
- Three slice outputs (``egr_lane[19]``, ``[22]``, ``[28]``) at 0.320 to
  0.324 ns, 130 to 150 um from the slice's output buffer to the top's
  first buffer.

Clock slew, 11 pins at TT against 60 ps: every one behind the balance
buffer ``clock_balance_1_12512253`` (BUFx4), which drove 11 configuration
reply registers spread over 77 um of the channel above the queueing
partition (65.6 ps at ``config_reply_word[31]``); the next worst leaves
(58.4 to 58.6 ps) are another BUFx4 with 10 registers over 72 um.

Fixes
-----

- Clock balance buffers of the top in runs of at most 6 registers
  (``balance_group_max``), half the span and the load (commit d48ee87).
- The clock mux's select inverter moves beside the mux after the tree
  (``flow/xbar_top/clock_feeds.tcl``; commit ab88869).
- Post-route slew repair in the eco stage: the routed block is read on its
  extracted wires, and when a pin is over the limit ``repair_design`` (20%
  margin) buffers and sizes the nets over it, in the same repair and the
  same detailed route as the timing repair; only new and resized cells are
  legalised and only their nets routed again. The result is kept when the
  router ends with no violation, fewer pins are over the limit, and
  neither setup nor hold falls below zero or below where it stood. Its
  procedures are shared in ``flow/stages/eco_lib.tcl``. The commits that
  led there are listed below.
- The grid's M5 pair 2.7 um in from the west and east edges (commit
  88a71a8, for run 28's 1.62% at a port buffer at x 0.297 um) is in this
  build for the first time.

A trial of a separate slew stage (commit ab88869) on run 28's routed top
was stopped after 47 minutes at 4 threads inside its detailed route, to
free memory for the drop top, and gave no figures: the router's first two
iterations cover the whole die even for a few new nets (about 10 and 13
minutes at 8 threads on the top), so each repair that needs wires costs
about 25 minutes. The slew repair therefore joined the timing repair in
one detailed route (commit 6dc65f6).

Base top (commit d48ee87 to ccf8563)
------------------------------------

Built at 8 threads from the floorplan, with the partitions' views of run
28. Placement +54.5 ps (77.0%). Tree +23.9 ps / hold +8.0 ps (run 28:
+17.1 / -12.3); the select inverter moved beside the mux at (196.99,
185.76) um; clock balance in 10 steps to a spread of 42.4 ps. Global route
+23.1 ps / hold +9.2 ps after repair, no overflow (run 28: +19.2 / +8.0).
Violations after each iteration of the detailed route::

    0: 10685  1: 558  2: 279  3: 4  4: 1 ... 30: 1

One violation stayed from the 4th iteration to the cap of 30 and through
the repair pass that routed its net again (77 after that pass's first
iteration, 1 at its end; 3,344 s in all): an M4 spacing between a via pad
of net9787 and u_slice3's east edge, 0.067 um apart at (388.002, 110.016)
um. The net runs from a BUFx3 at (389.1, 63.7) up the east channel to
egress-7 FIFO registers at y 189 um.

Post-route repair, three attempts (each a full detailed route of about 25
to 30 minutes at 8 threads):

1. Commit 6dc65f6: the repair's M4 keep-out around the violation, grown
   0.3 um, covered the access of u_slice3's pin egr_lane[388], 0.26 um
   away; the router ended at 1 violation, a short of that pin's wire with
   the keep-out. Stopped before its repair passes.
2. Commit 01a72d3 (keep-out clear of the pins): 381 nets routed again, 0
   violations, 0 pins over the slew limit, hold +7.0 ps, but setup -0.1
   ps, and the rule dropped the whole repair. The hold buffers for the 5
   ps trigger sat on rst_n's paths to the egress valid registers, whose
   setup and hold windows are a few picoseconds wide (routed: setup +2.8,
   hold +2.1 ps on the same path).
3. Commit 947dfc2/ccf8563 (hold buffers only below zero when the repair is
   made for slew or violations; setup just under zero taken back by
   threshold swaps): 245 nets routed again, 0 violations, 0 pins over the
   slew limit; setup -2.0 ps, hold +1.1 ps; one swap (wire3585, the rst_n
   buffer, RVT to LVT) took setup to +6.4 ps. The first build of this
   commit's swap script stopped with SIGABRT after its second swap, on
   paths found before the first; it now names its cells first (ccf8563).

::

    eco: routed WS 2.8 ps, hold WS 2.1 ps
    eco: 20 pins over the slew limit, 1 routing violations
    eco: keep-out on M4 around (388.0020, 110.0160) - (388.0690, 110.0400) beside u_slice3
    eco: 127 cells changed, 245 nets to route again, 1 keep-outs
    eco: repaired WS -2.0 ps, hold WS 1.1 ps, 0 pins over the slew limit
    eco_vt_setup: wire3585 BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L, WS -2.0 to 6.4 ps, hold WS 1.1 ps
    eco: after setup swaps WS 6.4 ps, hold WS 1.1 ps

Finish: 77.7% utilization, SLVT 0.9% of 28,114 logic cells, +6.4 ps /
hold +1.1 ps on the flow's extraction.

Drop top (commit 01a72d3)
-------------------------

Built at 4 threads beside the base top, on the base top's floorplan
(exported from the base's floorplan database) with the drop queue's views
of run 28. Tree +21.7 ps / hold -3.2 ps, global route +21.9 ps / hold +8.9
ps after repair, no overflow. Detailed route::

    0: 12167  1: 567  2: 357  3: 13  4: 8  5: 8  6: 6  7: 0

(3,532 s.) Its post-route repair read routed +19.5 ps, hold -22.2 ps and
40 pins over the slew limit, repaired hold and slew in one detailed route
(423 nets, 0 violations, 2,815 s) and kept +9.6 ps, hold +9.3 ps, no pin
over the limit. Commits 947dfc2 and ccf8563 change the repair only where
hold is between zero and the trigger or setup ends below zero after a
clean route, neither of which this block met, but the drop top's eco
stamp is older than those commits, so a build at HEAD runs its repair
again.

The scan shift simulation of the drop netlists (review finding R10):
54 of 54 chains pass (98 s). The drop top's frozen-floorplan check
(``scripts/check_frozen_floorplan.tcl`` against the base top's floorplan,
run by hand in the drop work folder with the command that ``make
drop-check-frozen`` uses, since make would first run the repair again for
its newer inputs): 0 failures. Its target check, run the same way: 7 of 9
pass; utilization 77.7%, SLVT 1.0%, widest channel 12.000 um, 0 M7 shapes
in the corridors, pins on their sides and in order; the clock skew between
the top's registers and the partitions' fails, 49.9 ps at SS and 30.5 ps
at FF against 30 (top registers 594.9 ps at SS against the slices' 545.0
to 547.8 and the queue's 575.9 ps).

The drop top's first sign-off run failed its frozen check on logic (4,782
registers whose cell or an input differs from the base top's): the drop
top is placed again and its scan chains are stitched by placement, so the
scan inputs differ. Its configuration now keeps ports, pins, pin order and
outline (commit b0ee674), and the run was started again.

Sign-off of the base top
------------------------

``signoff run signoff/xbar_top.toml -j 8 --record`` on the base top of
commit ccf8563, with no pending row (the four rows of run 28 were taken
out before the run: electrical, clocks and levels now pass, and IR was
expected to pass with the edge pairs), 3,280 s for its DRC::

    SIGNOFF FAIL xbar_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  ir           0 of 2 items passed, 1098 s
            fail drop/VDD: 1.5231 % (at most 1.5), 10.7 mV at u_queue (200.004, 156.015)
            fail drop/VSS: 1.981 % (at most 1.5), 13.9 mV at u_queue (200.004, 155.978)
    figures: ... power_mw=228.29 period_ns=0.8888 setup_slack_ns=0.008064 hold_slack_ns=0.001134 ...

Slew, clock slew (all 10 items), setup and hold at every corner in both
modes, routing, DRC, LVS, equivalence, bench, coverage, mutants, gate-level
simulation, levels and goals pass. The IR miss is at the queueing
partition's node, where run 28's partial run had read the port buffer by
the west edge as worst (1.62% VDD, 1.48% VSS). The supply shapes over the
queue are the same in both builds (13 M7 shapes and 143 vias of each net
over the partition, read from both final databases); the cause of the
higher drop at the node has not been read. The IR rows of both tops are
in ``signoff/pending``.

Own checks of the base top (commit ccf8563)
-------------------------------------------

- Scan shift simulation: 54 of 54 chains (105 s). Four-state reset
  simulation: pass.
- Target check: 7 of 9 pass (utilization 77.7%, SLVT 0.9%, widest channel
  12.000 um, 0 unrouted nets, 0 M7 shapes in the corridors, pin sides and
  order). The clock skew between the top's registers and the partitions'
  fails: 55.4 ps at SS, 33.2 ps at FF against 30; the top's registers
  clock at 571.8 ps at SS, the slices' at 516.4 to 523.0 ps, the queue's
  at 545.6 ps. The tree stage's trunk stopped on placement estimates (top
  650.8 ps against the partitions' 641.0 ps).
- Flat timing (``scripts/flat_timing.sh``, 2 threads): func SS passes
  (setup +8.6, hold +10.0 ps), shift SS passes (hold +3.3 ps); func FF and
  shift FF miss hold by 6.3 ps (TNS -245.1 and -264.1 ps), from
  u_slice3's egress lane registers and the queue's head registers to the
  top's egress FIFO and arbiter registers: on the worst path the slice's
  register clocks at 316.9 ps and the top's at 379.6 ps at FF, the same
  skew as the target check's. Run 28's top read -3.0 ps at func FF in the
  same script.

Sign-off of the drop top
------------------------

``signoff run signoff/xbar_top.drop.toml -j 4 --record`` on the drop top
of commit 01a72d3 (restarted after the frozen table's change). It was
stopped in its DRC, about 110 minutes in, at the session's end, so it has
no verdict and wrote no figures to ``runs/signoff.csv``. Of the checks
that ended, all passed but two::

    FAIL  clocks       7 of 10 items passed, 2266 s
            fail slew/func/TT: 66.707 ps (at most 60), g_egress[0].u_egress.g_reply.reply_held[47]$_DFF_P_/CLK; 18 of 5702 pins over
            fail port_skew/func/FF/clk: 0.044859 ns (at most 0.04444), g_egress[0].u_egress.g_reply.reply_held[36]$_DFF_P_/CLK at 0.4078, mean 0.363; 1 of 1255 port registers over
    FAIL  ir           0 of 2 items passed, 2706 s
            fail drop/VDD: 1.5703 % (at most 1.5), 11 mV at u_queue (200.004, 156.015)
            fail drop/VSS: 2.0423 % (at most 1.5), 14.3 mV at u_queue (200.004, 155.978)

Passed: lock, size, structure, design, frozen, equivalence, placement,
crossings, LVS, RTL, grid, parasitics, electrical, slack (30 of 30),
corners, exceptions, constrained, SDC, power, coverage, bench, macros,
routing, gate-level and mutants. The clock miss sits in egress port 0's
configuration reply registers, which the base top's tree passes; its
cause has not been read. Only the IR row of the drop top is in
``signoff/pending``.
