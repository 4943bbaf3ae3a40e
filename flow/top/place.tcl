source [file join [file dirname [info script]] .. common gates.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common rules.tcl]

# GLOBAL PLACEMENT
# The partitions and FFT buffers are fixed; only the strip's own cells move.
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
global_placement -incremental -density $::env(PLACE_DENSITY)
check_gates "global placement" 0

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# REPORTS
# The partitions are timed by their Liberty views, so paths inside them are
# left out here.
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay max -through [get_pins u_partition_*/*] -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_gates "detailed placement" 1

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
