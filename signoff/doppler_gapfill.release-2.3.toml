# Modes, corners and goals of the block in release 2.2, included by
# signoff/doppler_gapfill.toml with -D release=-2.2.

# Corners as in the partition's file (signoff/gate_partition.release-2.2.toml):
# the kit's Liberty at the slow and fast corners, sign-off's own at the
# typical corner, where power is read.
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

# Release 2.2's targets (architecture plan, Area recovery after release 2.1):
# a die below release 2.1's 6,568,389 um2, and the whole block on the
# workload at the typical corner at most release 2.1's 110.7 mW plus 1%.
[[goal]]
figure = "die_area_um2"
max = 6568388

[[goal]]
figure = "power_mw"
max = 112
