read_db $::env(IN_DB)
set block [ord::get_db_block]

# The scan input of the 150th flop of chain 3 is cut off its chain.
set report [open $::env(CHAINS)]
set lines [split [read $report] \n]
close $report
set flop [string trim [lindex $lines [expr {[lsearch -regexp $lines {^chain 3 }] + 150}]]]
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq $flop} {
    [$inst findITerm SCD] disconnect
    puts "cut the scan input of $flop"
  }
}
write_db $::env(OUT_DB)
