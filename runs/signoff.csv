name,figure,value
cassowary_agg-base,bench_cycles,35085
cassowary_agg-base,bench_link_words_per_kcycle,800
cassowary_agg-base,bench_port_a_words_per_kcycle,800
cassowary_agg-base,bench_port_b_words_per_kcycle,800
cassowary_agg-base,cell_area_um2,892467
cassowary_agg-base,core_area_um2,3.07876e+06
cassowary_agg-base,die_area_um2,3.15746e+06
cassowary_agg-base,excepted_endpoints,12552
cassowary_agg-base,exceptions,20
cassowary_agg-base,hold_slack_ns,0.097055
cassowary_agg-base,max_delays_ns,48.695
cassowary_agg-base,period_ns,8.695
cassowary_agg-base,power_mw,50.4127
cassowary_agg-base,setup_slack_ns,0.96212
cassowary_agg-base,synth_cells,41132
cassowary_agg-base,timed_endpoints,41052
cassowary_agg-base,wire_length_um,3.71641e+06
