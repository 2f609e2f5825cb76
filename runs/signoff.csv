name,figure,value
rs_codec,bench_channel_beat_rate_pct,100
rs_codec,bench_cycles,480
rs_codec,cell_area_um2,813123
rs_codec,core_area_um2,1.2053e+06
rs_codec,die_area_um2,1.22506e+06
rs_codec,excepted_endpoints,988
rs_codec,exceptions,9
rs_codec,hold_slack_ns,0.016019
rs_codec,max_delays_ns,6
rs_codec,period_ns,6.667
rs_codec,power_mw,60.2035
rs_codec,setup_slack_ns,0.170576
rs_codec,synth_cells,41255
rs_codec,timed_endpoints,25129
rs_codec,wire_length_um,2.89389e+06
