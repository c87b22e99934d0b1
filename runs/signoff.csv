name,figure,value
thurso_spm,bench_grad_latency_cycles,47
thurso_spm,bench_lanes,4
thurso_spm,bench_sample_cycles,48
thurso_spm,cell_area_um2,1.09092e+06
thurso_spm,core_area_um2,3.83778e+06
thurso_spm,die_area_um2,4.01479e+06
thurso_spm,excepted_endpoints,140
thurso_spm,exceptions,15
thurso_spm,hold_slack_ns,0.077274
thurso_spm,lane_sample_cycles,192
thurso_spm,max_delays_ns,8.51
thurso_spm,period_ns,8.51
thurso_spm,power_mw,29.0857
thurso_spm,setup_slack_ns,1.05539
thurso_spm,synth_cells,48613
thurso_spm,timed_endpoints,33284
thurso_spm,wire_length_um,4.08389e+06
thurso_spm8,bench_grad_latency_cycles,39
thurso_spm8,bench_lanes,8
thurso_spm8,bench_sample_cycles,24
thurso_spm8,cell_area_um2,1.39527e+06
thurso_spm8,core_area_um2,4.40868e+06
thurso_spm8,die_area_um2,4.5983e+06
thurso_spm8,excepted_endpoints,140
thurso_spm8,exceptions,15
thurso_spm8,hold_slack_ns,0.086517
thurso_spm8,max_delays_ns,8.51
thurso_spm8,period_ns,8.51
thurso_spm8,power_mw,40.6129
thurso_spm8,setup_slack_ns,0.547058
thurso_spm8,synth_cells,71622
thurso_spm8,timed_endpoints,40056
thurso_spm8,wire_length_um,5.5071e+06
thurso_spm8_eco,bench_grad_latency_cycles,39
thurso_spm8_eco,bench_lanes,8
thurso_spm8_eco,bench_sample_cycles,24
thurso_spm8_eco,cell_area_um2,1.39527e+06
thurso_spm8_eco,core_area_um2,4.40868e+06
thurso_spm8_eco,die_area_um2,4.5983e+06
thurso_spm8_eco,eco_cells,0
thurso_spm8_eco,excepted_endpoints,140
thurso_spm8_eco,exceptions,15
thurso_spm8_eco,hold_slack_ns,0.086538
thurso_spm8_eco,max_delays_ns,8.51
thurso_spm8_eco,period_ns,8.51
thurso_spm8_eco,power_mw,40.6245
thurso_spm8_eco,setup_slack_ns,0.547615
thurso_spm8_eco,synth_cells,71538
thurso_spm8_eco,timed_endpoints,40080
thurso_spm8_eco,wire_length_um,5.54549e+06
thurso_spm_eco,bench_grad_latency_cycles,47
thurso_spm_eco,bench_lanes,4
thurso_spm_eco,bench_sample_cycles,48
thurso_spm_eco,cell_area_um2,1.09092e+06
thurso_spm_eco,core_area_um2,3.83778e+06
thurso_spm_eco,die_area_um2,4.01479e+06
thurso_spm_eco,eco_cells,0
thurso_spm_eco,excepted_endpoints,140
thurso_spm_eco,exceptions,15
thurso_spm_eco,hold_slack_ns,0.077262
thurso_spm_eco,lane_sample_cycles,192
thurso_spm_eco,max_delays_ns,8.51
thurso_spm_eco,period_ns,8.51
thurso_spm_eco,power_mw,29.0916
thurso_spm_eco,setup_slack_ns,1.05444
thurso_spm_eco,synth_cells,48773
thurso_spm_eco,timed_endpoints,33308
thurso_spm_eco,wire_length_um,4.1033e+06
