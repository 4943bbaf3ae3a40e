source [file join [file dirname [info script]] .. common open_corners.tcl]

# The port budgets count from the mean clock arrival at the registers, which
# the SDC finds once the tree stands, over both corners as in the flow.
source [file join [file dirname [info script]] .. common tree_constraints.tcl]
set written $::env(OUT_SDC).written
write_sdc -no_timestamp $written

set source [open $written]
set body [read $source]
close $source
file delete $written

set sdc [open $::env(OUT_SDC) w]
puts $sdc "# Constraints of doppler_gapfill in mode $::env(MODE), from constraints/doppler_gapfill.$::env(MODE).sdc"
puts $sdc "# read on the routed top by flow/handoff/constraints.tcl. Port budgets count from the mean clock"
puts $sdc "# arrival at the block's registers, and each -reference_pin names the register of that clock"
puts $sdc "# whose arrival lies nearest the mean. Driving cells are left out; the port load is the block's own."
puts -nonewline $sdc $body
close $sdc
