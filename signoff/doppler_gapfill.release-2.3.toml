# Modes, corners, goals and the frozen table of release 2.3, included by
# signoff/doppler_gapfill.toml with -D release=-2.3. Release 2.3 is release
# 2.2's routed top with the wall-filter blanking added by an ECO (architecture
# plan, Functional ECO after release 2.2), so its corners and modes are
# release 2.2's.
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
sdc = ["constraints/doppler_gapfill.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doppler_gapfill.shift.sdc"]

# The ECO starts from release 2.2's routed top, rebuilt in the same folder
# (its DEF, since sign-off's reader does not take the router's database).
# Only the new registers and leaf buffers join the clock tree, and one gate
# is removed.
[frozen]
start = "$build/doppler_gapfill/final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = ["_38247_", "clkbuf_leaf_eco*", "u_config_decoder/control_wall_bins*", "u_config_decoder/wall_bins*", "u_log_power/bin*", "u_log_power/blank_q*"]
reason = "_38247_ fed only the released input of u_log_power/nonzero_q, which the copied cone now drives, and was swept; the sixteen new registers of WALL_BINS, its line-start copy, the bin count and the blank flag are new clock sinks on two new leaf buffers, since every released leaf drives eight"

# Release 2.3's targets (architecture plan, Functional ECO after release 2.2)
[[goal]]
figure = "die_area_um2"
max = 6568388

[[goal]]
figure = "power_mw"
max = 112

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.109

[[goal]]
figure = "hold_slack_ns"
min = 0.042
