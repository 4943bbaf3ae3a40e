source [file join [file dirname [info script]] flat_design.tcl]

# TRACE OF ONE ENDPOINT
# Reports the worst setup path into one register pin (ENDPOINT, a pin name
# within DESIGN) with the whole clock network expanded on both sides, the
# derates, the common-path credit and the parasitics of every stage, in the
# first mode of MODES. It is a reading for the record, not a check: it fails
# only when the design, the parasitics or the endpoint cannot be found.
set mode [lindex $::env(MODES) 0]
set sdc [lindex $::env(MODES) 1]
set missing [load_mode $sdc]
if {[llength $missing]} {
  puts "FAIL inputs  no SPEF: [join $missing {, }]"
  exit 1
}
set unannotated [unannotated_drivers]
if {$unannotated} {
  puts "FAIL inputs  $unannotated drivers of loaded nets without parasitics"
  exit 1
}
set pin [get_pins -quiet $::env(ENDPOINT)]
if {$pin eq ""} {
  puts "FAIL inputs  no pin $::env(ENDPOINT) in $::env(DESIGN)"
  exit 1
}
puts "design $::env(DESIGN), mode $mode, corner $::env(CORNER), endpoint $::env(ENDPOINT)"
puts "common-path pessimism removal: [sta::crpr_enabled]"
report_checks -path_delay max -to $pin -format full_clock_expanded \
  -fields {capacitance slew fanout input_pins} -digits 4
report_checks -path_delay max -to $pin -format full_clock_expanded -unconstrained \
  -fields {capacitance slew} -digits 4 -group_path_count 1 -endpoint_path_count 1
