name,figure,value
edac_top,bench_channel_beat_rate_pct,100
edac_top,cell_area_um2,1.87281e+06
edac_top,core_area_um2,1.07082e+07
edac_top,die_area_um2,1.07759e+07
edac_top,excepted_endpoints,156
edac_top,exceptions,10
edac_top,hold_slack_ns,0.121221
edac_top,max_delays_ns,6
edac_top,period_ns,6.667
edac_top,power_mw,334.101
edac_top,setup_slack_ns,0.046217
edac_top,synth_cells,64954
edac_top,timed_endpoints,80155
edac_top,wire_length_um,1.43827e+07
rs_codec,bench_channel_beat_rate_pct,50
rs_codec,bench_cycles,959
rs_codec,cell_area_um2,540575
rs_codec,core_area_um2,800738
rs_codec,die_area_um2,816059
rs_codec,excepted_endpoints,980
rs_codec,exceptions,9
rs_codec,hold_slack_ns,0.024171
rs_codec,max_delays_ns,6
rs_codec,period_ns,6.667
rs_codec,power_mw,41.6109
rs_codec,setup_slack_ns,0.138921
rs_codec,synth_cells,27098
rs_codec,timed_endpoints,17715
rs_codec,wire_length_um,1.85384e+06
