set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Scan flops come in by swap after the floorplan, and the only clock gate is the
# test-enabled one behind the clock_gate wrapper.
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
synthesize -effort high -stages $::env(STAGES)

report_cell_usage > $::env(STAT)
report_worst_slack -max >> $::env(STAT)
report_tns -max >> $::env(STAT)
report_checks -path_count 5 -format end > $::env(TIMING)
write_netlist $::env(NETLIST)
