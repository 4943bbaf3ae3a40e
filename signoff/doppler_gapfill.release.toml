# Modes of the block in releases 1.1 and 2.0, included by
# signoff/doppler_gapfill.toml.

[[mode]]
name = "func"
sdc = ["constraints/doppler_gapfill.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doppler_gapfill.shift.sdc"]
