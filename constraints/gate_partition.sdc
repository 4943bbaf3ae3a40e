if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# CLOCK
set period [expr {$sdc_mode eq "shift" ? 40.0 : 8.51}]
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST MODE
if {$sdc_mode eq "func"} {
  # Functional mode: every scan mux passes its data input and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: every flop loads its scan input and every clock gate is held open.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Every port is registered on the partition side. The side that captures a
# boundary path gets 2.0 ns from the pin to its register, and the launching
# side the rest of the period.
set capture_share 2.0

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {$period - $capture_share}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# The reset has a budget of its own where RESET_SHARE is given (release 2.1):
# it reaches about 3,200 reset pins across the partition, while the top
# delivers it from the strip's reset synchronizer well inside its own half
# (design review, Review of the power recovery). The partition then has
# RESET_SHARE ns from the pin to its registers' recovery check.
if {[info exists ::env(RESET_SHARE)]} {
  set_input_delay {*}$outside -max [expr {$period - $::env(RESET_SHARE)}] [get_ports rst_n]
}

set_output_delay {*}$outside -max $capture_share [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
