# PARTITION LATENCY
# A partition's registers lie between the min and max clock tree path of its
# view behind its clock pin. The tree builder meets the max one.
proc view_of_partition {corner} {
  set variable [string toupper $corner]_LIB_FILES
  foreach path $::env($variable) {
    if {[string match *gate_partition* [file tail $path]]} {
      return $path
    }
  }
  error "no partition view among $variable"
}

# Both clock tree paths of the view's clk pin, at the slew given.
proc internal_latency {corner slew} {
  set channel [open [view_of_partition $corner]]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    set start [string first {pin(clk)} $text]
  }
  set result {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "the partition view for $corner has no ${kind}_clock_tree_path on clk"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
      error "no index for the template $template"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set delay [lindex $delays end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      set upper [lindex $slews $i]
      if {$slew <= $upper} {
        set lower [lindex $slews [expr {$i - 1}]]
        set low_delay [lindex $delays [expr {$i - 1}]]
        set high_delay [lindex $delays $i]
        set delay [expr {$low_delay + ($high_delay - $low_delay) * ($slew - $lower) / ($upper - $lower)}]
        break
      }
    }
    lappend result $delay
  }
  return $result
}

# CLOCK BALANCE
# Late arrival of the rising edge of clk_core at a pin, and its late rising
# slew, per corner. The balance is the offset of the middle of a partition's
# registers from the middle of the top's own.
proc late_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    return ""
  }
  return $arrival
}

proc late_slew {pin corner} {
  with_output_to_variable text {report_slews -scenes $corner -digits 4 $pin}
  regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew
  return $slew
}

proc report_balance {} {
  set partitions [get_cells -filter "ref_name == gate_partition" *]
  foreach corner {slow fast} {
    set own {}
    set memories {}
    foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {$master eq "gate_partition"} {
        continue
      }
      set arrival [late_arrival $pin $corner]
      if {$arrival eq ""} {
        continue
      }
      if {[string match RM_IHPSG13_* $master]} {
        lappend memories [list [get_full_name $pin] $arrival]
      } else {
        lappend own $arrival
      }
    }
    set own [lsort -real $own]
    set own_low [lindex $own 0]
    set own_high [lindex $own end]
    set own_middle [expr {($own_low + $own_high) / 2}]
    puts [format "%s top registers %d, arrival %.3f to %.3f ns, spread %.3f ns" \
      $corner [llength $own] $own_low $own_high [expr {$own_high - $own_low}]]
    set all_low $own_low
    set all_high $own_high

    foreach memory $memories {
      lassign $memory name arrival
      puts [format "%s memory clock %s at %.3f ns, %+.3f ns from the middle of the top registers" \
        $corner $name $arrival [expr {$arrival - $own_middle}]]
      set all_low [expr {min($all_low, $arrival)}]
      set all_high [expr {max($all_high, $arrival)}]
    }

    foreach instance $partitions {
      set pin [get_pins [get_full_name $instance]/clk]
      set arrival [late_arrival $pin $corner]
      lassign [internal_latency $corner [late_slew $pin $corner]] inside_low inside_high
      set low [expr {$arrival + $inside_low}]
      set high [expr {$arrival + $inside_high}]
      puts [format "%s partition %s clk at %.3f ns, registers %.3f to %.3f ns, balance %+.3f ns" \
        $corner [get_full_name $instance] $arrival $low $high [expr {($low + $high) / 2 - $own_middle}]]
      set all_low [expr {min($all_low, $low)}]
      set all_high [expr {max($all_high, $high)}]
    }
    puts [format "%s clk_core spread over all sinks %.3f ns" $corner [expr {$all_high - $all_low}]]
  }
}
