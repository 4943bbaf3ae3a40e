# INPUT REGISTERS AT THE PINS
# The plan's timing budgets register every partition input at its pin. Where an
# input drives the D pin of one register and nothing else, that register is put
# into the lowest free row slot next to the pin, one site of padding on each
# side as the rules ask, and held there (FIRM) while the rest is placed again.
# release_pin_registers hands them back to the legalizer, which moves them
# only locally. The clock, the reset, the scan and test inputs are not
# registered and are left out. An input that is not registered first is
# listed and left where the placer put it.

proc pin_registers_place {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set skip {clk rst_n scan_en test_mode}

  # Registers of the inputs, by the x of their pin
  set registers {}
  set unregistered {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {$name in $skip || [string match scan_in* $name]} continue
    set sinks [[$bterm getNet] getITerms]
    set first {}
    if {[llength $sinks] == 1} {
      set iterm [lindex $sinks 0]
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        set first $inst
      }
    }
    if {$first eq ""} {
      lappend unregistered $name
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lappend registers [list $pin_x $pin_y $name $first]
  }
  if {[llength $registers] == 0} {
    error "pin registers: no input is registered first"
  }

  # Rows near the pins' edge, lowest first, with the spans taken in each
  set pin_y [lindex $registers 0 1]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs([$box yMin] - $pin_y)}] [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
  }
  set rows [lsort -integer -index 0 $rows]
  set taken [dict create]

  set out [open $report w]
  puts $out "input\tregister\tx_um\ty_um\tdistance_um"
  set farthest 0.0
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_x pin_y name inst
    set width [[$inst getMaster] getWidth]
    set span [expr {$width + 2 * $site_width}]
    set best {}
    foreach row $rows {
      lassign $row dy row_x0 row_x1 row_y orient
      if {$best ne "" && $dy >= [lindex $best 0]} break
      # nearest free slot to the pin on the site grid, padding included
      set want [expr {$pin_x - $span / 2}]
      set want [expr {$row_x0 + round(double($want - $row_x0) / $site_width) * $site_width}]
      set used {}
      if {[dict exists $taken $row_y]} { set used [dict get $taken $row_y] }
      for {set step 0} {$step < 2000} {incr step} {
        set x {}
        foreach candidate [list [expr {$want + $step * $site_width}] [expr {$want - $step * $site_width}]] {
          if {$candidate < $row_x0 || $candidate + $span > $row_x1} continue
          set free 1
          foreach interval $used {
            if {$candidate < [lindex $interval 1] && $candidate + $span > [lindex $interval 0]} { set free 0; break }
          }
          if {$free} { set x $candidate; break }
        }
        if {$x ne ""} {
          set cost [expr {$dy + abs($x + $span / 2 - $pin_x)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row_y $x $orient]
          }
          break
        }
      }
    }
    if {$best eq ""} {
      error "pin registers: no row slot for [$inst getName] near input $name"
    }
    lassign $best cost row_y x orient
    dict lappend taken $row_y [list $x [expr {$x + $span}]]
    $inst setOrient $orient
    $inst setLocation [expr {$x + $site_width}] $row_y
    $inst setPlacementStatus FIRM
    set distance [expr {($cost) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f" $name [$inst getName] \
      [expr {($x + $site_width) / double($dbu)}] [expr {$row_y / double($dbu)}] $distance]
  }
  foreach name $unregistered {
    puts $out "$name\tnot registered first, left to the placer"
  }
  close $out
  puts [format "pin registers: %d inputs registered at their pins, farthest %.1f um from its pin, %d not registered first" \
    [llength $registers] $farthest [llength $unregistered]]
  return [lmap entry $registers {lindex $entry 3}]
}

proc pin_registers_release {registers} {
  foreach inst $registers {
    $inst setPlacementStatus PLACED
  }
}
