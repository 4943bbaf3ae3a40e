source [file join [file dirname [info script]] .. common open_corners.tcl]
source [file join [file dirname [info script]] .. common rules.tcl]
source [file join [file dirname [info script]] .. common stage_report.tcl]

# PORT BUFFERS
# Every port meets a buffer before any logic, so that the top sees one known
# load and drive at each pin. The clock port gets its root buffer from the tree.
buffer_ports -inputs -outputs
detailed_placement

# CLOCK TREE
# Clusters of at most 8 sinks keep every clock net within IHP's fanout limit.
# The router's own options, among them its skew bound, come in CTS_ARGS.
clock_tree_synthesis -sink_clustering_size 8 {*}$::env(CTS_ARGS)
report_cts
source [file join [file dirname [info script]] .. common clock_nets.tcl]
source [file join [file dirname [info script]] .. common tree_constraints.tcl]

# REPAIR
# CTS_SETUP_MARGIN, where a variant gives it, replaces SETUP_MARGIN here only:
# this repair works ahead of the first global route, and a wider margin here
# adds its cells before the router has placed any wire, where the same margin
# at the global route stage adds them where the routes already crowd.
repair_design
repair_timing -setup -setup_margin [expr {[info exists ::env(CTS_SETUP_MARGIN)] ? $::env(CTS_SETUP_MARGIN) : $::env(SETUP_MARGIN)}]

# The memories' address, data and mask inputs need 0.8 to 1.0 ns of hold at the
# slow corner, and their hold checks move with the input slew. Hold is repaired
# with a margin so that routing does not open them again.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# CLOCK PIN ACCESS
source [file join [file dirname [info script]] .. common clock_access.tcl]
clear_clock_pins [upper_clock_nets]
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage "clock tree"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
