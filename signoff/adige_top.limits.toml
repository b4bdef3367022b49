kind = "block"
kit = "ihp-sg13g2"
cells = 28000                       # ceiling: twice the planned 14,000 of the top's own logic

[limits]
ir_drop_pct = 0.8                   # share of 2% at 1.25x the heaviest workload (1.6% at measured power)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Core clock by mode
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Register port clock by mode
[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "reg_clk"
modes = ["capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# TAP clock in every mode
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Event input interface: the sensor interface abuts the block
[[timing.port]]
name = ["ev_in_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Event and segment outputs to the host DMA
[[timing.port]]
name = ["ev_out_*", "seg_out_*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# TAP pins: 40% of the TCK period
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan pins in the functional modes: 40% of their clock's period
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In scan shift and capture every pin is a tester pin: 40% of its clock's period
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads: the sensor side and the register port are close, the host DMA and the tester pins farther away
[[timing.port]]
name = ["ev_in_*", "reg_*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput and uncontended latency, from the workload run
[[goal]]
figure = "bench_interval_cycles"
max = 6.0

[[goal]]
figure = "bench_latency_cycles"
max = 17.0

# Outline: four partitions at their 52% outline in a 2 x 2 array, the 39.90 and 30.24 um channels,
# the west and east strips, aspect about 2.0 (about 4,324 x 2,153 um)
[[goal]]
figure = "die_area_um2"
max = 9320000
