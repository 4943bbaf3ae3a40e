# Clock pins of every register, memory and partition
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    lappend sinks [get_full_name $pin]
  }
  return [lsort $sinks]
}

# Late arrival at the slow corner and early arrival at the fast corner, in ns
proc write_arrivals {sinks path} {
  set file [open $path w]
  foreach name $sinks {
    set pin [get_pins $name]
    puts $file [format "%s %.4f %.4f" $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $file
}

proc report_worst {path} {
  sta::redirect_file_begin $path
  foreach {delay corner} {max slow min slow min fast} {
    puts "worst [expr {$delay eq "max" ? "setup" : "hold"}] $corner: [format %.4f [worst_slack -$delay -corner $corner]]"
  }
  report_checks -path_delay max -corner slow -group_path_count 10 -format end
  report_checks -path_delay min -corner fast -group_path_count 10 -format end
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
  foreach {delay corner} {max slow min slow min fast} {
    puts "[expr {$delay eq "max" ? "setup" : "hold"}] $corner [format %.4f [worst_slack -$delay -corner $corner]]"
  }
}

# Free sites near each target, counting fill cells as free
proc write_room {cells targets path} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set file [open $path w]
  foreach inst $cells {
    set point [dict get $targets $inst]
    set used 0
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] <= [lindex $point 0] - 20000 || [$other_box xMin] >= [lindex $point 0] + 20000 ||
          [$other_box yMax] <= [lindex $point 1] - 20000 || [$other_box yMin] >= [lindex $point 1] + 20000} {
        continue
      }
      if {[string match sg13g2_fill_* [[$other getMaster] getName]] || $other in $cells} {
        continue
      }
      set width [expr {min([$other_box xMax], [lindex $point 0] + 20000) - max([$other_box xMin], [lindex $point 0] - 20000)}]
      set height [expr {min([$other_box yMax], [lindex $point 1] + 20000) - max([$other_box yMin], [lindex $point 1] - 20000)}]
      set used [expr {$used + double($width) * $height}]
    }
    puts $file [format "%s %.1f %.1f %.1f%%" [string map {\\ {}} [$inst getName]] [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}] [expr {100.0 * $used / (40000.0 * 40000.0)}]]
  }
  close $file
}
