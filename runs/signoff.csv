name,figure,value
flu_engine,bench_latency_cycles,11
flu_engine,bench_lookups_per_cycle,4
flu_engine,bench_mbist_cycles,3825
flu_engine,bench_message_cycles,619
flu_engine,bench_message_cycles_one_bank,8207
flu_engine,cell_area_um2,3775.05
flu_engine,core_area_um2,17992
flu_engine,die_area_um2,18637.8
flu_engine,excepted_endpoints,0
flu_engine,exceptions,5
flu_engine,hold_slack_ns,0.008691
flu_engine,period_ns,0.8889
flu_engine,power_mw,31.1808
flu_engine,setup_slack_ns,0.159155
flu_engine,synth_cells,24655
flu_engine,timed_endpoints,31329
flu_engine,wire_length_um,213274
flu_pipe,bench_latency_cycles,11
flu_pipe,bench_lookups_per_cycle,4
flu_pipe,bench_mbist_cycles,3825
flu_pipe,bench_message_cycles,619
flu_pipe,bench_message_cycles_one_bank,8207
flu_pipe,cell_area_um2,3992.73
flu_pipe,core_area_um2,23897.8
flu_pipe,die_area_um2,24603.8
flu_pipe,excepted_endpoints,0
flu_pipe,exceptions,5
flu_pipe,hold_slack_ns,0.008429
flu_pipe,period_ns,0.8889
flu_pipe,power_mw,63.5311
flu_pipe,setup_slack_ns,0.098458
flu_pipe,synth_cells,22705
flu_pipe,timed_endpoints,36459
flu_pipe,wire_length_um,323826
flu_top,bench_latency_cycles,11
flu_top,bench_lookups_per_cycle,4
flu_top,bench_mbist_cycles,3825
flu_top,bench_message_cycles,619
flu_top,bench_message_cycles_one_bank,8207
flu_top,cell_area_um2,1795.76
flu_top,core_area_um2,155675
flu_top,die_area_um2,157567
flu_top,excepted_endpoints,780
flu_top,exceptions,11
flu_top,hold_slack_ns,0.0084
flu_top,max_delays_ns,0.8889
flu_top,period_ns,0.8889
flu_top,power_mw,289.814
flu_top,setup_slack_ns,0.016367
flu_top,synth_cells,4864
flu_top,timed_endpoints,15811
flu_top,wire_length_um,320455
flu_top_eco,bench_drain_latency_cycles,2
flu_top_eco,bench_latency_cycles,11
flu_top_eco,bench_lookups_per_cycle,4
flu_top_eco,bench_mbist_cycles,3825
flu_top_eco,bench_message_cycles,619
flu_top_eco,bench_message_cycles_one_bank,8207
flu_top_eco,cell_area_um2,1925.19
flu_top_eco,core_area_um2,155675
flu_top_eco,die_area_um2,157567
flu_top_eco,excepted_endpoints,780
flu_top_eco,exceptions,11
flu_top_eco,hold_slack_ns,0.008374
flu_top_eco,max_delays_ns,0.8889
flu_top_eco,period_ns,0.8889
flu_top_eco,power_mw,290.1
flu_top_eco,setup_slack_ns,0.003563
flu_top_eco,synth_cells,5462
flu_top_eco,timed_endpoints,16591
flu_top_eco,wire_length_um,347694
