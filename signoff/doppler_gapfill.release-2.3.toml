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

# The ECO starts from release 2.2's routed top, rebuilt in the same folder.
# Only the cells that it adds, the gate that it sweeps and the fill cells
# that make room for the new cells may differ.
[frozen]
start = "$build/doppler_gapfill/final.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = ["eco*", "clkbuf_leaf_eco*", "u_config_decoder/control_wall_bins*", "u_config_decoder/wall_bins*", "u_log_power/bin*", "u_log_power/blank_q*", "FILLER_*"]
reason = "the ECO's copied cones (eco*), its two leaf clock buffers and sixteen new registers; fill cells taken out where the new cells are placed and put back in the gaps left"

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
