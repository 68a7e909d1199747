# Sikara-SCCC decoder block: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned cells; synthesis may give up to 1.5 times this
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, the receiver's sample-domain clock
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.62
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Fabric clock, asynchronous to the core clock
[[timing.clock]]
name = ["clk_ahb"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_ahb"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Sample input, west edge
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
against = "mean"

# Decoded output, east edge
[[timing.port]]
name = ["out_valid", "out_data*", "out_last"]
modes = ["func"]
output_ns = [0.0, 3.4]
against = "mean"

# AHB-Lite register slave, north edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]
against = "mean"

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Sustained decoding: core cycles per frame
[[goal]]
figure = "bench_frame_cycles"
max = 58000

# Outline fixed at RTL freeze: 1.4:1, 52% utilization at the start of placement
[[goal]]
figure = "die_area_um2"
min = 3737000
max = 3737600
