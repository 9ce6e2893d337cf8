name,figure,value
malchin_kct,bench_latency_cycles,18
malchin_kct,bench_pass_cycles,2048
malchin_kct,bench_pass_taps,2048
malchin_kct,cell_area_um2,7265.72
malchin_kct,core_area_um2,21642.2
malchin_kct,cycles_per_tap,1
malchin_kct,die_area_um2,22893.5
malchin_kct,excepted_endpoints,0
malchin_kct,exceptions,1
malchin_kct,hold_slack_ns,0.007939
malchin_kct,period_ns,1.01725
malchin_kct,power_mw,46.5625
malchin_kct,setup_slack_ns,0.011039
malchin_kct,synth_cells,45092
malchin_kct,timed_endpoints,38181
malchin_kct,wire_length_um,281400
