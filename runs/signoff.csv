name,figure,value
doppler_gapfill,bench_refill_cycles,778
doppler_gapfill,bench_spectrum_cycles,211
doppler_gapfill,bench_workload_end_ns,547955
doppler_gapfill,bench_workload_start_ns,107971
doppler_gapfill,cell_area_um2,509866
doppler_gapfill,core_area_um2,1.06949e+06
doppler_gapfill,die_area_um2,6.76513e+06
doppler_gapfill,excepted_endpoints,1178
doppler_gapfill,exceptions,14
doppler_gapfill,hold_slack_ns,0.027947
doppler_gapfill,max_delays_ns,8
doppler_gapfill,period_ns,8.51
doppler_gapfill,power_mw,119.634
doppler_gapfill,setup_slack_ns,0.808921
doppler_gapfill,synth_cells,23326
doppler_gapfill,timed_endpoints,18844
doppler_gapfill,wire_length_um,1.96782e+06
doppler_gapfill-compact,bench_refill_cycles,778
doppler_gapfill-compact,bench_spectrum_cycles,211
doppler_gapfill-compact,bench_workload_end_ns,547955
doppler_gapfill-compact,bench_workload_start_ns,107971
doppler_gapfill-compact,cell_area_um2,512252
doppler_gapfill-compact,core_area_um2,1.03828e+06
doppler_gapfill-compact,die_area_um2,6.37455e+06
doppler_gapfill-compact,excepted_endpoints,1178
doppler_gapfill-compact,exceptions,14
doppler_gapfill-compact,hold_slack_ns,0.05171
doppler_gapfill-compact,max_delays_ns,8
doppler_gapfill-compact,period_ns,8.51
doppler_gapfill-compact,power_mw,110.511
doppler_gapfill-compact,setup_slack_ns,0.118668
doppler_gapfill-compact,synth_cells,23326
doppler_gapfill-compact,timed_endpoints,18844
doppler_gapfill-compact,wire_length_um,1.96608e+06
doppler_gapfill-diecost,bench_refill_cycles,778
doppler_gapfill-diecost,bench_spectrum_cycles,211
doppler_gapfill-diecost,bench_workload_end_ns,547955
doppler_gapfill-diecost,bench_workload_start_ns,107971
doppler_gapfill-diecost,cell_area_um2,505064
doppler_gapfill-diecost,core_area_um2,1.05388e+06
doppler_gapfill-diecost,die_area_um2,6.56839e+06
doppler_gapfill-diecost,excepted_endpoints,1178
doppler_gapfill-diecost,exceptions,14
doppler_gapfill-diecost,hold_slack_ns,0.075699
doppler_gapfill-diecost,max_delays_ns,8
doppler_gapfill-diecost,period_ns,8.51
doppler_gapfill-diecost,power_mw,131.533
doppler_gapfill-diecost,setup_slack_ns,0.957454
doppler_gapfill-diecost,synth_cells,23326
doppler_gapfill-diecost,timed_endpoints,18844
doppler_gapfill-diecost,wire_length_um,1.9554e+06
doppler_gapfill-lowpower,bench_refill_cycles,778
doppler_gapfill-lowpower,bench_spectrum_cycles,211
doppler_gapfill-lowpower,bench_workload_end_ns,547955
doppler_gapfill-lowpower,bench_workload_start_ns,107971
doppler_gapfill-lowpower,cell_area_um2,506858
doppler_gapfill-lowpower,core_area_um2,1.05388e+06
doppler_gapfill-lowpower,die_area_um2,6.56839e+06
doppler_gapfill-lowpower,excepted_endpoints,1178
doppler_gapfill-lowpower,exceptions,14
doppler_gapfill-lowpower,hold_slack_ns,0.049227
doppler_gapfill-lowpower,max_delays_ns,8
doppler_gapfill-lowpower,period_ns,8.51
doppler_gapfill-lowpower,power_mw,110.723
doppler_gapfill-lowpower,setup_slack_ns,0.48385
doppler_gapfill-lowpower,synth_cells,23326
doppler_gapfill-lowpower,timed_endpoints,18844
doppler_gapfill-lowpower,wire_length_um,1.95997e+06
doppler_gapfill-readyclear,bench_refill_cycles,778
doppler_gapfill-readyclear,bench_spectrum_cycles,211
doppler_gapfill-readyclear,bench_workload_end_ns,547955
doppler_gapfill-readyclear,bench_workload_start_ns,107971
doppler_gapfill-readyclear,cell_area_um2,515213
doppler_gapfill-readyclear,core_area_um2,1.03828e+06
doppler_gapfill-readyclear,die_area_um2,6.37455e+06
doppler_gapfill-readyclear,excepted_endpoints,1208
doppler_gapfill-readyclear,exceptions,16
doppler_gapfill-readyclear,hold_slack_ns,0.05278
doppler_gapfill-readyclear,max_delays_ns,8
doppler_gapfill-readyclear,period_ns,8.51
doppler_gapfill-readyclear,power_mw,110.66
doppler_gapfill-readyclear,setup_slack_ns,0.111027
doppler_gapfill-readyclear,synth_cells,23046
doppler_gapfill-readyclear,timed_endpoints,18936
doppler_gapfill-readyclear,wire_length_um,2.00317e+06
doppler_gapfill-wallblank,bench_refill_cycles,778
doppler_gapfill-wallblank,bench_spectrum_cycles,211
doppler_gapfill-wallblank,bench_workload_end_ns,547955
doppler_gapfill-wallblank,bench_workload_start_ns,107971
doppler_gapfill-wallblank,cell_area_um2,515190
doppler_gapfill-wallblank,core_area_um2,1.03828e+06
doppler_gapfill-wallblank,die_area_um2,6.37455e+06
doppler_gapfill-wallblank,excepted_endpoints,1206
doppler_gapfill-wallblank,exceptions,14
doppler_gapfill-wallblank,hold_slack_ns,0.052865
doppler_gapfill-wallblank,max_delays_ns,8
doppler_gapfill-wallblank,period_ns,8.51
doppler_gapfill-wallblank,power_mw,110.66
doppler_gapfill-wallblank,setup_slack_ns,0.111481
doppler_gapfill-wallblank,synth_cells,23408
doppler_gapfill-wallblank,timed_endpoints,18936
doppler_gapfill-wallblank,wire_length_um,2.00259e+06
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
gate_partition,wire_length_um,2.12086e+06
gate_partition-compact,bench_refill_cycles,778
gate_partition-compact,bench_spectrum_cycles,211
gate_partition-compact,bench_workload_end_ns,547955
gate_partition-compact,bench_workload_start_ns,107971
gate_partition-compact,cell_area_um2,463383
gate_partition-compact,core_area_um2,1.30132e+06
gate_partition-compact,die_area_um2,1.31965e+06
gate_partition-compact,excepted_endpoints,0
gate_partition-compact,exceptions,4
gate_partition-compact,hold_slack_ns,0.036931
gate_partition-compact,period_ns,8.51
gate_partition-compact,power_mw,21.6586
gate_partition-compact,setup_slack_ns,0.321841
gate_partition-compact,synth_cells,26276
gate_partition-compact,timed_endpoints,14770
gate_partition-compact,wire_length_um,2.06202e+06
gate_partition-diecost,bench_refill_cycles,778
gate_partition-diecost,bench_spectrum_cycles,211
gate_partition-diecost,bench_workload_end_ns,547955
gate_partition-diecost,bench_workload_start_ns,107971
gate_partition-diecost,cell_area_um2,470699
gate_partition-diecost,core_area_um2,1.34534e+06
gate_partition-diecost,die_area_um2,1.36396e+06
gate_partition-diecost,excepted_endpoints,0
gate_partition-diecost,exceptions,4
gate_partition-diecost,hold_slack_ns,0.089664
gate_partition-diecost,period_ns,8.51
gate_partition-diecost,power_mw,26.8535
gate_partition-diecost,setup_slack_ns,0.07519
gate_partition-diecost,synth_cells,26276
gate_partition-diecost,timed_endpoints,14770
gate_partition-diecost,wire_length_um,2.11428e+06
gate_partition-lowpower,bench_refill_cycles,778
gate_partition-lowpower,bench_spectrum_cycles,211
gate_partition-lowpower,bench_workload_end_ns,547955
gate_partition-lowpower,bench_workload_start_ns,107971
gate_partition-lowpower,cell_area_um2,460010
gate_partition-lowpower,core_area_um2,1.34534e+06
gate_partition-lowpower,die_area_um2,1.36396e+06
gate_partition-lowpower,excepted_endpoints,0
gate_partition-lowpower,exceptions,4
gate_partition-lowpower,hold_slack_ns,0.066151
gate_partition-lowpower,period_ns,8.51
gate_partition-lowpower,power_mw,21.701
gate_partition-lowpower,setup_slack_ns,0.351481
gate_partition-lowpower,synth_cells,26276
gate_partition-lowpower,timed_endpoints,14770
gate_partition-lowpower,wire_length_um,2.11306e+06
gate_partition-readyclear,bench_refill_cycles,778
gate_partition-readyclear,bench_spectrum_cycles,211
gate_partition-readyclear,bench_workload_end_ns,547955
gate_partition-readyclear,bench_workload_start_ns,107971
gate_partition-readyclear,cell_area_um2,463383
gate_partition-readyclear,core_area_um2,1.30132e+06
gate_partition-readyclear,die_area_um2,1.31965e+06
gate_partition-readyclear,excepted_endpoints,0
gate_partition-readyclear,exceptions,4
gate_partition-readyclear,hold_slack_ns,0.036931
gate_partition-readyclear,period_ns,8.51
gate_partition-readyclear,power_mw,21.6586
gate_partition-readyclear,setup_slack_ns,0.321841
gate_partition-readyclear,synth_cells,26276
gate_partition-readyclear,timed_endpoints,14770
gate_partition-readyclear,wire_length_um,2.06202e+06
gate_partition-wallblank,bench_refill_cycles,778
gate_partition-wallblank,bench_spectrum_cycles,211
gate_partition-wallblank,bench_workload_end_ns,547955
gate_partition-wallblank,bench_workload_start_ns,107971
gate_partition-wallblank,cell_area_um2,463383
gate_partition-wallblank,core_area_um2,1.30132e+06
gate_partition-wallblank,die_area_um2,1.31965e+06
gate_partition-wallblank,excepted_endpoints,0
gate_partition-wallblank,exceptions,4
gate_partition-wallblank,hold_slack_ns,0.036931
gate_partition-wallblank,period_ns,8.51
gate_partition-wallblank,power_mw,21.6586
gate_partition-wallblank,setup_slack_ns,0.321841
gate_partition-wallblank,synth_cells,26276
gate_partition-wallblank,timed_endpoints,14770
gate_partition-wallblank,wire_length_um,2.06202e+06
