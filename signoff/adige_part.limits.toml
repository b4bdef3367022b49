kind = "block"
kit = "ihp-sg13g2"
cells = 34000                       # ceiling: twice the planned 17,000

[limits]
ir_drop_pct = 0.8                   # share of 2% at 1.25x the heaviest workload (1.6% at measured power)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock by mode: setup uncertainty 3% of the period, hold 50 ps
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

# Sustained throughput: mean cycles between events taken by one saturated partition
[[goal]]
figure = "bench_interval_cycles"
max = 6.0

# Outline at 52% utilisation: 275,700 um2 of cells beside the four 784.48 x 336.46 um banks,
# within two points (about 1,609 x 1,031 um)
[[goal]]
figure = "die_area_um2"
max = 1660000
