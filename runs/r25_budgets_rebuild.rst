Run 25: make signoff with the budgets read on the wires
========================================================

``make signoff`` on a clean clone, started at commit 2b6f180 and restarted
at commit 1df190a once the slice's first global route had shown the cause
below. The floorplan and placement stamps of both partitions were kept from
the first start, since their inputs did not change. Commit b9287d2, which
adds only the top's router setting, was pulled into the clone before the
top's first stage. The partitions ran at 7 threads each, side by side, and
the top at 8.

Flow changes against run 23:

- The constraints are read after the wires from global routing on
  (run 24), so the port budgets count from the register that sign-off
  takes.
- The repairs keep the setup margin when they insert hold buffers, in the
  tree, global-route and post-route stages.
- The post-route repair starts below 5 ps of hold, not below zero.
- Clock balancing buffers at most 12 registers each.
- The route stage routes the nets of any violations that the router leaves
  again, in up to two passes (not needed on either partition).

Why the hold buffers keep a margin
----------------------------------

At the first start, the slice read -17.8 ps after global-route repair
(run 23: -0.9 ps). The worst paths were port inputs to the banks' address
registers, through five hold buffers::

    cmd_row[24] (in)                               968.5
    hold5805 hold5674 hold5806 hold4985 (BUFx2)   1083.8
    input3471 (BUFx4)                             1123.3
    hold4986 (BUFx2)                              1153.9
    bank[3].u_bank.address[0]/D   required 1130.3  slack -23.6

The capture register's clock comes 60 ps before the reference register's
at SS once both are derated, so the window between hold at FF and setup at
SS is narrow, and each repair that inserted a hold buffer took the path's
setup slack down to zero. With the margin, the slice read +2.4 ps after
global-route repair.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - Queueing partition
   * - Placement
     - +22.9 ps, 49.9%
     - +14.3 ps, 45.4%
   * - Tree
     - +16.2 ps, hold +0.4 ps, 52.0%
     - +18.2 ps, hold +4.8 ps, 48.2%
   * - Global route, after repair
     - +2.4 ps, hold -4.0 ps, no overflow
     - +8.8 ps, hold +1.0 ps, no overflow
   * - Detailed route
     - 0 violations, 3,524 s
     - 0 violations, 3,352 s
   * - Post-route repair
     - routed -5.0, hold +3.3 ps; repaired +15.1, hold +3.3 ps (54 nets)
     - routed +14.6, hold -1.1 ps; repair dropped, routed block kept
   * - Final (flow's extraction)
     - +15.1 ps, hold +3.3 ps, 52.1%, 23,103 logic cells
     - +14.6 ps, hold -1.1 ps, 48.3%, 27,358 logic cells

Sign-off of the partitions (``build/signoff/xbar_slice``,
``build/signoff/xbar_queue``, 4 threads each)::

    xbar_slice  fail pending/hold/*/FF: nothing fails under the pending row
                xbar_slice:slack:hold/*/FF: remove the row
                figures: setup_slack_ns=0.011874 hold_slack_ns=0.00032
                power_mw=38.999 clock_slew_ps=32.1 ir_drop_pct=0.73
    SIGNOFF FAIL xbar_slice (not signed off): 27 passed; failed: slack

    xbar_queue  fail hold/func/FF: -0.001102 ns (at least 0),
                u_pointer_bank1.staging[0].tail_entry[5].value[9]$_DFF_P_/QN to
                u_pointer_bank1.stage_row[117]$_DFF_P_/SI; 1 of 10282 endpoints miss
                fail power_mw: 49.139, recorded as 48.091 (within 0.962)
    SIGNOFF FAIL xbar_queue (not signed off): 26 passed; failed: slack, record

The slice meets every check, and its hold at FF, run 23's miss, now
passes, so the pending row that the run still carried was the only
failure; the row is removed, and the slice was signed off again from the
same build with the updated list. The slice's clock slew fell from 59.59
to 32.1 ps with the smaller balancing groups. The queue's hold miss is the
flow's own figure for its routed block (-1.1 ps), which sign-off now
reproduces. Its power moved 2.2% with the new flow and was recorded again
(``--only power --record``).

The queue's repair read +17.1 ps and hold +9.0 ps, but its router stopped
once (DRT-1231), and the second pass, with 2,979 nets routed again, left 6
violations, so the stage kept the routed block as it should. The
post-route repair now routes the nets of such violations again before the
repair is judged; that has not run yet.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 23
     - Run 25
   * - Floorplan
     - not recorded
     - 76.6%
   * - Placement
     - +51.3 ps, 77.0%
     - +50.4 ps, 77.0%
   * - Tree, before repair
     - not recorded
     - -45.9 ps, hold -117.6 ps (1,202 hold endpoints)
   * - Tree, after repair
     - +4.2 ps, hold +6.7 ps
     - +21.0 ps, hold -10.0 ps, 77.5%

Read on the wires, the top's port registers show the clock spread that run
18's sign-off reported. The ingress data registers of port 5 are clocked
82 ps after the reference register at FF (406.2 against 323.9 ps, derated),
so every data input needs about 98 ps of delay there. The tree's repair
gave ``ing_data[334]`` six hold buffers beside the input buffer and
stopped at -10.0 ps (RSZ-0064). The cure is at the clock, not in more
hold buffers: the port registers must be clocked near the mean arrival.

After global routing the top reads -293.5 ps, hold -260.2 ps before repair
and -146.0 ps, hold -68.2 ps after it (no overflow, 3,383 s). Read on the
global-routed database with placement estimates, the reference register is
``u_config_decoder.entry_tag[8]``, and the worst setup paths are the
ingress data inputs of port 4, which the tree and global-route repairs
padded with hold buffers despite the setup margin::

    ing_data[310] (in)                              971.6
    17 x BUFx2 hold buffers and input9150 (BUFx4)  1553.8
    g_ingress[4].u_ingress.lane_data[54]/D   required 1407.3  slack -146.5

The top's registers are clocked about 590 ps after the root at SS, to meet
the partitions' insertion, so the 5% derates on the part of the tree that
a port register does not share with the reference register open a window
of some 60 ps, on top of the gated ingress branches' own lateness. The
next step is the top's tree: port registers clocked from the reference
register's branch or near the mean, so that the port paths need no hold
padding. The top's detailed routing (iterations capped at 30, then repair
passes) was running at the stop.

Not run
-------

The top's detailed routing, post-route repair, GDS and sign-off; the
slice's west-column IR run; flat timing, the scan shift and reset
simulations and the own targets checks on this build; the drop queue of
this run (started beside the top) and the drop top.

