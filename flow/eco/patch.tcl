source [file join [file dirname [info script]] .. common open_corners.tcl]
source [file join [file dirname [info script]] .. common rules.tcl]
source [file join [file dirname [info script]] .. common tree_constraints.tcl]
source [file join [file dirname [info script]] report.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# SUPPLY CONNECTIONS
# A database read from DEF, as an earlier ECO's is, keeps its cells' supply
# connections but not the rules of the top's grid stage that made them, and
# the new cells and fill need those rules.
if {![llength [$block getGlobalConnects]]} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
}

# Netlist names as the database keeps them
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc db_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc find_net {name} {
  return [[ord::get_db_block] findNet [db_name $name]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] eco_[string map {\\ {} / _ [ _ ] _ $ _} [$inst getName]]_$pin]
    $iterm connect $net
  }
  return $net
}

# RELEASED REGISTERS BY NAME
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [plain_name [$inst getName]] \$] 0] $inst
  }
}

set patch_file [open $::env(PATCH)]
set patch [string trim [read $patch_file]]
set patch [lindex $patch 0]
close $patch_file

# BEFORE
# Clock arrival at every register and macro clock pin, and the worst paths,
# on the released routing.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set before_sinks [clock_sinks]
write_arrivals $before_sinks [file join $::env(REPORTS) arrival_before.txt]
report_worst [file join $::env(REPORTS) paths_before.txt]
# Nets whose driver has less setup slack at slow than PROTECT_SLACK, or less
# hold slack at fast than PROTECT_HOLD, are kept PROTECT_TRACKS tracks from the
# changed nets when they are routed: release 2.3's first routing loaded the
# FFT butterfly's nets by coupling and took the top's setup from +0.119 to
# +0.067 ns in sign-off.
set protected [open $::env(PROTECTED_NETS) w]
set protected_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {($setup ne "" && $setup < $::env(PROTECT_SLACK)) || ($hold ne "" && $hold < $::env(PROTECT_HOLD))} {
      puts $protected [$net getName]
      incr protected_count
    }
  }
}
close $protected
puts "protected nets: $protected_count"

set unchanged_cells [$block getInsts]
set connections_before [dict create]
foreach net [$block getNets] {
  dict set connections_before [$net getName] [net_pins $net]
}

# NEW REGISTERS
# Each is the scan twin of the patched netlist's flop, named as there and
# placed beside the released register that plays the same part (SIBLINGS).
set new_registers {}
dict for {name register} [dict get $patch registers] {
  if {![dict get $register added]} {
    continue
  }
  set master [$db findMaster sg13g2_s[string range [dict get $register cell] 7 end]]
  if {$master eq "NULL"} {
    error "no scan flop for [dict get $register cell]"
  }
  set inst [odb::dbInst_create $block $master [db_name [dict get $register instance]]]
  set net [find_net [dict get $register pins Q]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name [dict get $register pins Q]]]
  }
  [$inst findITerm Q] connect $net
  dict set registers $name $inst
  lappend new_registers $name $inst
}

# SIBLINGS holds pairs of a pattern and a released register, in which %i
# stands for the new register's bit.
proc sibling_of {name} {
  global registers
  foreach {pattern sibling} $::env(SIBLINGS) {
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      set sibling [string map [list %i $index] $sibling]
      if {![dict exists $registers $sibling]} {
        error "sibling $sibling of $name is not a released register"
      }
      return [dict get $registers $sibling]
    }
  }
  error "$name has no sibling in SIBLINGS"
}

set target [dict create]
foreach {name inst} $new_registers {
  dict set target $inst [location [sibling_of $name]]
}

# CONE CELLS
set cone_cells {}
set new_cell_set [dict create]
foreach {name inst} $new_registers {
  dict set new_cell_set $inst 1
}
dict for {name cell} [dict get $patch cells] {
  set master [$db findMaster [dict get $cell cell]]
  set inst [odb::dbInst_create $block $master eco[string trim $name _]]
  lappend cone_cells $inst
  dict set new_cell_set $inst 1
  dict set cone_inst $name $inst
}

