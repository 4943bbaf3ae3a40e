proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}
}

proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# CONSTRAINTS THAT MATCH NOTHING
# The timer warns of an SDC query that matches nothing only while it reads the
# file, and a second reading can warn of delays that the first one set. So
# this file is sourced ahead of the SDC, and what the timer prints during the
# one reading is kept, together with the constraints as it then holds them.
trace add execution read_sdc enter {apply {args {
  sta::redirect_string_begin
}}}
trace add execution read_sdc leave {apply {args {
  set ::sdc_messages [sta::redirect_string_end]
  puts -nonewline $::sdc_messages
  write_sdc [file join $::env(REPORTS) constraints_read.sdc]
}}}

# The run stops on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply. Every check runs and
# prints its faults first.
proc check_gates {stage legalized} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set failures {}

  # CONSTRAINTS
  # A constraint whose objects are gone since the reading differs from the
  # copy written then.
  if {![info exists ::sdc_messages]} {
    error "flow gates after $stage: the SDC was not read"
  }
  set warnings [lsearch -all -inline -regexp [split $::sdc_messages \n] {WARNING|ERROR|Warning|Error}]
  foreach line $warnings {
    puts "gate: $line"
  }
  if {[llength $warnings]} {
    lappend failures "timer warnings reading $::env(SDC): [llength $warnings]"
  }
  set read_copy [file join $::env(REPORTS) constraints_read.sdc]
  set current_copy [file join $::env(REPORTS) "constraints_[string map {{ } _} $stage].sdc"]
  write_sdc $current_copy
  if {[file_text $read_copy] ne [file_text $current_copy]} {
    puts "gate: the constraints in $current_copy differ from those read, in $read_copy"
    lappend failures "constraints changed since the SDC was read"
  }

  # UNCONSTRAINED ENDPOINTS
  with_output_to_variable setup_messages {
    set setup_clean [check_setup -verbose -unconstrained_endpoints -no_clock]
  }
  if {!$setup_clean} {
    puts -nonewline $setup_messages
    lappend failures "unconstrained endpoints or unclocked registers"
  }

  # MACROS
  # A macro must lie inside the die on the manufacturing grid and clear of
  # every other macro and hard placement blockage. A blockage that holds a
  # whole macro is that macro's halo and is skipped, since neighbouring halos
  # may reach over a macro. A moved macro leaves its halo, which then counts.
  set die [box_of [$block getDieArea]]
  set grid [expr {max(1, [$tech getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set area [box_of [$blockage getBBox]]
    set halo 0
    foreach inst $macros {
      if {[box_contains $area [box_of [$inst getBBox]]]} {
        set halo 1
      }
    }
    if {!$halo} {
      lappend blockages $area
    }
  }
  set macro_faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [box_of [$inst getBBox]]
    if {![$inst isPlaced]} {
      puts "gate: macro $name is not placed"
      incr macro_faults
      continue
    }
    if {![box_contains $die $box]} {
      puts "gate: macro $name at $box lies outside the die $die"
      incr macro_faults
    }
    foreach edge $box {
      if {$edge % $grid != 0} {
        puts "gate: macro $name at $box is off the manufacturing grid of $grid"
        incr macro_faults
        break
      }
    }
    foreach other [lrange $macros [lsearch -exact $macros $inst]+1 end] {
      if {[boxes_overlap $box [box_of [$other getBBox]]]} {
        puts "gate: macros $name and [$other getName] overlap"
        incr macro_faults
      }
    }
    foreach blockage $blockages {
      if {[boxes_overlap $box $blockage]} {
        puts "gate: macro $name at $box overlaps the placement blockage $blockage"
        incr macro_faults
      }
    }
  }
  if {$macro_faults} {
    lappend failures "$macro_faults macro placement faults"
  }

  # Standard cells are only legal after detailed placement.
  if {$legalized && [catch {check_placement -verbose} message]} {
    puts "gate: $message"
    lappend failures "illegal cell placement"
  }

  # SUPPLIES
  # Cell rails join the grid only once the cells sit in rows, so before that
  # the grid is checked alone.
  set grid_only [expr {$legalized ? {} : {-floorplanning}}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName] {*}$grid_only} message]} {
      puts "gate: $message"
      lappend failures "supply net [$net getName] is not connected"
    }
  }

  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        if {$open_pins < 20} {
          puts "gate: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
        incr open_pins
      }
    }
  }
  if {$open_pins} {
    lappend failures "$open_pins supply pins on no supply net"
  }

  if {[llength $failures]} {
    error "flow gates after $stage failed: [join $failures {, }]"
  }
  puts "flow gates after $stage passed"
}
