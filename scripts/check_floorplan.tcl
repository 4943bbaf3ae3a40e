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
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]

# TARGETS
# Utilization is judged within 3 points of the target on a routed database,
# or from ROUTED_UTILIZATION_MIN to 3 points above the target where that is
# set.
# Before routing the tree and repairs are still to come (15 to 20% more cell
# area), so a placed design must lie at most at the target and at most 15
# points below it, unless PLACED_UTILIZATION_MAX gives a ceiling derived from
# a variant's measured growth.
set targets {
  gate_partition {
    utilization 56 top_layer TopMetal1 own_chains 8
  }
  doppler_gapfill {
    utilization 56 top_layer TopMetal2 own_chains 12 ratio 1.6 channel 40
  }
}
if {![dict exists $targets $design]} {
  puts "FAIL design: no targets for $design"
  exit 1
}
set target [dict get $targets $design]
set longest_chain 500
set failures 0
set checks 0

proc report {name passed text} {
  global failures
  puts [format "%-4s %-13s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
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
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the flow setting $name is not given"
  }
  return $::env($name)
}

# CELLS
# Fill and decap cells count neither as area nor as intruders.
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[string match CORE* [$master getType]] && ![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    lappend cells $inst
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
if {$unplaced} {
  report placement 0 "$unplaced of [llength $cells] cells are not placed; the checks need a placed design"
  exit 1
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# KEEP-OUTS
# Every memory keeps the flow's halo free of cells on all sides, a hardened
# partition its own outline, and every hard placement blockage its area.
check keep-outs {
  set halo [expr {round([setting MACRO_HALO] * $dbu)}]
  set keepouts {}
  foreach macro $macros {
    set reach [expr {[[$macro getMaster] getName] eq "gate_partition" ? 0 : $halo}]
    lassign [corners [$macro getBBox]] x0 y0 x1 y1
    lappend keepouts [list [$macro getName] [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend keepouts [list blockage [corners [$blockage getBBox]]]
    }
  }
  set intruders {}
  foreach inst $cells {
    set box [corners [$inst getBBox]]
    foreach keepout $keepouts {
      if {[overlaps $box [lindex $keepout 1]]} {
        lappend intruders "[$inst getName] in [lindex $keepout 0]"
        break
      }
    }
  }
  report keep-outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells in [llength $keepouts] keep-outs (halo [microns $halo] um)[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"
}

# UTILIZATION
# Cell area over the rows that no macro, halo or hard blockage covers.
check utilization {
  set blocked {}
  foreach keepout $keepouts {
    lappend blocked [lindex $keepout 1]
  }
  set free_area 0.0
  foreach row [$block getRows] {
    lassign [corners [$row getBBox]] x0 y0 x1 y1
    set spans {}
    foreach box $blocked {
      if {[overlaps [list $x0 $y0 $x1 $y1] $box]} {
        lappend spans [list [expr {max($x0, [lindex $box 0])}] [expr {min($x1, [lindex $box 2])}]]
      }
    }
    set open [expr {$x1 - $x0}]
    set reach $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      set from [expr {max($from, $reach)}]
      if {$to > $from} {
        set open [expr {$open - ($to - $from)}]
        set reach $to
      }
    }
    set free_area [expr {$free_area + double($open) * ($y1 - $y0)}]
  }
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {$free_area <= 0} {
    report utilization 0 "no free row area to measure against"
  } else {
    set utilization [expr {100.0 * $cell_area / $free_area}]
    set goal [dict get $target utilization]
    if {$routed} {
      # A variant's outline may set a higher floor (ROUTED_UTILIZATION_MIN).
      set low [expr {[info exists ::env(ROUTED_UTILIZATION_MIN)] ? $::env(ROUTED_UTILIZATION_MIN) : $goal - 3}]
      set high [expr {$goal + 3}]
    } else {
      # A variant whose tree and repairs grow its cells by less may set a
      # higher ceiling (PLACED_UTILIZATION_MAX), never above the routed one.
      set low [expr {$goal - 15}]
      set high [expr {[info exists ::env(PLACED_UTILIZATION_MAX)] ? $::env(PLACED_UTILIZATION_MAX) : $goal}]
      if {$high > $goal + 3} {
        report utilization 0 "placed ceiling $high% lies above the routed ceiling of [expr {$goal + 3}]%"
        set high $goal
      }
    }
    report utilization [expr {$utilization >= $low && $utilization <= $high}] [format \
      "%.1f%% (%.0f um2 of cells over %.0f um2 free, target %g%%, %s allows %g to %g)" \
      $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] $goal \
      [expr {$routed ? "routed" : "placed"}] $low $high]
  }
}

# OUTLINE
check outline {
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  if {$design eq "gate_partition"} {
    set rows_ok [expr {abs($height / 15.12 - round($height / 15.12)) < 1e-6}]
    set sites_ok [expr {abs($width / 0.48 - round($width / 0.48)) < 1e-6}]
    report outline [expr {$rows_ok && $sites_ok}] [format \
      "%.2f x %.2f um, height %s a multiple of 15.12 um, width %s a multiple of 0.48 um" \
      $width $height [expr {$rows_ok ? "is" : "is not"}] [expr {$sites_ok ? "is" : "is not"}]]
  } else {
    set partitions [lsearch -all -inline -exact [lmap macro $macros { [$macro getMaster] getName }] gate_partition]
    set ratio [expr {$width / $height}]
    set west_edge 0
    set east_edge $width
    set off_grid {}
    foreach macro $macros {
      if {[[$macro getMaster] getName] ne "gate_partition"} {
        continue
      }
      lassign [corners [$macro getBBox]] x0 y0 x1 y1
      if {[microns $x0] < $width / 2} {
        set west_edge [expr {max($west_edge, [microns $x1])}]
      } else {
        set east_edge [expr {min($east_edge, [microns $x0])}]
      }
      set x [microns [expr {$x0 - [$die xMin]}]]
      set y [microns [expr {$y0 - [$die yMin]}]]
      if {abs($x / 0.48 - round($x / 0.48)) > 1e-6 || abs($y / 15.12 - round($y / 15.12)) > 1e-6} {
        lappend off_grid [$macro getName]
      }
    }
    set channel [expr {$east_edge - $west_edge}]
    set passed [expr {[llength $partitions] == 4 && abs($ratio - [dict get $target ratio]) <= 0.01 &&
                      $channel > 0 && $channel <= [dict get $target channel] && ![llength $off_grid]}]
    report outline $passed [format \
      "%.2f x %.2f um, ratio %.3f (target %g), %d partitions, channel %.2f um (at most %g), off the 0.48/15.12 um grid: %s" \
      $width $height $ratio [dict get $target ratio] [llength $partitions] $channel [dict get $target channel] \
      [expr {[llength $off_grid] ? [join $off_grid] : "none"}]]
  }
}

# MACRO ORIENTATION
# The logic band is the strip between the partition rows at the top, and the
# space between the memory rows inside a partition. Each macro's signal pins,
# as placed, must lie on the edge that faces it, and at the top no macro may
# stand in front of a partition's pins.
check orientation {
  if {$design eq "gate_partition"} {
    set core [$block getCoreArea]
    set band_low [expr {([$core yMin] + [$core yMax]) / 2}]
    set band_high $band_low
  } else {
    set band_low [$die yMin]
    set band_high [$die yMax]
    foreach macro $macros {
      if {[[$macro getMaster] getName] ne "gate_partition"} {
        continue
      }
      lassign [corners [$macro getBBox]] x0 y0 x1 y1
      if {($y0 + $y1) / 2 < ([$die yMin] + [$die yMax]) / 2} {
        set band_low [expr {max($band_low, $y1)}]
      } else {
        set band_high [expr {min($band_high, $y0)}]
      }
    }
  }
  set band_centre [expr {($band_low + $band_high) / 2}]

  set wrong {}
  set pin_spans {}
  foreach macro $macros {
    lassign [corners [$macro getBBox]] x0 y0 x1 y1
    set low_side 0
    set high_side 0
    set pin_low $x1
    set pin_high $x0
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box yMin] - $y0 < $y1 - [$box yMax]} {
        incr low_side
      } else {
        incr high_side
      }
      set pin_low [expr {min($pin_low, [$box xMin])}]
      set pin_high [expr {max($pin_high, [$box xMax])}]
    }
    set faces [expr {$low_side > $high_side ? "south" : "north"}]
    set wanted [expr {($y0 + $y1) / 2 > $band_centre ? "south" : "north"}]
    if {$low_side && $high_side || $faces ne $wanted} {
      lappend wrong "[$macro getName] [$macro getOrient] faces $faces"
    }
    if {[[$macro getMaster] getName] eq "gate_partition"} {
      lappend pin_spans [list $pin_low $pin_high]
    }
  }
  set blocking {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "gate_partition"} {
      continue
    }
    lassign [corners [$macro getBBox]] x0 y0 x1 y1
    foreach span $pin_spans {
      if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
        lappend blocking [$macro getName]
        break
      }
    }
  }
  report orientation [expr {![llength $wrong] && ![llength $blocking]}] \
    "[llength $macros] macros, facing away from the band: [expr {[llength $wrong] ? [join $wrong {, }] : "none"}], in front of partition pins: [expr {[llength $blocking] ? [join $blocking {, }] : "none"}]"
}

