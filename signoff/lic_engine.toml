# Sign-off configuration of lic_engine, flat on ASAP7

include = "signoff/lic_engine.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lic_engine.v"
def = "build/layout/lic_engine.final.def"
gds = "build/layout/lic_engine.final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lic_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lic_engine.shift.sdc"]

# Own behavioural models: the kit's fakeram model ORs writes and the register files' models have other pins
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[power]
mode = "func"
workload = "+case=workload +workload"
