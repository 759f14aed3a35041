run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01,e58c2ea,xbar_slice,synthesis,,,,,,8726,20702,NUM_BANKS 4 chosen; 5 gives 24059 and 6 gives 27035 cells
01,e58c2ea,xbar_queue,synthesis,,,,,,,44730,twice the plan
01,e58c2ea,xbar_top,synthesis,,,,,,,16555,
02,538fa13,xbar_slice,placement,11.6,0.0,not run,not run,not run,3622.5,19492,utilization 55.8%; ideal clock
03,5ff8505,xbar_queue,placement,-257.6,-203564.7,not run,not run,not run,5708.7,43670,first queue RTL; utilization 71.1%
03,9fb4fbc,xbar_queue,placement,19.1,0.0,not run,not run,not run,3767.2,24134,smaller queue RTL; utilization 55.7%
04,5ff8505,xbar_top,placement,-308.1,-57817.9,not run,not run,not run,3638.6,19089,scheduler write loop
04,538fa13,xbar_top,placement,-53.9,-456.8,not run,not run,not run,3694.0,19432,rst_n to egress valid; cmd_row of bank 3
05,b817e2e,xbar_top,placement,-18.2,-67.1,not run,not run,not run,3600.7,18937,signal wires estimated on M5
07,fb1c7cb,xbar_slice,clock tree,-189.4,-45484.3,2.0,not run,not run,,25770,stock tree; skew 236 ps; ing_valid into gate enables
07,fb1c7cb,xbar_queue,clock tree,-48.4,-1839.5,-12.5,not run,not run,,28467,stock tree; skew 266 ps
07,9a9434a,xbar_slice,clock tree,8.4,0.0,6.8,not run,not run,,25320,pin registers; ICGx2; balanced 64 ps; 3193 hold buffers on scan_en
08,843d00b,xbar_slice,global route,-544.0,,-176.4,2153,not run,,26345,overflow over bank 1 on M6 and M4
08,843d00b,xbar_slice,global route,-831.9,,-239.2,5097,not run,,26345,region adjustment 0.05 over macros; worse; stopped
09,4cb4b2d,xbar_top,placement,-28.3,-316.3,not run,not run,not run,,,partition views from intermediate databases; utilization 75.7%
09,4cb4b2d,xbar_top,clock tree,-216.3,,-119.7,not run,not run,,,builder balancing; registers 250 ps after partitions; hold repair stopped at 8412 buffers
10,d0dea3c,xbar_top,landing checks,,,,,,,,bench 12 of 12; coverage 99.66% lines 99.63% branches; mutants 30/30 20/20
11,4108815,xbar_queue,signoff,-4.9,-4.9,4.3,0,162,4282.1,24777,SIGNOFF FAIL; 16 passed; routing lvs drc gatesim coverage mutants ir slack electrical design
09,bbf980a,xbar_top,clock tree,-108.8,-1425.0,6.6,not run,not run,,,repeated feeds and sized trunk; utilization 76.3%
09,bbf980a,xbar_top,global route,-1295.5,,-495.0,0,not run,,,no overflow on M2 to M7; stopped during repair
12,24353c9,xbar_slice,placement,24.2,0.0,not run,not run,not run,3766.0,20608,regions did not hold the rows; row flops fixed in arrays west and east; utilization 56.6%
12,24353c9,xbar_slice,clock tree,-1.1,-2.1,-3.9,not run,not run,,25726,3798 hold buffers; utilization 60.2%
12,24353c9,xbar_slice,global route,7.7,,-10.5,0,not run,,,no overflow (2153 edges in run 08)
12,24353c9,xbar_slice,detailed route,,,,0,0,,,64 iterations; 3628 s
12,24353c9,xbar_queue,detailed route,,,,0,0,,,64 iterations; 2723 s; edge pin violations of run 11 gone
13,e0631f9,xbar_top,clock tree,4.5,0.0,-16.8,not run,not run,,,early views; partitions equalised; top registers at 644.8 ps
13,e0631f9,xbar_top,global route,-427.2,,-59.1,0,not run,,,early views; M8 in range at no capacity; before repair
13,e0631f9,xbar_top,global route,-137.6,,-3.4,0,not run,,,early views; after repair; scan enable timed at clk
14,e0631f9,xbar_queue,post-route repair,-13.2,,4.3,0,0,,,flow extraction of the routed block; 4889 nets rerouted
14,e0631f9,xbar_queue,signoff,-9.3,,9.1,0,0,4285.9,24777,SIGNOFF OPEN; 24 passed; open ir slack electrical; 47.2 mW
14,7019f15,xbar_slice,post-route repair,-30.1,,-18.4,0,0,,,repair rerouted 1245 nets into detours (-327 ps at sign-off); routed block kept
14,7019f15,xbar_slice,signoff,-30.1,,-18.4,0,0,4329.6,21421,SIGNOFF FAIL; 22 passed; routing ir slack clocks electrical; 39.6 mW
15,e0631f9,xbar_top,placement,27.5,0.0,not run,not run,not run,3736.1,19254,final partition views; utilization 75.7%
15,e0631f9,xbar_top,clock tree,-7.8,-23.7,-14.4,not run,not run,,26703,partitions' registers 629.7 to 662.4 ps; top registers 645.1 ps
15,e0631f9,xbar_top,global route,-86.8,,-14.1,0,not run,,,after repair; -132.8 ps before
16,c17057d,xbar_top,post-route repair,-30.6,,4.2,0,3,,,flow extraction; 57 resized and 1 hold buffer; 755 nets routed again; guard run by hand
16,1c0b92e,xbar_top,finish,-30.6,-220.1,4.2,,3,,28537,utilization 76.5%; timed on the written SPEF
16,1c0b92e,xbar_top,signoff,-46.5,-622.3,5.5,0,3,4429.8,17216,SIGNOFF FAIL; 23 passed; routing ir slack clocks electrical levels; IR 34.6%; 225.3 mW
16,1c0b92e,all,flat timing,-149.3,-2091.8,-18.4,,,,,top and run 14 partitions; func SS and FF; shift leaves 27042 gated endpoints untimed
16,1c0b92e,all,scan shift and reset simulation,,,,,,,,54 of 54 chains pass; reset outputs known from cycle 18
17,633bd61,xbar_queue,clock tree,1.8,0.0,2.1,not run,not run,,26656,997 hold buffers (1945 in run 12); utilization 59.6%
17,633bd61,xbar_queue,global route,1.4,,-0.4,0,not run,,,
17,633bd61,xbar_queue,detailed route,,,,0,0,,,18 iterations; 2988 s at 4 threads
17,1c0b92e,xbar_queue,post-route repair,-10.3,,8.6,0,0,,,routed -16.6 and hold -6.4; 113 nets routed again
17,1c0b92e,xbar_queue,signoff,-3.1,,9.5,0,0,4206.4,24777,SIGNOFF OPEN; 23 passed; open ir slack electrical; IR 2.50%; 47.2 mW
17,c17057d,xbar_slice,placement,5.1,0.0,not run,not run,not run,,20620,rows cut around the banks; chains kept on one gated clock; utilization 56.9%
17,c17057d,xbar_slice,clock tree,-2.8,-11.3,-1.4,not run,not run,,23229,1257 hold buffers (3798 in run 12); utilization 59.4%
17,c17057d,xbar_slice,global route,-7.3,,-9.9,0,not run,,,205 hold buffers (537 in run 12)
17,c17057d,xbar_slice,detailed route,,,,0,0,,,13 iterations; 6627 s at 4 threads
17,1c0b92e,xbar_slice,post-route repair,-0.8,,-7.1,0,0,,,routed -55.4 and hold -6.7; 384 nets routed again; utilization 59.5%
17,1c0b92e,xbar_slice,signoff,-3.2,-30.9,-1.1,0,0,4141.0,21421,SIGNOFF OPEN; 22 passed; open ir slack clocks electrical; IR 1.42%; 39.6 mW
18,420baa0,xbar_top,clock tree,2.9,0.0,2.9,not run,not run,,,attempt 1: clock leaf split of 14 nets (41 buffers); register spread 127.7 ps after balancing
18,420baa0,xbar_top,global route,-2079.0,,-217.0,8,not run,,,attempt 1 before repair; 618950 um; hold repair stalled on 1808 endpoints; stopped
18,8c1aef2,xbar_top,global route,-1801.0,,-375.0,9,not run,,,attempt 2 (design-wide slew limit kept) before repair; 615139 um; stopped
18,13d794e,xbar_top,placement,24.7,0.0,not run,not run,not run,3734.4,19240,utilization 75.7%
18,13d794e,xbar_top,clock tree,6.8,0.0,7.2,not run,not run,,23858,partitions' registers 631.8 to 662.4 ps; top registers 647.8 ps; utilization 76.1%
18,13d794e,xbar_top,global route,-45.5,,-12.8,0,not run,,,after repair; -235.2 and hold -42.3 before; 527356 um
18,13d794e,xbar_top,detailed route,,,,0,1,,,3402 s at 8 threads; M6 short at u_queue's east edge
18,13d794e,xbar_top,post-route repair,-2.4,,5.0,0,29,,,routed -17.8 and hold -17.4; DRT-0206 then 3963 nets routed again; 28 new violations at the west edge's ing_data pins
18,13d794e,xbar_top,finish,-2.4,-2.6,5.0,,29,4384.2,25014,utilization 76.3%; timed on the written SPEF
19,8afcbdb,xbar_queue,floorplan,,,,,,,,attempt 1: M6 straps of 0.432 um refused (PDN-0114)
19,ed784f9,xbar_queue,placement,,,,,,,,attempt 1: taps outside rows under the strip blockage (DPL-0033)
19,8afcbdb,xbar_slice,global route,-32.9,,4.4,0,not run,,,attempt 1: BUFx8 balance buffers; cmd_shift_beat group 71 ps early after ten steps; stopped
19,f0fa694,xbar_slice,global route,-11.0,,2.0,0,not run,,,attempt 2: balance delay ahead of the strong buffer converged; stopped with the queue
19,f0fa694,xbar_queue,clock tree,-39.3,-245.5,3.7,not run,not run,,,attempt 2: balance delay ahead of the strong buffer did not converge in 16 steps; stopped
19,038bc73,xbar_slice,global route,-23.8,,-4.4,0,not run,,,attempt 3: balance buffers swapped to BUFx8 after balancing; cmd_shift_beat 64 ps early; stopped
19,038bc73,xbar_queue,clock tree,-38.6,-46.6,2.0,not run,not run,,,attempt 3: head_cell[30] launched 73 ps late behind a 142 um leaf net; stopped
19,9c6136f,xbar_slice,placement,5.1,0.0,not run,not run,not run,3804.2,20608,utilization 56.8%; scan enable leaves by place
19,9c6136f,xbar_slice,clock tree,3.0,0.0,2.8,not run,not run,,23008,balance converged in 8 steps (spread 62.3 ps); 660 of 1124 clock buffers moved onto straps; utilization 59.2%
19,9c6136f,xbar_slice,global route,-1.1,,-1.9,0,not run,,,after repair; -18.3 and hold -20.9 before
19,9c6136f,xbar_slice,detailed route,,,,0,0,,,3372 s at 7 threads
19,9c6136f,xbar_slice,post-route repair,0.3,,-6.4,0,0,,,routed -30.3 and hold -2.1; 343 nets routed again; 1428 s
19,9c6136f,xbar_slice,finish,0.3,0.0,-6.4,,0,4223.4,23330,utilization 59.4%
19,bb5cb0c,xbar_queue,placement,18.2,0.0,not run,not run,not run,3888.5,24434,utilization 56.7%; count macros on the feed columns; pointer banks at the top edge
19,bb5cb0c,xbar_queue,clock tree,-9.2,-9.2,-4.7,not run,not run,,26960,leaf clusters of 30 um; balance stopped after 10 steps (spread 69.3 ps); utilization 59.8%
19,bb5cb0c,xbar_queue,global route,-13.3,,0.7,0,not run,,,after repair; -41.3 and hold -11.4 before
19,bb5cb0c,xbar_queue,detailed route,,,,0,0,,,2171 s at 7 threads
19,bb5cb0c,xbar_queue,post-route repair,-11.1,,2.9,0,0,,,routed -19.5 and hold -2.1; 98 nets routed again; 960 s
19,bb5cb0c,xbar_queue,finish,-11.1,-11.1,2.9,,0,4300.3,27217,utilization 60.0%; head_cell[18] to its output
20,1de9093,xbar_top,placement,-7.2,-7.2,not run,not run,not run,3726.3,19224,on run-19 views; scan enable leaves by place; utilization 75.7%
20,1de9093,xbar_top,clock tree,2.8,0.0,8.7,not run,not run,,23485,32 of 64 gates moved earlier; registers' spread 50.1 ps after balancing (93.6 in run 18); utilization 76.1%
20,1de9093,xbar_top,global route,-89.1,,-14.2,0,not run,,,after repair; -269.4 and hold -39.9 before; 506656 um; no overflow in the router's final table (the stage's count of 9 read a report left from an earlier run); stopped before detailed routing
21,97b4525,xbar_slice,placement,22.9,0.0,not run,not run,not run,3809.0,20561,182 x 104 um outline; utilization 49.9% (49.4% at floorplan)
21,97b4525,xbar_slice,clock tree,11.4,0.0,9.4,not run,not run,,22874,balance converged in 6 steps (spread 31.9 ps); utilization 51.9%
21,97b4525,xbar_slice,global route,11.2,,3.8,0,not run,,,after repair; -34.1 and hold -1.2 before
21,97b4525,xbar_slice,detailed route,,,,0,0,,,2535 s at 7 threads
21,97b4525,xbar_slice,post-route repair,15.1,,9.8,0,0,,,routed -7.9 and hold 6.7; 29 nets routed again; 938 s
21,97b4525,xbar_slice,sign-off,17.7,0.0,1.8,,0,4079.0,22956,SIGNOFF PASS (28 checks); utilization 52.0%; IR 0.73%; clock slew 58.65 ps; 38.8 mW
21,97b4525,xbar_queue,placement,21.7,0.0,not run,not run,not run,3899.9,24480,284 x 56 um outline; head and pop registers in an east array; utilization 45.4% (44.8% at floorplan)
21,97b4525,xbar_queue,clock tree,5.6,0.0,6.7,not run,not run,,26754,balance converged in 9 steps (spread 61.3 ps); utilization 47.8%
21,97b4525,xbar_queue,global route,-80.5,,-20.6,0,not run,,,after repair (-35.4 and hold -20.4 before); pop registers in the east array to pointer bank 1
21,97b4525,xbar_queue,detailed route,,,,0,0,,,2070 s at 7 threads
21,97b4525,xbar_queue,post-route repair,15.9,,2.4,0,0,,,routed -0.1 and hold 2.9; 113 nets routed again; 1058 s
21,97b4525,xbar_queue,sign-off,11.3,0.0,5.2,,0,4210.3,27004,not recorded; fails clocks at pop_q: port skew 47.0 ps and clock slew 105.5 ps (TT); utilization 47.9%; IR 0.94%; 47.4 mW
21,97b4525,xbar_queue drop revision,placement,-111.9,-1516.1,not run,not run,not run,4356.0,27769,drop patch in the base outline; utilization 48.3% (47.6% at floorplan); desc_fanout to u_root.entry_kept
22,3f55aeb,xbar_top,floorplan,,,,,,,,400 x 312 um; widest channel 12.000 um; 8 corridors of 17 um (34%); utilization 76.5%
22,3f55aeb,xbar_top,placement,-4.8,-20.0,not run,not run,not run,3953.0,20737,on run 21's first views; reply registered; utilization 76.9%
22,3f55aeb,xbar_top,clock tree,-50.9,-1524.3,8.3,not run,not run,,25058,balance converged in 8 steps (spread 49.4 ps); utilization 77.3%
22,3f55aeb,xbar_top,global route,-132.6,,-0.5,0,not run,,,after repair; -189.7 and hold -51.6 before; rst_n to egr_valid through a shared reset gate at x 120 um; stopped
22,3f55aeb,xbar_top trial A,global route,-81.9,,-4.4,0,not run,,,old RTL and run 19 views; rst_n to ing_ready and scheduler read arbitration across the die
22,3f55aeb,xbar_top trial B,global route,-113.8,,-21.1,0,not run,,,scheduler read request registers fixed west: scheduler paths gone
22,3f55aeb,xbar_top trial C,global route,-64.6,,-17.6,0,not run,,,B and core_rst_n register fixed on the centre line; arbiter pulled west
22,3f55aeb,xbar_top trial D,global route,-139.8,,-17.9,0,not run,,,C and arbiter registers fixed east; reset gate moved again
21,f3ca635,xbar_queue,global route,-3.6,,-0.5,0,not run,,,second build with the pop registers free; -11.0 and hold -10.3 before repair
21,f3ca635,xbar_queue,sign-off,18.2,0.0,0.1,,0,4239.4,27294,SIGNOFF OPEN (27 checks); clock slew 67.5 ps at TT on a 67 um leaf; utilization 48.1%; IR 0.97%; 47.4 mW
21,c69aaa8,xbar_queue,clock tree,10.6,0.0,8.1,not run,not run,,26881,third build; leaf clusters of 16 sinks; balance stopped after 10 steps; utilization 47.9%
21,c69aaa8,xbar_queue,global route,-6.7,,-5.5,0,not run,,,after repair; -22.3 and hold -1.7 before
21,c69aaa8,xbar_queue,detailed route,,,,0,0,,,1508 s at 7 threads; routed 5.3 and hold 1.3; post-route repair not needed
21,c69aaa8,xbar_queue,sign-off,12.1,0.0,1.3,,0,4230.0,26975,SIGNOFF PASS (28 checks); clock slew 56.4 ps; utilization 48.0%; IR 0.95%; 48.1 mW
22,a1f15b4,xbar_top trial E,global route,-59.3,,-3.8,0,not run,,,crossings registered in RTL; reset and egr_ready groups gone; scheduler's held_cell registers placed east
22,b21de0e,xbar_top trial F,global route,-31.1,,5.0,0,not run,,,E and the scheduler's request registers fixed west; only rst_n to the west port flags (16) and one gate enable miss
23,2a56e6a,xbar_slice,global route,-0.9,,4.1,0,not run,,,make signoff on a clean clone on a new machine; after repair; -54.1 and hold -4.1 before
23,2a56e6a,xbar_slice,detailed route,,,,0,0,,,5874 s at 7 threads; routed -2.9 and hold 6.0
23,2a56e6a,xbar_slice,post-route repair,15.8,,9.7,0,0,,,11 cells changed; 22 nets routed again; 1860 s
23,2a56e6a,xbar_slice,sign-off,20.5,0.0,-0.3,,0,4080.0,22972,SIGNOFF FAIL (27 of 28 checks); hold -0.26 ps at FF on scan_in[2] to the first flop of chain 2; clock slew 59.59 ps; utilization 52.0%; IR 0.73%; 38.8 mW
23,2a56e6a,xbar_queue,global route,-6.7,,-5.5,0,not run,,,after repair; -22.3 and hold -1.7 before; as run 21's third build
23,2a56e6a,xbar_queue,detailed route,,,,0,0,,,4424 s at 7 threads; routed 5.3 and hold 1.3; post-route repair not needed
23,2a56e6a,xbar_queue,sign-off,12.1,0.0,1.3,,0,4230.0,26975,SIGNOFF PASS (28 checks); utilization 48.0%; 48.1 mW
23,2a56e6a,xbar_top,placement,51.3,0.0,not run,not run,not run,,,on run 23's views; utilization 77.0%
23,2a56e6a,xbar_top,clock tree,4.2,0.0,6.7,not run,not run,,,utilization 77.5%
23,2a56e6a,xbar_top,global route,-31.6,,2.1,0,not run,,,after repair; -72.2 and hold -25.5 before
23,2a56e6a,xbar_top reset spine trial,global route,-58.8,,-22.3,0,not run,,,flow of 2a56e6a with seven dont_touch BUFx12f repeaters on rst_n at 4 threads; -94.8 and hold -43.3 before repair; worse than run 23
24,2a56e6a,xbar_slice trial,sign-off slack,-0.02,,6.7,,0,,,"run 23's routed slice, eco stage with the constraints read after the wires; sign-off --only slack: hold at FF passes, setup -0.02 ps at SS behind five hold buffers"
24,2a56e6a,xbar_top trial,detailed route,,,,0,95,,,"run 23's global route routed again capped at 30 iterations; stopped by the kernel for memory at iteration 27"
24,9aa287a,xbar_queue drop trial,placement,22.0,0.0,,,,,,"restructured patch on run 23's base floorplan, flow of run 23, 4 threads; utilization 48.2%"
24,9aa287a,xbar_queue drop trial,clock tree,-1.9,-2.6,4.7,,,,,utilization 51.1%
24,9aa287a,xbar_queue drop trial,global route,9.5,,2.6,0,,,,after repair; -23.3 and hold -6.4 before
24,9aa287a,xbar_queue drop trial,detailed route,,,,,0,,,4674 s
24,9aa287a,xbar_queue drop trial,post-route repair,12.5,,6.2,,0,,,"routed +10.3, hold -1.1; 107 nets routed again"
25,1df190a,xbar_slice,placement,22.9,0.0,,,,3809.0,20561,utilization 49.9%; placement and floorplan stamps from the first start of run 25 at 2b6f180 with the same inputs
25,1df190a,xbar_slice,clock tree,16.2,0.0,0.4,,,,,utilization 52.0%; hold buffers keep 20 ps of setup
25,1df190a,xbar_slice,global route,2.4,,-4.0,0,,,,after repair; -31.5 and hold -15.0 before
25,1df190a,xbar_slice,detailed route,,,,,0,,,3524 s
25,1df190a,xbar_slice,post-route repair,15.1,0.0,3.3,,0,4206.0,23103,"routed -5.0, hold +3.3; 54 nets routed again; utilization 52.1%"
25,1df190a,xbar_queue,placement,14.3,0.0,,,,3899.6,24462,utilization 45.4%
25,1df190a,xbar_queue,clock tree,18.2,0.0,4.8,,,,,utilization 48.2%
25,1df190a,xbar_queue,global route,8.8,,1.0,0,,,,after repair; -38.8 and hold -3.6 before
25,1df190a,xbar_queue,detailed route,,,,,0,,,3352 s
25,1df190a,xbar_queue,post-route repair,14.6,0.0,-1.1,,0,4345.8,27358,"routed block kept: the repair read +17.1, hold +9.0 but left 6 router violations after the router stopped once (DRT-1231) and 2,979 nets were routed again; utilization 48.3%"
25,b9287d2,xbar_top,placement,50.4,0.0,,,,,,utilization 77.0%
25,b9287d2,xbar_top,clock tree,21.0,0.0,-10.0,,,,,"utilization 77.5%; 1,202 hold endpoints before repair; ingress data ports need about 98 ps at FF against the reference register"
25,b9287d2,xbar_top,global route,-146.0,,-68.2,0,,,,"after repair; -293.5 and hold -260.2 before; ingress data inputs behind up to 17 hold buffers"
26,9b169dd,xbar_top,placement,52.4,0.0,,,,4102.0,21634,"utilization 77.0%; 511 ingress data registers fixed beside their pins for global placement"
26,9b169dd,xbar_top,clock tree,16.0,0.0,2.4,,,,27128,"utilization 77.5%; -53.6 and hold -71.7 before repair"
26,9b169dd,xbar_top,global route,20.4,,7.8,0,,,,"after repair, resistance-aware layers; -15.0 and hold +5.8 before; 1435 s"
26,596542e,xbar_queue,post-route repair,14.6,0.0,-1.1,,0,,,"repair (+17.1, hold +9.0) dropped again: its router left 6 shorts on the same 11 nets through both repair passes; 5698 s"
26,80f702c,xbar_queue,post-route repair,14.6,0.0,0.1,,0,,,"same repair dropped again; one scan flop swapped from LVT to RVT, no new wires; 6184 s"
26,49fef3f,xbar_queue,sign-off,15.4,,0.065,,0,4268.0,,"SIGNOFF PASS, 29 checks; hold at FF on an internal path; IR 0.95%; power 49.1 mW"
26,596542e,xbar_slice,sign-off,11.9,,0.32,,0,4091.6,,"SIGNOFF PASS, 29 checks (run 25's build); IR 0.73% east, 0.61%/0.65% west column's sources"
27,0c854ee,xbar_slice,detailed route,5.4,0.0,5.2,,0,,,"new machine; post-route repair not needed; 3773 s"
27,0c854ee,xbar_slice,sign-off,5.4,,3.73,,0,4089.2,,"SIGNOFF PASS, 29 checks; differs from run 25's build on the replaced machine"
27,0c854ee,xbar_queue,sign-off,15.4,,0.065,,0,4268.0,,"SIGNOFF PASS, 29 checks; every stage equals run 26"
27,c2381a9,xbar_top,global route,20.8,,8.7,0,,,,"after repair, no overflow, 1353 s"
27,c2381a9,xbar_top,detailed route,,,,,378,,,"at iteration 11, still running; about 250 of 386 at iteration 10 are port pins against supply shapes at the die's edge"
28,37620af,xbar_slice,post-route repair,8.5,,3.8,,0,,,"routed +8.5/+3.8; no flop to swap; buffer repair (+15.1/+3.8) dropped as no better; 839 s"
28,37620af,xbar_slice,sign-off,8.57,,2.88,,0,4084.8,23014,"SIGNOFF PASS, 29 checks; IR 0.73% east, 0.65% west"
28,37620af,xbar_queue,post-route repair,14.6,0.0,0.1,,0,,,"threshold swaps first: one scan flop to RVT, no buffer repair, 237 s (runs 25-27: about 1.6 h)"
28,37620af,xbar_queue,sign-off,15.39,,0.065,,0,4268.0,27358,"SIGNOFF PASS, 29 checks; same block as runs 26 and 27"
28,37620af,xbar_queue drop,detailed route,,,,,0,,,"2450 s, on the base floorplan"
28,37620af,xbar_queue drop,sign-off,21.93,,2.25,,0,4757.9,30921,"SIGNOFF PASS, 29 checks, frozen floorplan passes; 51.4% routed"
28,37620af,xbar_top,floorplan,,,,,,,,"M5 straps one pitch in left the east edge's strap at 399.9 um; stopped at the tree"
28,352f471,xbar_top,global route,21.5,,5.6,0,,,,"M5 offset 2.7 um (first route); after repair, no overflow"
28,352f471,xbar_top,detailed route,,,,,59,,,"first route, offset 2.7 um: 132 at iteration 5, 59 at 30; none at the die's edges; 28 beside slice M5 pins, 27 M7 wires down on M6 inside partition edges"
28,4fcfca9,xbar_top,global route,23.9,,4.4,0,,,,"second route: grid edge pairs out, grid halo 0.5 um, M7 keep-outs; after repair, no overflow"
28,4fcfca9,xbar_top,detailed route,,,,,11,,,"second route: 20 at iteration 10, 11 at 26; 10 are M7 wires down on M6 inside partition edges"
28,4fcfca9,xbar_top,post-route repair,18.3,,-29.0,,11,,,"second route's routed block on extracted wires (routed figures); repair stopped"
28,7ea6515,xbar_top,global route,19.2,,8.0,0,,,,"third route: M7 bands for both routers, south pins between the M5 straps; after repair, no overflow"
28,7ea6515,xbar_top,detailed route,,,,,0,,,"third route: 6 at iteration 3, 1 at 6, 0 at 10; 1705 s"
28,7ea6515,xbar_top,post-route repair,15.3,,5.9,,0,,,"routed +15.3/-2.0; one flop swapped to RVT, no buffer repair; 227 s"
29,d48ee87,xbar_top,placement,54.5,,,,,,,"balance runs of 6; 77.0%"
29,ab88869,xbar_top,clock tree,23.9,,8.0,,,,,"select inverter beside the mux; spread 42.4 ps after balance"
29,ab88869,xbar_top,global route,23.1,,9.2,0,,,,"after repair, no overflow"
29,ab88869,xbar_top,detailed route,,,,,1,,,"1 M4 spacing at u_slice3's east edge from iteration 4 to 30 and through a repair pass; 3344 s"
29,01a72d3,xbar_top,post-route repair,-0.1,,7.0,,0,,,"second attempt: 20 slew pins and the violation cleared, dropped for setup -0.1 ps"
29,ccf8563,xbar_top,post-route repair,6.4,,1.1,,0,,,"routed +2.8/+2.1, 20 slew pins, 1 violation; repaired -2.0/+1.1, 0 slew pins, 0 violations; one setup swap; 1884 s"
29,01a72d3,xbar_top drop,detailed route,,,,,0,,,"drop top at 4 threads; 0 at iteration 7; 3532 s"
29,01a72d3,xbar_top drop,post-route repair,9.6,,9.3,,0,,,"routed +19.5/-22.2, 40 slew pins; 423 nets routed again; 2815 s"
30,a77e927,xbar_top,clock tree,21.5,,-1.4,,,,,"trunk on the views' insertion delay, aim 10 ps late; 8 clock nets over 40 um split"
30,a77e927,xbar_top,global route,23.4,,8.7,0,,,,"after repair, no overflow; 630 s"
30,a77e927,xbar_top,detailed route,,,,,0,,,"1804 s"
30,a77e927,xbar_top,post-route repair,12.0,,6.1,,0,,,"routed +14.8/-7.0, 30 slew pins; 382 nets routed again; 3 slew pins left; 1869 s"
30,a77e927,xbar_top,sign-off,12.6,,6.1,,1,,,"SIGNOFF FAIL: DRC M7.W.2 at the 1.2 um VDD strap, 3 slew pins; IR 1.447/1.396%; clock skew to the partitions 13.9 ps (target check)"
30,a77e927,xbar_top drop,global route,22.4,,8.4,0,,,,"after repair, no overflow; 745 s"
30,a77e927,xbar_top drop,detailed route,,,,,0,,,"drop top at 4 threads; 3792 s"
30,a77e927,xbar_top drop,post-route repair,,,,,,,,"routed +24.5/-13.5, 21 slew pins; killed by the out-of-memory killer (23.6 GB) during its detailed route"
30,c7473d5,xbar_top,global route,24.7,,9.5,0,,,,"two VDD straps over the queue's middle; no overflow; 583 s"
30,c7473d5,xbar_top,detailed route,,,,,0,,,"1566 s"
30,b08f657,xbar_top,post-route repair,17.9,,4.0,,0,,,"repaired +11.0/-0.1 with 2 slew pins, dropped for hold below zero; 31 slew pins kept; 1602 s"
30,b08f657,xbar_top,slew stage,15.5,,4.0,,0,,,"30 buffers, 53 nets routed again, 2 slew pins left; 1509 s"
30,b08f657,xbar_top,partial sign-off,14.3,,4.0,,,,,"timing and ir: electrical open (2 pins, 0.327 and 0.323 ns against 0.32), IR 1.452/1.396%, clocks pass; targets 9 of 9, skew 12.3 ps"
30,c7473d5,xbar_top drop,global route,22.5,,8.9,0,,,,"no overflow; 748 s"
30,c7473d5,xbar_top drop,detailed route,,,,,0,,,"drop top at 4 threads; 2804 s; post-route repair stopped by hand"
31,3c7a32f,xbar_slice,detailed route,-7.9,,5.3,,0,,,"replaced machine, 7 threads beside the queue and the drop queue; 3553 s"
31,3c7a32f,xbar_slice,post-route repair,15.1,,7.0,,0,,,"14 cells, 28 nets routed again, kept; slew stage not needed; 1183 s"
31,3c7a32f,xbar_slice,sign-off,8.68,,3.36,,0,4095.3,,"SIGNOFF PASS, 28 checks; IR 0.65% VDD, 0.73% VSS (east column's sources); power 39.0 mW"
31,3c7a32f,xbar_queue,post-route repair,14.6,,0.1,,0,,,"routed +14.6/-1.1; one flop swapped to RVT, as run 28; route 3119 s"
31,3c7a32f,xbar_queue,sign-off,15.39,,0.065,,0,4268.0,,"SIGNOFF PASS, 28 checks; same figures as run 28; IR 0.95% VDD, 0.94% VSS with the feed points of commit 992f722"
31,3c7a32f,xbar_queue drop,post-route repair,22.1,,3.1,,0,,,"route 4364 s at 4 threads; no flop to swap; buffer repair dropped as no better; 2137 s"
31,3c7a32f,xbar_top,global route,16.8,,7.1,0,,,,"tree +26.3/+7.6, 77.5%; no overflow; 989 s"
31,3c7a32f,xbar_top,detailed route,,,,,0,,,"3252 s at 8 threads"
31,3c7a32f,xbar_top drop,global route,16.7,,7.8,0,,,,"tree +21.3/+0.4; no overflow; 905 s at 8 threads"
32,1b72194,xbar_top drop,post-route repair,17.1,,5.8,,0,,,"flow of 3c7a32f; 144 slew and 37 hold buffers, 353 nets routed again, 0 slew pins left; slew stage not needed; 4650 s at 8 threads"
32,1b72194,xbar_top,post-route repair,16.6,,1.5,,0,,,"flow of 3c7a32f; 123 slew buffers, 236 nets routed again, 6 slew pins left; 4659 s at 8 threads"
32,1b72194,xbar_top,slew stage,16.5,,1.5,,0,,,"6 halfway buffers, 12 nets routed again, 0 slew pins left; 3472 s"
32,1b72194,xbar_top drop,flat timing,-21.3,-154.7,5.8,,,,,"func SS fails on rst_n to egr_valid (sign-off +13.8 ps; reference register 590.3 ps flat, 555.2 ps in sign-off); func FF, shift SS and FF pass"
32,1b72194,xbar_top,flat timing,-18.4,-101.1,-5.2,,,,,"func SS fails on rst_n to egr_valid (sign-off +13.1 ps); shift FF hold -5.2 ps scan_in[22] into u_slice2 (sign-off +3.0 ps); func FF hold +0.1 ps"
