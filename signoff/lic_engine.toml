# Sign-off configuration of lic_engine, flat on ASAP7

include = "signoff/lic_engine.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lic_engine.v"
def = "build/layout/lic_engine.final.def"
gds = "build/layout/lic_engine.final.gds"

# Scan ports carry the shift mode's data, timed against a share of its 10 ns period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of the interface specification
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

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

# Scan is added by the layout flow and is tested by the project's own scan shift simulation
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains to these ports"

[power]
mode = "func"
workload = "+case=workload +workload"
