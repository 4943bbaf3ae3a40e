source [file join [file dirname [info script]] report.tcl]
set_thread_count $::env(THREADS)

# DESIGN
# The routed DEF holds the whole design, supply connections included.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
source [file join [file dirname [info script]] .. common rules.tcl]
source [file join [file dirname [info script]] .. common stage_report.tcl]
source [file join [file dirname [info script]] .. common tree_constraints.tcl]
source [file join [file dirname [info script]] .. top clock.tcl]
source [file join [file dirname [info script]] .. top figures.tcl]
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUT_NETLIST)
write_sdc $::env(OUT_SDC)

# AFTER
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
write_arrivals [clock_sinks] [file join $::env(REPORTS) arrival_after.txt]
report_worst [file join $::env(REPORTS) paths_after.txt]

# Clock arrival shift at every released sink
set before [dict create]
set file [open $::env(ARRIVAL_BEFORE)]
while {[gets $file line] >= 0} {
  dict set before [lindex $line 0] [lrange $line 1 2]
}
close $file
set shift_file [open [file join $::env(REPORTS) arrival_shift.txt] w]
set worst_late 0
set worst_early 0
set new_sinks {}
set file [open [file join $::env(REPORTS) arrival_after.txt]]
while {[gets $file line] >= 0} {
  set name [lindex $line 0]
  if {![dict exists $before $name]} {
    lappend new_sinks $name
    continue
  }
  set late [expr {[lindex $line 1] - [lindex [dict get $before $name] 0]}]
  set early [expr {[lindex $line 2] - [lindex [dict get $before $name] 1]}]
  puts $shift_file [format "%s %+.4f %+.4f" $name $late $early]
  if {abs($late) > abs($worst_late)} {
    set worst_late $late
    set worst_late_pin $name
  }
  if {abs($early) > abs($worst_early)} {
    set worst_early $early
    set worst_early_pin $name
  }
}
close $file
close $shift_file
puts [format "arrival shift at %d released sinks: slow late %+.4f ns%s, fast early %+.4f ns%s" [dict size $before] \
  $worst_late [expr {[info exists worst_late_pin] ? " at $worst_late_pin" : ""}] \
  $worst_early [expr {[info exists worst_early_pin] ? " at $worst_early_pin" : ""}]]
puts "new clock sinks: [llength $new_sinks]"
foreach name $new_sinks {
  set pin [get_pins $name]
  puts [format "  %s %.4f %.4f" $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

report_stage "final"
report_balance
check_antennas
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_limits
