source [file join [file dirname [info script]] .. common open_corners.tcl]
source [file join [file dirname [info script]] .. common rules.tcl]
source [file join [file dirname [info script]] .. common stage_report.tcl]
source [file join [file dirname [info script]] .. common tree_constraints.tcl]

source [file join [file dirname [info script]] .. common clock_nets.tcl]

# DETAILED ROUTE
# The detailed router follows the guides of the last global route of the
# previous stage, so that it starts from the overflow reported there.
source [file join [file dirname [info script]] .. common clock_access.tcl]
read_guides $::env(IN_GUIDES)
route_clock_nets_first $upper_nets [file join $::env(REPORTS) drc.rpt]

# The router's patches live in the database until parasitics are extracted,
# so the database and DEF are written first.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# CHECKS
set report [open [file join $::env(REPORTS) drc.rpt]]
puts "router violations [regexp -all -line {^violation type} [read $report]]"
close $report
puts "antenna violations [check_antennas -report_file [file join $::env(REPORTS) antenna.rpt]]"

# REPORTS
set spef [file join $::env(REPORTS) route.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_stage "detailed route"
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
