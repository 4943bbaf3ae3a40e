set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length 500
set strip_height [expr {round(30 * $dbu)}]

# CLOCK DOMAINS
# A flop's domain is the clock port reached back through buffers, inverters and
# clock gates.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs $input
        }
      }
      set clock_input [$inst findITerm CLK]
      if {$clock_input ne "NULL"} {
        set next [$clock_input getNet]
      } elseif {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
}

proc is_scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "[$inst getName]: clock does not trace back to a port"
  }
  dict lappend flops_of $clock $inst
  set domain($inst) $clock
}

# A chain must not end on a synchronizer's first stage. Such a flop takes its
# data from another clock domain, a port or a tie cell: directly, through the
# buffers and inverters that repair put on the net before stitching, or, for
# another domain, through logic too, as a reset synchronizer's output reaches
# the other domain through its test-mode bypass. The search stops at every
# register, latch and macro.
proc ends_safely {inst} {
  global domain
  set queue [list [list [[$inst findITerm D] getNet] 1]]
  set seen [dict create]
  set cells 0
  while {[llength $queue]} {
    lassign [lindex $queue 0] net direct
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      if {$direct} {
        return 0
      }
      continue
    }
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[string match sg13g2_tie* [$master getName]]} {
        if {$direct} {
          return 0
        }
        continue
      }
      if {[info exists domain($driver)]} {
        if {$domain($driver) ne $domain($inst)} {
          return 0
        }
        continue
      }
      if {[$master isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver findITerm GATE] ne "NULL" ||
          [$driver findITerm GATE_N] ne "NULL"} {
        continue
      }
      if {[incr cells] > 50000} {
        error "[$inst getName]: more than 50000 cells ahead of its D pin"
      }
      set through [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [$master getName]]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [list [$input getNet] [expr {$direct && $through}]]
        }
      }
    }
  }
  return 1
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $q connect $net
  }
  return $net
}

# A scan output was driven from a tie cell, through buffers, before stitching.
# Once the port moves to its chain that path drives nothing, and in a written
# netlist its net would keep the port's name and fight the chain.
proc remove_dead_path {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set next "NULL"
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ORDER
# The flops of one clock are cut into horizontal bands, one chain each, and
# every band is walked as a serpentine of 30 um strips. SCAN_CHAINS gives, for
# each clock port, the index of its first scan port and its number of chains.
set order_file [open [file join $::env(REPORTS) scan_chains.txt] w]
foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_of $clock]} {
    error "no scan flops on clock $clock"
  }
  set flops [dict get $flops_of $clock]
  set total [llength $flops]
  set length [expr {($total + $count - 1) / $count}]
  if {$length > $max_length} {
    error "$total flops on $clock need more than $count chains of $max_length"
  }

  set by_y [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $by_y [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    set walk {}
    set strip_base [lindex $band 0 2]
    set strip {}
    set reverse 0
    foreach entry $band {
      if {[lindex $entry 2] - $strip_base > $strip_height} {
        lappend walk {*}[lsort -integer -index 1 {*}[expr {$reverse ? "-decreasing" : ""}] $strip]
        set reverse [expr {!$reverse}]
        set strip {}
        set strip_base [lindex $entry 2]
      }
      lappend strip $entry
    }
    lappend walk {*}[lsort -integer -index 1 {*}[expr {$reverse ? "-decreasing" : ""}] $strip]
    set chain_flops [lmap entry $walk { lindex $entry 0 }]

    for {set last [expr {[llength $chain_flops] - 1}]} {$last >= 0} {incr last -1} {
      if {[ends_safely [lindex $chain_flops $last]]} {
        break
      }
    }
    if {$last < 0} {
      error "chain $chain of $clock has no flop it may end on"
    }
    set tail [lindex $chain_flops $last]
    set chain_flops [lreplace $chain_flops $last $last]
    lappend chain_flops $tail

    # STITCH
    set index [expr {$first + $chain}]
    set previous [port_net "scan_in\[$index\]"]
    puts $order_file "chain $index clock $clock scan_in\[$index\] scan_out\[$index\] length [llength $chain_flops]"
    foreach inst $chain_flops {
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $previous
      set previous [output_net $inst]
      puts $order_file [$inst getName]
    }

    set out_port [$block findBTerm "scan_out\[$index\]"]
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
      $out_port disconnect
    }
    $out_port connect $previous
    remove_dead_path $tied
  }
}
close $order_file

# Tie cells that drove the scan outputs before stitching now drive nothing.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      } else {
        odb::dbNet_destroy $net
      }
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
