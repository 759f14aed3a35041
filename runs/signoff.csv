name,figure,value
xbar_queue,bench_port_rate_pct,99.9
xbar_queue,cell_area_um2,4282.12
xbar_queue,core_area_um2,12636.5
xbar_queue,die_area_um2,12776.9
xbar_queue,excepted_endpoints,0
xbar_queue,exceptions,2
xbar_queue,hold_slack_ns,0.004259
xbar_queue,period_ns,0.8888
xbar_queue,power_mw,47.2295
xbar_queue,setup_slack_ns,-0.004861
xbar_queue,synth_cells,24777
xbar_queue,timed_endpoints,21084
xbar_queue,wire_length_um,188906
