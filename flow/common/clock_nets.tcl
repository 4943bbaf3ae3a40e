# UPPER CLOCK NETS
# The clock nets from the ports through buffers, inverters and clock gates
# that drive no register or memory clock pin: the trunk, the nets into clock
# gates and the nets into partition clock pins, below which a partition's own
# tree hangs. The router counts a clock gate or a partition clock pin as a
# leaf, so it would route these nets on any layer.
proc upper_clock_nets {} {
  set nets {}
  set pending {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend pending [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
      if {$pin eq ""} {
        continue
      }
      set cell [get_lib_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]
          || ([get_property $cell is_clock_gate] && [get_property $pin is_clock])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[get_property $pin is_register_clock] && (![[$inst getMaster] isBlock] || [get_property $cell is_memory])} {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# TRUNK LAYERS
# The router keeps its clock layers only on nets that reach no clock pin of a
# register or macro, so the upper nets are given Metal4 and Metal5 one by one.
# That takes a command of the router's own, kept with the tools. Repair
# buffers added on these nets later take the range over.
set upper_nets [upper_clock_nets]
if {$::env(NET_LAYERS_HOOK) ne ""} {
  source $::env(NET_LAYERS_HOOK)
  keep_nets_on_layers $upper_nets Metal4-Metal5
  puts "upper clock nets kept on Metal4 and Metal5: [llength $upper_nets]"
} else {
  puts "upper clock nets left to the router's own layer choice: [llength $upper_nets]"
}
