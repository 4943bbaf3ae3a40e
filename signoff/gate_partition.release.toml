# Modes and port budgets of the partition in releases 1.1 and 2.0, included
# by signoff/gate_partition.toml.

[[mode]]
name = "func"
sdc = ["constraints/gate_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gate_partition.shift.sdc"]

# Port budgets of the partition: the capturing side has 2.0 ns from the pin to
# its register, and the launching side the rest of the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.51]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 38.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20
