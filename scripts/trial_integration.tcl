set_thread_count $::env(THREADS)

set failures 0
set items 0

proc report {name passed text} {
  global failures items
  incr items
  puts [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}

proc give_up {name text} {
  report $name 0 $text
  puts "trial integration: nothing could be judged, so the check failed"
  exit 1
}

foreach file [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(CELL_LIB) $::env(BLOCK_LEF) $::env(BLOCK_LIB) $::env(WRAPPER) \
                $::env(CLOCK_LAYERS)] {
  if {![file readable $file]} {
    give_up inputs "no file $file"
  }
}

# The block's timing view makes its clock pins register clocks, so the router
# counts the nets into them as leaves, as the scanner's router will.
read_liberty $::env(CELL_LIB)
read_liberty $::env(BLOCK_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(BLOCK_LEF)
read_verilog $::env(WRAPPER)
link_design scanner_trial

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set block_inst [$block findInst u_block]
if {$block_inst eq "NULL"} {
  give_up inputs "the wrapper has no instance u_block"
}
set master [$block_inst getMaster]

# CLOCKS
create_clock -name clk_core -period 8.51 [get_ports clk_core]
create_clock -name clk_bf -period 12.5 [get_ports clk_bf]
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
}

proc microns {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

# OUTLINE
# The block sits inside a margin that keeps its origin on the 15.12 um grid in
# y and the site grid in x, so the wrapper's Metal5 tracks, counted from the
# wrapper's origin like the block's, land on the block's reserved tracks.
set margin_x 20.16
set margin_y 15.12
set block_width  [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set die_width  [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site CoreSite
source $::env(TRACKS_SCRIPT)

$block_inst setOrient R0
$block_inst setLocation [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}]
$block_inst setPlacementStatus FIRM
set block_box [$block_inst getBBox]
set block_west  [$block_box xMin]
set block_east  [$block_box xMax]
set block_south [$block_box yMin]
set block_north [$block_box yMax]
puts "wrapper [format %.2f $die_width] x [format %.2f $die_height] um, block at ([microns $block_west], [microns $block_south])"

# BLOCK PORTS
# Each port of the block goes straight out to a wrapper port at its own height,
# on the same layer and the edge that its pin touches. The clocks come in on
# Metal2 at the south edge instead, 100 um east of the block's west edge and
# 10 um apart, as the scanner's clock tree could arrive. Clock ports beside the
# block's Metal5 clock pins would route on Metal5 whatever the layer rule says.
set pin_ports 0
set clock_x [expr {$margin_x + 100.0}]
foreach iterm [$block_inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    continue
  }
  set box [$iterm getBBox]
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  set port [[lindex $bterms 0] getName]
  if {$port in $clock_ports} {
    place_pin -pin_name $port -layer Metal2 -location [list $clock_x 0] -pin_size {0.2 0.72} -force_to_die_boundary
    set clock_x [expr {$clock_x + 10.0}]
    incr pin_ports
    continue
  }
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] - $block_west < $block_east - [$box xMax]} {
    set x 0
  } else {
    set x $die_width
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size {0.72 0.2} -force_to_die_boundary
  incr pin_ports
}

# FEED-THROUGHS
# Feed-through n enters at the west edge and leaves at the east edge on the
# height of one reserved track, spread evenly over all tracks of the block.
set metal5 [$tech findLayer Metal5]
set track_pitch [expr {[$metal5 getPitch] / double($dbu)}]
set track_first [expr {2 * $track_pitch}]
set track_period [expr {4 * $track_pitch}]
set track_count [expr {int(floor(($block_height - $track_first - 0.1) / $track_period)) + 1}]

set feed_west {}
foreach bterm [$block getBTerms] {
  if {[regexp {^feed_west\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend feed_west $index
  }
}
set feed_count [llength $feed_west]
if {$feed_count == 0} {
  give_up inputs "the wrapper has no feed-through ports"
}
if {$feed_count > $track_count} {
  give_up inputs "$feed_count feed-throughs for $track_count reserved tracks"
}

set feed_tracks [dict create]
foreach index [lsort -integer $feed_west] {
  set track [expr {$feed_count == 1 ? 0 : round($index * ($track_count - 1) / double($feed_count - 1))}]
  set y [expr {$margin_y + $track_first + $track * $track_period}]
  place_pin -pin_name "feed_west\[$index\]" -layer Metal5 -location [list 0 $y] -pin_size {0.72 0.2} \
    -force_to_die_boundary
  place_pin -pin_name "feed_east\[$index\]" -layer Metal5 -location [list $die_width $y] -pin_size {0.72 0.2} \
    -force_to_die_boundary
  dict set feed_tracks [[[$block findBTerm "feed_west\[$index\]"] getNet] getName] [list $track [expr {round($y * $dbu)}]]
}
puts "$pin_ports block ports and $feed_count feed-throughs over $track_count reserved tracks"

# SUPPLIES
# The scanner's TopMetal2 straps come in from the wrapper's edges and run
# along every supply pin of the block that reaches the block's west or east
# edge, over the pin's whole length. The wrapper's own supply pins are the
# strap ends at the wrapper's edges. A supply pin that reaches neither edge
# cannot be joined on TopMetal2 without crossing the block.
add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect

set topmetal2 [$tech findLayer TopMetal2]
set die_right [expr {round($die_width * $dbu)}]
set end_length [expr {round(2.0 * $dbu)}]
set transform [$block_inst getTransform]
set straps {}
set unreached {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  set segments {}
  foreach iterm [$block_inst getITerms] {
    if {[$iterm getNet] ne $net} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $topmetal2} {
          continue
        }
        set box [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $box
        set west [expr {[$box xMin] <= $block_west}]
        set east [expr {[$box xMax] >= $block_east}]
        if {$west && $east} {
          lappend segments [list $die_right 0 [$box yMin] $die_right [$box yMax]]
        } elseif {$west} {
          lappend segments [list [$box xMax] 0 [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$east} {
          lappend segments [list [expr {$die_right - [$box xMin]}] [$box xMin] [$box yMin] $die_right [$box yMax]]
        } else {
          lappend unreached "$net_name at ([microns [$box xMin]], [microns [$box yMin]])"
        }
      }
    }
  }

  # A pin piece that lies inside a longer one on the same line gets no strap
  # of its own.
  set kept {}
  foreach segment [lsort -integer -decreasing -index 0 $segments] {
    lassign $segment length left low right high
    set inside 0
    foreach strap $kept {
      lassign $strap other_left other_low other_right other_high
      if {$other_low == $low && $other_high == $high && $other_left <= $left && $other_right >= $right} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend kept [list $left $low $right $high]
    }
  }
  foreach strap $kept {
    lassign $strap left low right high
    odb::dbSBox_create $wire $topmetal2 $left $low $right $high STRIPE
    if {$left == 0} {
      odb::dbBox_create $bpin $topmetal2 0 $low $end_length $high
    }
    if {$right == $die_right} {
      odb::dbBox_create $bpin $topmetal2 [expr {$die_right - $end_length}] $low $die_right $high
    }
  }
  lappend straps {*}$kept
  puts "$net_name: [llength $kept] TopMetal2 straps from the wrapper's edges"
}

foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} connected]} {
    report "$net_name grid" 0 "the grid check stopped: $connected"
  } else {
    report "$net_name grid" [expr {$connected == 1}] "the grid check finds every $net_name shape joined to the wrapper's $net_name pins"
  }
}

