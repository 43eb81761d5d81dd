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

# Registers are 32-bit words, and the slave ignores address bits 1:0
# (Interface specification, "AXI4-Lite").
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "word addresses: bits 1:0 of both addresses are ignored, as the interface specification states"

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

# Into the partitions
# The partition is a hardened block, so the checks below stop at its pins.
# Its own sign-off lists and verifies the synchronizers behind them.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "port*_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.port_rst_n"]
reason = "Each partition takes core_rst_n and its own port reset raw, into reset synchronizers on its core and port clocks (u_core_reset, u_core_reset_port, u_port_reset_core, u_port_reset_port)."

[[crossing]]
scheme = "other"
from = ["u_switch_core.switch_ready", "u_time_base_west.time_gray", "u_time_base_east.time_gray"]
to = ["u_port*.switch_ready", "u_port*.time_gray"]
reason = "switch_ready and the Gray-coded time base leave core_clk registers and enter two-flop synchronizers on each partition's port clock (u_ready_sync, u_time_receiver.u_time_sync)."

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "The scan inputs reach only the scan inputs of the partitions' scan flops, which select them only in shift. scan_en is held low in the functional modes."

# Configuration clock
[[crossing]]
scheme = "other"
from = ["u_axi_lite_slave.*", "u_register_router.*", "u_core_reset_sync.stage2"]
to = ["u_axi_lite_slave.*", "u_register_router.*"]
reason = "Not a crossing. cfg_clk is core_clk divided by two in u_cfg_divider, and the timer checks these paths between the two. The core registers also show scan_clk only because the timer passes it through the consensus term of the core clock's test mux, which has no effect while test_mode is low."

# Client pins in func25
[[crossing]]
scheme = "other"
modes = ["func25"]
from = ["port*_rx_*", "port*_tx_slot_*", "u_port*.tx_*"]
to = ["u_port*.rx_*", "u_port*.tx_slot_*", "port*_tx_*"]
reason = "Not a crossing. In func25 the partition runs its client pins on port_clk_b, like the top's client ports, but its Liberty view was written with the mux on leg A and names port_clk_a for them."
