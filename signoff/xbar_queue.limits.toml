# Queueing partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                      # twice the planned 22,000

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
macro_mw = { fakeram_256x64 = 2.5, fakeregfile_64x64 = 1.5 }

# Outline at RTL freeze: 284 x 56 um for 55% utilization with the drop
# revision, snapped outward to sites and rows
[[goal]]
figure = "die_width_um"
min = 283.9
max = 284.1

[[goal]]
figure = "die_height_um"
min = 55.8
max = 56.2

[[goal]]
figure = "die_area_um2"
min = 15840
max = 15970
