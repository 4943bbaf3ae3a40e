set_thread_count $::env(THREADS)
set start [clock seconds]

# DESIGN
# The design comes from the DEF, since its NETS entries are spliced at the end.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
source [file join [file dirname [info script]] .. common rules.tcl]
source [file join [file dirname [info script]] .. common clock_nets.tcl]
source [file join [file dirname [info script]] .. common clock_access.tcl]

if {[info exists ::env(ECO_ROUTE_HOOK)] && $::env(ECO_ROUTE_HOOK) ne ""} {
  source $::env(ECO_ROUTE_HOOK)
} else {
  proc route_changed_nets {drc_report} {
    detailed_route -output_drc $drc_report -verbose 1
  }
  proc wiring_faults {} {
    error "no check of opens without ECO_ROUTE_HOOK"
  }
}

# CHANGED NETS
set changed [dict create]
set list [open $::env(CHANGED_NETS)]
foreach line [split [read $list] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $::env(IN_DEF)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "changed net $name is a supply or special net"
  }
  dict set changed $name $net
}
close $list
if {![dict size $changed]} {
  error "$::env(CHANGED_NETS) names no net"
}

# Wiring left on a changed net is routed anew.
set cleared 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
set upper_changed 0
foreach name $upper_nets {
  if {[dict exists $changed $name]} {
    incr upper_changed
  }
}
puts "changed nets [dict size $changed], $upper_changed of them upper clock nets, $cleared with wiring removed"

# HELD NETS
# Every other net becomes a special net, so that no router step can move its
# wiring. Its shapes are copied from the decoded wire, which gives the real
# extents of wire ends, non-default widths and patches, where the DEF path
# of a regular wire extends half a width beyond its points and that of a
# special wire does not. A net without wiring that joins two or more pins
# would be routed here, so it stops the run.
set held {}
set unrouted {}
set keepouts 0
set protected_set [dict create]

# Pins of the changed nets, in 10 um buckets, which no protecting copy on
# Metal2 may come near.
set pin_buckets [dict create]
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    for {set bx [expr {([$box xMin] - 2000) / 10000}]} {$bx <= ([$box xMax] + 2000) / 10000} {incr bx} {
      for {set by [expr {([$box yMin] - 2000) / 10000}]} {$by <= ([$box yMax] + 2000) / 10000} {incr by} {
        dict lappend pin_buckets $bx,$by [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
      }
    }
  }
}

