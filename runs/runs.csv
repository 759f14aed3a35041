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