# The straps reach over the block, so they must keep the TopMetal2 spacing
# from every TopMetal2 obstruction and signal pin of the abstract.
set spacing [expr {round(2.0 * $dbu)}]
set obstacles {}
foreach obstruction [$master getObstructions] {
  if {[$obstruction getTechLayer] eq $topmetal2} {
    set box [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    $transform apply $box
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction]
  }
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq $topmetal2} {
        set box [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $box
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$mterm getName]"]
      }
    }
  }
}
set clashes {}
foreach strap $straps {
  lassign $strap left low right high
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1 what
    if {$y0 < $high + $spacing && $y1 > $low - $spacing && $x0 < $right + $spacing && $x1 > $left - $spacing} {
      lappend clashes "$what at y [microns $y0] to [microns $y1] beside the strap at [microns $low]"
    }
  }
}
if {![llength $straps]} {
  report "supply straps" 0 "the abstract has no TopMetal2 supply pin at the block's edges"
} else {
  report "supply straps" [expr {[llength $clashes] == 0 && [llength $unreached] == 0}] \
    "[llength $straps] TopMetal2 straps on the block's supply pins,\
    [llength $clashes] within 2 um of a TopMetal2 obstruction or signal pin[expr {[llength $clashes] ? ": [join [lrange $clashes 0 4] {; }]" : ""}],\
    [llength $unreached] supply pins away from both edges[expr {[llength $unreached] ? ": [join [lrange $unreached 0 4] {; }]" : ""}]"
}

# ROUTING
# The scanner's signals may use Metal2 to TopMetal1 (TOP_ROUTING_LAYER), and
# the hand-off's clock rule holds the upper clock nets on Metal4 and Metal5.
# Over the block only what the abstract leaves open is usable, which should be
# the reserved Metal5 tracks alone. The global router counts one open track in
# four too coarsely per gcell and sends nets around the block, so it routes
# without a capacity limit and the detailed router alone decides.
if {[catch {source $::env(CLOCK_LAYERS)} message]} {
  report "clock layers" 0 "the clock rule script stopped: $message"
  puts "trial integration: $failures of $items items failed, and nothing was routed"
  exit 1
}
global_route -infinite_cap -verbose
set drc_report [file join $::env(REPORTS) trial_drc.rpt]
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

