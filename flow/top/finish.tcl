source [file join [file dirname [info script]] .. common open_corners.tcl]
source [file join [file dirname [info script]] .. common rules.tcl]
source [file join [file dirname [info script]] .. common stage_report.tcl]
source [file join [file dirname [info script]] .. common tree_constraints.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] figures.tcl]

# FILL
# Plain fill cells only, since the kit's decap cells break rule M1.b beside
# routed Metal1.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUT_NETLIST)
write_sdc $::env(OUT_SDC)

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_stage "final"
report_balance
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_limits
