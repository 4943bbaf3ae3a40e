source [file join [file dirname [info script]] flat_design.tcl]

set failures 0
set items 0

proc report {name passed text} {
  global failures items
  incr items
  puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}

# FLAT TIMING
# The level's own constraints of each mode are read over the whole netlist.
# A partition inside the top is timed through its netlist and its own
# parasitics, never through its timing view or its own constraints.
foreach {mode sdc} $::env(MODES) {
  set missing [load_mode $sdc]
  set name "$::env(CORNER) $mode"
  if {[llength $missing]} {
    report "$name parasitics" 0 "no SPEF, so nothing below is extracted timing: [join $missing {, }]"
  } else {
    set unannotated [unannotated_drivers]
    report "$name parasitics" [expr {$unannotated == 0}] "[expr {[llength $::env(SPEF_FILES)] / 2}] files read, $unannotated drivers of loaded nets without parasitics"
  }

  foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    report "$name $check" [expr {$worst >= 0 && ![llength $missing]}] \
      "worst slack [ns $worst] ns, total negative [ns $total] ns, $failing failing endpoints"
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end
  }
}

if {$failures} {
  puts "flat timing at $::env(CORNER): $failures of $items items failed"
  exit 1
}
puts "flat timing at $::env(CORNER): all $items items passed"
