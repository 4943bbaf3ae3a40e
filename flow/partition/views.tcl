source [file join [file dirname [info script]] .. common open.tcl]

# TIMING VIEW
# The arcs come from the routed partition with its tree in place and the
# parasitics extracted in the final stage.
source [file join [file dirname [info script]] .. common tree_constraints.tcl]
read_spef $::env(IN_SPEF)
write_timing_model -library_name gate_partition_$::env(CORNER) $::env(OUT_LIB)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
