name,figure,value
flu_engine,bench_latency_cycles,11
flu_engine,bench_lookups_per_cycle,4
flu_engine,bench_mbist_cycles,3826
flu_engine,bench_message_cycles,619
flu_engine,bench_message_cycles_one_bank,8207
flu_engine,cell_area_um2,3764.94
flu_engine,core_area_um2,17992.1
flu_engine,die_area_um2,18628.7
flu_engine,excepted_endpoints,0
flu_engine,exceptions,5
flu_engine,hold_slack_ns,0.009183
flu_engine,period_ns,0.8889
flu_engine,power_mw,31.0857
flu_engine,setup_slack_ns,0.164538
flu_engine,synth_cells,24655
flu_engine,timed_endpoints,31337
flu_engine,wire_length_um,215414
flu_pipe,bench_latency_cycles,11
flu_pipe,bench_lookups_per_cycle,4
flu_pipe,bench_mbist_cycles,3826
flu_pipe,bench_message_cycles,619
flu_pipe,bench_message_cycles_one_bank,8207
flu_pipe,cell_area_um2,3699.79
flu_pipe,core_area_um2,20732.9
flu_pipe,die_area_um2,21398.4
flu_pipe,excepted_endpoints,0
flu_pipe,exceptions,5
flu_pipe,hold_slack_ns,0.008335
flu_pipe,period_ns,0.8889
flu_pipe,power_mw,55.4234
flu_pipe,setup_slack_ns,0.03692
flu_pipe,synth_cells,21199
flu_pipe,timed_endpoints,33816
flu_pipe,wire_length_um,269455
flu_top,bench_latency_cycles,11
flu_top,bench_lookups_per_cycle,4
flu_top,bench_mbist_cycles,3826
flu_top,bench_message_cycles,619
flu_top,bench_message_cycles_one_bank,8207
flu_top,cell_area_um2,1638.59
flu_top,core_area_um2,140774
flu_top,die_area_um2,142558
flu_top,excepted_endpoints,780
flu_top,exceptions,11
flu_top,hold_slack_ns,0.008993
flu_top,max_delays_ns,0.8889
flu_top,period_ns,0.8889
flu_top,power_mw,257.558
flu_top,setup_slack_ns,0.022319
flu_top,synth_cells,4850
flu_top,timed_endpoints,15811
flu_top,wire_length_um,291797
