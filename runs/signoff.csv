name,figure,value
flu_engine,bench_latency_cycles,11
flu_engine,bench_lookups_per_cycle,4
flu_engine,bench_mbist_cycles,3825
flu_engine,bench_message_cycles,619
flu_engine,bench_message_cycles_one_bank,8207
flu_engine,cell_area_um2,3831.38
flu_engine,core_area_um2,17992
flu_engine,die_area_um2,18637.8
flu_engine,excepted_endpoints,0
flu_engine,exceptions,5
flu_engine,hold_slack_ns,0.007715
flu_engine,period_ns,0.8889
flu_engine,power_mw,25.0981
flu_engine,setup_slack_ns,0.160317
flu_engine,synth_cells,24748
flu_engine,timed_endpoints,31347
flu_engine,wire_length_um,214275
flu_pipe,bench_latency_cycles,11
flu_pipe,bench_lookups_per_cycle,4
flu_pipe,bench_mbist_cycles,3825
flu_pipe,bench_message_cycles,619
flu_pipe,bench_message_cycles_one_bank,8207
flu_pipe,cell_area_um2,4086.98
flu_pipe,core_area_um2,23897.8
flu_pipe,die_area_um2,24603.8
flu_pipe,excepted_endpoints,0
flu_pipe,exceptions,5
flu_pipe,hold_slack_ns,0.005774
flu_pipe,period_ns,0.8889
flu_pipe,power_mw,56.3904
flu_pipe,setup_slack_ns,0.130189
flu_pipe,synth_cells,22533
flu_pipe,timed_endpoints,36575
flu_pipe,wire_length_um,357179
flu_top,bench_drain_latency_cycles,2
flu_top,bench_latency_cycles,11
flu_top,bench_lookups_per_cycle,4
flu_top,bench_mbist_cycles,3825
flu_top,bench_message_cycles,619
flu_top,bench_message_cycles_one_bank,8207
flu_top,cell_area_um2,1924.11
flu_top,core_area_um2,155675
flu_top,die_area_um2,157567
flu_top,excepted_endpoints,780
flu_top,exceptions,11
flu_top,hold_slack_ns,0.007939
flu_top,max_delays_ns,0.8889
flu_top,period_ns,0.8889
flu_top,power_mw,254.661
flu_top,setup_slack_ns,0.027928
flu_top,synth_cells,5486
flu_top,timed_endpoints,16606
flu_top,wire_length_um,321230
