source [file join [file dirname [info script]] flat_design.tcl]

# CONDITIONS OF THE VIEW
# The view holds the block's own timing, without clock uncertainty or the
# ports' outside delays, so the flat design is timed the same way: each clock
# at its functional period and every port of interest at zero delay against
# its own clock, with a fixed transition at every input and a fixed load on
# every output, at which the view's tables are read. The view's setup and
# hold arcs carry the block's OCV derates, since the integrator's derates do
# not reach inside a check arc, while its clock-to-output arcs are plain
# delays that the integrator derates. Inputs are therefore timed with the
# derates and outputs without.
set sdc_file [file join $::env(REPORTS) conditions_$::env(CORNER).sdc]
set sdc [open $sdc_file w]
foreach {clock period} $::env(CLOCKS) {
  puts $sdc "create_clock -name $clock -period $period \[get_ports $clock\]"
}
foreach {port value} $::env(CASES) {
  puts $sdc "set_case_analysis $value \[get_ports $port\]"
}
foreach {clock patterns} $::env(PORT_CLOCKS) {
  puts $sdc "set_input_delay 0 -clock $clock \[get_ports -quiet {$patterns} -filter {direction == input}\]"
  puts $sdc "set_output_delay 0 -clock $clock \[get_ports -quiet {$patterns} -filter {direction == output}\]"
}
puts $sdc "set_load $::env(OUTPUT_LOAD) \[all_outputs\]"
puts $sdc "set_timing_derate -early $::env(DERATE_EARLY)"
puts $sdc "set_timing_derate -late $::env(DERATE_LATE)"
close $sdc

set missing [load_mode $sdc_file]
if {[llength $missing]} {
  puts "FAIL $::env(CORNER) parasitics  no SPEF, so nothing below is extracted timing: [join $missing {, }]"
  exit 1
}
set unannotated [unannotated_drivers]
puts "[expr {$unannotated == 0 ? "PASS" : "FAIL"}] $::env(CORNER) parasitics  [expr {[llength $::env(SPEF_FILES)] / 2}] files read,\
  $unannotated drivers of loaded nets without parasitics"

# FLAT VALUES
# With zero port delays a port's slack gives the view's figure directly:
# setup is the period less the setup slack, hold the negative hold slack,
# and an output's latest and earliest clock-to-output delays are the period
# less its setup slack and its hold slack.
proc port_values {direction} {
  set count 0
  foreach transition $::env(TRANSITIONS) {
    set_input_transition $transition [all_inputs]
    foreach {clock patterns} $::env(PORT_CLOCKS) {
      set period [get_property [get_clocks $clock] period]
      foreach port [get_ports $patterns -filter "direction == $direction"] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          set late [get_property $port slack_max_$edge]
          set early [get_property $port slack_min_$edge]
          if {$direction eq "input"} {
            set values [list setup [expr {$period - $late}] hold [expr {-$early}]]
          } else {
            set values [list late [expr {$period - $late}] early $early]
          }
          foreach {arc value} $values {
            if {abs($value) > 1e6} {
              puts "FLAT $transition $clock $name $arc $edge none"
            } else {
              puts [format "FLAT %s %s %s %s %s %.4f" $transition $clock $name $arc $edge $value]
              incr count
            }
          }
        }
      }
    }
  }
  return $count
}

set measured [port_values input]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
incr measured [port_values output]
puts "flat values at $::env(CORNER): $measured"