# VIOLATIONS
if {![file readable $drc_report]} {
  report "router violations" 0 "the router wrote no violation report"
} else {
  set source [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
  report "router violations" [expr {$violations == 0}] "$violations violations after detailed routing"
}

# ROUTED SHAPES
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
      lassign [$shape getViaXY] x y
      lappend shapes [list via {} $x $y $x $y]
    } else {
      lappend shapes [list wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# FEED-THROUGHS OVER THE BLOCK
# A feed-through passes when every shape it has over the block is a Metal5
# wire centred on a reserved track that no other feed-through uses there, and
# those wires span the block from edge to edge.
set crossing [dict create]
set track_users [dict create]
set unrouted {}
set strays {}
set gaps {}
set moved 0
dict for {net_name placement} $feed_tracks {
  lassign $placement track y
  set net [$block findNet $net_name]
  set shapes [wire_shapes $net]
  if {![llength $shapes]} {
    lappend unrouted $net_name
    continue
  }
  set spans {}
  set used [dict create]
  set stray ""
  foreach shape $shapes {
    lassign $shape kind layer x0 y0 x1 y1
    if {$x1 < $block_west || $x0 > $block_east || $y1 < $block_south || $y0 > $block_north} {
      continue
    }
    set centre [expr {($y0 + $y1) / 2}]
    set offset [expr {(($centre - $block_south) / double($dbu) - $track_first) / $track_period}]
    if {$kind ne "wire" || $layer ne "Metal5" || abs($offset - round($offset)) > 1e-6} {
      if {$x1 > $block_west && $x0 < $block_east} {
        set stray "$net_name: $kind [expr {$layer eq "" ? "" : "on $layer "}]at ([microns $x0], [microns $y0])"
        break
      }
      continue
    }
    if {$centre != $y} {
      incr moved
    }
    lappend spans [list $x0 $x1]
    dict set used [expr {round($offset)}] 1
  }
  if {$stray ne ""} {
    lappend strays $stray
    continue
  }
  foreach used_track [dict keys $used] {
    dict lappend track_users $used_track $net_name
  }
  set reach $block_west
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 > $reach} {
      break
    }
    set reach [expr {max($reach, $x1)}]
  }
  if {$reach < $block_east} {
    lappend gaps "$net_name stops at x [microns $reach]"
    continue
  }
  dict set crossing $net_name $y
}

# Over the block no feed-through can change tracks, so two on one track are
# shorted there.
set shared {}
dict for {used_track users} $track_users {
  if {[llength $users] > 1} {
    lappend shared "track $used_track: [join $users {, }]"
    foreach net_name $users {
      dict unset crossing $net_name
    }
  }
}

set crossed [dict size $crossing]
set regions [dict create south 0 strip 0 north 0]
set partition_height $::env(PARTITION_HEIGHT)
dict for {net_name y} $crossing {
  set height [expr {($y - $block_south) / double($dbu)}]
  if {$height < $partition_height} {
    dict incr regions south
  } elseif {$height > $block_height - $partition_height} {
    dict incr regions north
  } else {
    dict incr regions strip
  }
}
report "feed-throughs" [expr {$crossed == $feed_count}] \
  "$crossed of $feed_count nets cross the block on reserved Metal5 tracks alone\
  ([dict get $regions south] over the south partitions, [dict get $regions strip] over the strip,\
  [dict get $regions north] over the north partitions; $moved wire pieces off their own track)"
if {[llength $unrouted]} {
  report "feed unrouted" 0 "[llength $unrouted] nets without wires: [join [lrange $unrouted 0 4] {, }]"
}
if {[llength $strays]} {
  report "feed layers" 0 "[llength $strays] nets leave Metal5 or the tracks over the block: [join [lrange $strays 0 4] {; }]"
}
if {[llength $gaps]} {
  report "feed spans" 0 "[llength $gaps] nets do not span the block on Metal5: [join [lrange $gaps 0 4] {; }]"
}
if {[llength $shared]} {
  report "feed sharing" 0 "[llength $shared] reserved tracks carry more than one net over the block: [join [lrange $shared 0 4] {; }]"
}

# BLOCK PORTS ROUTED
set port_routed 0
set port_open {}
foreach iterm [$block_inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend port_open [$net getName]
  } else {
    incr port_routed
  }
}
report "block ports" [expr {[llength $port_open] == 0 && $port_routed == $pin_ports}] \
  "$port_routed of $pin_ports block ports routed to the wrapper edge[expr {[llength $port_open] ? ", open: [join [lrange $port_open 0 4] {, }]" : ""}]"

# CLOCK LAYERS
# Every upper clock net must be routed, with no wire off Metal4 and Metal5 but
# pin stubs.
set upper_nets [upper_clock_nets]
set upper_routed 0
foreach name $upper_nets {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    incr upper_routed
  }
}
set low_pieces {}
set low_count [check_upper_clock_layers low_pieces]
report "clock layers" [expr {[llength $upper_nets] > 0 && $upper_routed == [llength $upper_nets] && $low_count == 0}] \
  "[llength $upper_nets] upper clock nets ([join [lrange [lsort $upper_nets] 0 4] {, }]), $upper_routed routed,\
  $low_count wire pieces off Metal4 and Metal5 outside pin stubs[expr {$low_count ? ": [join [lrange $low_pieces 0 4] {; }]" : ""}]"

write_def [file join $::env(REPORTS) trial.def]

if {$failures} {
  puts "trial integration: $failures of $items items failed"
  exit 1
}
puts "trial integration: all $items items passed"
