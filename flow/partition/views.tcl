source [file join [file dirname [info script]] .. common open.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# TIMING VIEW
estimate_parasitics -placement
write_timing_model -library_name gate_partition_$::env(CORNER) $::env(OUT_LIB)

# ABSTRACT
# Metal2 and Metal3 hold no shapes before routing, so obstructions on them are
# added in this session only. The abstract then blocks every layer up to
# TopMetal1 over the whole partition, as routing will.
set die [$block getDieArea]
foreach layer {Metal2 Metal3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
