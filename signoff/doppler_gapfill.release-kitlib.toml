# Modes of the block in releases 1.1 and 2.0, timed with the kit's own Liberty
# at the slow and fast corners as in release 2.2
# (signoff/doppler_gapfill.release-2.2.toml), included by
# signoff/doppler_gapfill.toml with -D release=-kitlib. The typical corner
# keeps sign-off's library. Their own sign-off is unchanged.
include = "signoff/doppler_gapfill.release.toml"

# Run after the partition's run of the same kind under the same $build
# (signoff/gate_partition.release-kitlib.toml), since [[macro]] reads its
# report from there.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
