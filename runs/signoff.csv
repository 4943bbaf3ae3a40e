name,figure,value
gate_partition,bench_refill_cycles,779
gate_partition,bench_spectrum_cycles,211
gate_partition,bench_workload_end_ns,547955
gate_partition,bench_workload_start_ns,107962
gate_partition,cell_area_um2,463576
gate_partition,core_area_um2,1.39008e+06
gate_partition,die_area_um2,1.409e+06
gate_partition,excepted_endpoints,0
gate_partition,exceptions,4
gate_partition,hold_slack_ns,0.049874
gate_partition,period_ns,8.51
gate_partition,power_mw,23.9295
gate_partition,setup_slack_ns,0.287993
gate_partition,synth_cells,26276
gate_partition,timed_endpoints,14770
gate_partition,wire_length_um,2.06311e+06
