# CLOCK PIN ACCESS
# Every pin on an upper clock net needs a via stack straight up to Metal4.
# Where the pin stands under a Metal4 supply strap, or within a track of the
# pin of another upper clock net, the router reaches Metal4 by a Metal3 jog of
# up to 6 um instead, which the clock layer rule does not allow. So each cell
# on those nets is moved by whole sites until no part of such a pin lies near
# a strap and no such pin of another net stands within a track of it, and
# held while the other cells are legalized around it. Where a variant sets
# CLOCK_PIN_FLIP, cells with two such pins choose before the others, and a
# cell that no shift clears is also tried mirrored in its row, which takes a
# pin at one end of the cell to the other.
proc clear_clock_pins {nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # Clearance from a strap's edge to a pin, for a wire of the tree's rule
  # (0.56 um spacing) and its via landing, and between two clock pins.
  set strap_clearance [expr {round(0.7 * $dbu)}]
  set pin_clearance [expr {round(0.96 * $dbu)}]
  set pin_window [expr {round(8.0 * $dbu)}]
  set max_shift 16

  # METAL4 STRAPS
  set straps {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal4" || [$box getDX] >= [$box getDY]} {
          continue
        }
        lappend straps [list [expr {[$box xMin] - $strap_clearance}] [expr {[$box xMax] + $strap_clearance}] \
                             [$box yMin] [$box yMax]]
      }
    }
  }

  # PINS BY CELL
  set cells [dict create]
  foreach name $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x0 y0
      set box [$iterm getBBox]
      dict lappend cells [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2 - $x0}] \
                                              [expr {([$box yMin] + [$box yMax]) / 2}] $name \
                                              [expr {[$box xMin] - $x0}] [expr {[$box xMax] - $x0}]]
    }
  }

  set ::clock_pin_cells $cells

  # PLACEMENT
  # Cells are taken by name, so the result does not depend on the order of the
  # database, and each keeps the shift of fewest sites that clears its pins.
  set settled {}
  set footprints {}
  set loose {}
  set moved 0
  set flips 0
  set unresolved 0
  set core [$block getCoreArea]
  set order [lsort [dict keys $cells]]
  if {[info exists ::env(CLOCK_PIN_FLIP)] && $::env(CLOCK_PIN_FLIP)} {
    # Cells with two pins on upper clock nets (clock gates between two trunk
    # nets) have the fewest places that clear both, so they choose first.
    # lsort is a merge sort, so names stay in order among equals.
    set order [lsort -command {apply {{a b} {
      expr {[llength [dict get $::clock_pin_cells $b]] - [llength [dict get $::clock_pin_cells $a]]}
    }}} $order]
  }
  foreach name $order {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x0 y0
    set width [[$inst getMaster] getWidth]
    set chosen ""
    set cleared 0
    set flipped 0
    set tries {{1 0} {0 0}}
    if {[info exists ::env(CLOCK_PIN_FLIP)] && $::env(CLOCK_PIN_FLIP)} {
      set tries {{1 0} {1 1} {0 0}}
    }
    foreach try $tries {
      lassign $try need_pins flip
      set pins [dict get $cells $name]
      if {$flip} {
        set pins [lmap pin $pins {
          lassign $pin offset py net left right
          list [expr {$width - $offset}] $py $net [expr {$width - $right}] [expr {$width - $left}]
        }]
      }
      for {set step 0} {$step <= 2 * $max_shift && $chosen eq ""} {incr step} {
        set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
        set x [expr {$x0 + $shift}]
        if {$x < [$core xMin] || $x + $width > [$core xMax]} {
          continue
        }
        set clear 1
        foreach footprint $footprints {
          lassign $footprint fx fy fw
          if {$fy == $y0 && $x < $fx + $fw + $site_width && $fx < $x + $width + $site_width} {
            set clear 0
            break
          }
        }
        foreach pin $pins {
          if {!$clear || !$need_pins} {
            break
          }
          lassign $pin offset py net left right
          set px [expr {$x + $offset}]
          foreach strap $straps {
            lassign $strap sx0 sx1 sy0 sy1
            if {$x + $left < $sx1 && $x + $right > $sx0 && $py >= $sy0 && $py <= $sy1} {
              set clear 0
              break
            }
          }
          foreach other $settled {
            lassign $other ox oy onet
            if {$onet ne $net && abs($ox - $px) < $pin_clearance && abs($oy - $py) < $pin_window} {
              set clear 0
              break
            }
          }
        }
        if {$clear} {
          set chosen $x
          set cleared $need_pins
          set flipped $flip
          set chosen_pins $pins
        }
      }
    }
    if {!$cleared} {
      incr unresolved
      puts "clock pin access: $name not cleared within $max_shift sites"
    }
    if {$chosen eq ""} {
      lappend loose $name
      continue
    }
    if {$chosen != $x0 || $flipped} {
      incr moved
      $inst setLocation $chosen $y0
    }
    if {$flipped} {
      incr flips
      $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
      $inst setLocation $chosen $y0
    }
    foreach pin $chosen_pins {
      lassign $pin offset py net left right
      lappend settled [list [expr {$chosen + $offset}] $py $net]
    }
    lappend footprints [list $chosen $y0 $width]
  }

  # LEGALIZATION
  # The clock cells are locked while the others make room for them. A cell
  # with no room within reach is left to the legalizer.
  set held {}
  foreach name [dict keys $cells] {
    if {$name in $loose} {
      continue
    }
    set inst [$block findInst $name]
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  puts "clock pin access: [dict size $cells] cells on [llength $nets] upper clock nets, $moved moved, $unresolved not cleared, [llength $loose] left to the legalizer[expr {$flips ? ", $flips mirrored" : ""}]"
}

