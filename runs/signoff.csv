name,figure,value
malchin_kct,bench_latency_cycles,18
malchin_kct,bench_pass_cycles,2048
malchin_kct,bench_pass_taps,2048
malchin_kct,cell_area_um2,7203.41
malchin_kct,core_area_um2,21757.8
malchin_kct,cycles_per_tap,1
malchin_kct,die_area_um2,23043.1
malchin_kct,excepted_endpoints,0
malchin_kct,exceptions,1
malchin_kct,hold_slack_ns,0.007876
malchin_kct,period_ns,1.01725
malchin_kct,power_mw,46.616
malchin_kct,setup_slack_ns,0.013363
malchin_kct,synth_cells,44487
malchin_kct,timed_endpoints,38061
malchin_kct,wire_length_um,283908
