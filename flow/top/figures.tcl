# LIMITS
proc report_limits {} {
  puts [format "limit violations: slew %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
