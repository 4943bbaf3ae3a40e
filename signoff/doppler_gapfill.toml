include = ["signoff/doppler_gapfill.limits.toml", "signoff/doppler_gapfill.release$release.toml"]
name = "doppler_gapfill$suffix"
design = "$design"

# The whole die with four partitions inside: every tool gets three times its
# usual time.
patience = 3

# Every file that the flow builds lies under $build: build for release 1.1,
# build/diecost for release 2.0, which also names its runs and their record
# with a suffix (signoff run ... -D build=build/diecost -D suffix=-diecost).
# The modes come from signoff/doppler_gapfill.release$release.toml: releases
# 1.1 and 2.0 share the default file, release 2.1 adds its power goal there
# (-D build=build/lowpower -D suffix=-lowpower -D release=-2.1), and release
# 2.2 its corners and its die-area and power goals (-D build=build/compact
# -D suffix=-compact -D release=-2.2). Release 2.3 is an ECO on release 2.2's
# routed top: its files lie in $build/eco, its RTL and bench are the patched
# copy's, and its own file adds the frozen table (-D build=build/wallblank
# -D suffix=-wallblank -D release=-2.3 -D top=eco
# -D design=designs/doppler_gapfill.release-2.3.json).
[vars]
build = "build"
suffix = ""
release = ""
top = "doppler_gapfill"
design = "design.json"

[files]
synth = "$build/$top/synth.v"
def = "$build/$top/final.def"
gds = "$build/$top/final.gds"

# The flow's DEF uses the kit's via rules, which the stock platform LEF lacks.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "gate_partition"
lef = "$build/gate_partition/views/gate_partition.lef"
gds = "$build/gate_partition/final.gds"
report = "$build/signoff/gate_partition/report.json"
lib = { slow = "$build/gate_partition/views/gate_partition_slow.lib", typical = "$build/gate_partition/views/gate_partition_typ.lib", fast = "$build/gate_partition/views/gate_partition_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The partition's memories, for its RTL inside the top's simulation
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_input/write_gray*", "u_config_decoder/u_fifo_read_side/read_gray*"]
reason = "FIFO pointers in Gray code, one bit changing per write or read, each bit through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_decoder/u_fifo_read_side/flush_request*", "u_stream_input/flush_ack*", "u_stream_input/flush_due*"]
reason = "flush request and acknowledge of the reset handshake, levels held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync/stage*", "u_bf_reset_sync/stage*"]
reason = "each domain's synchronized reset enters the other clock as a level that blocks the FIFO before its pointers are cleared"

[[crossing]]
scheme = "qualified"
from = ["u_stream_input/fifo_words*"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, so it has been stable for two core cycles"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_bf_n"]
reason = "asserted asynchronously and released through reset_sync of its own clock"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_bf_n"]
reason = "in scan test the reset synchronizers are bypassed and the tester changes the resets only while both clocks are stopped"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
reason = "scan data changes only in shift mode; the functional SDC cuts the scan inputs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "every packet is one beat, so TLAST carries nothing (interface note, Input packets)"

# Power from the workload run, from the gap start to the end of the line
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
