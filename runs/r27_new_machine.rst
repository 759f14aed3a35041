Run 27: full rebuild on a replaced machine, and where the top's route violations are
====================================================================================

The build machine had been replaced, so every build was redone from a clean
clone. Partitions built side by side at 7 threads each from commit 0c854ee
(the flow of run 26), the top at 8 threads from commit c2381a9, which only
adds the router's violation report every fifth iteration to the top's
detailed route. The drop queue was started on the base queue's floorplan at
4 threads.

Partitions
----------

Queueing partition: every stage's figures equal run 26's (placement to
post-route repair, the same six dropped shorts and the same threshold swap,
routed WS 14.6 ps, hold -1.1 to +0.1 ps; post-route repair 5,859 s), and
its sign-off run reads the same figures::

    SIGNOFF PASS xbar_queue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.015388 hold_slack_ns=6.5e-05 power_mw=49.139

Slice: differs from run 25's build on this machine. Detailed route 0
violations (3,773 s), routed WS +5.4 ps, hold +5.2 ps, so the post-route
repair was not needed (run 25: routed -5.0 ps, repaired to +15.1 ps).
Sign-off::

    SIGNOFF PASS xbar_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.005385 hold_slack_ns=0.00373 power_mw=38.993

Setup margin at sign-off is 5.4 ps (run 26: 11.9 ps); the flow's
post-route repair only acts on a miss, so it kept the thinner block.

Top (flow of commit c2381a9)
----------------------------

Placement +54.3 ps (77.1%), tree +21.9 ps / hold +8.0 ps, global route
+20.8 ps / hold +8.7 ps after repair with no overflow, 1,353 s (run 26:
+52.4, +16.0/+2.4, +20.4/+7.8). Detailed route, violations after each
iteration::

    0: 8453   1: 979   2: 841   3: 499   4: 465   5: 457
    6: 432    7: 426   8: 425   9: 423  10: 386  11: 378

The report after iteration 10 (386 violations), sorted by kind, layer and
place (x < 1 um and x > 399 um are the die's west and east edges, where the
ingress and egress pins sit on M4)::

    51 Metal Spacing          M4  west edge  with VSS/VDD
    51 Lef58EolKeepOut        M4  west edge  with VSS/VDD
    47 Short                  M4  east edge  with VSS/VDD
    43 Short                  M4  west edge  with VSS/VDD
    19 Lef58CutSpacingTable   V3  west edge  with VSS/VDD
    25 Short/Spacing/EOL      M3  west edge  with VSS/VDD
    106 Short                 M6  columns and middle, half of them with VSS/VDD

First lines::

    violation type: Short
        srcs: net:VSS net:ing_data[112]
        bbox = (0.2480, 127.6980) - (0.3520, 127.7040) on Layer M4

About 250 of the 386 are port pins' access wires against the supply
shapes within 0.4 um of the die's edge: the pins and the grid's M3/M4
shapes share the edge. The M6 shorts sit along the M6 straps. The fix (pin
depth or the grid's edge shapes kept clear of the pin band) is for the
next run; the route was still running when this record was written, so its
end, the post-route repair, GDS and sign-off of the top are not in run 27.

Drop queue
----------

Built on the base queue's floorplan with the current flow: detailed route
5,462 s, routed WS +21.1 ps, hold +2.0 ps; its post-route repair (41 cells
changed, 82 nets) was running when this record was written. Its sign-off
has not run.
