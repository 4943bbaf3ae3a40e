source [file join [file dirname [info script]] flat_design.tcl]

set limit 0.6
# The memory read budget and the memories' input hold assume a clock slew of
# at most 0.19 ns at their clock pins at the slow corner (architecture plan,
# Timing budgets; Power recovery after release 2.0). MEMORY_SLEW_LIMIT
# overrides it, for the check's own failing case.
set memory_slew_limit [expr {[info exists ::env(MEMORY_SLEW_LIMIT)] ? $::env(MEMORY_SLEW_LIMIT) : 0.19}]
set failures 0
set items 0

proc report {name passed text} {
  global failures items
  incr items
  puts [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}

# The driver of the net on a pin, across the hierarchy.
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  lindex [sta::net_driver_pins $net] 0
}

# SPREAD OF CLOCK ARRIVALS
# The sinks of a clock are every register and memory clock pin that it
# reaches, through the partitions' netlists too. The figure is the spread of
# the late arrivals of the rising edge at those pins. The early arrivals are
# printed beside it. Skew as the timer reports it pairs late launch with
# early capture, so it counts the derates as skew.
foreach {mode sdc} $::env(MODES) {
  set missing [load_mode $sdc]
  set name "$::env(CORNER) $mode"
  if {[llength $missing]} {
    report "$name parasitics" 0 "no SPEF: [join $missing {, }]"
  } else {
    set unannotated [unannotated_drivers]
    report "$name parasitics" [expr {$unannotated == 0}] "$unannotated drivers of loaded nets without parasitics"
  }

  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set sinks [all_registers -clock $clock -clock_pins]
    set item "$name $clock_name"
    if {![llength $sinks]} {
      report $item 0 "no register clock pin"
      continue
    }
    set sources [lmap source [get_property $clock sources] { get_full_name $source }]

    set late_low ""
    set late_high ""
    set early_low ""
    set early_high ""
    set memories 0
    set on_source 0
    set memory_slew ""
    set register_slew ""
    foreach pin $sinks {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late eq "" || $early eq ""} {
        error "no arrival at [get_full_name $pin]"
      }
      if {$late_low eq "" || $late < [lindex $late_low 0]} {
        set late_low [list $late $pin]
      }
      if {$late_high eq "" || $late > [lindex $late_high 0]} {
        set late_high [list $late $pin]
      }
      if {$early_low eq "" || $early < $early_low} {
        set early_low $early
      }
      if {$early_high eq "" || $early > $early_high} {
        set early_high $early
      }
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![info exists is_memory($master)]} {
        set is_memory($master) [get_property [lindex [get_lib_cells */$master] 0] is_memory]
      }
      incr memories $is_memory($master)
      set slew [get_property $pin slew_max_rise]
      if {$is_memory($master)} {
        if {$memory_slew eq "" || $slew > [lindex $memory_slew 0]} {
          set memory_slew [list $slew $pin]
        }
      } elseif {$register_slew eq "" || $slew > [lindex $register_slew 0]} {
        set register_slew [list $slew $pin]
      }
      set driver [driver_of $pin]
      if {$driver ne "" && [get_full_name $driver] in $sources} {
        incr on_source
      }
    }
    set spread [expr {[lindex $late_high 0] - [lindex $late_low 0]}]
    set early_spread [expr {$early_high - $early_low}]
    set text [format "spread %.3f ns (limit %.1f) over %d sinks, %d of them memory pins; late arrivals %.3f at %s to %.3f at %s; early spread %.3f ns" \
      $spread $limit [llength $sinks] $memories \
      [lindex $late_low 0] [get_full_name [lindex $late_low 1]] [lindex $late_high 0] [get_full_name [lindex $late_high 1]] $early_spread]
    # Clock slew at the memory clock pins, judged at the slow corner only
    if {$memory_slew ne "" && [string match slow* $::env(CORNER)]} {
      set slew_text [format "worst %.3f ns at %s (limit %.2f); register clock pins worst %.3f ns at %s" \
        [lindex $memory_slew 0] [get_full_name [lindex $memory_slew 1]] $memory_slew_limit \
        [lindex $register_slew 0] [get_full_name [lindex $register_slew 1]]]
      report "$item memory slew" [expr {[lindex $memory_slew 0] <= $memory_slew_limit}] $slew_text
    }
    if {$on_source} {
      report $item 0 "no clock tree, $on_source sinks hang on the clock port; $text"
    } else {
      report $item [expr {$spread <= $limit && ![llength $missing]}] $text
    }
  }
}

if {$failures} {
  puts "skew at $::env(CORNER): $failures of $items items failed"
  exit 1
}
puts "skew at $::env(CORNER): all $items items passed"
