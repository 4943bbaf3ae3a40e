source [file join [file dirname [info script]] .. common open_corners.tcl]
source [file join [file dirname [info script]] .. common rules.tcl]
source [file join [file dirname [info script]] .. common stage_report.tcl]
source [file join [file dirname [info script]] .. common tree_constraints.tcl]

source [file join [file dirname [info script]] .. common clock_nets.tcl]

# DETAILED ROUTE
# The guides of the global route are not kept in the database, so the global
# route runs again with the same adjustments before the detailed router.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $::env(REPORTS) congestion.rpt]
detailed_route -output_drc [file join $::env(REPORTS) drc.rpt] -verbose 1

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
