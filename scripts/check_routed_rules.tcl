set layout [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : $::env(IN_DEF)}]
if {![file readable $layout]} {
  puts "FAIL inputs           no database $layout"
  puts "nothing could be measured, so the check failed"
  exit 1
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_def $::env(IN_DEF)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set design [$block getName]
set failures 0
set checks 0

proc report {name passed text} {
  global failures
  puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}

# A check that cannot measure fails with its reason, and the others still run.
proc check {name script} {
  global checks
  incr checks
  if {[catch {uplevel #0 $script} message]} {
    report $name 0 "cannot measure: $message"
  }
}

proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_fill {master} {
  regexp {^sg13g2_(fill|decap)} [$master getName]
}

# Metal5 shapes of a via placed at x, y, as y spans.
proc via_spans {via x y layer} {
  set spans {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend spans [list [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}] [expr {$x + [$box xMin]}]]
    }
  }
  return $spans
}

# The routed shapes of a net, each {via VIA {x y}} or {wire LAYER {x0 y0 x1 y1}}.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via [$shape getViaXY]]
    } else {
      lappend shapes [list wire [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  return $shapes
}

set signal_nets {}
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF}} {
    lappend signal_nets $net
    if {[$net getWire] ne "NULL"} {
      incr routed_nets
    }
  }
}
puts "$design: [llength [$block getInsts]] instances, $routed_nets of [llength $signal_nets] signal nets routed"

# RESERVED TRACKS
# Every fourth Metal5 track counted from the die origin, at y = 2 + 4k track
# pitches, belongs to the scanner. A Metal5 shape of the block, wire or via, is
# on a track when it comes closer to a wire on that track than the spacing
# that the technology asks between the two.
set metal5 [$tech findLayer Metal5]
set track_pitch [$metal5 getPitch]
set track_half [expr {[$metal5 getWidth] / 2}]
set reserved_first [expr {[$die yMin] + 2 * $track_pitch}]
set reserved_pitch [expr {4 * $track_pitch}]
set reserved_last [expr {[$die yMax] - $track_half}]

proc reserved_near {low high width} {
  global metal5 reserved_first reserved_pitch reserved_last track_half
  set clearance [expr {$track_half + [$metal5 getSpacing [expr {max($width, 2 * $track_half)}] 1000000]}]
  set index [expr {int(ceil(double($low - $clearance - $reserved_first) / $reserved_pitch))}]
  set track [expr {$reserved_first + max(0, $index) * $reserved_pitch}]
  if {$track <= $reserved_last && $track - $clearance < $high && $track + $clearance > $low} {
    return $track
  }
  return ""
}

set offenders {}
proc offend {what net low high x track} {
  global offenders
  if {[llength $offenders] < 20} {
    puts "  $what of [$net getName] at x [microns $x], y [microns $low] to [microns $high] um, reserved track at y [microns $track] um"
  }
  lappend offenders [$net getName]
}

check reserved-tracks {
  set wire_count 0
  set via_count 0
  set supply_count 0
  foreach net $signal_nets {
    foreach shape [wire_shapes $net] {
      lassign $shape kind first second
      if {$kind eq "via"} {
        lassign $second x y
        foreach span [via_spans $first $x $y $metal5] {
          lassign $span low high left
          incr via_count
          set track [reserved_near $low $high 0]
          if {$track ne ""} {
            offend "via" $net $low $high $left $track
          }
        }
      } elseif {$first eq $metal5} {
        lassign $second x0 y0 x1 y1
        incr wire_count
        set track [reserved_near $y0 $y1 [expr {min($x1 - $x0, $y1 - $y0)}]]
        if {$track ne ""} {
          offend "wire" $net $y0 $y1 $x0 $track
        }
      }
    }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach span [via_spans $via $x $y $metal5] {
            lassign $span low high left
            incr supply_count
            set track [reserved_near $low $high 0]
            if {$track ne ""} {
              offend "supply via" $net $low $high $left $track
            }
          }
        } elseif {[$box getTechLayer] eq $metal5} {
          incr supply_count
          set track [reserved_near [$box yMin] [$box yMax] [expr {min([$box getDX], [$box getDY])}]]
          if {$track ne ""} {
            offend "supply wire" $net [$box yMin] [$box yMax] [$box xMin] $track
          }
        }
      }
    }
  }

  set tracks [expr {($reserved_last - $reserved_first) / $reserved_pitch + 1}]
  set summary "$tracks tracks at y = [microns $reserved_first] + [microns $reserved_pitch] k um;\
    judged $wire_count signal wires and $via_count signal vias on Metal5, $supply_count supply shapes;\
    [llength $offenders] on a reserved track[expr {[llength $offenders] ? " ([llength [lsort -unique $offenders]] nets)" : ""}]"
  if {$routed_nets == 0} {
    report reserved-tracks 0 "no signal wires to judge, the block is not routed; $summary"
  } else {
    report reserved-tracks [expr {![llength $offenders]}] $summary
  }
}

