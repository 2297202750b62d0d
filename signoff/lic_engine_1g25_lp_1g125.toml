# Timing of release 1.4's layout under release 1.1's constraints (core_clk at 888.8 ps)

# This configuration answers whether a chip built for the 1.125 GHz part can take the 1.25 GHz part: it is run with
# --only slack,clocks and signs nothing off.

include = "signoff/lic_engine.limits.toml"
design = "build/release_1.4_1g125.json"

# The routed layout by default; the placed one for the power judged before routing
[vars]
layout = "build/lp/layout/lic_engine.final.def"

[files]
synth = "build/lp/synth/lic_engine.v"
def = "$layout"
gds = "build/lp/layout/lic_engine.final.gds"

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

# Scan is added by the layout flow and is tested by the project's own scan shift simulation
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains to these ports"