# PIN SIDES
# The partition takes its interface on the south edge, east of the south
# memory row. The top takes the beamformer stream, clocks, resets, test
# controls and scan inputs on the west edge, and the spectrum and scan outputs
# on the east edge, all within the strip.
check pin-sides {
  set misplaced {}
  set ports 0
  if {$design eq "gate_partition"} {
    set row_end [$die xMin]
    foreach macro $macros {
      lassign [corners [$macro getBBox]] x0 y0 x1 y1
      if {$y0 < $band_centre} {
        set row_end [expr {max($row_end, $x1)}]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {$design eq "gate_partition"} {
      set placed_well [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $row_end}]
    } elseif {[regexp {^(m_axis_|scan_out)} $name]} {
      set placed_well [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $band_low && [$box yMax] <= $band_high}]
    } else {
      set placed_well [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $band_low && [$box yMax] <= $band_high}]
    }
    if {!$placed_well} {
      lappend misplaced $name
    }
  }
  report pin-sides [expr {$ports > 0 && ![llength $misplaced]}] \
    "[expr {$ports - [llength $misplaced]}] of $ports ports on their edge[expr {[llength $misplaced] ? ", misplaced: [join [lrange $misplaced 0 4] {, }]" : ""}]"
}

# ROUTING LAYERS
# The flow's top layer must be the level's, no signal pin or wire may lie
# above it, and every fourth Metal5 track from the die origin (phase 0.84 um)
# must carry an obstruction across the die.
check routing {
  set top_layer [dict get $target top_layer]
  set flow_layer [setting TOP_ROUTING_LAYER]
  set limit [[$tech findLayer $top_layer] getRoutingLevel]
  set above {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  if {$routed} {
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
      }
      $decoder begin [$net getWire]
      while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$step == $::odb::dbWireDecoder_PATH || $step == $::odb::dbWireDecoder_SHORT || $step == $::odb::dbWireDecoder_VWIRE} {
          if {[[$decoder getLayer] getRoutingLevel] > $limit} {
            lappend above [$net getName]
            break
          }
        }
      }
    }
  }

  set metal5 [$tech findLayer Metal5]
  set pitch [$metal5 getPitch]
  set wire [$metal5 getWidth]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $metal5 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] && [$box getDY] >= $wire} {
      dict set reserved [expr {([$box yMin] + [$box yMax]) / 2}] 1
    }
  }
  set missing 0
  set expected 0
  for {set y [expr {[$die yMin] + 2 * $pitch}]} {$y + $wire / 2 <= [$die yMax]} {incr y [expr {4 * $pitch}]} {
    incr expected
    if {![dict exists $reserved $y]} {
      incr missing
    }
  }
  set stray [expr {[dict size $reserved] - ($expected - $missing)}]
  report routing [expr {$flow_layer eq $top_layer && ![llength $above] && !$missing && !$stray}] \
    "flow top layer $flow_layer (target $top_layer), [llength $above] signal pins or nets above it[expr {$routed ? "" : " (pins only, not routed)"}], reserved Metal5 tracks [expr {$expected - $missing}] of $expected obstructed, $stray off the phase"
}

