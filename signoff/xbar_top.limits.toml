# Tangram-XBAR top: the specification's limits
kind = "block"
kit = "asap7"
cells = 18000                      # twice the planned 9,000 of the top's own logic

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.027]

# Ingress: port logic adjacent
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Egress: across a channel
[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan shift: every port against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 1.5                  # top share of the 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_port_rate_pct"     # FIGURE port_rate_pct of the sustained workload
min = 99.0

[[goal]]
figure = "bench_max_idle_latency_cycles"   # FIGURE idle_latency_cycles, over every run
max = 24

# Outline at RTL freeze: 400 x 312 um (1.28:1), channels at most 12 um
[[goal]]
figure = "die_width_um"
min = 399.8
max = 400.0

[[goal]]
figure = "die_height_um"
min = 311.8
max = 312.0

[[goal]]
figure = "die_area_um2"
min = 124650
max = 124800
