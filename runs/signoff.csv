name,figure,value
intra_trial,bench_isp_turnaround_max,889
intra_trial,bench_lanes,32
intra_trial,bench_steady_from_ns,1763
intra_trial,bench_steady_to_ns,25039
intra_trial,bench_trial_cycles,506
intra_trial,bench_unit32_cycles,3894
intra_trial,cell_area_um2,19291.7
intra_trial,core_area_um2,56893.8
intra_trial,die_area_um2,58988.6
intra_trial,excepted_endpoints,0
intra_trial,exceptions,1
intra_trial,hold_slack_ns,0.002972
intra_trial,period_ns,1
intra_trial,power_mw,80.3449
intra_trial,setup_slack_ns,0.005694
intra_trial,synth_cells,134707
intra_trial,timed_endpoints,87308
intra_trial,trial_lane_cycles,16192
intra_trial,wire_length_um,1.21758e+06
