# CLOCK ARRIVALS
# The spread of mean arrivals over every clock pin, memory pins included.
proc clock_sink_spread {corner} {
  set head "(clk_core ^) r "
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    set arrival [expr {($early + $late) / 2}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  if {$earliest eq ""} {
    return "no propagated arrivals"
  }
  format "%.3f ns, earliest %.3f at %s, latest %.3f at %s" \
    [expr {[lindex $latest 0] - [lindex $earliest 0]}] {*}$earliest {*}$latest
}

# RESET DISTRIBUTION
# Where the design has a reset input rst_n (the partition): its insertion
# delay from the pin to the registers' reset pins, and the worst recovery
# slack there, as the pins' late arrivals and slacks give them, which the
# slow corner sets.
proc reset_distribution {} {
  set port [get_ports -quiet rst_n]
  if {$port eq ""} {
    return ""
  }
  set start [get_property $port arrival_max_rise]
  set low ""
  set high ""
  set worst ""
  foreach pin [get_pins -hierarchical -quiet */RESET_B] {
    set arrival [get_property $pin arrival_max_rise]
    set slack [get_property $pin slack_max_rise]
    if {$arrival eq "" || $slack eq "" || $slack > 1e20} {
      continue
    }
    if {$low eq "" || $arrival < $low} { set low $arrival }
    if {$high eq "" || $arrival > [lindex $high 0]} { set high [list $arrival [get_full_name $pin]] }
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $pin]] }
  }
  if {$worst eq ""} {
    return "no timed reset pin"
  }
  format "insertion %.3f to %.3f ns from the pin (latest at %s), worst recovery slack %.3f ns at %s" \
    [expr {$low - $start}] [expr {[lindex $high 0] - $start}] [lindex $high 1] {*}$worst
}

# STAGE FIGURES
proc report_stage {stage} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]

  puts "STAGE $stage"
  puts [format "cells %d, standard-cell area %.0f um2" $cells [expr {$area / $dbu / $dbu}]]
  report_design_area
  foreach corner {slow fast} {
    foreach {kind side} {setup max hold min} {
      puts [format "%s %s worst slack %.3f ns, total negative slack %.3f ns" $corner $kind \
        [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
  }
  set wire 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      incr wire [[$net getWire] getLength]
    }
  }
  if {$wire} {
    puts [format "wire length %.0f um" [expr {$wire / double($dbu)}]]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach corner {slow fast} {
      puts "$corner clock arrival spread over all sinks [clock_sink_spread $corner]"
    }
    if {[get_ports -quiet rst_n] ne ""} {
      puts "reset rst_n, late over both corners: [reset_distribution]"
    }
    report_clock_skew -setup
    report_clock_skew -hold
  }
}
