include = ["signoff/xbar_slice.limits.toml", "signoff/xbar_slice.$column.toml"]
design = "designs/xbar_slice.json"

# The two columns of slices are fed at different points: judge the drop with
# column = "west" as well as with the default
[vars]
column = "east"

[files]
synth = "build/xbar_slice/synth.v"
odb = "build/xbar_slice/final.odb"
gds = "build/xbar_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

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
