include = ["signoff/gate_partition.limits.toml", "signoff/gate_partition.release$release.toml"]
name = "gate_partition$suffix"
design = "$design"

# Every file that the flow builds lies under $build: build for release 1.1,
# build/diecost for release 2.0, which also names its runs and their record
# with a suffix (signoff run ... -D build=build/diecost -D suffix=-diecost).
# Modes and port budgets come from signoff/gate_partition.release$release.toml:
# releases 1.1 and 2.0 share the default file, release 2.1 gives the reset a
# budget of its own (-D build=build/lowpower -D suffix=-lowpower -D release=-2.1),
# and release 2.2 keeps that budget and adds its corners and its outline's goal
# (-D build=build/compact -D suffix=-compact -D release=-2.2). Releases 2.3
# and 2.4 sign off release 2.2's partition; release 2.4's bench runs it inside
# release 2.4's top RTL and bench, the patched copy
# (-D design=designs/gate_partition.release-2.4.json).
[vars]
build = "build"
suffix = ""
release = ""
design = "designs/gate_partition.json"

[files]
synth = "$build/gate_partition/synth.v"
def = "$build/gate_partition/final.def"
gds = "$build/gate_partition/final.gds"

# The flow's DEF uses the kit's via rules, which the stock platform LEF lacks.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The FFT buffer, for the top's RTL in the bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass; the port keeps its test interface the same as the top's"

# Power from the top's workload run, from the gap start to the end of the line
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
