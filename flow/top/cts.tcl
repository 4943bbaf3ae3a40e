source [file join [file dirname [info script]] .. common open_corners.tcl]
source [file join [file dirname [info script]] .. common rules.tcl]
source [file join [file dirname [info script]] .. common stage_report.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] figures.tcl]

# PORT BUFFERS
# Every data port meets a buffer next to its pin. The clock ports get their
# root buffers from the tree.
buffer_ports -inputs -outputs
detailed_placement

# CLOCK TREES
# clk_core enters at the west end of the strip and reaches the four partition
# clock pins, the FFT buffers and the top's registers. The tree builder takes
# each partition's clock latency from the clock tree paths of its timing view
# and delays the top's registers to match. Clusters of at most 8 sinks keep
# every clock net within IHP's fanout limit. The skew bound is the top's own
# share of the domain's skew, since the builder would otherwise spend skew on
# timing. clk_bf serves the input side at the west end only.
#
# Double spacing is kept to the upper half of the tree's levels, as in the
# partition. Since the partitions cover most of the core, the builder would
# otherwise give it to every level, and the short nets below the clock gates
# of the history arbiter and the input FIFO then found no Metal4 and Metal5
# room where those gates crowd the strip, so they dropped to Metal3.
#
# TOP_CTS_ARGS, where the variant sets it, names the leaf buffer as in the
# partition (floorplan note, Clock tree plan).
set tree_args {}
if {[info exists ::env(TOP_CTS_ARGS)]} {
  set tree_args $::env(TOP_CTS_ARGS)
}
clock_tree_synthesis -sink_clustering_size 8 -max_skew $::env(CTS_MAX_SKEW) -apply_ndr half {*}$tree_args
report_cts

# PARTITION CLOCK PINS
# The tree builder meets each partition at its latest register, the view's
# max clock tree path, which leaves the top's registers about 0.15 ns later
# than the middle of the partition's at the slow corner. One buffer right in
# front of each partition clock pin moves the partition's registers onto the
# middle of the top's. It is kept out of later repairs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gate_partition"} {
    continue
  }
  set name [$inst getName]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set towards_strip [expr {[$inst getOrient] in {R0 MY} ? -1 : 1}]
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $towards_strip * 8.0}]]
  set buffer [insert_buffer -buffer_cell $::env(PARTITION_CLOCK_BUFFER) -load_pins [get_pins $name/clk] \
    -location $location -buffer_name ${name}_clock_buffer -net_name ${name}_clock]
  set_dont_touch $buffer
}
detailed_placement

source [file join [file dirname [info script]] .. common clock_nets.tcl]
source [file join [file dirname [info script]] .. common tree_constraints.tcl]

# REPAIR
# Both corners are repaired together, setup binding at the slow one and hold
# at the fast one. Hold gets a margin, since the FFT buffers' inputs and the
# partitions' registered inputs need several tenths of a nanosecond of hold at
# the slow corner and routing moves it.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# CLOCK PIN ACCESS
source [file join [file dirname [info script]] .. common clock_access.tcl]
clear_clock_pins [upper_clock_nets]
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage "clock tree"
report_balance
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_limits

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
