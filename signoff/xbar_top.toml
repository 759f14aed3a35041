include = "signoff/xbar_top.limits.toml"
design = "design.json"

[files]
synth = "build/xbar_top/synth.v"
odb = "build/xbar_top/final.odb"
gds = "build/xbar_top/final.gds"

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
