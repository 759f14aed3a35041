include = ["signoff/xbar_top.limits.toml", "signoff/xbar_top.sources.toml"]
name = "xbar_top-drop"
design = "designs/xbar_top_drop.json"

# The drop build folder holds the drop top and queue, and a link to the
# base slice
[vars]
views = "build/drop/work/build"

[files]
synth = "$views/xbar_top/synth.v"
odb = "$views/xbar_top/final.odb"
gds = "$views/xbar_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/xbar_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top.shift.sdc"]

[[macro]]
name = "xbar_slice"
lef = "$views/xbar_slice/abstract/xbar_slice.lef"
gds = "$views/xbar_slice/final.gds"
lib = { slow = "$views/xbar_slice/abstract/xbar_slice_ss.lib", typical = "$views/xbar_slice/abstract/xbar_slice_tt.lib", fast = "$views/xbar_slice/abstract/xbar_slice_ff.lib" }
report = "build/signoff/xbar_slice/report.json"

[[macro]]
name = "xbar_queue"
lef = "$views/xbar_queue/abstract/xbar_queue.lef"
gds = "$views/xbar_queue/final.gds"
lib = { slow = "$views/xbar_queue/abstract/xbar_queue_ss.lib", typical = "$views/xbar_queue/abstract/xbar_queue_tt.lib", fast = "$views/xbar_queue/abstract/xbar_queue_ff.lib" }
report = "build/signoff/xbar_queue_drop/report.json"

# Scan ports in functional mode, where the chains carry no data: a tenth of
# the period outside
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.0889]
output_ns = [0.0, 0.0889]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# The top's netlist is the base top's synthesis output, and only the
# queue's views change under it, so its logic can be kept besides the
# ports, pins, pin order and outline: the flow only sizes and buffers it
# and builds the clock tree. The scan chains are stitched again by place,
# and may come out in another order than the base's. Placement, tree and
# wires are rebuilt, since the queue's timing views change.
[frozen]
start = "build/xbar_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the drop revision changes the queueing partition only; the top's RTL, synthesized netlist and floorplan are the base revision's. Its cells are placed again, and the scan chains are stitched by placement, so the scan inputs of the top's registers differ from the base top's (run 29's first drop-top sign-off: 4,782 registers whose cell or an input differs); logic is therefore not kept"
