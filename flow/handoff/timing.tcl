source [file join [file dirname [info script]] .. common open.tcl]

# The arcs come from the routed top with its tree in place, the partitions
# as their own timing views and the top's extracted parasitics.
source [file join [file dirname [info script]] .. common tree_constraints.tcl]
read_spef $::env(IN_SPEF)
write_timing_model -library_name $::env(LIBRARY) $::env(OUT_LIB)
