# Port partition: limits from the specification
kind = "block"
kit = "asap7"

# Planned size: twice the partition's estimate of 24,000 cells
cells = 48000

# Static drop: 1.0% here and 2.0% at the top, against 3% per rail
[limits]
ir_drop_pct = 1.0

# Partitions route M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Two-clock macros count 0.8 mW each
[power]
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
name = ["port*_clk_a"]
modes = ["func50", "func25", "shift"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = ["port*_clk_b"]
modes = ["func50", "func25", "shift"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

