name,figure,value
cassowary_agg-base,bench_cycles,35085
cassowary_agg-base,bench_link_words_per_kcycle,800
cassowary_agg-base,bench_port_a_words_per_kcycle,800
cassowary_agg-base,bench_port_b_words_per_kcycle,800
cassowary_agg-base,cell_area_um2,893672
cassowary_agg-base,core_area_um2,3.07876e+06
cassowary_agg-base,die_area_um2,3.15746e+06
cassowary_agg-base,excepted_endpoints,12506
cassowary_agg-base,exceptions,18
cassowary_agg-base,hold_slack_ns,0.045637
cassowary_agg-base,max_delays_ns,48.695
cassowary_agg-base,period_ns,8.695
cassowary_agg-base,power_mw,49.2196
cassowary_agg-base,setup_slack_ns,0.617424
cassowary_agg-base,synth_cells,41187
cassowary_agg-base,timed_endpoints,41004
cassowary_agg-base,wire_length_um,3.56571e+06
cassowary_agg-base-eco1,bench_cycles,35085
cassowary_agg-base-eco1,bench_link_words_per_kcycle,800
cassowary_agg-base-eco1,bench_port_a_words_per_kcycle,800
cassowary_agg-base-eco1,bench_port_b_words_per_kcycle,800
cassowary_agg-base-eco1,cell_area_um2,897177
cassowary_agg-base-eco1,core_area_um2,3.07876e+06
cassowary_agg-base-eco1,die_area_um2,3.15746e+06
cassowary_agg-base-eco1,excepted_endpoints,12506
cassowary_agg-base-eco1,exceptions,18
cassowary_agg-base-eco1,hold_slack_ns,0.045764
cassowary_agg-base-eco1,max_delays_ns,48.695
cassowary_agg-base-eco1,period_ns,8.695
cassowary_agg-base-eco1,power_mw,49.2541
cassowary_agg-base-eco1,setup_slack_ns,0.64001
cassowary_agg-base-eco1,synth_cells,41599
cassowary_agg-base-eco1,timed_endpoints,41004
cassowary_agg-base-eco1,wire_length_um,3.63668e+06
cassowary_agg-strip,bench_cycles,35085
cassowary_agg-strip,bench_link_words_per_kcycle,800
cassowary_agg-strip,bench_port_a_words_per_kcycle,800
cassowary_agg-strip,bench_port_b_words_per_kcycle,800
cassowary_agg-strip,cell_area_um2,888483
cassowary_agg-strip,core_area_um2,2.86124e+06
cassowary_agg-strip,die_area_um2,2.93796e+06
cassowary_agg-strip,excepted_endpoints,12506
cassowary_agg-strip,exceptions,18
cassowary_agg-strip,hold_slack_ns,0.057481
cassowary_agg-strip,max_delays_ns,48.695
cassowary_agg-strip,period_ns,8.695
cassowary_agg-strip,power_mw,49.4228
cassowary_agg-strip,setup_slack_ns,0.584535
cassowary_agg-strip,synth_cells,41187
cassowary_agg-strip,timed_endpoints,41004
cassowary_agg-strip,wire_length_um,3.92411e+06
cassowary_agg-strip-eco1,bench_cycles,35085
cassowary_agg-strip-eco1,bench_link_words_per_kcycle,800
cassowary_agg-strip-eco1,bench_port_a_words_per_kcycle,800
cassowary_agg-strip-eco1,bench_port_b_words_per_kcycle,800
cassowary_agg-strip-eco1,cell_area_um2,892306
cassowary_agg-strip-eco1,core_area_um2,2.86124e+06
cassowary_agg-strip-eco1,die_area_um2,2.93796e+06
cassowary_agg-strip-eco1,excepted_endpoints,12506
cassowary_agg-strip-eco1,exceptions,18
cassowary_agg-strip-eco1,hold_slack_ns,0.056052
cassowary_agg-strip-eco1,max_delays_ns,48.695
cassowary_agg-strip-eco1,period_ns,8.695
cassowary_agg-strip-eco1,power_mw,49.4554
cassowary_agg-strip-eco1,setup_slack_ns,0.585045
cassowary_agg-strip-eco1,synth_cells,41599
cassowary_agg-strip-eco1,timed_endpoints,41004
cassowary_agg-strip-eco1,wire_length_um,3.99539e+06
cassowary_agg_135-strip,bench_cycles,35705
cassowary_agg_135-strip,bench_link_words_per_kcycle,800
cassowary_agg_135-strip,bench_port_a_words_per_kcycle,800
cassowary_agg_135-strip,bench_port_b_words_per_kcycle,800
cassowary_agg_135-strip,cell_area_um2,891723
cassowary_agg_135-strip,core_area_um2,2.86124e+06
cassowary_agg_135-strip,die_area_um2,2.93796e+06
cassowary_agg_135-strip,excepted_endpoints,12506
cassowary_agg_135-strip,exceptions,18
cassowary_agg_135-strip,hold_slack_ns,0.054459
cassowary_agg_135-strip,max_delays_ns,47.407
cassowary_agg_135-strip,period_ns,7.407
cassowary_agg_135-strip,power_mw,57.8597
cassowary_agg_135-strip,setup_slack_ns,0.136288
cassowary_agg_135-strip,synth_cells,41278
cassowary_agg_135-strip,timed_endpoints,41004
cassowary_agg_135-strip,wire_length_um,3.44837e+06
cassowary_agg_lp-spare,bench_cycles,35085
cassowary_agg_lp-spare,bench_link_words_per_kcycle,800
cassowary_agg_lp-spare,bench_port_a_words_per_kcycle,800
cassowary_agg_lp-spare,bench_port_b_words_per_kcycle,800
cassowary_agg_lp-spare,cell_area_um2,886616
cassowary_agg_lp-spare,core_area_um2,2.86124e+06
cassowary_agg_lp-spare,die_area_um2,2.93796e+06
cassowary_agg_lp-spare,excepted_endpoints,12714
cassowary_agg_lp-spare,exceptions,18
cassowary_agg_lp-spare,hold_slack_ns,0.073899
cassowary_agg_lp-spare,max_delays_ns,48.695
cassowary_agg_lp-spare,period_ns,8.695
cassowary_agg_lp-spare,power_mw,30.9296
cassowary_agg_lp-spare,setup_slack_ns,1.16234
cassowary_agg_lp-spare,synth_cells,39276
cassowary_agg_lp-spare,timed_endpoints,41236
cassowary_agg_lp-spare,wire_length_um,3.5348e+06
cassowary_agg_lp-strip,bench_cycles,35085
cassowary_agg_lp-strip,bench_link_words_per_kcycle,800
cassowary_agg_lp-strip,bench_port_a_words_per_kcycle,800
cassowary_agg_lp-strip,bench_port_b_words_per_kcycle,800
cassowary_agg_lp-strip,cell_area_um2,903551
cassowary_agg_lp-strip,core_area_um2,2.86124e+06
cassowary_agg_lp-strip,die_area_um2,2.93796e+06
cassowary_agg_lp-strip,excepted_endpoints,12790
cassowary_agg_lp-strip,exceptions,18
cassowary_agg_lp-strip,hold_slack_ns,0.067515
cassowary_agg_lp-strip,max_delays_ns,48.695
cassowary_agg_lp-strip,period_ns,8.695
cassowary_agg_lp-strip,power_mw,33.4387
cassowary_agg_lp-strip,setup_slack_ns,1.17532
cassowary_agg_lp-strip,synth_cells,41992
cassowary_agg_lp-strip,timed_endpoints,41132
cassowary_agg_lp-strip,wire_length_um,3.57085e+06