proc near_changed_pin {x0 y0 x1 y1} {
  global pin_buckets
  for {set bx [expr {$x0 / 10000}]} {$bx <= $x1 / 10000} {incr bx} {
    for {set by [expr {$y0 / 10000}]} {$by <= $y1 / 10000} {incr by} {
      if {![dict exists $pin_buckets $bx,$by]} {
        continue
      }
      foreach box [dict get $pin_buckets $bx,$by] {
        lassign $box px0 py0 px1 py1
        if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
          return 1
        }
      }
    }
  }
  return 0
}
if {[info exists ::env(PROTECTED_NETS)] && $::env(PROTECTED_NETS) ne ""} {
  set list [open $::env(PROTECTED_NETS)]
  foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} {
      dict set protected_set [string trim $line] 1
    }
  }
  close $list
}
set upper_set [dict create]
foreach name $upper_nets {
  dict set upper_set $name 1
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    $net setSpecial
    continue
  }

  # Exact shapes
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }

  # Non-default spacing
  # The router keeps a net's non-default spacing only while it routes that
  # net, and holds a special wire to the layer's own spacing. So each segment
  # routed under such a rule (the clock trunks) gets a wider copy, larger by
  # the difference on each side; tapered segments at the pins get none.
  # Without it, changed nets ran 0.22 um beside the clk_core trunk on Metal5,
  # where its rule asks 0.44 um.
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set tapered [expr {[$path cget -rule] eq "NULL"}]
      while {[$paths getNextShape $path_shape]} {
        set box [$path_shape cget -shape]
        set layer [$box getTechLayer]
        if {$tapered || [$box isVia] || [$rule getLayerRule $layer] eq "NULL"} {
          continue
        }
        set margin [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
        if {$margin > 0} {
          odb::dbSBox_create $special $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] NONE
        }
      }
    }
  }

  # Clock keep-out
  # A changed net that runs beside a clock wire loads it by the coupling: in
  # release 2.3 new wires beside the tree's weak buffers west of the strip
  # centre moved FFT buffer 0's clock by 53 ps. The wires of the nets above
  # the leaves therefore get a copy wider by one track on each side, which
  # keeps changed nets a track away. Nets of timing paths with little slack
  # (PROTECTED_NETS, from the patch session) get a copy wider by
  # PROTECT_TRACKS tracks from Metal2 up, except within 2 um of a changed
  # net's cell, where the copy would shut in its pins: with one track the FFT
  # butterfly's worst path still lost 15 ps in sign-off, with four 7 ps.
  if {[dict exists $upper_set [$net getName]] || [dict exists $protected_set [$net getName]]} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level < 2 || ($level == 2 && ([dict exists $upper_set [$net getName]] ||
                                          [near_changed_pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]))} {
        continue
      }
      set margin [expr {[dict exists $upper_set [$net getName]] ? [$layer getPitch] : $::env(PROTECT_TRACKS) * [$layer getPitch]}]
      odb::dbSBox_create $special $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] NONE
      incr keepouts
    }
  }

  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $special
}
puts "clock keep-out: $keepouts wire pieces widened"
if {[llength $unrouted]} {
  error "[llength $unrouted] nets without wiring are not listed as changed: [lrange $unrouted 0 9]"
}
puts "held nets [llength $held], converted in [expr {[clock seconds] - $start}] s"

# GLOBAL ROUTE
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -critical_nets_percentage 0 -congestion_report_file [file join $::env(REPORTS) congestion.rpt] -verbose

# DETAILED ROUTE
set drc_report [file join $::env(REPORTS) drc.rpt]
route_changed_nets $drc_report

# LOW CLOCK WIRES
# A changed upper clock net that reaches Metal4 by a jog below it is routed
# again at normal spacing, as in the route stage. Among held data wires a
# trunk net under its double spacing took such a jog on Metal3.
set low_nets {}
foreach name $upper_nets {
  if {[dict exists $changed $name] && [low_clock_wires [dict get $changed $name]]} {
    lappend low_nets [dict get $changed $name]
  }
}
if {[llength $low_nets]} {
  foreach net $low_nets {
    odb::dbWire_destroy [$net getWire]
    $net setNonDefaultRule NULL
  }
  route_changed_nets $drc_report
}
set low_left 0
foreach net $low_nets {
  if {[low_clock_wires $net]} {
    incr low_left
  }
}
puts "low clock wires: [llength $low_nets] changed upper clock nets routed again at normal spacing, $low_left still below Metal4"

# CHECKS
# A violation between held wires, or between a held wire and an obstruction,
# comes from their wider copies (two segments of one trunk closer than twice
# the margin, a clock wire beside a reserved Metal5 track or a partition's
# pin) and is counted apart, since the output keeps the held wires of the
# input. One that names a changed net stops the run.
set report [open $drc_report]
set text [read $report]
close $report
set violations [regexp -all -line {^violation type} $text]
set held_violations 0
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  set held_only 1
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[string match net:* $source] && [dict exists $changed [string range $source 4 end]]} {
      set held_only 0
    }
  }
  incr held_violations $held_only
}
set changed_violations [expr {$violations - $held_violations}]
puts "router violations on changed nets $changed_violations, between held wires alone $held_violations"

# The held wiring is taken out before the checks of wiring and antennas,
# which would count the wider copies, and before the DEF is written, whose
# writer refuses some of the router's patches as special wires (one 5 nm wide
# on scan_en stopped it).
foreach special $held {
  odb::dbSWire_destroy $special
}

