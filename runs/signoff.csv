name,figure,value
xbar_queue,bench_port_rate_pct,99.9
xbar_queue,cell_area_um2,4267.96
xbar_queue,core_area_um2,15798.3
xbar_queue,die_area_um2,15951.7
xbar_queue,excepted_endpoints,0
xbar_queue,exceptions,2
xbar_queue,hold_slack_ns,6.5e-05
xbar_queue,period_ns,0.8888
xbar_queue,power_mw,49.139
xbar_queue,setup_slack_ns,0.015388
xbar_queue,synth_cells,24777
xbar_queue,timed_endpoints,21084
xbar_queue,wire_length_um,176687
xbar_queue-drop,bench_port_rate_pct,99.9
xbar_queue-drop,cell_area_um2,4757.88
xbar_queue-drop,core_area_um2,15798.3
xbar_queue-drop,die_area_um2,15951.7
xbar_queue-drop,excepted_endpoints,0
xbar_queue-drop,exceptions,2
xbar_queue-drop,hold_slack_ns,0.002245
xbar_queue-drop,period_ns,0.8888
xbar_queue-drop,power_mw,50.6791
xbar_queue-drop,setup_slack_ns,0.021926
xbar_queue-drop,synth_cells,28098
xbar_queue-drop,timed_endpoints,23228
xbar_queue-drop,wire_length_um,194866
xbar_slice,bench_port_rate_pct,99.9
xbar_slice,cell_area_um2,4095.32
xbar_slice,core_area_um2,18873.3
xbar_slice,die_area_um2,18971.6
xbar_slice,excepted_endpoints,0
xbar_slice,exceptions,2
xbar_slice,hold_slack_ns,0.003362
xbar_slice,period_ns,0.8888
xbar_slice,power_mw,39.0063
xbar_slice,setup_slack_ns,0.00868
xbar_slice,synth_cells,21421
xbar_slice,timed_endpoints,19956
xbar_slice,wire_length_um,319112
xbar_top,bench_idle_latency_cycles,20
xbar_top,bench_port_rate_pct,99.9
xbar_top,cell_area_um2,4699.35
xbar_top,core_area_um2,124517
xbar_top,die_area_um2,124800
xbar_top,excepted_endpoints,0
xbar_top,exceptions,6
xbar_top,hold_slack_ns,0.006115
xbar_top,period_ns,0.8888
xbar_top,power_mw,228.297
xbar_top,setup_slack_ns,0.012576
xbar_top,synth_cells,18147
xbar_top,timed_endpoints,26942
xbar_top,wire_length_um,490770
