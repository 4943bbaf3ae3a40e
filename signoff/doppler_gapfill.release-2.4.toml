# Modes, corners, goals and the frozen table of release 2.4, included by
# signoff/doppler_gapfill.toml with -D release=-2.4. Release 2.4 is release
# 2.3's routed top with the ready register of s_axis cleared by either reset,
# added by a second ECO (specification, Resets), so its corners are release
# 2.3's; each mode also reads the constraint of the ready register's clear.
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
sdc = ["constraints/doppler_gapfill.release-2.4.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doppler_gapfill.release-2.4.shift.sdc"]

# The core's synchronized reset reaches the ready register's clear in the
# beamformer's clock. It is not a synchronizer: the register is cleared at
# once, and its release comes while its data input is held low (the bench's
# core resets at the least length check that no beat moves while rst_core_n
# is low, and that every beat taken after a reset is kept).
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core_reset_sync/stage*"]
to = ["u_stream_input/s_axis_tready*"]
reason = "the core's synchronized reset clears the ready register of s_axis at once; it is released on a clk_core edge at least 34 ns after rst_core_n fell, by when the write side's synchronizer u_core_reset_seen holds the register's data input low (specification, Resets)"

# The second ECO starts from release 2.3's routed top, rebuilt in the same
# folder (its DEF, since sign-off's reader does not take the router's
# database). It adds one gate and the repair's buffer, and moves nothing.
[frozen]
start = "$build/eco/final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
reason = "the ready register's clear is rewired to a new gate; no released cell moves or changes its clock"

# Release 2.4's targets: release 2.3's, with room for the gate and its repair
[[goal]]
figure = "die_area_um2"
max = 6568388

[[goal]]
figure = "power_mw"
max = 112

[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.109

[[goal]]
figure = "hold_slack_ns"
min = 0.042
