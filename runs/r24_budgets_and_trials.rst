Run 24: port budgets on the wires, and trials on run 23's databases
===================================================================

Trials in scratch copies of run 23's build (clean clone of commit 2a56e6a),
each run by hand on one database, to find causes before the flow changed.
None of them is a flow result; the flow run that follows from them is
run 25.

Port budgets measured before the wires (the slice's hold miss)
----------------------------------------------------------------

The constraints measure each port's budget from the register nearest the
mean clock arrival (``at_mean_arrival`` of the sign-off's helper) when they
are read. Every flow stage from global routing on read the constraints
before any parasitics, so the flow chose that register on a network with
no wires, while sign-off reads its parasitics first.

Run 23's final slice, timed at FF alone with the flow's own extraction
(``final.spef``), in two sessions that differ only in the order of the
reads:

.. list-table::
   :header-rows: 1

   * - Order
     - Reference register
     - Worst hold
     - ``scan_in[2]`` to ``ingress[2].u_ingress.row[1]/SI``
   * - constraints, then parasitics (the flow until now)
     - ``ingress[0].u_ingress.row[144]``, 180.6 ps
     - +9.68 ps
     - +11.3 ps
   * - parasitics, then constraints (as sign-off)
     - ``egress[4].u_egress.row[151]``, 169.0 ps
     - -0.26 ps
     - -0.26 ps

Read in sign-off's order, the flow's timing equals sign-off's on that
endpoint to the hundredth of a picosecond. The capture clock is 211.8 ps in
both. Run 23's record put the difference down to the extraction; that was
wrong, the two extractions agree on this path (the cut layers' resistances
are set in the database in both).

On run 23's top (global-routed database, placement estimates, both
corners), the same change of order moves the reference register from
``g_ingress[0].u_ingress.lane_data[13]`` to
``g_ingress[2].u_ingress.lane_data[62]``, and the worst setup slack from
+15.7 to +45.9 ps and the worst hold slack from +10.0 to -6.4 ps. The top's
port paths (run 18's largest class) were therefore judged against budgets
some 30 ps off in the flow.

The flow now reads the constraints after the placement estimate at global
routing, and after the extracted wires in the post-route repair, its
extraction and the finishing stage (``read_constraints_on_spef``).

Post-route repair of run 23's slice in the new order
----------------------------------------------------

The eco stage with the new order, on run 23's routed slice (4 threads):

::

    eco: routed WS -2.9 ps, hold WS -1.5 ps
    eco: 51 cells changed, 105 nets to route again
    eco: repaired WS 5.4 ps, hold WS 7.2 ps
    eco: 105 nets routed again, 0 violations, 2003 s

The finishing stage and sign-off's timing group (``--only slack``) on the
result::

    figures: setup_slack_ns=-2.1e-05 hold_slack_ns=0.006681
    SIGNOFF FAIL xbar_slice (not signed off): failed: slack

Hold at FF passes (+6.7 ps). Setup misses by 0.02 ps at SS on
``cmd_row[11]`` to ``bank[1].u_bank.address[3]``, whose path runs through
five hold buffers and the port's input buffer; its hold at FF is +18.7 ps.
The repair's hold buffers take a path's setup slack down to zero, not to a
margin. The repairs now keep the setup margin (``-setup_margin``) when they
insert hold buffers, in the tree, global-route and post-route stages.

Slice clock slew
----------------

The slice's worst clock slew in run 23 (59.59 ps at TT against 60) is at
``cmd_shift_beat_q[0]``, one of 24 registers on one BUFx4 that the clock
balancing inserted (``clock_balance_4_04307``, 18.1 to 21.1 fF), that
register 30 um from the rest. The balancing now gives each buffer at most
12 registers, split along x.

Top detailed routing
--------------------

Run 23's top route (8 threads) had stalled before the session stopped it:
iterations 29 to 46 each left 82 or 83 violations, the stubborn-tile
iterations taking 13 to 18 minutes each. At iteration 29::

    Viol/Layer          M4     M5     M6
    EOL                  0      4      1
    Metal Spacing        1      4      1
    Short               47      9      7
    eolKeepOut           0      9      0

The same global route was routed again with the iterations capped at 30 to
obtain the router's violation report. That run was stopped by the kernel
for memory at iteration 27 (95 violations), while two partition routes of
run 25 and a drop-revision repair shared the machine::

    Out of memory: Killed process 25136 (openroad.bin) total-vm:17240760kB,
    anon-rss:15416836kB

A top route peaks near 28 GB, a partition route at 12 to 20 GB and a
post-route repair at 13 GB on this 48 GB machine, so ``make signoff`` now
builds the drop top only after the base top's sign-off, and no top route
runs beside two partition routes. The violation report was not obtained;
the flow instead stops the top's router at iteration 30 and routes the nets
that the remaining violations name again (``route_end_iter``, repair
passes in the route stage). Neither has run on a top yet.

Drop revision's queue
---------------------

``make drop LEVEL=xbar_queue`` (4 threads) on run 23's base floorplan, with
the restructured RTL patch and the flow of run 23 (the constraints still
read before the wires):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - +22.0 ps, 48.2%
   * - Tree
     - -1.9 ps, hold +4.7 ps, 51.1%
   * - Global route
     - -23.3 ps, hold -6.4 ps before repair; +9.5 ps, hold +2.6 ps after, no overflow
   * - Detailed route
     - 0 violations, 4,674 s
   * - Post-route repair
     - routed +10.3 ps, hold -1.1 ps; 54 cells changed, 107 nets to route again

The repair was stopped once by the kernel for memory (see above) and run
again from the routed block. Sign-off of the result
(``signoff/xbar_queue.drop.toml`` of commit 9aa287a, whose queue bench had
only ``+test=workload`` and ``+test=queue``) had passed 24 checks and
failed none when this record was written, among them::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed

IR, DRC, mutants and the rest were still running.