# Nets inside the cones are new, those at their edge are the released design's.
proc patch_net {net_name near} {
  global patch block registers
  if {![dict exists $patch boundary $net_name]} {
    set net [$block findNet eco_net[string trim [string map {\\ {} / _ [ _ ] _ $ _} $net_name] _]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_net[string trim [string map {\\ {} / _ [ _ ] _ $ _} $net_name] _]]
    }
    return $net
  }
  set edge [dict get $patch boundary $net_name]
  switch [dict get $edge kind] {
    register - new_register {
      return [output_net [dict get $registers [dict get $edge name]] [dict get $edge pin]]
    }
    register_input {
      # Nearest released register whose pin carries the same signal, on a
      # net with room under the fanout limit
      set nets {}
      foreach candidate [dict get $edge candidates] {
        set inst [dict get $registers [dict get $candidate name]]
        lappend nets [[$inst findITerm [dict get $candidate pin]] getNet]
      }
      return [nearest_with_room [lsort -unique $nets] $near]
    }
    port {
      return [[$block findBTerm [dict get $edge name]] getNet]
    }
    default {
      error "cone input $net_name of kind [dict get $edge kind] is not handled"
    }
  }
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc nearest_with_room {nets near} {
  set best ""
  foreach net $nets {
    if {[load_count $net] >= 8} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set span [distance [location $driver] $near]
    if {$best eq "" || $span < $best_span} {
      set best $net
      set best_span $span
    }
  }
  if {$best eq ""} {
    error "no net of [llength $nets] with room under the fanout limit"
  }
  return $best
}

# CONNECT
# Registers first, then every cone cell near the centre of what it joins.
set centre [list 0 0]
foreach {name inst} $new_registers {
  set centre [list [expr {[lindex $centre 0] + [lindex [dict get $target $inst] 0]}] [expr {[lindex $centre 1] + [lindex [dict get $target $inst] 1]}]]
}
if {[llength $new_registers]} {
  set centre [list [expr {[lindex $centre 0] / ([llength $new_registers] / 2)}] [expr {[lindex $centre 1] / ([llength $new_registers] / 2)}]]
} else {
  # Without new registers the cones gather at the changed registers.
  set count 0
  dict for {name register} [dict get $patch registers] {
    set point [location [dict get $registers $name]]
    set centre [list [expr {[lindex $centre 0] + [lindex $point 0]}] [expr {[lindex $centre 1] + [lindex $point 1]}]]
    incr count
  }
  set centre [list [expr {[lindex $centre 0] / $count}] [expr {[lindex $centre 1] / $count}]]
}

dict for {name cell} [dict get $patch cells] {
  set inst [dict get $cone_inst $name]
  dict for {pin net_name} [dict get $cell pins] {
    [$inst findITerm $pin] connect [patch_net $net_name $centre]
  }
}

set changed_nets [dict create]
dict for {name register} [dict get $patch registers] {
  set inst [dict get $registers $name]
  foreach pin {D RESET_B} {
    if {![dict exists $register pins $pin]} {
      continue
    }
    # A changed register gets its D input, or the inputs that the patch names.
    if {![dict get $register added] && $pin ni [expr {[dict exists $register pins_changed] ? [dict get $register pins_changed] : {D}}]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set near [expr {[dict exists $target $inst] ? [dict get $target $inst] : [location $inst]}]
    set net [patch_net [dict get $register pins $pin] $near]
    if {$old ne "NULL"} {
      $iterm disconnect
      dict set released_inputs [$old getName] $old
    }
    $iterm connect $net
  }
}

# SWEEP
# Gates that fed only the replaced inputs are removed, with the antenna diodes
# left on their nets.
set removed_cells {}
set queue [dict values [expr {[info exists released_inputs] ? $released_inputs : {}}]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "" || [$driver findITerm CLK] ne "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend removed_cells [$iterm getInst]
    }
  }
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend queue [$iterm getNet]
    }
  }
  lappend removed_cells $driver
}
set removed_names {}
foreach inst [lsort -unique $removed_cells] {
  lappend removed_names [plain_name [$inst getName]]
  odb::dbInst_destroy $inst
}
foreach net [dict values [expr {[info exists released_inputs] ? $released_inputs : {}}]] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "sweep: [llength $removed_names] cells removed"

# SCAN AND CLOCK
# The new registers of each unit join the chain just ahead of the first
# sibling, and get a leaf buffer of their own: every released leaf already
# drives eight sinks, the kit's fanout limit. The leaf buffer hangs on the
# nearest net above the leaves that drives fewer than eight buffers.
set leaf_parents [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set parent [[$inst findITerm A] getNet]
  dict set leaf_parents [$parent getName] $parent
  dict set leaf_master [$parent getName] [$inst getMaster]
}

