name,figure,value
intra_trial,bench_isp_turnaround_max,889
intra_trial,bench_lanes,32
intra_trial,bench_steady_from_ns,1763
intra_trial,bench_steady_to_ns,25039
intra_trial,bench_trial_cycles,506
intra_trial,bench_unit32_cycles,3894
intra_trial,cell_area_um2,19124.2
intra_trial,core_area_um2,56893.8
intra_trial,die_area_um2,58988.6
intra_trial,excepted_endpoints,0
intra_trial,exceptions,2
intra_trial,hold_slack_ns,0.003009
intra_trial,period_ns,1
intra_trial,power_mw,81.4161
intra_trial,setup_slack_ns,0.013202
intra_trial,synth_cells,134066
intra_trial,timed_endpoints,70480
intra_trial,trial_lane_cycles,16192
intra_trial,wire_length_um,1.21666e+06
