name,figure,value
bin_slice,bench_beats_per_kcycle,995
bin_slice,bench_cycles,4259
bin_slice,bench_peak_pattern1_prims_per_kcycle,1000
bin_slice,bench_peak_pattern2_prims_per_kcycle,1000
bin_slice,bench_peak_pattern3_prims_per_kcycle,1000
bin_slice,bench_peak_prims_per_kcycle,1000
bin_slice,bench_slice_prims_per_kcycle,927
bin_slice,bench_slice_window_from_ns,149
bin_slice,bench_slice_window_to_ns,606
bin_slice,bench_top_window_from_ns,716
bin_slice,bench_top_window_to_ns,3249
bin_slice,cell_area_um2,6552.44
bin_slice,core_area_um2,14539.5
bin_slice,die_area_um2,15079.6
bin_slice,excepted_endpoints,0
bin_slice,exceptions,6
bin_slice,hold_slack_ns,0.010309
bin_slice,period_ns,1.176
bin_slice,power_mw,23.2476
bin_slice,setup_slack_ns,0.045531
bin_slice,synth_cells,29681
bin_slice,timed_endpoints,67272
bin_slice,wire_length_um,253007
bin_slice-eco,bench_beats_per_kcycle,995
bin_slice-eco,bench_cycles,4253
bin_slice-eco,bench_peak_pattern1_prims_per_kcycle,1000
bin_slice-eco,bench_peak_pattern2_prims_per_kcycle,1000
bin_slice-eco,bench_peak_pattern3_prims_per_kcycle,1000
bin_slice-eco,bench_peak_prims_per_kcycle,1000
bin_slice-eco,bench_slice_prims_per_kcycle,937
bin_slice-eco,bench_slice_window_from_ns,149
bin_slice-eco,bench_slice_window_to_ns,601
bin_slice-eco,bench_top_window_from_ns,712
bin_slice-eco,bench_top_window_to_ns,3356
bin_slice-eco,cell_area_um2,4568.82
bin_slice-eco,core_area_um2,11032.6
bin_slice-eco,die_area_um2,11503.6
bin_slice-eco,excepted_endpoints,0
bin_slice-eco,exceptions,6
bin_slice-eco,hold_slack_ns,0.010647
bin_slice-eco,period_ns,1.176
bin_slice-eco,power_mw,21.9336
bin_slice-eco,setup_slack_ns,0.034428
bin_slice-eco,synth_cells,21285
bin_slice-eco,timed_endpoints,46968
bin_slice-eco,wire_length_um,184128
bin_writer,bench_beats_per_kcycle,995
bin_writer,bench_cycles,4259
bin_writer,bench_peak_pattern1_prims_per_kcycle,1000
bin_writer,bench_peak_pattern2_prims_per_kcycle,1000
bin_writer,bench_peak_pattern3_prims_per_kcycle,1000
bin_writer,bench_peak_prims_per_kcycle,1000
bin_writer,bench_slice_prims_per_kcycle,927
bin_writer,bench_slice_window_from_ns,149
bin_writer,bench_slice_window_to_ns,606
bin_writer,bench_top_window_from_ns,716
bin_writer,bench_top_window_to_ns,3249
bin_writer,cell_area_um2,3657.01
bin_writer,core_area_um2,167677
bin_writer,die_area_um2,169470
bin_writer,excepted_endpoints,2560
bin_writer,exceptions,14
bin_writer,hold_slack_ns,0.009893
bin_writer,max_delays_ns,11.028
bin_writer,period_ns,1.176
bin_writer,power_mw,191.113
bin_writer,setup_slack_ns,0.063859
bin_writer,synth_cells,11919
bin_writer,timed_endpoints,38478
bin_writer,wire_length_um,773618
bin_writer-eco,bench_beats_per_kcycle,995
bin_writer-eco,bench_cycles,4253
bin_writer-eco,bench_peak_pattern1_prims_per_kcycle,1000
bin_writer-eco,bench_peak_pattern2_prims_per_kcycle,1000
bin_writer-eco,bench_peak_pattern3_prims_per_kcycle,1000
bin_writer-eco,bench_peak_prims_per_kcycle,1000
bin_writer-eco,bench_slice_prims_per_kcycle,937
bin_writer-eco,bench_slice_window_from_ns,149
bin_writer-eco,bench_slice_window_to_ns,601
bin_writer-eco,bench_top_window_from_ns,712
bin_writer-eco,bench_top_window_to_ns,3356
bin_writer-eco,cell_area_um2,3708.7
bin_writer-eco,core_area_um2,133580
bin_writer-eco,die_area_um2,135181
bin_writer-eco,excepted_endpoints,2544
bin_writer-eco,exceptions,12
bin_writer-eco,hold_slack_ns,0.010314
bin_writer-eco,max_delays_ns,7.5
bin_writer-eco,period_ns,1.176
bin_writer-eco,power_mw,180.635
bin_writer-eco,setup_slack_ns,0.048902
bin_writer-eco,synth_cells,11917
bin_writer-eco,timed_endpoints,38478
bin_writer-eco,wire_length_um,731480
