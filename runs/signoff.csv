name,figure,value
cowfish_tcu,bench_compare_rate_delayed_pct,42.56
cowfish_tcu,bench_compare_rate_pct,99.98
cowfish_tcu,bench_cycles,33875
cowfish_tcu,bench_keep_first_drain_cycles,3
cowfish_tcu,bench_peak_from_ns,5259
cowfish_tcu,bench_peak_to_ns,30767
cowfish_tcu,bench_steady_from_ns,8702
cowfish_tcu,bench_steady_to_ns,53810
cowfish_tcu,cell_area_um2,712453
cowfish_tcu,core_area_um2,3.31533e+06
cowfish_tcu,die_area_um2,3.40585e+06
cowfish_tcu,excepted_endpoints,3024
cowfish_tcu,exceptions,23
cowfish_tcu,hold_slack_ns,0.066352
cowfish_tcu,max_delays_ns,7.5
cowfish_tcu,period_ns,7.518
cowfish_tcu,power_mw,127.097
cowfish_tcu,setup_slack_ns,0.88647
cowfish_tcu,synth_cells,22006
cowfish_tcu,timed_endpoints,55906
cowfish_tcu,wire_length_um,3.13073e+06
cowfish_tcu-eco,bench_compare_rate_delayed_pct,42.56
cowfish_tcu-eco,bench_compare_rate_pct,99.98
cowfish_tcu-eco,bench_cycles,33789
cowfish_tcu-eco,bench_keep_first_drain_cycles,3
cowfish_tcu-eco,bench_peak_from_ns,5206
cowfish_tcu-eco,bench_peak_to_ns,30707
cowfish_tcu-eco,bench_steady_from_ns,8702
cowfish_tcu-eco,bench_steady_to_ns,53810
cowfish_tcu-eco,cell_area_um2,713440
cowfish_tcu-eco,core_area_um2,3.31533e+06
cowfish_tcu-eco,die_area_um2,3.40585e+06
cowfish_tcu-eco,excepted_endpoints,3024
cowfish_tcu-eco,exceptions,23
cowfish_tcu-eco,hold_slack_ns,0.090031
cowfish_tcu-eco,max_delays_ns,7.5
cowfish_tcu-eco,period_ns,7.518
cowfish_tcu-eco,power_mw,127.437
cowfish_tcu-eco,setup_slack_ns,0.97023
cowfish_tcu-eco,synth_cells,22040
cowfish_tcu-eco,timed_endpoints,55888
cowfish_tcu-eco,wire_length_um,3.09507e+06
cowfish_tcu-overflow,bench_compare_rate_delayed_pct,42.56
cowfish_tcu-overflow,bench_compare_rate_pct,99.98
cowfish_tcu-overflow,bench_cycles,33789
cowfish_tcu-overflow,bench_keep_first_drain_cycles,3
cowfish_tcu-overflow,bench_peak_from_ns,5206
cowfish_tcu-overflow,bench_peak_to_ns,30707
cowfish_tcu-overflow,bench_steady_from_ns,8702
cowfish_tcu-overflow,bench_steady_to_ns,53810
cowfish_tcu-overflow,cell_area_um2,713440
cowfish_tcu-overflow,core_area_um2,3.31533e+06
cowfish_tcu-overflow,die_area_um2,3.40585e+06
cowfish_tcu-overflow,excepted_endpoints,3024
cowfish_tcu-overflow,exceptions,23
cowfish_tcu-overflow,hold_slack_ns,0.090031
cowfish_tcu-overflow,max_delays_ns,7.5
cowfish_tcu-overflow,period_ns,7.518
cowfish_tcu-overflow,power_mw,127.437
cowfish_tcu-overflow,setup_slack_ns,0.97023
cowfish_tcu-overflow,synth_cells,22006
cowfish_tcu-overflow,timed_endpoints,55894
cowfish_tcu-overflow,wire_length_um,3.09558e+06
