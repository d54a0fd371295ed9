name,figure,value
mpdtc,bench_candidate_interval_cycles,12
mpdtc,bench_sample_latency_cycles,1130
mpdtc,bench_samples,22
mpdtc,cell_area_um2,170851
mpdtc,core_area_um2,4.56289e+06
mpdtc,die_area_um2,4.73704e+06
mpdtc,excepted_endpoints,6
mpdtc,exceptions,6
mpdtc,hold_slack_ns,0.086144
mpdtc,max_delays_ns,5
mpdtc,period_ns,12.5
mpdtc,power_mw,158.843
mpdtc,setup_slack_ns,0.152141
mpdtc,synth_cells,18581
mpdtc,timed_endpoints,11195
mpdtc,wire_length_um,1.18579e+06
mpdtc_eco,bench_candidate_interval_cycles,12
mpdtc_eco,bench_sample_latency_cycles,1130
mpdtc_eco,bench_samples,22
mpdtc_eco,cell_area_um2,170851
mpdtc_eco,core_area_um2,4.56289e+06
mpdtc_eco,die_area_um2,4.73704e+06
mpdtc_eco,excepted_endpoints,6
mpdtc_eco,exceptions,6
mpdtc_eco,hold_slack_ns,0.086144
mpdtc_eco,max_delays_ns,5
mpdtc_eco,period_ns,12.5
mpdtc_eco,power_mw,159.29
mpdtc_eco,setup_slack_ns,0.152141
mpdtc_eco,synth_cells,18581
mpdtc_eco,timed_endpoints,11275
mpdtc_eco,wire_length_um,1.18579e+06
mpdtc_lane,cell_area_um2,207027
mpdtc_lane,core_area_um2,777371
mpdtc_lane,die_area_um2,815097
mpdtc_lane,excepted_endpoints,0
mpdtc_lane,exceptions,2
mpdtc_lane,hold_slack_ns,0.075761
mpdtc_lane,period_ns,12.5
mpdtc_lane,power_mw,33.4986
mpdtc_lane,setup_slack_ns,0.083657
mpdtc_lane,synth_cells,15743
mpdtc_lane,timed_endpoints,14974
mpdtc_lane,wire_length_um,1.2344e+06
mpdtc_lane_eco,cell_area_um2,208312
mpdtc_lane_eco,core_area_um2,777371
mpdtc_lane_eco,die_area_um2,815097
mpdtc_lane_eco,excepted_endpoints,0
mpdtc_lane_eco,exceptions,2
mpdtc_lane_eco,hold_slack_ns,0.078448
mpdtc_lane_eco,period_ns,12.5
mpdtc_lane_eco,power_mw,33.6114
mpdtc_lane_eco,setup_slack_ns,0.074063
mpdtc_lane_eco,synth_cells,15904
mpdtc_lane_eco,timed_endpoints,15034
mpdtc_lane_eco,wire_length_um,1.24798e+06
