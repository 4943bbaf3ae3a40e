read_db $::env(IN_DB)
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

# A buffer or inverter passes the chain on: one signal input, one output.
proc passes_on {inst} {
  expr {![[$inst getMaster] isBlock] && ![is_scan_flop $inst]
        && [llength [signal_iterms $inst INPUT]] == 1 && [llength [signal_iterms $inst OUTPUT]] == 1}
}

proc inverts {inst} {
  string match *inv* [[$inst getMaster] getName]
}

# NEXT LINK
# From a net, through buffers and inverters, to the scan input of a flop, a
# scan input of a partition or a scan output port. The chain's path must be
# the only one of these reached.
proc next_link {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SCD"} {
        lappend found [list flop $inst $inversions]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block [list $inst $pin] $inversions]
      } elseif {[passes_on $inst]} {
        set output [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inversions + [inverts $inst]}]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] leads to [llength $found] chain links"
  }
  return [lindex $found 0]
}

# CLOCK DOMAIN
# The clock port reached back from a clock pin through buffers, inverters
# and clock gates.
proc clock_port {net} {
  for {set step 0} {$step < 100} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[llength [signal_iterms $inst INPUT]] == 1} {
        set next [[lindex [signal_iterms $inst INPUT] 0] getNet]
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Chains of a partition, read from its own database in an earlier session.
set inner {}
if {[info exists ::env(INNER_CHAINS)] && $::env(INNER_CHAINS) ne ""} {
  source $::env(INNER_CHAINS)
}

# TRACE
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}

set order {}
set table {}
foreach index [lsort -integer $chains] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set inversions 0
  set clocks {}
  while {1} {
    lassign [next_link $net] kind target steps
    incr inversions $steps
    if {$kind eq "port"} {
      set out $target
      break
    } elseif {$kind eq "flop"} {
      lappend flops [string map {\\ ""} [$target getName]]
      lappend clocks [clock_port [[$target findITerm CLK] getNet]]
      set net [[$target findITerm Q] getNet]
    } else {
      lassign $target inst pin
      regexp {\[(\d+)\]} $pin -> inner_index
      set master [[$inst getMaster] getName]
      if {![dict exists $inner $master $inner_index]} {
        error "no chain $inner_index of $master"
      }
      lassign [dict get $inner $master $inner_index] inner_flops inner_inversions
      foreach flop $inner_flops {
        lappend flops "[string map {\\ ""} [$inst getName]]/$flop"
      }
      incr inversions $inner_inversions
      lappend clocks [clock_port [[$inst findITerm clk] getNet]]
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
    }
    if {$net eq "NULL"} {
      error "chain $index is open after [llength $flops] flops"
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "chain $index mixes clocks $clocks"
  }
  dict set order [$block getName] $index [list $flops [expr {$inversions % 2}]]
  lappend table [list $index "scan_in\[$index\]" $out [lindex $clocks 0] [llength $flops] [expr {$inversions % 2 ? "yes" : "no"}] $flops]
}

set dump [open $::env(OUT_ORDER) w]
puts $dump [list set inner $order]
close $dump

# CHAIN REPORT
set report [open $::env(OUT_CHAINS) w]
puts $report "# Scan chains of [$block getName], traced on the routed database."
set clocks [lsort -unique [lmap row $table { lindex $row 3 }]]
puts $report "# Shift: scan_en = 1 and test_mode = 1, $::env(SHIFT_CLOCK) on [join $clocks " and "]."
puts $report "# Each chain holds one clock domain. Data moves one flop per rising edge of its clock, from"
puts $report "# scan_in through the flops below in order to scan_out. Functional mode: scan_en = 0 and"
puts $report "# test_mode = 0. Names are those of the netlist without the escapes."
puts $report ""
puts $report [format "%-6s %-13s %-14s %-9s %-7s %s" chain scan_in scan_out clock length inverted]
foreach row $table {
  lassign $row index in out clock length inverted
  puts $report [format "%-6s %-13s %-14s %-9s %-7s %s" $index $in $out $clock $length $inverted]
}
foreach row $table {
  lassign $row index in out clock length inverted flops
  puts $report ""
  puts $report "chain $index $in $out $clock $length"
  foreach flop $flops {
    puts $report "  $flop"
  }
}
close $report
puts "[llength $table] chains, [tcl::mathop::+ {*}[lmap row $table { lindex $row 4 }]] flops"
