name,figure,value
mvr_link,bench_link_words_per_cycle_pct,100
mvr_link,cell_area_um2,446406
mvr_link,core_area_um2,809992
mvr_link,die_area_um2,849139
mvr_link,excepted_endpoints,446
mvr_link,exceptions,15
mvr_link,hold_slack_ns,0.031268
mvr_link,max_delays_ns,34.2521
mvr_link,period_ns,18.8235
mvr_link,power_mw,10.3544
mvr_link,setup_slack_ns,0.769762
mvr_link,synth_cells,13925
mvr_link,timed_endpoints,23589
mvr_link,wire_length_um,1.11911e+06
mvr_top,bench_full_load_end_ns,4.89987e+06
mvr_top,bench_full_load_start_ns,2.8661e+06
mvr_top,bench_idle_end_ns,335000
mvr_top,bench_idle_start_ns,100000
mvr_top,bench_pixel_underruns,0
mvr_top,cell_area_um2,623352
mvr_top,core_area_um2,1.15483e+07
mvr_top,die_area_um2,1.19851e+07
mvr_top,excepted_endpoints,696
mvr_top,exceptions,19
mvr_top,hold_slack_ns,0.077832
mvr_top,max_delays_ns,15.4286
mvr_top,period_ns,11.4286
mvr_top,power_mw,48.8346
mvr_top,setup_slack_ns,0.193937
mvr_top,synth_cells,13190
mvr_top,timed_endpoints,30867
mvr_top,wire_length_um,4.27256e+06
