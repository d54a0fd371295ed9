name,figure,value
mpdtc_lane,bench_candidate_interval_cycles,12
mpdtc_lane,bench_sample_latency_cycles,1130
mpdtc_lane,bench_samples,22
mpdtc_lane,cell_area_um2,201302
mpdtc_lane,core_area_um2,777371
mpdtc_lane,die_area_um2,815097
mpdtc_lane,excepted_endpoints,0
mpdtc_lane,exceptions,2
mpdtc_lane,hold_slack_ns,0.117709
mpdtc_lane,period_ns,12.5
mpdtc_lane,power_mw,17.3414
mpdtc_lane,setup_slack_ns,-0.01849
mpdtc_lane,synth_cells,15743
mpdtc_lane,timed_endpoints,14974
mpdtc_lane,wire_length_um,1.2525e+06
