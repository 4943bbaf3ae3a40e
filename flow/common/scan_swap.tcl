set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# PLAIN FLOPS
# Each becomes its scan twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1 and so on).
# The kit has no scan flop without a reset, so a register without one keeps the
# tied-off reset that synthesis gave it. Scan data stays open until the chains
# are stitched after global placement.
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(dfrbpq?_[0-9]+)$} [[$inst getMaster] getName] -> base]} {
    lappend plain_flops $inst $base
  }
}

# SWAP
set swapped 0
foreach {inst base} $plain_flops {
  set scan_master [$db findMaster sg13g2_s$base]
  if {$scan_master eq "NULL"} {
    error "no scan flop for sg13g2_$base"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

# SCAN FLOPS FROM SYNTHESIS
# Registers with an asynchronous set can only map to sg13g2_sdfbbp_1.
set present 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {[$inst findITerm SCD] eq "NULL" || $enable eq "NULL"} {
    continue
  }
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
  }
  incr present
}

puts "scan swap: $swapped flops swapped, $present scan flops"
