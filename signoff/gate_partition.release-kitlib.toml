# Modes and port budgets of the partition in releases 1.1 and 2.0, timed with
# the kit's own Liberty at the slow and fast corners as in release 2.2
# (signoff/gate_partition.release-2.2.toml), included by
# signoff/gate_partition.toml with -D release=-kitlib. The typical corner keeps
# sign-off's library. Their own sign-off, on sign-off's library at every
# corner, is unchanged.
include = "signoff/gate_partition.release.toml"

# The top's run reads the partition's run from $build/signoff, so these runs
# take a build folder of their own that links to the release's databases
# (build/diecost-kitlib for release 2.0, build/release-1.1-kitlib for release
# 1.1), to keep them apart from the release's own sign-off runs.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
