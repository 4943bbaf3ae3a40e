# OVERFLOW
# The global router writes its congestion report only where some gcell edge
# is over capacity, so a stale report is removed before each route and a
# missing one counts as no overflow.
proc congestion_report {name} {
  set path [file join $::env(REPORTS) $name]
  file delete -force $path
  return $path
}

proc report_overflow {path when} {
  set edges 0
  set tracks 0
  if {[file exists $path]} {
    set channel [open $path]
    foreach {match over} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
      incr edges
      incr tracks $over
    }
    close $channel
  }
  puts "overflow $tracks tracks on $edges gcell edges $when"
}

# LIMITS
proc report_limits {} {
  puts [format "limit violations: slew %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
