set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PADDED CELLS
# Flip-flops and cells of five or more signal pins, read from the kit's Liberty.
# Pins inside a test_cell group describe the same cell again and are skipped.
set padded {}
set liberty [open $::env(CELL_LIB)]
set depth 0
while {[gets $liberty line] >= 0} {
  if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
    set signal_pins 0
    set flop 0
  } elseif {$depth == 2 && [regexp {^\s*pin\s*\(} $line]} {
    set in_pin 1
  } elseif {$depth == 3 && [info exists in_pin] && [regexp {^\s*direction\s*:\s*"?(input|output|inout)} $line]} {
    incr signal_pins
    unset in_pin
  } elseif {$depth == 2 && [regexp {^\s*ff\s*\(} $line]} {
    set flop 1
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth == 1 && [info exists cell]} {
    if {$flop || $signal_pins >= 5} {
      lappend padded $cell
    }
    unset cell
  }
  if {$depth < 3} {
    unset -nocomplain in_pin
  }
}
close $liberty

set masters {}
foreach name $padded {
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} {
    lappend masters $name
  }
}
set_placement_padding -masters $masters -left 1 -right 1

set list_file [open [file join $::env(REPORTS) padded_cells.txt] w]
puts $list_file [join [lsort $masters] \n]
close $list_file

# RESERVED METAL5 TRACKS
# Every fourth Metal5 track from the die origin, phase 2 (y = 0.84 + 1.68 k um),
# carries an obstruction one wire wide. On a height that is a multiple of
# 15.12 um this set maps onto itself under MX and R180, so every copy of a
# partition keeps the top's reserved tracks.
set metal5 [$tech findLayer Metal5]
set die [$block getDieArea]
set track_pitch [$metal5 getPitch]
set wire_half [expr {[$metal5 getWidth] / 2}]
set reserved_first [expr {[$die yMin] + 2 * $track_pitch}]
set reserved_pitch [expr {4 * $track_pitch}]

set present 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal5" && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
    incr present
  }
}
if {$present == 0} {
  for {set y $reserved_first} {$y + $wire_half <= [$die yMax]} {incr y $reserved_pitch} {
    odb::dbObstruction_create $block $metal5 [$die xMin] [expr {$y - $wire_half}] [$die xMax] [expr {$y + $wire_half}]
  }
}

# ROUTING LAYERS
# Clock nets that reach no register or macro clock pin stay on Metal4 and Metal5.
set_routing_layers -signal Metal2-$::env(TOP_ROUTING_LAYER) -clock Metal4-Metal5
