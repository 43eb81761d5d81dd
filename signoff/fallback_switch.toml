# Top level sign-off
include = ["signoff/fallback_switch.limits.toml", "signoff/fallback_switch.feed_points.toml"]
design = "designs/fallback_switch.json"
patience = 4

[files]
synth = "build/fallback_switch/synth.v"
def = "build/fallback_switch/final.def"
gds = "build/fallback_switch/final.gds"

[[mode]]
name = "func50"
sdc = ["constraints/fallback_switch.sdc"]

[[mode]]
name = "func25"
sdc = ["constraints/fallback_switch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fallback_switch.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

# The hardened port partition, by its abstract
[[macro]]
name = "fallback_port"
lef = "build/fallback_port/abstract/fallback_port.lef"
gds = "build/fallback_port/final.gds"
lib = { slow = "build/fallback_port/abstract/fallback_port_slow.lib", typical = "build/fallback_port/abstract/fallback_port_typical.lib", fast = "build/fallback_port/abstract/fallback_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "The raw core reset enters the top's reset synchronizer on the core clock."

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1"]
reason = "The raw configuration reset enters the AXI slave's reset synchronizer on cfg_clk."
