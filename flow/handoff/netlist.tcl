read_db $::env(IN_DB)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Cells without an output, fill and antenna diodes here, leave the logical
# netlist and stay in the physical one.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical} {
    continue
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}} {
      incr outputs
    }
  }
  if {$outputs == 0} {
    lappend physical [$master getName]
  }
}
set physical [lsort $physical]
puts "physical-only cells: $physical"

write_verilog -remove_cells $physical $::env(OUT_NETLIST)
write_verilog -include_pwr_gnd $::env(OUT_PHYSICAL)

set list_file [open $::env(OUT_CELLS) w]
puts $list_file [join $physical \n]
close $list_file
