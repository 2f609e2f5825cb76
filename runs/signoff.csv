name,figure,value
edac_top,bench_channel_beat_rate_pct,50
edac_top,cell_area_um2,1.61642e+06
edac_top,core_area_um2,1.01831e+07
edac_top,die_area_um2,1.02522e+07
edac_top,excepted_endpoints,156
edac_top,exceptions,10
edac_top,hold_slack_ns,0.141476
edac_top,max_delays_ns,6
edac_top,period_ns,6.667
edac_top,power_mw,254.389
edac_top,setup_slack_ns,0.106459
edac_top,synth_cells,58674
edac_top,timed_endpoints,68991
edac_top,wire_length_um,1.28099e+07
rs_codec,bench_channel_beat_rate_pct,50
rs_codec,bench_cycles,959
rs_codec,cell_area_um2,571690
rs_codec,core_area_um2,847158
rs_codec,die_area_um2,862914
rs_codec,excepted_endpoints,1016
rs_codec,exceptions,9
rs_codec,hold_slack_ns,0.02699
rs_codec,max_delays_ns,6
rs_codec,period_ns,6.667
rs_codec,power_mw,43.4755
rs_codec,setup_slack_ns,0.073057
rs_codec,synth_cells,28392
rs_codec,timed_endpoints,18855
rs_codec,wire_length_um,2.06055e+06
