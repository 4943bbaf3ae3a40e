if {![info exists sdc_mode]} {
  set sdc_mode flow
}
set shift [expr {$sdc_mode eq "shift"}]

# CLOCKS
set core_period [expr {$shift ? 40.0 : 8.51}]
set bf_period [expr {$shift ? 40.0 : 12.5}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_bf -period $bf_period [get_ports clk_bf]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST MODE
if {$sdc_mode eq "func"} {
  # Functional mode: every scan mux passes its data input and the reset synchronizers are in use.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$shift} {
  # Shift mode: every flop loads its scan input, the clock gates are held open and the tester owns the resets.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set bf_outside [at_mean_arrival clk_bf]

# Shift mode gives every port the product's shares of the shift period.
set input_share 0.45
set output_share 0.40

# BEAMFORMER STREAM
if {$shift} {
  set stream_input_delay [expr {$input_share * $bf_period}]
  set stream_output_delay [expr {$output_share * $bf_period}]
} else {
  set stream_input_delay 5.6
  set stream_output_delay 5.6
}
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$bf_outside -max $stream_input_delay $stream_inputs
set_input_delay {*}$bf_outside -min 0.0 $stream_inputs
set_output_delay {*}$bf_outside -max $stream_output_delay [get_ports s_axis_tready]
set_output_delay {*}$bf_outside -min 0.0 [get_ports s_axis_tready]

# SPECTRUM STREAM
if {$shift} {
  set spectrum_input_delay [expr {$input_share * $core_period}]
  set spectrum_output_delay [expr {$output_share * $core_period}]
} else {
  set spectrum_input_delay 3.4
  set spectrum_output_delay 3.4
}
set spectrum_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_outside -max $spectrum_input_delay [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max $spectrum_output_delay $spectrum_outputs
set_output_delay {*}$core_outside -min 0.0 $spectrum_outputs

# SCAN CHAINS
set bf_chains {0 1 2 3}
set core_chains {}
for {set chain 4} {$chain < 44} {incr chain} {
  lappend core_chains $chain
}
set bf_scan_in [get_ports [lmap chain $bf_chains { format {scan_in[%d]} $chain }]]
set bf_scan_out [get_ports [lmap chain $bf_chains { format {scan_out[%d]} $chain }]]
set core_scan_in [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]

set_input_delay {*}$bf_outside -max [expr {$input_share * $bf_period}] $bf_scan_in
set_input_delay {*}$bf_outside -min 0.0 $bf_scan_in
set_output_delay {*}$bf_outside -max [expr {$output_share * $bf_period}] $bf_scan_out
set_output_delay {*}$bf_outside -min 0.0 $bf_scan_out
set_input_delay {*}$core_outside -max [expr {$input_share * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$output_share * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

if {$sdc_mode eq "func"} {
  # Scan ports carry no data in functional mode, where the chains still reach them through the partitions.
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# RESETS
set crossing_bound 8.0                 ;# under one core period
set resets [get_ports {rst_core_n rst_bf_n}]

# Both resets are asserted asynchronously and reach the synchronizers and the FIFO's
# reset logic of either clock, so they are bounded without a clock and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

if {$sdc_mode eq "flow"} {
  # The flow leaves the test inputs free so that shift paths get hold repair. They reach
  # registers of both clocks, so each clock gets the shift-mode input share on them.
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -max [expr {$input_share * $core_period}] $test_inputs
  set_input_delay {*}$core_outside -min 0.0 $test_inputs
  set_input_delay {*}$bf_outside -max [expr {$input_share * $bf_period}] -add_delay $test_inputs
  set_input_delay {*}$bf_outside -min 0.0 -add_delay $test_inputs

  # Each clock's share on the test inputs is meant for that clock's own registers.
  # Pairing one clock's input delay with the other clock's registers times a
  # crossing that a static input does not make.
  set_false_path -from [get_clocks clk_bf] -through $test_inputs -to [get_clocks clk_core]
  set_false_path -from [get_clocks clk_core] -through $test_inputs -to [get_clocks clk_bf]
}

# CLOCK CROSSINGS
# Gray pointers, reset handshakes and status levels enter the other clock only
# through the first stage of a synchronizer, the core's in the FIFO read side
# and the beamformer's in the stream input. The clocks have no phase relation, so each
# path is bounded below one core period without clock latency, and the hold
# check is dropped.
set core_synchronizers [get_pins {u_config_decoder/u_fifo_read_side/u_*/stage*/D}]
set bf_synchronizers [get_pins {u_stream_input/u_*/stage*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_bf] -to $core_synchronizers
set_false_path -hold -from [get_clocks clk_bf] -to $core_synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $bf_synchronizers
set_false_path -hold -from [get_clocks clk_core] -to $bf_synchronizers

# The core reads a FIFO word only after the synchronized write pointer has passed it, so the word
# has been stable for at least two core cycles. The path is bounded like the pointers.
set fifo_words [get_cells {u_stream_input/fifo_words*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]
