# Buffer slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                      # twice the planned 19,000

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

[limits]
ir_drop_pct = 1.0                  # partition share of the 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 4.0 }

# Outline at RTL freeze: 182 x 104 um for 53% utilization, snapped outward
# to sites and rows
[[goal]]
figure = "die_width_um"
min = 181.9
max = 182.1

[[goal]]
figure = "die_height_um"
min = 103.9
max = 104.3

[[goal]]
figure = "die_area_um2"
min = 18890
max = 19000
