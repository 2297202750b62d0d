# Sign-off configuration of lic_engine release 1.6, the 1.25 GHz part with its CDF store in two single-port SRAMs

include = "signoff/lic_engine_1g25_sram.limits.toml"
design = "build/release_1.6.json"

# The routed layout by default; the placed one for the power judged before routing
[vars]
layout = "build/sram/layout/lic_engine.final.def"

[files]
synth = "build/sram/synth/lic_engine.v"
def = "$layout"
gds = "build/sram/layout/lic_engine.final.gds"

# Release 1.6 keeps release 1.4's outline, ports and pins. The start is release 1.4's routed DEF without its nets
# and its quarter files (make frozen-start-1.6), since release 1.6's libraries hold no quarter file.
[frozen]
start = "build/sram/frozen/lic_engine_1.4_frame.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 is a new layout of release 1.5's function with other memories in release 1.4's outline and pins, so that a chip that took 1.4 takes 1.6 in the same slot"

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
sdc = ["build/sram/constraints/lic_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/sram/constraints/lic_engine.shift.sdc"]

# Own behavioural models: the kit gives the SRAMs no behaviour and the register files' models have other pins
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/models/fakeram7_64x256.v"]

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

# Hand-off views of release 1.6 in views/1.6/, which make handoff-1.6 rebuilds from its layout
[[rebuilt]]
committed = "views/1.6/lic_engine.lef"
built = "build/sram/handoff/lic_engine.lef"

[[rebuilt]]
committed = "views/1.6/lic_engine_slow.lib"
built = "build/sram/handoff/lic_engine_slow.lib"

[[rebuilt]]
committed = "views/1.6/lic_engine_fast.lib"
built = "build/sram/handoff/lic_engine_fast.lib"

[[rebuilt]]
committed = "views/1.6/lic_engine.func.sdc"
built = "build/sram/handoff/lic_engine.func.sdc"

[[rebuilt]]
committed = "views/1.6/lic_engine.shift.sdc"
built = "build/sram/handoff/lic_engine.shift.sdc"

[[rebuilt]]
committed = "views/1.6/lic_engine.scan.toml"
built = "build/sram/handoff/lic_engine.scan.toml"

[[rebuilt]]
committed = "views/1.6/lic_engine.stages.txt"
built = "build/sram/handoff/lic_engine.stages.txt"

# Scan is added by the layout flow and is tested by the project's own scan shift simulation
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains to these ports"

[power]
mode = "func"
workload = "+case=workload +workload +cases=build/release_1.6/tests/cases"
# Bumps of the chip on the M9 straps, written by scripts/bump_sources.py from the routed DEF
sources.VDD = [["M9", 21.060, 14.660], ["M9", 14.660, 14.660], ["M9", 8.260, 14.660], ["M9", 21.060, 64.660], ["M9", 14.660, 64.660], ["M9", 8.260, 64.660], ["M9", 21.060, 114.660], ["M9", 14.660, 114.660], ["M9", 8.260, 114.660], ["M9", 21.060, 164.660], ["M9", 14.660, 164.660], ["M9", 8.260, 164.660], ["M9", 21.060, 214.660], ["M9", 14.660, 214.660], ["M9", 8.260, 214.660], ["M9", 71.060, 14.660], ["M9", 64.660, 14.660], ["M9", 58.260, 14.660], ["M9", 71.060, 64.660], ["M9", 64.660, 64.660], ["M9", 58.260, 64.660], ["M9", 71.060, 114.660], ["M9", 64.660, 114.660], ["M9", 58.260, 114.660], ["M9", 71.060, 164.660], ["M9", 64.660, 164.660], ["M9", 58.260, 164.660], ["M9", 71.060, 214.660], ["M9", 64.660, 214.660], ["M9", 58.260, 214.660], ["M9", 121.060, 14.660], ["M9", 114.660, 14.660], ["M9", 108.260, 14.660], ["M9", 121.060, 64.660], ["M9", 114.660, 64.660], ["M9", 108.260, 64.660], ["M9", 121.060, 114.660], ["M9", 114.660, 114.660], ["M9", 108.260, 114.660], ["M9", 121.060, 164.660], ["M9", 114.660, 164.660], ["M9", 108.260, 164.660], ["M9", 108.260, 214.660]]
sources.VSS = [["M9", 46.060, 39.660], ["M9", 39.660, 39.660], ["M9", 33.260, 39.660], ["M9", 46.060, 89.660], ["M9", 39.660, 89.660], ["M9", 33.260, 89.660], ["M9", 46.060, 139.660], ["M9", 39.660, 139.660], ["M9", 33.260, 139.660], ["M9", 46.060, 189.660], ["M9", 39.660, 189.660], ["M9", 33.260, 189.660], ["M9", 46.060, 239.660], ["M9", 39.660, 239.660], ["M9", 33.260, 239.660], ["M9", 96.060, 39.660], ["M9", 89.660, 39.660], ["M9", 83.260, 39.660], ["M9", 96.060, 89.660], ["M9", 89.660, 89.660], ["M9", 83.260, 89.660], ["M9", 96.060, 139.660], ["M9", 89.660, 139.660], ["M9", 83.260, 139.660], ["M9", 96.060, 189.660], ["M9", 89.660, 189.660], ["M9", 83.260, 189.660], ["M9", 96.060, 239.660], ["M9", 89.660, 239.660], ["M9", 83.260, 239.660], ["M9", 146.060, 39.660], ["M9", 139.660, 39.660], ["M9", 133.260, 39.660], ["M9", 146.060, 89.660], ["M9", 139.660, 89.660], ["M9", 133.260, 89.660], ["M9", 146.060, 139.660], ["M9", 139.660, 139.660], ["M9", 133.260, 139.660], ["M9", 146.060, 189.660], ["M9", 139.660, 189.660], ["M9", 133.260, 189.660]]

# Faults that the bench must catch: the write-back of release 1.5's cycle, and gates opened where they must be
# closed, each caught by the assertions in the bench. The base gate's fault is the survivor of the mutant draw,
# whose netlist holds no assertions.
[[fault]]
name = "write_back_in_13"
build = "sh -c 'patch -p1 -d build/release_1.6 < sram/faults/write_back_in_13.patch'"
fails = "bench"

[[fault]]
name = "bank_gate_open"
build = "sh -c 'patch -p1 -d build/release_1.6 < sram/faults/bank_gate_open.patch'"
fails = "bench"

[[fault]]
name = "config_gate_any_transfer"
build = "sh -c 'patch -p1 -d build/release_1.6 < sram/faults/config_gate_any_transfer.patch'"
fails = "bench"

[[fault]]
name = "snap_gate_first_handshake"
build = "sh -c 'patch -p1 -d build/release_1.6 < sram/faults/snap_gate_first_handshake.patch'"
fails = "bench"

[[fault]]
name = "base_gate_reload_inverted"
build = "sh -c 'patch -p1 -d build/release_1.6 < compact/faults/base_gate_reload_inverted.patch'"
fails = "bench"
