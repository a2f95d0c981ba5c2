name,figure,value
gemm_slice,bench_array_utilization_pct,94.9
gemm_slice,bench_cycles,38430
gemm_slice,bench_steady_end_ns,26437.1
gemm_slice,bench_steady_start_ns,481.8
gemm_slice,cell_area_um2,7354.4
gemm_slice,core_area_um2,24748.1
gemm_slice,die_area_um2,25474.8
gemm_slice,excepted_endpoints,8
gemm_slice,exceptions,5
gemm_slice,hold_slack_ns,0.008743
gemm_slice,max_delays_ns,0.889
gemm_slice,period_ns,0.889
gemm_slice,power_mw,81.4945
gemm_slice,setup_slack_ns,0.10736
gemm_slice,synth_cells,37558
gemm_slice,timed_endpoints,55054
gemm_slice,wire_length_um,359322
gemm_slice_1250,bench_array_utilization_pct,94.9
gemm_slice_1250,bench_cycles,38430
gemm_slice_1250,bench_steady_end_ns,23790.4
gemm_slice_1250,bench_steady_start_ns,433.6
gemm_slice_1250,cell_area_um2,7311.1
gemm_slice_1250,core_area_um2,24748.1
gemm_slice_1250,die_area_um2,25474.8
gemm_slice_1250,excepted_endpoints,8
gemm_slice_1250,exceptions,5
gemm_slice_1250,hold_slack_ns,0.00401
gemm_slice_1250,max_delays_ns,0.8
gemm_slice_1250,period_ns,0.8
gemm_slice_1250,power_mw,90.4925
gemm_slice_1250,setup_slack_ns,0.036495
gemm_slice_1250,synth_cells,38734
gemm_slice_1250,timed_endpoints,55054
gemm_slice_1250,wire_length_um,369081
gemm_slice_rev2,bench_array_utilization_pct,94.9
gemm_slice_rev2,bench_cycles,38430
gemm_slice_rev2,bench_steady_end_ns,26437.1
gemm_slice_rev2,bench_steady_start_ns,481.8
gemm_slice_rev2,cell_area_um2,7382.13
gemm_slice_rev2,core_area_um2,24748.1
gemm_slice_rev2,die_area_um2,25474.8
gemm_slice_rev2,excepted_endpoints,8
gemm_slice_rev2,exceptions,5
gemm_slice_rev2,hold_slack_ns,0.002266
gemm_slice_rev2,max_delays_ns,0.889
gemm_slice_rev2,period_ns,0.889
gemm_slice_rev2,power_mw,81.5671
gemm_slice_rev2,setup_slack_ns,0.017046
gemm_slice_rev2,synth_cells,37836
gemm_slice_rev2,timed_endpoints,55214
gemm_slice_rev2,wire_length_um,366031
gemm_slice_rev3,bench_array_utilization_pct,94.9
gemm_slice_rev3,bench_cycles,38430
gemm_slice_rev3,bench_steady_end_ns,26437.1
gemm_slice_rev3,bench_steady_start_ns,481.8
gemm_slice_rev3,cell_area_um2,7324.45
gemm_slice_rev3,core_area_um2,24748.1
gemm_slice_rev3,die_area_um2,25474.8
gemm_slice_rev3,excepted_endpoints,8
gemm_slice_rev3,exceptions,5
gemm_slice_rev3,hold_slack_ns,0.002555
gemm_slice_rev3,max_delays_ns,0.889
gemm_slice_rev3,period_ns,0.889
gemm_slice_rev3,power_mw,81.2207
gemm_slice_rev3,setup_slack_ns,0.052137
gemm_slice_rev3,synth_cells,37780
gemm_slice_rev3,timed_endpoints,55214
gemm_slice_rev3,wire_length_um,356812
gemm_slice_spares,bench_array_utilization_pct,94.9
gemm_slice_spares,bench_cycles,38430
gemm_slice_spares,bench_steady_end_ns,26437.1
gemm_slice_spares,bench_steady_start_ns,481.8
gemm_slice_spares,cell_area_um2,7324.45
gemm_slice_spares,core_area_um2,24748.1
gemm_slice_spares,die_area_um2,25474.8
gemm_slice_spares,excepted_endpoints,8
gemm_slice_spares,exceptions,5
gemm_slice_spares,hold_slack_ns,0.002555
gemm_slice_spares,max_delays_ns,0.889
gemm_slice_spares,period_ns,0.889
gemm_slice_spares,power_mw,81.2204
gemm_slice_spares,setup_slack_ns,0.052137
gemm_slice_spares,synth_cells,37836
gemm_slice_spares,timed_endpoints,55214
gemm_slice_spares,wire_length_um,356478
gemm_slice_wide,bench_array_utilization_pct,95.3
gemm_slice_wide,bench_cycles,37929
gemm_slice_wide,bench_steady_end_ns,26428.2
gemm_slice_wide,bench_steady_start_ns,483.6
gemm_slice_wide,cell_area_um2,7782.72
gemm_slice_wide,core_area_um2,24748.1
gemm_slice_wide,die_area_um2,25474.8
gemm_slice_wide,excepted_endpoints,8
gemm_slice_wide,exceptions,5
gemm_slice_wide,hold_slack_ns,0.001465
gemm_slice_wide,max_delays_ns,0.889
gemm_slice_wide,period_ns,0.889
gemm_slice_wide,power_mw,70.5329
gemm_slice_wide,setup_slack_ns,0.039049
gemm_slice_wide,synth_cells,39148
gemm_slice_wide,timed_endpoints,59547
gemm_slice_wide,wire_length_um,430664
