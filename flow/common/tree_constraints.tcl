# PROPAGATED CLOCKS
# The port budgets count from the mean clock arrival at the registers, so once
# a tree stands the SDC is read again, after the wire estimates that set those
# arrivals.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
