# READY REGISTER CLEAR
# From release 2.4 the register behind s_axis_tready is cleared at once by the
# core's synchronized reset as well as by the beamformer's (specification,
# Resets). The core's reset is released on a clk_core edge while the write
# side's synchronized view of the same reset holds the register's data input
# low, so the release needs no relation to clk_bf. The path from the core's
# reset synchronizer is bounded like the other crossings, below one core
# period without clock latency, and has no hold check. Read after
# doppler_gapfill.sdc, which sets the bound.
if {![info exists crossing_bound]} {
  error "doppler_gapfill.ready_clear.sdc must be read after doppler_gapfill.sdc, which sets crossing_bound"
}
set core_reset_sync [get_cells {u_core_reset_sync/stage*}]
set ready_clear [get_pins {u_stream_input/s_axis_tready*/RESET_B}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_reset_sync -to $ready_clear
set_false_path -hold -from $core_reset_sync -to $ready_clear
