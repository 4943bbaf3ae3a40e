# Modes and port budgets of the partition in release 2.1, included by
# signoff/gate_partition.toml with -D release=-2.1. The reset has a budget of
# its own: the partition gets 4.0 ns from the pin to the recovery check of its
# registers in both modes, where every other input keeps 2.0 ns (architecture
# plan, Power recovery after release 2.0). The SDC reads the same figure as
# RESET_SHARE.

[[mode]]
name = "func"
sdc = ["constraints/gate_partition.func.sdc"]
vars = { RESET_SHARE = "4.0" }

[[mode]]
name = "shift"
sdc = ["constraints/gate_partition.shift.sdc"]
vars = { RESET_SHARE = "4.0" }

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.51]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 36.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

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