set clusters [dict create]
foreach {name inst} $new_registers {
  dict lappend clusters [lindex [split $name /] 0] $name
}

set leaf_index 0
set leaf_buffers {}
set chain_insert [dict create]
dict for {unit names} $clusters {
  if {[llength $names] > 8} {
    error "$unit has [llength $names] new registers, more than one leaf buffer drives"
  }

  # Chain
  set first [sibling_of [lindex $names 0]]
  set chain_in [[$first findITerm SCD] getNet]
  set enable_nets [dict create]
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
      dict set enable_nets [[$enable getNet] getName] [$enable getNet]
    }
  }
  set scan_enable [nearest_with_room [dict values $enable_nets] [location $first]]
  set previous $chain_in
  foreach name $names {
    set inst [dict get $registers $name]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
  }
  [$first findITerm SCD] disconnect
  [$first findITerm SCD] connect $previous
  dict set chain_insert $unit [list [$first getName] $names]

  # Clock
  set x 0
  set y 0
  foreach name $names {
    set x [expr {$x + [lindex [dict get $target [dict get $registers $name]] 0]}]
    set y [expr {$y + [lindex [dict get $target [dict get $registers $name]] 1]}]
  }
  set middle [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
  set best ""
  dict for {parent_name parent} $leaf_parents {
    set loads 0
    set driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads >= 8 || $driver eq ""} {
      continue
    }
    set span [distance [location $driver] $middle]
    if {$best eq "" || $span < $best_span} {
      set best $parent
      set best_span $span
    }
  }
  if {$best eq ""} {
    error "no clock net above the leaves has room for another leaf buffer"
  }
  set buffer [odb::dbInst_create $block [dict get $leaf_master [$best getName]] clkbuf_leaf_eco${leaf_index}_clk_core]
  dict set new_cell_set $buffer 1
  set leaf_net [odb::dbNet_create $block clknet_leaf_eco${leaf_index}_clk_core]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $leaf_net
  foreach name $names {
    [[dict get $registers $name] findITerm CLK] connect $leaf_net
  }
  dict set target $buffer $middle
  lappend leaf_buffers $buffer
  puts "clock: $unit, [llength $names] registers on [$buffer getName] from [$best getName]"
  incr leaf_index
}

# FANOUT
# A released net that the cones load past the kit's fanout limit of eight
# drives its new loads through a buffer of their own.
set tap_index 0
set taps {}
foreach net [$block getNets] {
  if {![dict exists $connections_before [$net getName]] || [$net getSigType] ne "SIGNAL" || [load_count $net] <= 8} {
    continue
  }
  set moved {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [dict exists $new_cell_set [$iterm getInst]]} {
      lappend moved $iterm
    }
  }
  if {[load_count $net] - [llength $moved] >= 8} {
    error "[$net getName] drives [load_count $net] pins, eight of them released"
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco_tap$tap_index]
  set tap_net [odb::dbNet_create $block eco_tap${tap_index}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend taps $buffer
  dict set new_cell_set $buffer 1
  lappend cone_cells $buffer
  puts "fanout: [$net getName] drives [llength $moved] new pins through [$buffer getName]"
  incr tap_index
}

# PLACEMENT
# Registers and leaf buffers sit at their targets, cone cells at the mean of
# what they connect, found by a few rounds of averaging from the centre.
foreach inst $cone_cells {
  dict set target $inst $centre
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $cone_cells {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $target $other_inst]} {
          set point [dict get $target $other_inst]
        } elseif {[$other isOutputSignal]} {
          set point [location $other_inst]
        } else {
          continue
        }
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set target $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

