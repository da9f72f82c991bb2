name,figure,value
l15_bank,bench_droop_stall_cycles,3
l15_bank,bench_hit_latency_cycles,10
l15_bank,bench_random_words_per_cycle,4.673
l15_bank,bench_words_per_cycle,8
l15_bank,cell_area_um2,4030.7
l15_bank,core_area_um2,21568.3
l15_bank,die_area_um2,22217.1
l15_bank,excepted_endpoints,0
l15_bank,exceptions,3
l15_bank,hold_slack_ns,0.006382
l15_bank,period_ns,1.111
l15_bank,power_mw,29.0826
l15_bank,setup_slack_ns,0.007318
l15_bank,synth_cells,22569
l15_bank,timed_endpoints,26878
l15_bank,wire_length_um,247713
l15_top,bench_droop_stall_cycles,3
l15_top,bench_hit_latency_cycles,10
l15_top,bench_random_words_per_cycle,4.673
l15_top,bench_words_per_cycle,8
l15_top,cell_area_um2,8850.02
l15_top,core_area_um2,276675
l15_top,die_area_um2,283931
l15_top,excepted_endpoints,835
l15_top,exceptions,20
l15_top,hold_slack_ns,0.007872
l15_top,max_delays_ns,1.111
l15_top,multicycles,3
l15_top,period_ns,10
l15_top,power_mw,253.454
l15_top,setup_slack_ns,0.005355
l15_top,synth_cells,28197
l15_top,timed_endpoints,30212
l15_top,wire_length_um,1.7988e+06
