# Modes, corners and goals of the partition in release 2.2, included by
# signoff/gate_partition.toml with -D release=-2.2. Modes and port budgets are
# release 2.1's: the reset keeps its 4.0 ns from the pin to the recovery check
# of its registers (architecture plan, Power recovery after release 2.0).

# The slow and fast corners time the standard cells with the kit's own
# Liberty, the revision that the flow repairs with and the flat checks read.
# Without these entries sign-off reads an earlier revision of the same
# library at every corner, whose cells are about 3% faster with lighter
# inputs: release 2.1's MAC lane register read +0.400 ns with it and
# +0.172 ns with the kit's (runs/18, the flat setup trace). The typical
# corner, where power is read, keeps sign-off's library, so that power stays
# on the basis of releases 2.1 and 2.0; on the kit's typical Liberty release
# 2.1's block reads 112.0 mW against 110.7 (runs/18).
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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

# Release 2.2's outline (architecture plan, Area recovery after release 2.1):
# 1586.88 x 831.60 um.
[[goal]]
figure = "die_area_um2"
max = 1319650
