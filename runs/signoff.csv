name,figure,value
grossular_tai,bench_alert_interval_cycles,51
grossular_tai,bench_power_from_ns,2942
grossular_tai,bench_power_to_ns,4058
grossular_tai,bench_through_beats_per_kcycle,1000
grossular_tai,bench_through_latency_cycles,9
grossular_tai,cell_area_um2,17481.4
grossular_tai,core_area_um2,58746.5
grossular_tai,die_area_um2,59837.6
grossular_tai,excepted_endpoints,692
grossular_tai,exceptions,21
grossular_tai,hold_slack_ns,-0.004387
grossular_tai,max_delays_ns,1
grossular_tai,period_ns,1
grossular_tai,power_mw,115.637
grossular_tai,setup_slack_ns,0.001489
grossular_tai,synth_cells,88970
grossular_tai,timed_endpoints,197700
grossular_tai,wire_length_um,1.00892e+06
