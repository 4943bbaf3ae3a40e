# UPPER CLOCK LAYERS
# The upper nets are traced from the clocks' source ports, so the clocks must
# be defined before this script runs.
if {![llength [all_clocks]]} {
  error "no clock is defined, so no upper clock net can be found: read the constraints first"
}
set upper_nets [upper_clock_nets]

if {[info exists ::env(UPPER_CLOCK_NETS)] && $::env(UPPER_CLOCK_NETS) ne ""} {
  set upper_file [open $::env(UPPER_CLOCK_NETS) w]
  puts $upper_file [join [lsort $upper_nets] \n]
  close $upper_file
}

# OpenROAD gives a layer range only to all signal or all clock nets at once,
# so single nets are held through the router's own command, given as a hook
# that defines keep_nets_on_layers.
if {[info exists ::env(NET_LAYERS_HOOK)] && $::env(NET_LAYERS_HOOK) ne ""} {
  source $::env(NET_LAYERS_HOOK)
  keep_nets_on_layers $upper_nets Metal4-Metal5
  puts "upper clock nets held on Metal4 and Metal5: [llength $upper_nets]"
} else {
  puts "WARNING: no per-net layer command (NET_LAYERS_HOOK), so these [llength $upper_nets] upper clock nets\
    are not held on Metal4 and Metal5. Route them first on Metal4 and Metal5 by other means and run check_upper_clock_layers\
    after routing."
  foreach upper_net [lsort $upper_nets] {
    puts "  $upper_net"
  }
}

# ROUTED CHECK
# Every wire piece of an upper clock net off Metal4 and Metal5 is printed and
# counted.
# Pin stubs are allowed within 0.5 um of a standard cell's outline, of a block
# or memory pin and of a port's shape. A block's pin, not its outline, is
# taken, since a wire could follow the block's edge. The pieces go into the
# named variable too, when one is given.
proc check_upper_clock_layers {{pieces_variable ""}} {
  if {$pieces_variable ne ""} {
    upvar 1 $pieces_variable pieces
  }
  set pieces {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lowest [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
  set highest [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
  set reach [expr {round(0.5 * $dbu)}]
  set nets 0
  set routed 0
  foreach name [upper_clock_nets] {
    incr nets
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed

    set allowed {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
      } else {
        set box [$inst getBBox]
      }
      lappend allowed [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend allowed [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
      }
    }

    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level >= $lowest && $level <= $highest} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      set stub 0
      foreach area $allowed {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 >= $ax0 && $y0 >= $ay0 && $x1 <= $ax1 && $y1 <= $ay1} {
          set stub 1
          break
        }
      }
      if {!$stub} {
        set piece [format "%s %s from (%.2f, %.2f) to (%.2f, %.2f) um" $name [[$shape getTechLayer] getName] \
          [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        puts "  $piece"
        lappend pieces $piece
      }
    }
  }
  puts "upper clock nets: $nets, $routed routed, [llength $pieces] wire pieces off Metal4 and Metal5 outside pin stubs"
  return [llength $pieces]
}
