name,figure,value
malchin_kct,bench_latency_cycles,18
malchin_kct,bench_pass_cycles,2048
malchin_kct,bench_pass_taps,2048
malchin_kct,cell_area_um2,7283.98
malchin_kct,core_area_um2,21642.2
malchin_kct,cycles_per_tap,1
malchin_kct,die_area_um2,22893.5
malchin_kct,excepted_endpoints,0
malchin_kct,exceptions,1
malchin_kct,hold_slack_ns,0.008074
malchin_kct,period_ns,1.01725
malchin_kct,power_mw,46.5697
malchin_kct,setup_slack_ns,0.004746
malchin_kct,synth_cells,44937
malchin_kct,timed_endpoints,38181
malchin_kct,wire_length_um,285659
