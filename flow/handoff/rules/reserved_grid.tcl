set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal5 [$tech findLayer Metal5]
set pitch [$metal5 getPitch]
set first [expr {$::env(RESERVED_PHASE) * $pitch}]
set period [expr {$::env(RESERVED_PERIOD) * $pitch}]

# SCANNER METAL5 TRACKS
set track_rows {}
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $metal5} {
    set track_rows [$grid getGridY]
  }
}
if {![llength $track_rows]} {
  error "no Metal5 track grid"
}
set on_track [dict create]
foreach y $track_rows {
  dict set on_track $y 1
}

# RESERVED TRACKS OF EACH COPY
set list_file [open $::env(OUT_TRACKS) w]
set missed 0
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BLOCK)} {
    continue
  }
  incr copies
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "[$inst getName] is placed [$inst getOrient]; the reserved tracks need R0, MX, MY or R180"
  }
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] + $first}]} {$y < [$box yMax]} {incr y $period} {
    puts $list_file "[$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double($y) / $dbu}] [expr {double([$box xMax]) / $dbu}]"
    if {![dict exists $on_track $y]} {
      incr missed
    }
  }
}
close $list_file

if {$copies == 0} {
  error "no instance of $::env(BLOCK)"
}
puts "$copies copies of $::env(BLOCK), reserved tracks listed in $::env(OUT_TRACKS)"
if {$missed} {
  error "$missed reserved tracks lie off the Metal5 track grid"
}
