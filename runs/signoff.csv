name,figure,value
gate_partition,bench_refill_cycles,779
gate_partition,bench_spectrum_cycles,211
gate_partition,bench_workload_end_ns,547955
gate_partition,bench_workload_start_ns,107962
gate_partition,cell_area_um2,470449
gate_partition,core_area_um2,1.54033e+06
gate_partition,die_area_um2,1.56024e+06
gate_partition,excepted_endpoints,0
gate_partition,exceptions,4
gate_partition,hold_slack_ns,0.039319
gate_partition,period_ns,8.51
gate_partition,power_mw,26.9225
gate_partition,setup_slack_ns,0.201297
gate_partition,synth_cells,26276
gate_partition,timed_endpoints,14770
gate_partition,wire_length_um,2.06226e+06