set open_nets {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets $name
  }
}
puts "changed nets without wiring [llength $open_nets]"
set faults [wiring_faults]
puts "wiring faults $faults"
puts "antenna violations [check_antennas -report_file [file join $::env(REPORTS) antenna.rpt]]"

if {$changed_violations || [llength $open_nets] || $faults || $low_left} {
  error "changed nets not routed clean: $changed_violations violations, [llength $open_nets] nets without wiring\
         ([lrange $open_nets 0 9]), $faults wiring faults, $low_left upper clock nets below Metal4"
}

set routed_def [file join $::env(REPORTS) routed.def]
write_def $routed_def
puts "routed in [expr {[clock seconds] - $start}] s"

# SPLICE
# The output is the input DEF with the NETS entries of the changed nets
# replaced by their routed entries. Every other line is copied, so the held
# nets stay byte for byte. The session's DEF must agree with the input up to
# its special nets, which shows that no cell, pin, track or via was added or
# moved.
proc read_def_text {path} {
  set file [open $path]
  fconfigure $file -translation binary
  set text [read $file]
  close $file
  set nets_start [string first "\nNETS " $text]
  set nets_end [string first "\nEND NETS\n" $text]
  if {$nets_start < 0 || $nets_end < 0} {
    error "$path has no NETS section"
  }
  set count_end [string first "\n" $text [expr {$nets_start + 1}]]
  set entries [dict create]
  set name ""
  foreach line [split [string range $text [expr {$count_end + 1}] $nets_end-1] \n] {
    if {[string match "    - *" $line]} {
      set name [lindex [split $line " "] 5]
    }
    dict append entries $name "$line\n"
  }
  set special_start [string first "\nSPECIALNETS " $text]
  return [dict create head [string range $text 0 $count_end] \
                      placement [string range $text 0 $special_start] \
                      entries $entries tail [string range $text $nets_end+1 end]]
}

set original [read_def_text $::env(IN_DEF)]
set routed [read_def_text $routed_def]

if {[dict get $original placement] ne [dict get $routed placement]} {
  set before [split [dict get $original placement] \n]
  set after [split [dict get $routed placement] \n]
  set line 0
  while {[lindex $before $line] eq [lindex $after $line]} {
    incr line
  }
  error "the routed DEF differs from the input ahead of its nets, at line [expr {$line + 1}]: [lindex $after $line]"
}

set routed_entries [dict get $routed entries]
foreach name [dict keys $changed] {
  if {![dict exists $routed_entries $name]} {
    error "changed net $name is missing from the routed DEF"
  }
}

# A net routed again at normal spacing loses its non-default rule, which is
# the one difference allowed ahead of its wiring.
set partial "$::env(OUT_DEF).partial"
set output [open $partial w]
fconfigure $output -translation binary
puts -nonewline $output [dict get $original head]
set replaced 0
dict for {name entry} [dict get $original entries] {
  if {[dict exists $changed $name]} {
    regsub {(\n +\+ ROUTED .*| ;\n)$} $entry {} header
    regsub {(\n +\+ ROUTED .*| ;\n)$} [dict get $routed_entries $name] {} routed_header
    if {[regsub { \+ NONDEFAULTRULE \S+} $header {}] ne [regsub { \+ NONDEFAULTRULE \S+} $routed_header {}]} {
      error "the connections of changed net $name differ between the input and the routed DEF"
    }
    set entry [dict get $routed_entries $name]
    incr replaced
  }
  puts -nonewline $output $entry
}
puts -nonewline $output [dict get $original tail]
close $output
if {$replaced != [dict size $changed]} {
  error "$replaced of [dict size $changed] changed nets found in the NETS section of $::env(IN_DEF)"
}
file rename -force $partial $::env(OUT_DEF)
puts "spliced $replaced nets into $::env(OUT_DEF) in [expr {[clock seconds] - $start}] s"
