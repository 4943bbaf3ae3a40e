set_thread_count $::env(THREADS)

foreach netlist $::env(NETLISTS) {
  if {![file readable $netlist]} {
    puts "FAIL inputs  no netlist $netlist"
    puts "nothing could be measured, so the check failed"
    exit 1
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}

# Relinking clears the constraints and parasitics of the previous mode, so
# every mode starts from the netlist alone. SPEF_FILES pairs an instance path
# with its file, "." standing for the level itself. A missing file is
# returned and its nets are left without parasitics.
proc load_mode {sdc} {
  link_design $::env(DESIGN)

  set missing {}
  foreach {path file} $::env(SPEF_FILES) {
    if {![file readable $file]} {
      lappend missing $file
    } elseif {$path eq "."} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }

  # The port budgets count from the mean clock arrival at the registers only
  # once the tree is marked as built, and that arrival needs the parasitics.
  # Read before them, the budgets count from an ideal clock edge and every
  # port path is off by the tree's latency.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  return $missing
}

# Drivers of loaded nets that no SPEF reached. A driver whose net has no load
# needs none, such as the unused bits of a memory's read port.
proc unannotated_drivers {} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers.\n(.*?)Found} $text -> count listing]} {
    error "no list of unannotated drivers in: $text"
  }
  set loaded 0
  foreach name [split [string trim $listing] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} {
      set pin [get_ports -quiet [string trim $name]]
    }
    if {$pin eq ""} {
      error "unannotated driver [string trim $name] not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [sta::net_load_pins $net]] > 0} {
      incr loaded
    }
  }
  return $loaded
}

proc ns {seconds} {
  format %.3f [sta::format_time $seconds 6]
}
