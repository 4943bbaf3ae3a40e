kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # ceiling: twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 1.0              # the top's share of 3% per rail

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0             # FIFO pointers and reset inputs, under one core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.51               # 117.5 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_bf"
modes = ["func"]
period_ns = 12.5               # 80 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 5.6]          # 45% of 12.5 ns, both directions
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.4]          # 40% of 8.51 ns, both directions
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 45]           # the product's port shares, on the shift clock
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_spectrum_cycles"
max = 256

# Outline fixed at RTL freeze: 3289.92 x 2056.32 um (1.6:1), never grown
[[goal]]
figure = "die_area_um2"
max = 6765129
