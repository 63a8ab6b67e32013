name,figure,value
mvr_link,bench_link_words_per_cycle_pct,100
mvr_link,cell_area_um2,444708
mvr_link,core_area_um2,809992
mvr_link,die_area_um2,849139
mvr_link,excepted_endpoints,380
mvr_link,exceptions,15
mvr_link,hold_slack_ns,-0.124971
mvr_link,max_delays_ns,34.2521
mvr_link,period_ns,18.8235
mvr_link,power_mw,11.3579
mvr_link,setup_slack_ns,-3.92564
mvr_link,synth_cells,13821
mvr_link,timed_endpoints,23537
mvr_link,wire_length_um,1.1615e+06
