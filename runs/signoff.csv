name,figure,value
mpdtc,bench_candidate_interval_cycles,12
mpdtc,bench_sample_latency_cycles,1130
mpdtc,bench_samples,22
mpdtc,cell_area_um2,160692
mpdtc,core_area_um2,4.56289e+06
mpdtc,die_area_um2,4.73704e+06
mpdtc,excepted_endpoints,6
mpdtc,exceptions,6
mpdtc,hold_slack_ns,0.063187
mpdtc,max_delays_ns,5
mpdtc,period_ns,12.5
mpdtc,power_mw,108.544
mpdtc,setup_slack_ns,0.106247
mpdtc,synth_cells,16461
mpdtc,timed_endpoints,11253
mpdtc,wire_length_um,1.14916e+06
mpdtc_eco,bench_candidate_interval_cycles,12
mpdtc_eco,bench_sample_latency_cycles,1130
mpdtc_eco,bench_samples,22
mpdtc_eco,cell_area_um2,160692
mpdtc_eco,core_area_um2,4.56289e+06
mpdtc_eco,die_area_um2,4.73704e+06
mpdtc_eco,excepted_endpoints,6
mpdtc_eco,exceptions,6
mpdtc_eco,hold_slack_ns,0.063173
mpdtc_eco,max_delays_ns,5
mpdtc_eco,period_ns,12.5
mpdtc_eco,power_mw,108.883
mpdtc_eco,setup_slack_ns,0.106247
mpdtc_eco,synth_cells,16461
mpdtc_eco,timed_endpoints,11333
mpdtc_eco,wire_length_um,1.14916e+06
mpdtc_lane,cell_area_um2,192116
mpdtc_lane,core_area_um2,777371
mpdtc_lane,die_area_um2,815097
mpdtc_lane,excepted_endpoints,0
mpdtc_lane,exceptions,2
mpdtc_lane,hold_slack_ns,0.089223
mpdtc_lane,period_ns,12.5
mpdtc_lane,power_mw,22.6541
mpdtc_lane,setup_slack_ns,1.1815
mpdtc_lane,synth_cells,15761
mpdtc_lane,timed_endpoints,13694
mpdtc_lane,wire_length_um,721700
mpdtc_lane_eco,cell_area_um2,193193
mpdtc_lane_eco,core_area_um2,777371
mpdtc_lane_eco,die_area_um2,815097
mpdtc_lane_eco,excepted_endpoints,0
mpdtc_lane_eco,exceptions,2
mpdtc_lane_eco,hold_slack_ns,0.089607
mpdtc_lane_eco,period_ns,12.5
mpdtc_lane_eco,power_mw,22.741
mpdtc_lane_eco,setup_slack_ns,0.992902
mpdtc_lane_eco,synth_cells,15878
mpdtc_lane_eco,timed_endpoints,13754
mpdtc_lane_eco,wire_length_um,728939