# CHAINS
# Each chain is traced from its scan input through the scan data pins, across
# buffers and inverters, to its scan output. A flop's clock is the port that
# its clock pin reaches back through buffers, inverters and clock gates.
proc is_scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The scan data pins, partition scan pins and scan outputs that a net reaches.
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SCD" || [string match scan_in* $pin]} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        lappend nets [output_of $inst]
      }
    }
  }
  return $found
}

proc clock_root {net} {
  global clock_of
  set start $net
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[info exists clock_of($net)]} {
      return [set clock_of($start) $clock_of($net)]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [set clock_of($start) [$bterm getName]]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        set next [$clock_pin getNet]
      } elseif {[is_repeater $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

check chains {
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  set own_chains [dict get $target own_chains]
  set problems {}
  set lengths {}
  set on_chain 0
  foreach index [lsort -integer [lmap bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set index
  }]] {
    set port [$block findBTerm "scan_in\[$index\]"]
    set sinks [scan_sinks [$port getNet]]
    if {$index >= $own_chains} {
      set partition_pins [lsearch -all -inline -glob [lmap sink $sinks { [$sink getMTerm] getName }] scan_in*]
      if {[llength $sinks] != 1 || [llength $partition_pins] != 1} {
        lappend problems "scan_in\[$index\] does not reach one partition scan input"
      }
      continue
    }
    set length 0
    set domains {}
    set last ""
    set ended 0
    while {$length <= 2 * $longest_chain} {
      if {[llength $sinks] != 1} {
        lappend problems "chain $index branches or stops after $length flops"
        break
      }
      set sink [lindex $sinks 0]
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] ne "scan_out\[$index\]"} {
          lappend problems "chain $index ends on [$sink getName]"
        }
        set ended 1
        break
      }
      set flop [$sink getInst]
      incr length
      set last $flop
      dict set domains [clock_root [[$flop findITerm CLK] getNet]] 1
      set sinks [scan_sinks [output_of $flop]]
    }
    if {!$ended} {
      continue
    }
    incr on_chain $length
    lappend lengths $length
    if {$length == 0} {
      lappend problems "chain $index holds no flop"
    }
    if {$length > $longest_chain} {
      lappend problems "chain $index holds $length flops"
    }
    if {[dict size $domains] != 1 || [dict exists $domains ""]} {
      lappend problems "chain $index spans clocks [join [dict keys $domains] {, }]"
    }
    # A chain's last flop must not be a synchronizer's first stage.
    if {$last ne ""} {
      set data [[$last findITerm D] getNet]
      set own [clock_root [[$last findITerm CLK] getNet]]
      foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal] && [is_scan_flop [$iterm getInst]] &&
            [clock_root [[[$iterm getInst] findITerm CLK] getNet]] ne $own} {
          lappend problems "chain $index ends on [$last getName], a synchronizer's first stage"
        }
      }
      if {[llength [$data getBTerms]]} {
        lappend problems "chain $index ends on [$last getName], which takes a port"
      }
    }
  }
  if {![llength $lengths]} {
    lappend problems "no chain is stitched"
  }
  if {[llength $lengths] != $own_chains} {
    lappend problems "[llength $lengths] chains traced, [dict get $target own_chains] expected"
  }
  if {$on_chain != [llength $flops]} {
    lappend problems "[expr {[llength $flops] - $on_chain}] of [llength $flops] scan flops are on no chain"
  }
  set settings [setting SCAN_CHAINS]
  set planned 0
  foreach {clock first count} $settings {
    incr planned $count
  }
  if {$planned != $own_chains} {
    lappend problems "the flow plans $planned chains"
  }
  report chains [expr {![llength $problems]}] \
    "[llength $lengths] chains of [llength $flops] flops, longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}] (at most $longest_chain)[expr {[llength $problems] ? ", [join [lrange $problems 0 3] {, }]" : ""}]"
}

if {$failures} {
  puts "$failures of $checks checks failed"
  exit 1
}
puts "all $checks checks passed"
