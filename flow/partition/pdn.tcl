source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] .. common rules.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 straps are 0.9 um wide and centred midway between two reserved tracks
# (y = 1.68 k um from the die origin), so they and their vias keep clear of
# every reserved track. A VSS strap follows each VDD strap 8.4 um higher.
# METAL5_PITCH, a multiple of 1.68 um, sets the distance from one VDD strap to
# the next (16.8 um unless a variant gives it): a horizontal gcell edge among
# the straps keeps about three Metal5 tracks fewer than one between them.
set metal5_width 0.9
set metal5_pitch [expr {[info exists ::env(METAL5_PITCH)] ? $::env(METAL5_PITCH) : 16.8}]
if {abs($metal5_pitch / 1.68 - round($metal5_pitch / 1.68)) > 1e-6 || $metal5_pitch < 16.8} {
  error "METAL5_PITCH $metal5_pitch um is not a multiple of 1.68 um of at least 16.8 um"
}
set metal5_step  8.4
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set metal5_offset [expr {ceil($core_bottom / 1.68) * 1.68 - $core_bottom}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch 50.4 -offset 12.6 -spacing 24.0
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset $metal5_offset -spacing [expr {$metal5_step - $metal5_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.48 -offset 20.0 -spacing 26.24
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MEMORY GRIDS
# The core's Metal5 straps pass over the memories and land on their Metal4
# supply pins.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 0
add_pdn_connect -grid memories -layers {Metal4 Metal5}

pdngen

# CHECKS
# Every Metal5 strap must sit between reserved tracks.
set phase_errors 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal5"} {
        continue
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$centre % round(1.68 * $dbu) != 0} {
        incr phase_errors
      }
    }
  }
}
if {$phase_errors} {
  error "$phase_errors Metal5 supply shapes off the phase between reserved tracks"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
