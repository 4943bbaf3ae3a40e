source [file join [file dirname [info script]] .. common open_corners.tcl]
source [file join [file dirname [info script]] .. common rules.tcl]
source [file join [file dirname [info script]] .. common stage_report.tcl]
source [file join [file dirname [info script]] .. common tree_constraints.tcl]

set block [ord::get_db_block]

# INPUT DIODES
# Each input net gets a diode beside the cell that it enters, so the gates
# behind an input pin stay protected whatever wire the top draws to it. The
# diodes' names carry no brackets, which a parasitics file would read as a bus.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  set diode [odb::dbInst_create $block $diode_master "input_diode_[string map {[ _ ] {}} [$bterm getName]]"]
  [$diode findITerm A] connect $net
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "input diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] .. common clock_nets.tcl]
source [file join [file dirname [info script]] .. common clock_access.tcl]
source [file join [file dirname [info script]] .. common route_overflow.tcl]

# GLOBAL ROUTE
# Metal2 and Metal3 carry most pin access, so they keep more room for the
# detailed router than the upper layers. The reserved Metal5 tracks are
# obstructions in the database and count as full.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
clear_overflow_markers
global_route -congestion_report_file [file join $::env(REPORTS) congestion.rpt] -verbose
report_overflow "after the first global route"

estimate_parasitics -global_routing
report_stage "global route before repair"

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
clear_clock_pins [upper_clock_nets]
clear_overflow_markers
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS) congestion_repaired.rpt]
report_overflow "after repair"

# ANTENNAS
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
clear_clock_pins [upper_clock_nets]
clear_overflow_markers
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS) congestion_final.rpt]
report_overflow "after antenna diodes"
check_antennas -report_file [file join $::env(REPORTS) antenna.rpt]
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_stage "global route"
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_guides $::env(OUT_GUIDES)
