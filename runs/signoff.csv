name,figure,value
grossular_tai,bench_alert_interval_cycles,51
grossular_tai,bench_power_from_ns,2942
grossular_tai,bench_power_to_ns,4058
grossular_tai,bench_through_beats_per_kcycle,1000
grossular_tai,bench_through_latency_cycles,9
grossular_tai,cell_area_um2,17256.4
grossular_tai,core_area_um2,58746.5
grossular_tai,die_area_um2,59837.6
grossular_tai,excepted_endpoints,734
grossular_tai,exceptions,22
grossular_tai,hold_slack_ns,-0.041489
grossular_tai,max_delays_ns,1
grossular_tai,period_ns,1
grossular_tai,power_mw,111.2
grossular_tai,setup_slack_ns,0.002329
grossular_tai,synth_cells,89133
grossular_tai,timed_endpoints,197468
grossular_tai,wire_length_um,1.02055e+06
