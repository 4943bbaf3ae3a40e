kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # ceiling: twice the partition estimate of 17,000

[limits]
ir_drop_pct = 2.0              # the partition's share of 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.51               # 117.5 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.26]

[[goal]]
figure = "bench_refill_cycles"
max = 900

# Partition outline fixed at RTL freeze: 1634.88 x 861.84 um, never grown
[[goal]]
figure = "die_area_um2"
max = 1409005
