# Port partition sign-off
include = "signoff/fallback_port.limits.toml"
design = "designs/fallback_port.json"

[files]
synth = "build/fallback_port/synth.v"
def = "build/fallback_port/final.def"
gds = "build/fallback_port/final.gds"

[[mode]]
name = "func50"
sdc = ["constraints/fallback_port.sdc"]

[[mode]]
name = "func25"
sdc = ["constraints/fallback_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fallback_port.sdc"]

# The top's memories, which the bench of the partition where it stands needs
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

# Client interface: 65% of the port period each way
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func50", "func25"]
input_pct = [0, 65]
output_pct = [0, 65]

# Core side: of each flop-to-flop path the top keeps 650 ps for its wires,
# repeaters and registers, and the partition the remaining 239 ps
[[timing.port]]
name = ["cell_wr_*", "cell_rd_*", "deq_*", "reg_*"]
modes = ["func50", "func25"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Scan ports outside shift: half the period of their chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func50", "func25"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan shift: tester strobes at half the scan period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads of every port, as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
