# Modes and goals of the block in release 2.1, included by
# signoff/doppler_gapfill.toml with -D release=-2.1.

[[mode]]
name = "func"
sdc = ["constraints/doppler_gapfill.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doppler_gapfill.shift.sdc"]

# Release 2.1's power target: the whole block on the workload at the typical
# corner, 10% under release 2.0's 131.5 mW (architecture plan, Power recovery
# after release 2.0).
[[goal]]
figure = "power_mw"
max = 118
