set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

read_sdc $::env(SDC)
source $::env(RC_SCRIPT)

# Repairs must bring in no plain flop, no clock gate without a test enable,
# no latch and no three-state cell.
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}
