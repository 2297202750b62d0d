# Sign-off configuration of lic_engine release 1.1, the functional ECO on the routed 1.0 layout

include = "signoff/lic_engine.limits.toml"
design = "build/release_1.1.json"

[files]
synth = "build/eco1/synth/lic_engine.v"
def = "build/eco1/layout/lic_engine.final.def"
gds = "build/eco1/layout/lic_engine.final.gds"

# The ECO starts from the routed 1.0 layout and keeps its ports, pins, outline, placement and clock tree
[frozen]
start = "build/layout/lic_engine.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates of the 1.0 cones that nothing reads after the patch (the ECO log lists them), the restart mark of the
# snapshot, which 1.1 loads at every handshake and so moves from the snapshot's gated clock to apb_clk, and the
# spare flops, whose clock pins are tied low but which the clock-tree comparison counts as added sinks
except = ["u_cdc.snap_restarted*", "_51626_", "_51625_", "_51624_", "_51621_", "_51622_", "_51619_", "_51618_", "_51617_", "_51612_", "_51611_",
          "_51608_", "_51607_", "spare_*_flop"]
reason = "release 1.1 changes the ERRORS logic of the crossing unit by a functional ECO on the routed 1.0 layout: the patch removes the dead gates of the old cones, moves the snapshot's restart mark to apb_clk, and adds spare flops on no clock"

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

# Clock-domain crossings: only the crossing unit passes between core_clk and apb_clk
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "each reset pin is synchronized in its own domain before it resets anything"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_request", "u_cdc.config_acknowledge", "u_cdc.status_request", "u_cdc.status_acknowledge"]
reason = "the toggles of the configuration and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_hold_*", "u_cdc.status_hold_*"]
reason = "holding registers that change only while their handshake is open and are copied only after the synchronized acknowledge or request closes it"

# Register bits above 15 hold no field
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field above bit 15, and the interface specification has writes to other bits ignored"

# Hand-off views of release 1.1 in views/1.1/, which make handoff-1.1 rebuilds from the ECO layout
[[rebuilt]]
committed = "views/1.1/lic_engine.lef"
built = "build/eco1/handoff/lic_engine.lef"

[[rebuilt]]
committed = "views/1.1/lic_engine_slow.lib"
built = "build/eco1/handoff/lic_engine_slow.lib"

[[rebuilt]]
committed = "views/1.1/lic_engine_fast.lib"
built = "build/eco1/handoff/lic_engine_fast.lib"

[[rebuilt]]
committed = "views/1.1/lic_engine.func.sdc"
built = "build/eco1/handoff/lic_engine.func.sdc"

[[rebuilt]]
committed = "views/1.1/lic_engine.shift.sdc"
built = "build/eco1/handoff/lic_engine.shift.sdc"

[[rebuilt]]
committed = "views/1.1/lic_engine.scan.toml"
built = "build/eco1/handoff/lic_engine.scan.toml"

[[rebuilt]]
committed = "views/1.1/lic_engine.stages.txt"
built = "build/eco1/handoff/lic_engine.stages.txt"

# Scan is added by the layout flow and is tested by the project's own scan shift simulation
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains to these ports"

[power]
mode = "func"
workload = "+case=workload +workload +cases=build/release_1.1/tests/cases"
# Bumps of the chip on the M9 straps, written by scripts/bump_sources.py from the routed DEF
sources.VDD = [["M9", 21.060, 14.660], ["M9", 14.660, 14.660], ["M9", 8.260, 14.660], ["M9", 21.060, 64.660], ["M9", 14.660, 64.660], ["M9", 8.260, 64.660], ["M9", 21.060, 114.660], ["M9", 14.660, 114.660], ["M9", 8.260, 114.660], ["M9", 21.060, 164.660], ["M9", 14.660, 164.660], ["M9", 8.260, 164.660], ["M9", 21.060, 214.660], ["M9", 14.660, 214.660], ["M9", 8.260, 214.660], ["M9", 71.060, 14.660], ["M9", 64.660, 14.660], ["M9", 58.260, 14.660], ["M9", 71.060, 64.660], ["M9", 64.660, 64.660], ["M9", 58.260, 64.660], ["M9", 71.060, 114.660], ["M9", 64.660, 114.660], ["M9", 58.260, 114.660], ["M9", 71.060, 164.660], ["M9", 64.660, 164.660], ["M9", 58.260, 164.660], ["M9", 71.060, 214.660], ["M9", 64.660, 214.660], ["M9", 58.260, 214.660], ["M9", 121.060, 14.660], ["M9", 114.660, 14.660], ["M9", 108.260, 14.660], ["M9", 121.060, 64.660], ["M9", 114.660, 64.660], ["M9", 108.260, 64.660], ["M9", 121.060, 114.660], ["M9", 114.660, 114.660], ["M9", 108.260, 114.660], ["M9", 121.060, 164.660], ["M9", 114.660, 164.660], ["M9", 108.260, 164.660], ["M9", 108.260, 214.660]]
sources.VSS = [["M9", 46.060, 39.660], ["M9", 39.660, 39.660], ["M9", 33.260, 39.660], ["M9", 46.060, 89.660], ["M9", 39.660, 89.660], ["M9", 33.260, 89.660], ["M9", 46.060, 139.660], ["M9", 39.660, 139.660], ["M9", 33.260, 139.660], ["M9", 46.060, 189.660], ["M9", 39.660, 189.660], ["M9", 33.260, 189.660], ["M9", 46.060, 239.660], ["M9", 39.660, 239.660], ["M9", 33.260, 239.660], ["M9", 96.060, 39.660], ["M9", 89.660, 39.660], ["M9", 83.260, 39.660], ["M9", 96.060, 89.660], ["M9", 89.660, 89.660], ["M9", 83.260, 89.660], ["M9", 96.060, 139.660], ["M9", 89.660, 139.660], ["M9", 83.260, 139.660], ["M9", 96.060, 189.660], ["M9", 89.660, 189.660], ["M9", 83.260, 189.660], ["M9", 96.060, 239.660], ["M9", 89.660, 239.660], ["M9", 83.260, 239.660], ["M9", 146.060, 39.660], ["M9", 139.660, 39.660], ["M9", 133.260, 39.660], ["M9", 146.060, 89.660], ["M9", 139.660, 89.660], ["M9", 133.260, 89.660], ["M9", 146.060, 139.660], ["M9", 139.660, 139.660], ["M9", 133.260, 139.660], ["M9", 146.060, 189.660], ["M9", 139.660, 189.660], ["M9", 133.260, 189.660]]

# Targets of the ECO: the die as in 1.0, and a change that stays small
[[goal]]
figure = "die_area_um2"
min = 40165.0
max = 40165.6

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 50