# PARTITION COPIES
# Each copy takes its reserved tracks from its own die origin. Mirrored in y,
# a track at local y lands at the copy's origin plus its height less y, and
# every one must land on a reserved track of the top.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  check "copy [$inst getName]" {
    set master [$inst getMaster]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient in {R0 MY}} {
      set mirrored 0
      set base [[$inst getBBox] yMin]
    } elseif {$orient in {MX R180}} {
      set mirrored 1
      set base [[$inst getBBox] yMax]
    } else {
      error "orientation $orient turns Metal5 upright"
    }
    set landed 0
    set total 0
    set first_miss ""
    for {set local [expr {2 * $track_pitch}]} {$local + $track_half <= $height} {incr local $reserved_pitch} {
      incr total
      set y [expr {$mirrored ? $base - $local : $base + $local}]
      if {($y - $reserved_first) % $reserved_pitch == 0} {
        incr landed
      } elseif {$first_miss eq ""} {
        set first_miss " (first miss: local y [microns $local] um at top y [microns $y] um)"
      }
    }
    report "copy [$inst getName]" [expr {$total > 0 && $landed == $total}] \
      "$orient at ([microns [[$inst getBBox] xMin]], [microns [[$inst getBBox] yMin]]) um:\
       $landed of $total of its reserved tracks on those of the top$first_miss"
  }
}

# PADDED CELLS
# The listed cells are the flip-flops and the cells with five or more signal
# pins of the kit's Liberty. Each needs a free site between itself and any
# other cell on both sides. Fill is free space.
proc liberty_list {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set starts [regexp -all -inline -indices -line {^\s*cell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $text]
  lappend starts [list [string length $text] [string length $text]]
  set listed {}
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set begin [lindex $starts $index 0]
    set end [lindex $starts [expr {$index + 1}] 0]
    set body [string range $text $begin $end]
    regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)} $body -> name
    set flop [regexp -line {^\s*ff\s*\(} $body]
    set library_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$library_cell eq ""} {
      continue
    }
    set signal_pins 0
    foreach pin [get_lib_pins -of_objects $library_cell] {
      if {[get_property $pin direction] in {input output bidirect}} {
        incr signal_pins
      }
    }
    if {$flop || $signal_pins >= 5} {
      lappend listed $name
    }
  }
  return [lsort $listed]
}

check padding {
  set listed [liberty_list $::env(CELL_LIB)]
  set flow_note ""
  if {[info exists ::env(FLOW_PADDED)] && $::env(FLOW_PADDED) ne ""} {
    set channel [open $::env(FLOW_PADDED)]
    set flow_list [lsort [split [string trim [read $channel]] \n]]
    close $channel
    set used {}
    foreach name $listed {
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        lappend used $name
      }
    }
    if {$used ne $flow_list} {
      set flow_only {}
      foreach name $flow_list {
        if {$name ni $used} {
          lappend flow_only $name
        }
      }
      set liberty_only {}
      foreach name $used {
        if {$name ni $flow_list} {
          lappend liberty_only $name
        }
      }
      error "the flow padded [llength $flow_list] masters and Liberty lists [llength $used]:\
        only in the flow: $flow_only; only in Liberty: $liberty_only"
    }
    set flow_note ", the same [llength $used] masters as the flow padded"
  }

  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set rows [dict create]
  set listed_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master] || ![string match CORE* [$master getType]]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set is_listed [expr {[$master getName] in $listed}]
    incr listed_count $is_listed
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $is_listed [$inst getName]]
  }

  set tight {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $cells $index] x0 x1 is_listed name
      if {!$is_listed} {
        continue
      }
      set left_gap ""
      set right_gap ""
      if {$index > 0} {
        set left_gap [expr {$x0 - [lindex $cells [expr {$index - 1}] 1]}]
      }
      if {$index < $count - 1} {
        set right_gap [expr {[lindex $cells [expr {$index + 1}] 0] - $x1}]
      }
      foreach gap [list $left_gap $right_gap] side {left right} {
        if {$gap ne "" && $gap < $site_width} {
          if {[llength $tight] < 20} {
            puts "  $name at ([microns $x0], [microns $y]) um has [microns $gap] um free on its $side"
          }
          lappend tight $name
        }
      }
    }
  }
  report padding [expr {$listed_count > 0 && ![llength $tight]}] \
    "[llength $listed] masters listed from Liberty$flow_note; $listed_count placed cells listed,\
     [llength [lsort -unique $tight]] without a free [microns $site_width] um site on a side"
}

