include = ["signoff/xbar_queue.limits.toml", "signoff/xbar_queue.sources.toml"]
name = "xbar_queue-drop"
design = "designs/xbar_queue_drop.json"

[vars]
drop = "build/drop/work/build"

[files]
synth = "$drop/xbar_queue/synth.v"
odb = "$drop/xbar_queue/final.odb"
gds = "$drop/xbar_queue/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_queue.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_queue.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# Partition budget: 30% inside, 70% outside
[[timing.port]]
name = ["*"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# The top places either revision in the same slot, so the drop queue keeps
# the signed-off base queue's ports, pin shapes, pin order and outline.
# Its cells, wires and tree are new.
[frozen]
start = "build/xbar_queue/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the drop revision changes the queue's logic only, inside the base revision's floorplan"
