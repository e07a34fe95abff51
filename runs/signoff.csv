name,figure,value
cowfish_tcu,bench_compare_rate_delayed_pct,42.56
cowfish_tcu,bench_compare_rate_pct,99.98
cowfish_tcu,bench_cycles,7339
cowfish_tcu,bench_peak_from_ns,5206
cowfish_tcu,bench_peak_to_ns,30707
cowfish_tcu,bench_steady_from_ns,8702
cowfish_tcu,bench_steady_to_ns,53810
cowfish_tcu,cell_area_um2,683145
cowfish_tcu,core_area_um2,3.31533e+06
cowfish_tcu,die_area_um2,3.40585e+06
cowfish_tcu,excepted_endpoints,3024
cowfish_tcu,exceptions,23
cowfish_tcu,hold_slack_ns,0.076147
cowfish_tcu,max_delays_ns,7.5
cowfish_tcu,period_ns,7.518
cowfish_tcu,power_mw,125.037
cowfish_tcu,setup_slack_ns,0.6542
cowfish_tcu,synth_cells,21986
cowfish_tcu,timed_endpoints,55315
cowfish_tcu,wire_length_um,3.06797e+06
