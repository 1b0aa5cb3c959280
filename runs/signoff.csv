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