set new_cells [concat [lmap {name inst} $new_registers {set inst}] $cone_cells $leaf_buffers]
foreach inst $new_cells {
  set point [dict get $target $inst]
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
global_connect

# Room at the targets: free sites within 20 um, fill cells counted as free
write_room [concat [lmap {name inst} $new_registers {set inst}] $leaf_buffers] $target [file join $::env(REPORTS) room.txt]

# CLEAN SITES
# Every released net keeps its wiring, so a new cell must sit where no
# released wire lies on Metal1 or Metal2 over it: a pin under such a wire has
# no access. The free stretch of each row near the targets is found from the
# placed cells (padded ones with their site on each side) and those wires,
# and each new cell takes the nearest stretch that fits it with its padding.
remove_fillers
set statuses_known [dict create]
foreach inst [$block getInsts] {
  dict set statuses_known $inst 1
}
foreach inst $new_cells {
  dict unset statuses_known $inst
}
set xs {}
set ys {}
dict for {inst point} $target {
  lappend xs [lindex $point 0]
  lappend ys [lindex $point 1]
}
set reach 150000
set region [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
                 [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
lassign $region region_x0 region_y0 region_x1 region_y1

set row_height 0
set site_width 0
set row_info [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $region_y0 || [$box yMin] >= $region_y1 || [$box xMax] <= $region_x0 || [$box xMin] >= $region_x1} {
    continue
  }
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
  dict lappend row_info [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  dict set occupied [$box yMin] {}
}
set row_ys [lsort -integer [dict keys $row_info]]

proc rows_of {y0 y1} {
  global row_ys row_height
  set spanned {}
  foreach y $row_ys {
    if {$y < $y1 && $y + $row_height > $y0} {
      lappend spanned $y
    }
  }
  return $spanned
}

set padded_masters $masters
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [dict exists $new_cell_set $inst]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $region_x0 || [$box xMin] >= $region_x1 || [$box yMax] <= $region_y0 || [$box yMin] >= $region_y1} {
    continue
  }
  set pad [expr {[[$inst getMaster] getName] in $padded_masters ? $site_width : 0}]
  foreach y [rows_of [$box yMin] [$box yMax]] {
    dict lappend occupied $y [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
  }
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [rows_of [$box yMin] [$box yMax]] {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

set wire_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layers {}
      foreach box [[expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in {Metal1 Metal2}} {
          lappend layers [$layer getName]
        }
      }
      if {![llength $layers]} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
      continue
    }
    set x0 [expr {[$shape xMin] - 400}]
    set x1 [expr {[$shape xMax] + 400}]
    if {$x1 <= $region_x0 || $x0 >= $region_x1 || [$shape yMax] <= $region_y0 || [$shape yMin] >= $region_y1} {
      continue
    }
    foreach y [rows_of [$shape yMin] [$shape yMax]] {
      dict lappend occupied $y [list $x0 $x1]
    }
    incr wire_shapes
  }
}
puts "clean sites: [llength $row_ys] rows, $wire_shapes wire shapes on Metal1 and Metal2 near the targets"

# Free stretches of one row, snapped to its sites
proc free_stretches {y} {
  global occupied row_info site_width
  set stretches {}
  foreach segment [dict get $row_info $y] {
    lassign $segment row_x0 row_x1
    set cursor $row_x0
    foreach span [lsort -integer -index 0 [dict get $occupied $y]] {
      lassign $span x0 x1
      if {$x1 <= $cursor} {
        continue
      }
      if {$x0 > $cursor} {
        set start [expr {$row_x0 + (($cursor - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        set stop [expr {$row_x0 + (($x0 - $row_x0) / $site_width) * $site_width}]
        if {$stop > $start} {
          lappend stretches [list $start $stop]
        }
      }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$row_x1 > $cursor} {
      set start [expr {$row_x0 + (($cursor - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
      lappend stretches [list $start $row_x1]
    }
  }
  return $stretches
}

proc place_clean {inst point} {
  global row_ys row_height row_info occupied site_width padded_masters
  set master [$inst getMaster]
  set width [$master getWidth]
  set pad [expr {[$master getName] in $padded_masters ? $site_width : 0}]
  set want_x [expr {[lindex $point 0] - $width / 2}]
  set best ""
  foreach y $row_ys {
    set dy [expr {abs($y + $row_height / 2 - [lindex $point 1])}]
    if {$best ne "" && $dy >= $best_cost} {
      continue
    }
    foreach stretch [free_stretches $y] {
      lassign $stretch x0 x1
      set low [expr {$x0 + $pad}]
      set high [expr {$x1 - $pad - $width}]
      if {$high < $low} {
        continue
      }
      set x [expr {min(max($want_x, $low), $high)}]
      set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
      if {$x < $low} {
        incr x $site_width
      }
      if {$x > $high} {
        continue
      }
      set cost [expr {abs($x - $want_x) + $dy}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "no clean stretch for [$inst getName] near $point"
  }
  lassign $best x y
  $inst setOrient [lindex [lindex [dict get $row_info $y] 0] 2]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend occupied $y [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
}

set occupied_base $occupied

# Registers first, then the leaf buffers at their sinks, then the cone cells
# at the mean of what they join, from the placed registers.
foreach {name inst} $new_registers {
  place_clean $inst [dict get $target $inst]
}
foreach buffer $leaf_buffers {
  set x 0
  set y 0
  set sinks 0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lassign [location [$iterm getInst]] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
      incr sinks
    }
  }
  dict set target $buffer [list [expr {$x / $sinks}] [expr {$y / $sinks}]]
  place_clean $buffer [dict get $target $buffer]
}
foreach inst [concat [lmap {name inst} $new_registers {set inst}] $leaf_buffers] {
  dict set target $inst [location $inst]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $cone_cells {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $target $other_inst]} {
          set point [dict get $target $other_inst]
        } elseif {[$other isOutputSignal]} {
          set point [location $other_inst]
        } else {
          continue
        }
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set target $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $cone_cells {
  place_clean $inst [dict get $target $inst]
}

# REPAIR
# The copied gates come with the sizes that synthesis gave them. They are
# sized and buffered here for slew, fanout and setup, and the new paths get
# their hold repair, while every released cell and net is kept as it is.
set new_names [lmap inst $new_cells {$inst getName}]
set cone_names [lmap inst $cone_cells {$inst getName}]
foreach inst [$block getInsts] {
  if {![dict exists $new_cell_set $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $connections_before [$net getName]]} {
    $net setDoNotTouch 1
  }
}
# A slew bound far inside the kit's makes the repair size the copied gates
# for their wires, since their paths read up to 0.2 ns worse once routed
# beside the held wiring than the estimates give.
estimate_parasitics -placement
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
repair_design
set_opt_config -area_per_period 30
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
# The repair may remove new cells (a pair of inverters that synthesis gave is a
# buffer to it): the lists keep the cells that remain, in their order.
set new_cells [lmap name $new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set inst
}]
set cone_cells [lmap name $cone_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set inst
}]
set removed_by_repair [expr {[llength $new_names] - [llength $new_cells]}]
puts "repair: $removed_by_repair new cells removed"
set new_cell_set [dict create]
foreach inst $new_cells {
  dict set new_cell_set $inst 1
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {![dict exists $new_cell_set $inst] && [$inst getPlacementStatus] ne "NONE" && ![dict exists $statuses_known $inst]} {
    dict set new_cell_set $inst 1
    lappend cone_cells $inst
    lappend new_cells $inst
    dict set target $inst [location $inst]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Buffers of the repair take the ECO's prefix, apart from the released ones.
foreach inst $new_cells {
  set name [$inst getName]
  if {![string match eco* $name] && ![string match clkbuf_leaf_eco* $name] && [$inst findITerm CLK] eq "NULL"} {
    $inst rename eco_$name
  }
}

# The repaired cells are placed again on clean sites, in the same order.
set occupied $occupied_base
foreach inst $new_cells {
  dict set target $inst [location $inst]
}
foreach inst $new_cells {
  place_clean $inst [dict get $target $inst]
}
check_placement -verbose

# DISPLACEMENT
set displacement_file [open [file join $::env(REPORTS) displacement.txt] w]
set worst 0
foreach inst $new_cells {
  set span [distance [location $inst] [dict get $target $inst]]
  puts $displacement_file "[plain_name [$inst getName]] [expr {$span / 1000.0}]"
  if {$span > $worst} {
    set worst $span
  }
}
close $displacement_file
puts "placement: [llength $new_cells] cells, largest move from target [expr {$worst / 1000.0}] um"

filler_placement $::env(FILL_CELLS)
global_connect

# CHANGED NETS
# Every net whose pins differ from the released design's is routed again,
# and every other net keeps its wires.
set changed [open $::env(CHANGED_NETS) w]
set changed_count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $connections_before $name] && [dict get $connections_before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $changed $name
  incr changed_count
}
close $changed
puts "changed nets: $changed_count"

set added_file [open [file join $::env(REPORTS) cells_added.txt] w]
foreach inst $new_cells {
  puts $added_file "[plain_name [$inst getName]] [[$inst getMaster] getName]"
}
close $added_file
set removed_file [open [file join $::env(REPORTS) cells_removed.txt] w]
puts $removed_file [join $removed_names \n]
close $removed_file
set chain_file [open [file join $::env(REPORTS) chain_insert.txt] w]
dict for {unit insert} $chain_insert {
  puts $chain_file "$unit [lindex $insert 0] [lindex $insert 1]"
}
close $chain_file

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