# LOW CLOCK WIRES
# A wire of an upper clock net on Metal1 to Metal3 farther than 0.5 um from
# the cells and ports of its net, as the routed-rules check counts it. With
# double spacing the router has reached Metal4 from a clock gate's output by
# a Metal3 jog of about 1 um to a free track. Such a net is routed again alone,
# at normal spacing, while every other net is held; a net whose jog stays is
# left for the check to report.
proc low_clock_wires {net} {
  set block [ord::get_db_block]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set trunk_level [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
  set allowed {}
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
  set low 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $trunk_level} {
      continue
    }
    set inside 0
    foreach area $allowed {
      lassign $area ax0 ay0 ax1 ay1
      if {[$shape xMin] >= $ax0 && [$shape yMin] >= $ay0 && [$shape xMax] <= $ax1 && [$shape yMax] <= $ay1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      incr low
    }
  }
  return $low
}

proc reroute_low_clock_nets {clock_nets drc_report} {
  set low_nets [lsearch -all -inline -not -exact [lmap net $clock_nets {
    expr {[low_clock_wires $net] ? $net : ""}
  }] ""]
  if {![llength $low_nets]} {
    return
  }
  set held {}
  foreach net $clock_nets {
    if {$net in $low_nets || [$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  foreach net $low_nets {
    odb::dbWire_destroy [$net getWire]
    $net setNonDefaultRule NULL
  }
  detailed_route -output_drc $drc_report -verbose 1
  foreach net $held {
    $net setDoNotTouch 0
  }
  set left 0
  foreach net $low_nets {
    if {[low_clock_wires $net]} {
      incr left
    }
  }
  puts "low clock wires: [llength $low_nets] upper clock nets routed again at normal spacing, $left still below Metal4"
}

# ROUTING ORDER
# The upper clock nets are routed alone and then held while every other net
# is routed, so that no signal wire takes the Metal4 track above one of their
# pins. Data wires still did with the clock nets only routed first in one
# pass.
proc route_clock_nets_first {nets drc_report} {
  set block [ord::get_db_block]
  set clock_nets [lmap name $nets { $block findNet $name }]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || $net in $clock_nets} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  detailed_route -output_drc $drc_report -verbose 1
  reroute_low_clock_nets $clock_nets $drc_report
  foreach net $held {
    $net setDoNotTouch 0
  }

  set held {}
  foreach net $clock_nets {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  detailed_route -output_drc $drc_report -verbose 1
  foreach net $held {
    $net setDoNotTouch 0
  }
}
