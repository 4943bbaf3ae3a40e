source [file join [file dirname [info script]] .. common gates.tcl]
source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common rules.tcl]

# GLOBAL PLACEMENT
# The placer counts two spare sites on each side of every cell. The setup
# repair below upsizes about 1,600 cells, most of them in the multiplier rows,
# and without that room the first global route after the clock tree left 686
# tracks of overflow there, on Metal3 and Metal5. With it, 4 were left.
set spread_padding [list -pad_left $::env(PLACE_PADDING) -pad_right $::env(PLACE_PADDING)]
global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$spread_padding

# INPUT REGISTERS
# With PIN_REGISTERS set (release 2.1), each input's first register is put by
# its pin before the scan chains are stitched, and held there while the rest
# is placed again around it.
set pin_registers {}
if {[info exists ::env(PIN_REGISTERS)] && $::env(PIN_REGISTERS)} {
  source [file join [file dirname [info script]] .. common pin_registers.tcl]
  set pin_registers [pin_registers_place [file join $::env(REPORTS) pin_registers.txt]]
}

# SCAN CHAINS
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
global_placement -incremental -density $::env(PLACE_DENSITY) {*}$spread_padding
if {[llength $pin_registers]} {
  pin_registers_release $pin_registers
}
check_gates "global placement" 0

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring

# REPORTS
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_gates "detailed placement" 1

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
