include = "signoff/xbar_slice.limits.toml"
design = "designs/xbar_slice.json"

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