# CLOCK TRUNKS
# Clock nets are traced from the ports through buffers, inverters and the
# clock input of clock gates. A net that drives a register or memory clock pin
# is a leaf net and may use any layer, which is also how the router splits
# them. Every other clock net must keep its wires on Metal4 and above, and so
# must a net into a partition's clock pin, since the partition's own tree
# hangs below it. Stubs that join a pin to its via stack are allowed where
# they lie inside the cell's footprint grown by 0.5 um, or on the port's own
# shape. The router's pin access jogs on Metal3 reach up to 0.1 um past a
# cell's edge, and 0.5 um is about one Metal2 or Metal3 pitch.
proc library_pin {master pin} {
  global library_pins
  set key "$master/$pin"
  if {![info exists library_pins($key)]} {
    set library_pins($key) [lindex [get_lib_pins -quiet */$key] 0]
  }
  return $library_pins($key)
}

proc register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [library_pin [$master getName] [[$iterm getMTerm] getName]]
  expr {$pin ne "" && [get_property $pin is_register_clock]}
}

proc partition_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {![$master isBlock] || $cell eq "" || [get_property $cell is_memory]} {
    return 0
  }
  set pin [library_pin [$master getName] [[$iterm getMTerm] getName]]
  expr {$pin ne "" && [get_property $pin is_clock]}
}

proc passes_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    return 0
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return 1
  }
  set pin [library_pin [$master getName] [[$iterm getMTerm] getName]]
  expr {[get_property $cell is_clock_gate] && $pin ne "" && [get_property $pin is_clock]}
}

check clock-trunks {
  set trunk_level [[$tech findLayer Metal4] getRoutingLevel]
  set leaf_nets {}
  set trunk_nets {}
  set roots {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set visited [dict create]
    set pending [list [$bterm getNet]]
    set reaches 0
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $visited $net]} {
        continue
      }
      set leaf 0
      set feeds_partition 0
      set onward {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[partition_clock $iterm]} {
          set feeds_partition 1
        } elseif {[register_clock $iterm]} {
          set leaf 1
        } elseif {[passes_clock $iterm]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend onward [$output getNet]
            }
          }
        }
      }
      dict set visited $net [expr {$leaf && !$feeds_partition}]
      set reaches [expr {$reaches || $leaf || $feeds_partition}]
      lappend pending {*}$onward
    }
    if {$reaches} {
      lappend roots [$bterm getName]
      dict for {net leaf} $visited {
        if {$leaf} {
          lappend leaf_nets $net
        } else {
          lappend trunk_nets $net
        }
      }
    }
  }
  if {![llength $roots]} {
    error "no input port reaches a register clock pin"
  }

  set low_wires 0
  set stubs 0
  set low_nets {}
  set unrouted 0
  foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      continue
    }
    set allowed {}
    set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend allowed [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend allowed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach shape [wire_shapes $net] {
      lassign $shape kind layer box
      if {$kind ne "wire" || [$layer getRoutingLevel] >= $trunk_level} {
        continue
      }
      lassign $box x0 y0 x1 y1
      set inside 0
      foreach area $allowed {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 >= $ax0 && $y0 >= $ay0 && $x1 <= $ax1 && $y1 <= $ay1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        incr stubs
        continue
      }
      incr low_wires
      if {$low_wires <= 20} {
        puts "  [$net getName]: [$layer getName] from ([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1]) um"
      }
      lappend low_nets [$net getName]
    }
  }

  set routed_trunks [expr {[llength $trunk_nets] - $unrouted}]
  set summary "clocks from [join $roots {, }]: [llength $trunk_nets] trunk nets ($routed_trunks routed), [llength $leaf_nets] leaf nets;\
    $low_wires trunk wires below Metal4 on [llength [lsort -unique $low_nets]] nets, $stubs pin stubs inside cells or ports"
  if {![llength $trunk_nets]} {
    report clock-trunks 0 "no trunk to judge, no clock tree is built; $summary"
  } elseif {$routed_trunks == 0} {
    report clock-trunks 0 "no wires to judge, no trunk is routed; $summary"
  } else {
    report clock-trunks [expr {$low_wires == 0 && $unrouted == 0}] $summary
  }
}

if {$failures} {
  puts "$failures of $checks checks failed"
  exit 1
}
puts "all $checks checks passed"
