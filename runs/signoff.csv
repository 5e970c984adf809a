name,figure,value
caledonia_enc,bench_calibration_rectangles,80
caledonia_enc,bench_concurrent_max,2
caledonia_enc,bench_cycles,143029
caledonia_enc,bench_engine_rate_engines,4
caledonia_enc,bench_engine_rate_fit_milli,1000
caledonia_enc,bench_engine_rate_milli,1000
caledonia_enc,bench_engine_rate_rectangles,15
caledonia_enc,bench_engine_rate_resolution_milli,1
caledonia_enc,bench_input_stall_cycles,68121
caledonia_enc,bench_input_words,74525
caledonia_enc,bench_output_bytes,72463
caledonia_enc,bench_overlapping_pairs,19
caledonia_enc,bench_probe_stall_cycles_checkerboard,253
caledonia_enc,bench_probe_stall_cycles_four_colors,1512
caledonia_enc,bench_rectangles,195
caledonia_enc,cell_area_um2,992001
caledonia_enc,core_area_um2,5.57357e+06
caledonia_enc,die_area_um2,5.70302e+06
caledonia_enc,excepted_endpoints,3960
caledonia_enc,exceptions,12
caledonia_enc,hold_slack_ns,0.00188
caledonia_enc,max_delays_ns,13.333
caledonia_enc,period_ns,13.333
caledonia_enc,power_mw,101.359
caledonia_enc,setup_slack_ns,-0.972948
caledonia_enc,synth_cells,94386
caledonia_enc,timed_endpoints,64966
caledonia_enc,wire_length_um,7.12483e+06
