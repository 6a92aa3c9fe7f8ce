name,figure,value
ovar_dlr-base,bench_cycles,39317
ovar_dlr-base,bench_stream_words_per_cycle,1
ovar_dlr-base,cell_area_um2,1.57967e+06
ovar_dlr-base,core_area_um2,5.68405e+06
ovar_dlr-base,die_area_um2,5.78627e+06
ovar_dlr-base,excepted_endpoints,996
ovar_dlr-base,exceptions,20
ovar_dlr-base,hold_slack_ns,0.095087
ovar_dlr-base,max_delays_ns,97.5
ovar_dlr-base,multicycles,3
ovar_dlr-base,period_ns,7.5
ovar_dlr-base,power_mw,153.969
ovar_dlr-base,setup_slack_ns,0.093528
ovar_dlr-base,synth_cells,128775
ovar_dlr-base,timed_endpoints,67176
ovar_dlr-base,wire_length_um,5.61552e+06
ovar_dlr-narrow,bench_cycles,39317
ovar_dlr-narrow,bench_stream_words_per_cycle,1
ovar_dlr-narrow,cell_area_um2,1.58218e+06
ovar_dlr-narrow,core_area_um2,5.18739e+06
ovar_dlr-narrow,die_area_um2,5.28618e+06
ovar_dlr-narrow,excepted_endpoints,996
ovar_dlr-narrow,exceptions,20
ovar_dlr-narrow,hold_slack_ns,0.064009
ovar_dlr-narrow,max_delays_ns,97.5
ovar_dlr-narrow,multicycles,3
ovar_dlr-narrow,period_ns,7.5
ovar_dlr-narrow,power_mw,154.891
ovar_dlr-narrow,setup_slack_ns,0.115916
ovar_dlr-narrow,synth_cells,128775
ovar_dlr-narrow,timed_endpoints,67176
ovar_dlr-narrow,wire_length_um,5.61358e+06
ovar_dlr_eco-base,bench_cycles,39317
ovar_dlr_eco-base,bench_stream_words_per_cycle,1
ovar_dlr_eco-base,cell_area_um2,1.56842e+06
ovar_dlr_eco-base,core_area_um2,5.68405e+06
ovar_dlr_eco-base,die_area_um2,5.78627e+06
ovar_dlr_eco-base,excepted_endpoints,996
ovar_dlr_eco-base,exceptions,20
ovar_dlr_eco-base,hold_slack_ns,0.051778
ovar_dlr_eco-base,max_delays_ns,97.5
ovar_dlr_eco-base,multicycles,3
ovar_dlr_eco-base,period_ns,7.5
ovar_dlr_eco-base,power_mw,154.164
ovar_dlr_eco-base,setup_slack_ns,0.022105
ovar_dlr_eco-base,synth_cells,127862
ovar_dlr_eco-base,timed_endpoints,67186
ovar_dlr_eco-base,wire_length_um,5.55217e+06
ovar_dlr_eco-narrow,bench_cycles,39317
ovar_dlr_eco-narrow,bench_stream_words_per_cycle,1
ovar_dlr_eco-narrow,cell_area_um2,1.57148e+06
ovar_dlr_eco-narrow,core_area_um2,5.18739e+06
ovar_dlr_eco-narrow,die_area_um2,5.28618e+06
ovar_dlr_eco-narrow,excepted_endpoints,996
ovar_dlr_eco-narrow,exceptions,20
ovar_dlr_eco-narrow,hold_slack_ns,0.082834
ovar_dlr_eco-narrow,max_delays_ns,97.5
ovar_dlr_eco-narrow,multicycles,3
ovar_dlr_eco-narrow,period_ns,7.5
ovar_dlr_eco-narrow,power_mw,154.405
ovar_dlr_eco-narrow,setup_slack_ns,0.071289
ovar_dlr_eco-narrow,synth_cells,127862
ovar_dlr_eco-narrow,timed_endpoints,67186
ovar_dlr_eco-narrow,wire_length_um,5.60906e+06
