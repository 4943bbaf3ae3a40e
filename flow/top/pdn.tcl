source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common rules.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP GRID
# Built as in the partition: Metal1 rails, Metal4 straps joined to every rail,
# Metal5 straps 0.9 um wide centred midway between two reserved tracks
# (y = 1.68 k um from the die origin) and TopMetal1 straps.
set metal5_width 0.9
set metal5_pitch 16.8
set metal5_step  8.4
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set metal5_offset [expr {floor($core_bottom / 1.68) * 1.68 + 1.68 - $core_bottom}]

# TopMetal2 straps run across the whole die as the block's supply pins. They
# stay 4 um wide, under the width at which the kit asks 5 um between long
# parallel lines, and a VSS strap follows each VDD strap 15.12 um higher.
set top_width 4.0
set top_pitch 30.24
set top_step  15.12

# A TopMetal1 pair stands in the middle of each channel between west and east
# partitions, the only place where it joins the TopMetal2 straps over the
# partition rows to those over the strip. The pair is kept 1.8 um apart so that
# it clears the partitions' TopMetal1 obstructions in a 20 um channel.
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set channel_offset [expr {fmod($die_centre - 2.9, 60.48)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch 50.4 -offset 12.6 -spacing 24.0
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset $metal5_offset -spacing [expr {$metal5_step - $metal5_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.48 -offset $channel_offset -spacing 1.8
add_pdn_stripe -grid core -layer TopMetal2 -width $top_width -pitch $top_pitch \
  -offset [expr {$top_step / 2}] -spacing [expr {$top_step - $top_width}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition's supply pins are its TopMetal1 straps, joined to the TopMetal2
# straps that cross them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gate_partition"} {
    continue
  }
  set name [$inst getName]
  define_pdn_grid -name grid_$name -macro -instances [list $name] -starts_with POWER -halo 0
  add_pdn_connect -grid grid_$name -layers {TopMetal1 TopMetal2}
}

# FFT BUFFERS
# Metal5 straps in the strip's phase cross each buffer's Metal4 supply pins.
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
  set offset [expr {ceil($bottom / 1.68) * 1.68 - $bottom + 1.68}]
  define_pdn_grid -name grid_$name -macro -instances [list [string map {/ \\/} $name]] \
    -grid_over_boundary -starts_with POWER -halo 0
  add_pdn_stripe -grid grid_$name -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -offset $offset -spacing [expr {$metal5_step - $metal5_width}]
  add_pdn_connect -grid grid_$name -layers {Metal4 Metal5}
  add_pdn_connect -grid grid_$name -layers {Metal5 TopMetal1}
}

pdngen

# CHECKS
# No Metal5 supply shape, and no via into Metal5, may come closer to a
# reserved track than the wide-metal spacing, and no TopMetal2 line may be
# wider than 5 um.
set track_first [expr {[[$block getDieArea] yMin] + round(0.84 * $dbu)}]
set track_pitch [expr {round(1.68 * $dbu)}]
set clearance [expr {round((0.1 + 0.24) * $dbu)}]
set near_tracks 0
set wide_top 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set spans {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] eq "Metal5"} {
            lappend spans [list [expr {$via_y + [$shape yMin]}] [expr {$via_y + [$shape yMax]}]]
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal5"} {
        lappend spans [list [$box yMin] [$box yMax]]
      } elseif {[[$box getTechLayer] getName] eq "TopMetal2" && [$box getDY] > round(5.0 * $dbu)} {
        incr wide_top
      }
      foreach span $spans {
        lassign $span low high
        set nearest [expr {$track_first + ($high + $clearance - $track_first) / $track_pitch * $track_pitch}]
        if {$nearest + $clearance > $low} {
          incr near_tracks
        }
      }
    }
  }
}
if {$near_tracks} {
  error "$near_tracks Metal5 supply shapes or vias reach a reserved track"
}
if {$wide_top} {
  error "$wide_top TopMetal2 supply lines are wider than 5 um"
}

check_power_grid -net VDD
check_power_grid -net VSS

# CLOCK PORTS
# The clocks enter on Metal5, since wire on a clock net above the leaf level
# stays on Metal4 and Metal5. On Metal3 their ports left the router a Metal3
# stub past the pin to the first free Metal4 track. Each port keeps about the
# height that the pin placer gave it, on the nearest Metal5 track that is not
# reserved and keeps clear of the strip's Metal5 straps.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set metal5_pitch [$metal5 getPitch]
set strap_clearance [expr {round(0.7 * $dbu)}]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal5 && [$box xMin] <= [$die xMin]} {
        lappend straps [list [expr {[$box yMin] - $strap_clearance}] [expr {[$box yMax] + $strap_clearance}]]
      }
    }
  }
}
foreach name {clk_core clk_bf} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [$pin getBBox]
  set track [expr {([$box yMin] + [$box yMax]) / 2 / $metal5_pitch}]
  set chosen ""
  for {set step 0} {$step < 40 && $chosen eq ""} {incr step} {
    set y [expr {($track + ($step % 2 ? 1 : -1) * (($step + 1) / 2)) * $metal5_pitch}]
    if {($y - $reserved_first) % $reserved_pitch == 0} {
      continue
    }
    set clear 1
    foreach strap $straps {
      lassign $strap low high
      if {$y > $low && $y < $high} {
        set clear 0
      }
    }
    if {$clear} {
      set chosen $y
    }
  }
  if {$chosen eq ""} {
    error "no free Metal5 track for $name"
  }
  place_pin -pin_name $name -layer Metal5 -location [list 0.36 [expr {$chosen / double($dbu)}]] -pin_size {0.72 0.2}
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  if {([$box yMin] + [$box yMax]) / 2 != $chosen || [$box xMin] != [$die xMin]} {
    error "$name was placed at ([$box xMin], [$box yMin]) instead of the west edge at y = $chosen"
  }
  puts "clock port $name on Metal5 at y = [expr {$chosen / double($dbu)}] um"
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
