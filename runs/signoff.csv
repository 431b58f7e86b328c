name,figure,value
cassowary_agg-base,bench_cycles,35085
cassowary_agg-base,bench_link_words_per_kcycle,800
cassowary_agg-base,bench_port_a_words_per_kcycle,800
cassowary_agg-base,bench_port_b_words_per_kcycle,800
cassowary_agg-base,cell_area_um2,891856
cassowary_agg-base,core_area_um2,3.07876e+06
cassowary_agg-base,die_area_um2,3.15746e+06
cassowary_agg-base,excepted_endpoints,12516
cassowary_agg-base,exceptions,18
cassowary_agg-base,hold_slack_ns,0.084206
cassowary_agg-base,max_delays_ns,48.695
cassowary_agg-base,period_ns,8.695
cassowary_agg-base,power_mw,49.114
cassowary_agg-base,setup_slack_ns,0.968408
cassowary_agg-base,synth_cells,41132
cassowary_agg-base,timed_endpoints,41032
cassowary_agg-base,wire_length_um,3.44732e+06
cassowary_agg-base-eco1,bench_cycles,35085
cassowary_agg-base-eco1,bench_link_words_per_kcycle,800
cassowary_agg-base-eco1,bench_port_a_words_per_kcycle,800
cassowary_agg-base-eco1,bench_port_b_words_per_kcycle,800
cassowary_agg-base-eco1,cell_area_um2,895138
cassowary_agg-base-eco1,core_area_um2,3.07876e+06
cassowary_agg-base-eco1,die_area_um2,3.15746e+06
cassowary_agg-base-eco1,excepted_endpoints,12516
cassowary_agg-base-eco1,exceptions,18
cassowary_agg-base-eco1,hold_slack_ns,0.086274
cassowary_agg-base-eco1,max_delays_ns,48.695
cassowary_agg-base-eco1,period_ns,8.695
cassowary_agg-base-eco1,power_mw,49.1557
cassowary_agg-base-eco1,setup_slack_ns,0.916866
cassowary_agg-base-eco1,synth_cells,41250
cassowary_agg-base-eco1,timed_endpoints,41032
cassowary_agg-base-eco1,wire_length_um,3.5298e+06
cassowary_agg-strip,bench_cycles,35085
cassowary_agg-strip,bench_link_words_per_kcycle,800
cassowary_agg-strip,bench_port_a_words_per_kcycle,800
cassowary_agg-strip,bench_port_b_words_per_kcycle,800
cassowary_agg-strip,cell_area_um2,889455
cassowary_agg-strip,core_area_um2,2.86124e+06
cassowary_agg-strip,die_area_um2,2.93796e+06
cassowary_agg-strip,excepted_endpoints,12516
cassowary_agg-strip,exceptions,18
cassowary_agg-strip,hold_slack_ns,0.080464
cassowary_agg-strip,max_delays_ns,48.695
cassowary_agg-strip,period_ns,8.695
cassowary_agg-strip,power_mw,48.8369
cassowary_agg-strip,setup_slack_ns,0.804666
cassowary_agg-strip,synth_cells,41132
cassowary_agg-strip,timed_endpoints,41032
cassowary_agg-strip,wire_length_um,3.53844e+06
cassowary_agg-strip-eco1,bench_cycles,35085
cassowary_agg-strip-eco1,bench_link_words_per_kcycle,800
cassowary_agg-strip-eco1,bench_port_a_words_per_kcycle,800
cassowary_agg-strip-eco1,bench_port_b_words_per_kcycle,800
cassowary_agg-strip-eco1,cell_area_um2,892710
cassowary_agg-strip-eco1,core_area_um2,2.86124e+06
cassowary_agg-strip-eco1,die_area_um2,2.93796e+06
cassowary_agg-strip-eco1,excepted_endpoints,12516
cassowary_agg-strip-eco1,exceptions,18
cassowary_agg-strip-eco1,hold_slack_ns,0.080468
cassowary_agg-strip-eco1,max_delays_ns,48.695
cassowary_agg-strip-eco1,period_ns,8.695
cassowary_agg-strip-eco1,power_mw,48.8757
cassowary_agg-strip-eco1,setup_slack_ns,0.695235
cassowary_agg-strip-eco1,synth_cells,41250
cassowary_agg-strip-eco1,timed_endpoints,41032
cassowary_agg-strip-eco1,wire_length_um,3.62258e+06
cassowary_agg_135-strip,bench_cycles,35705
cassowary_agg_135-strip,bench_link_words_per_kcycle,800
cassowary_agg_135-strip,bench_port_a_words_per_kcycle,800
cassowary_agg_135-strip,bench_port_b_words_per_kcycle,800
cassowary_agg_135-strip,cell_area_um2,884061
cassowary_agg_135-strip,core_area_um2,2.86124e+06
cassowary_agg_135-strip,die_area_um2,2.93796e+06
cassowary_agg_135-strip,excepted_endpoints,12516
cassowary_agg_135-strip,exceptions,18
cassowary_agg_135-strip,hold_slack_ns,0.087062
cassowary_agg_135-strip,max_delays_ns,47.407
cassowary_agg_135-strip,period_ns,7.407
cassowary_agg_135-strip,power_mw,56.125
cassowary_agg_135-strip,setup_slack_ns,0.055944
cassowary_agg_135-strip,synth_cells,42122
cassowary_agg_135-strip,timed_endpoints,41032
cassowary_agg_135-strip,wire_length_um,3.57446e+06
cassowary_agg_lp-spare,bench_cycles,35085
cassowary_agg_lp-spare,bench_link_words_per_kcycle,800
cassowary_agg_lp-spare,bench_port_a_words_per_kcycle,800
cassowary_agg_lp-spare,bench_port_b_words_per_kcycle,800
cassowary_agg_lp-spare,cell_area_um2,888435
cassowary_agg_lp-spare,core_area_um2,2.86124e+06
cassowary_agg_lp-spare,die_area_um2,2.93796e+06
cassowary_agg_lp-spare,excepted_endpoints,12724
cassowary_agg_lp-spare,exceptions,18
cassowary_agg_lp-spare,hold_slack_ns,0.071417
cassowary_agg_lp-spare,max_delays_ns,48.695
cassowary_agg_lp-spare,period_ns,8.695
cassowary_agg_lp-spare,power_mw,31.4288
cassowary_agg_lp-spare,setup_slack_ns,1.16065
cassowary_agg_lp-spare,synth_cells,39159
cassowary_agg_lp-spare,timed_endpoints,41264
cassowary_agg_lp-spare,wire_length_um,3.49459e+06
cassowary_agg_lp-strip,bench_cycles,35085
cassowary_agg_lp-strip,bench_link_words_per_kcycle,800
cassowary_agg_lp-strip,bench_port_a_words_per_kcycle,800
cassowary_agg_lp-strip,bench_port_b_words_per_kcycle,800
cassowary_agg_lp-strip,cell_area_um2,892632
cassowary_agg_lp-strip,core_area_um2,2.86124e+06
cassowary_agg_lp-strip,die_area_um2,2.93796e+06
cassowary_agg_lp-strip,excepted_endpoints,12800
cassowary_agg_lp-strip,exceptions,18
cassowary_agg_lp-strip,hold_slack_ns,0.088706
cassowary_agg_lp-strip,max_delays_ns,48.695
cassowary_agg_lp-strip,period_ns,8.695
cassowary_agg_lp-strip,power_mw,30.0266
cassowary_agg_lp-strip,setup_slack_ns,1.32046
cassowary_agg_lp-strip,synth_cells,41784
cassowary_agg_lp-strip,timed_endpoints,41160
cassowary_agg_lp-strip,wire_length_um,3.43782e+06
