set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The same cells as synth.tcl, so that the counts compare with the flat run.
set dont_use {
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlygate4sd*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
read_liberty -dont_use $dont_use {*}$::env(LIB_FILES)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)

# DESIGN
# Each unit keeps its ports, and nothing is optimized across them.
set_keep_hierarchy -ports {*}$::env(UNITS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_flatten_separator /
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

foreach module $::env(BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
link_design $::env(DESIGN)

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

# BUILD
synthesize -effort high

report_cell_usage > $::env(STAT)

# CELLS PER UNIT
# Each module block of the report gives its own cells and the kept units that
# it instantiates. A unit's total adds, once per instance, the totals of the
# units below it, and the top's total must equal the report's whole design.
set channel [open $::env(STAT)]
set module ""
set whole ""
while {[gets $channel line] >= 0} {
  if {[regexp {^=== (.+) ===$} $line -> name]} {
    set module [expr {$name eq "design hierarchy" ? "" : $name}]
    set hierarchy [expr {$name eq "design hierarchy"}]
    if {$module ne ""} {
      set own($module) 0
      set registers($module) 0
      set children($module) {}
    }
  } elseif {[regexp {^\s+([0-9]+)\s+\S+\s+cells$} $line -> count]} {
    if {$hierarchy} {
      set whole $count
    } elseif {$module ne ""} {
      set own($module) $count
    }
  } elseif {$module eq ""} {
    continue
  } elseif {[regexp {^\s+([0-9]+)\s+-\s+(\S+)$} $line -> count cell] && $cell ni {ports submodules}} {
    lappend children($module) $cell $count
  } elseif {[regexp {^\s+([0-9]+)\s+[0-9.]+\s+sg13g2_s?df\S+$} $line -> count]} {
    incr registers($module) $count
  }
}
close $channel

proc total {module key} {
  upvar #0 $key figure
  global children
  set sum $figure($module)
  foreach {child count} $children($module) {
    if {![info exists figure($child)]} {
      error "unit $child has no block in the report"
    }
    incr sum [expr {$count * [total $child $key]}]
  }
  return $sum
}

set design $::env(DESIGN)
if {$whole eq "" || [total $design own] != $whole} {
  error "the units of $design add up to [total $design own] cells, the report's whole design to '$whole'"
}

set out [open $::env(UNIT_REPORT) w]
puts $out [format "%-24s %7s %7s %9s %s" unit own total registers "units below"]
foreach module [lsort [array names own]] {
  set below {}
  foreach {child count} $children($module) {
    lappend below "$count $child"
  }
  puts $out [format "%-24s %7d %7d %9d %s" $module $own($module) [total $module own] [total $module registers] \
    [join $below {, }]]
}
puts $out "whole design: $whole cells"
close $out
