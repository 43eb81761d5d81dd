# Fallback switch top level: limits from the specification
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice its estimate of 17,000 cells
cells = 34000

# Static drop: 2.0% here and 1.0% in each partition, against 3% per rail
[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Single-port macros count 2.0 mW each, two-clock macros 0.8 mW
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 0.8
macro_mw.fakeregfile_64x64 = 0.8

# Clocks: setup uncertainty 3% of each period, hold 8 ps. The scan clock comes
# first, because in shift it also reaches the core_clk pin of a partition.
[[timing.clock]]
name = ["scan_clk"]
modes = ["func50", "func25", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["func50", "func25", "shift"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func50", "func25", "shift"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.0534]

[[timing.clock]]
name = ["port*_clk_a"]
modes = ["func50", "func25", "shift"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = ["port*_clk_b"]
modes = ["func50", "func25", "shift"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

# Client interface: 65% of the port period each way
[[timing.port]]
name = ["port*_rx_*", "port*_tx_*"]
modes = ["func50", "func25"]
input_pct = [0, 65]
output_pct = [0, 65]

# AXI4-Lite and its clock phase: 45% of their clock's period
[[timing.port]]
name = ["s_axi_*", "cfg_phase"]
modes = ["func50", "func25"]
input_pct = [0, 45]
output_pct = [0, 45]

# Scan shift: tester strobes at half the scan period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: cells switched per second in the full-rate workload
[[goal]]
figure = "bench_switched_gcells_per_s"
min = 0.78
