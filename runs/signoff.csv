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
pg_chip_150mhz,bench_link_use_pct,89
pg_chip_150mhz,bench_mute_clear_cycles,3
pg_chip_150mhz,bench_mute_set_cycles,3
pg_chip_150mhz,bench_overflow_stop_cycles,8
pg_chip_150mhz,bench_trigger_latency_max_cycles,8
pg_chip_150mhz,bench_trigger_latency_min_cycles,8
pg_chip_150mhz,bench_uis_per_cycle,2
pg_chip_150mhz,bench_underrun_uis,0
pg_chip_150mhz,cell_area_um2,742122
pg_chip_150mhz,core_area_um2,2.4296e+06
pg_chip_150mhz,die_area_um2,7.54601e+06
pg_chip_150mhz,excepted_endpoints,1904
pg_chip_150mhz,exceptions,25
pg_chip_150mhz,hold_slack_ns,0.065841
pg_chip_150mhz,max_delays_ns,46.6666
pg_chip_150mhz,period_ns,6.6666
pg_chip_150mhz,power_mw,118.73
pg_chip_150mhz,setup_slack_ns,0
pg_chip_150mhz,synth_cells,25005
pg_chip_150mhz,timed_endpoints,71916
pg_chip_150mhz,trigger_latency_spread_cycles,0
pg_chip_150mhz,wire_length_um,2.21728e+06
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
