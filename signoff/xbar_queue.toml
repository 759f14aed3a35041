include = "signoff/xbar_queue.limits.toml"
design = "designs/xbar_queue.json"

[files]
synth = "build/xbar_queue/synth.v"
odb = "build/xbar_queue/final.odb"
gds = "build/xbar_queue/final.gds"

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
