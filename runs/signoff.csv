name,figure,value
pg_chip,bench_bist_cycles,10250
pg_chip,bench_link_use_pct,79.9
pg_chip,bench_trigger_latency_max_cycles,8
pg_chip,bench_trigger_latency_min_cycles,8
pg_chip,bench_uis_per_cycle,2
pg_chip,bench_underrun_uis,0
pg_chip,cell_area_um2,707342
pg_chip,core_area_um2,2.4296e+06
pg_chip,die_area_um2,7.54601e+06
pg_chip,excepted_endpoints,1908
pg_chip,exceptions,25
pg_chip,hold_slack_ns,0.055309
pg_chip,max_delays_ns,47.2727
pg_chip,period_ns,7.2727
pg_chip,power_mw,111.272
pg_chip,setup_slack_ns,0
pg_chip,synth_cells,24193
pg_chip,timed_endpoints,72119
pg_chip,trigger_latency_spread_cycles,0
pg_chip,wire_length_um,2.13797e+06
pg_chip_150mhz,bench_bist_cycles,10250
pg_chip_150mhz,bench_full_rate_burst_uis,14720
pg_chip_150mhz,bench_link_use_pct,87.8
pg_chip_150mhz,bench_mute_clear_cycles,3
pg_chip_150mhz,bench_mute_set_cycles,3
pg_chip_150mhz,bench_overflow_stop_cycles,8
pg_chip_150mhz,bench_trigger_latency_max_cycles,8
pg_chip_150mhz,bench_trigger_latency_min_cycles,8
pg_chip_150mhz,bench_uis_per_cycle,2
pg_chip_150mhz,bench_underrun_uis,0
pg_chip_150mhz,cell_area_um2,747758
pg_chip_150mhz,core_area_um2,2.4296e+06
pg_chip_150mhz,die_area_um2,7.54601e+06
pg_chip_150mhz,excepted_endpoints,1908
pg_chip_150mhz,exceptions,25
pg_chip_150mhz,hold_slack_ns,0.0497
pg_chip_150mhz,max_delays_ns,46.6666
pg_chip_150mhz,period_ns,6.6666
pg_chip_150mhz,power_mw,118.336
pg_chip_150mhz,setup_slack_ns,0
pg_chip_150mhz,synth_cells,24940
pg_chip_150mhz,timed_endpoints,72056
pg_chip_150mhz,trigger_latency_spread_cycles,0
pg_chip_150mhz,wire_length_um,2.25863e+06
pg_chip_deep,bench_bist_cycles,16923
pg_chip_deep,bench_full_rate_burst_uis,30208
pg_chip_deep,bench_link_use_pct,94.6
pg_chip_deep,bench_mute_clear_cycles,3
pg_chip_deep,bench_mute_set_cycles,3
pg_chip_deep,bench_overflow_stop_cycles,8
pg_chip_deep,bench_trigger_latency_max_cycles,8
pg_chip_deep,bench_trigger_latency_min_cycles,8
pg_chip_deep,bench_uis_per_cycle,2
pg_chip_deep,bench_underrun_uis,0
pg_chip_deep,cell_area_um2,789358
pg_chip_deep,core_area_um2,2.97632e+06
pg_chip_deep,die_area_um2,7.54601e+06
pg_chip_deep,excepted_endpoints,3532
pg_chip_deep,exceptions,27
pg_chip_deep,hold_slack_ns,0.060385
pg_chip_deep,max_delays_ns,46.6666
pg_chip_deep,multicycles,3
pg_chip_deep,period_ns,6.6666
pg_chip_deep,power_mw,94.8444
pg_chip_deep,setup_slack_ns,-0.271477
pg_chip_deep,synth_cells,26925
pg_chip_deep,timed_endpoints,73914
pg_chip_deep,trigger_latency_spread_cycles,0
pg_chip_deep,wire_length_um,2.81764e+06
pg_chip_eco1,bench_bist_cycles,10250
pg_chip_eco1,bench_link_use_pct,79.9
pg_chip_eco1,bench_overflow_stop_cycles,8
pg_chip_eco1,bench_trigger_latency_max_cycles,8
pg_chip_eco1,bench_trigger_latency_min_cycles,8
pg_chip_eco1,bench_uis_per_cycle,2
pg_chip_eco1,bench_underrun_uis,0
pg_chip_eco1,cell_area_um2,707917
pg_chip_eco1,core_area_um2,2.4296e+06
pg_chip_eco1,die_area_um2,7.54601e+06
pg_chip_eco1,excepted_endpoints,1908
pg_chip_eco1,exceptions,25
pg_chip_eco1,hold_slack_ns,0.055309
pg_chip_eco1,max_delays_ns,47.2727
pg_chip_eco1,period_ns,7.2727
pg_chip_eco1,power_mw,111.322
pg_chip_eco1,setup_slack_ns,0
pg_chip_eco1,synth_cells,24259
pg_chip_eco1,timed_endpoints,72139
pg_chip_eco1,trigger_latency_spread_cycles,0
pg_chip_eco1,wire_length_um,2.14572e+06
pg_chip_eco2,bench_bist_cycles,10250
pg_chip_eco2,bench_link_use_pct,89
pg_chip_eco2,bench_mute_clear_cycles,3
pg_chip_eco2,bench_mute_set_cycles,3
pg_chip_eco2,bench_overflow_stop_cycles,8
pg_chip_eco2,bench_trigger_latency_max_cycles,8
pg_chip_eco2,bench_trigger_latency_min_cycles,8
pg_chip_eco2,bench_uis_per_cycle,2
pg_chip_eco2,bench_underrun_uis,0
pg_chip_eco2,cell_area_um2,739502
pg_chip_eco2,core_area_um2,2.4296e+06
pg_chip_eco2,die_area_um2,7.54601e+06
pg_chip_eco2,excepted_endpoints,1908
pg_chip_eco2,exceptions,25
pg_chip_eco2,hold_slack_ns,0.069628
pg_chip_eco2,max_delays_ns,46.6666
pg_chip_eco2,period_ns,6.6666
pg_chip_eco2,power_mw,119.81
pg_chip_eco2,setup_slack_ns,0
pg_chip_eco2,synth_cells,25005
pg_chip_eco2,timed_endpoints,71900
pg_chip_eco2,trigger_latency_spread_cycles,0
pg_chip_eco2,wire_length_um,2.16812e+06
