source [file join [file dirname [info script]] .. common open_corners.tcl]
source [file join [file dirname [info script]] .. common rules.tcl]
source [file join [file dirname [info script]] .. common stage_report.tcl]
source [file join [file dirname [info script]] .. common tree_constraints.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] figures.tcl]

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {name net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# PARTITION DIODES
# The router sees the gates and wires inside a partition only through the
# antenna figures of its abstract, while the kit's deck reads the whole GDS.
# So that a long wire of the top cannot break the rule across a partition
# edge, every partition input gets a diode beside its pin, and every gate that
# a partition output drives gets one beside it. The placer moves them to the
# nearest free sites.
set input_diodes 0
set load_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gate_partition"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode "partition_input_diode_$input_diodes" $net $x $y
      incr input_diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
          continue
        }
        lassign [$gate getLocation] x y
        add_diode "partition_load_diode_$load_diodes" $net $x $y
        incr load_diodes
      }
    }
  }
}
puts "diodes at partition inputs $input_diodes, at gates behind partition outputs $load_diodes"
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
report_balance

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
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
puts "antenna violations on global routes [check_antennas -report_file [file join $::env(REPORTS) antenna.rpt]]"
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_stage "global route"
report_balance
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_limits

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_guides $::env(OUT_GUIDES)
