name,figure,value
arb_feed,bench_cycles,27692
arb_feed,bench_drain_msgs_per_cycle,1
arb_feed,bench_idle_end_ns,23446
arb_feed,bench_idle_start_ns,3446
arb_feed,bench_latency_cycles,12
arb_feed,bench_latency_load_cycles,15
arb_feed,bench_msgs_per_cycle,0.9836
arb_feed,bench_msgs_per_cycle_19b,0.8306
arb_feed,bench_offered_per_cycle,0.9836
arb_feed,bench_offered_per_cycle_19b,0.8306
arb_feed,cell_area_um2,8504.05
arb_feed,core_area_um2,24523.6
arb_feed,die_area_um2,25895.2
arb_feed,excepted_endpoints,0
arb_feed,exceptions,1
arb_feed,hold_slack_ns,0.001775
arb_feed,period_ns,1
arb_feed,power_mw,56.0106
arb_feed,setup_slack_ns,0.007172
arb_feed,synth_cells,48537
arb_feed,timed_endpoints,49050
arb_feed,wire_length_um,379674
arb_top,bench_cycles,27692
arb_top,bench_drain_msgs_per_cycle,1
arb_top,bench_idle_end_ns,23446
arb_top,bench_idle_start_ns,3446
arb_top,bench_latency_cycles,12
arb_top,bench_latency_load_cycles,15
arb_top,bench_msgs_per_cycle,0.9836
arb_top,bench_msgs_per_cycle_19b,0.8306
arb_top,bench_offered_per_cycle,0.9836
arb_top,bench_offered_per_cycle_19b,0.8306
arb_top,cell_area_um2,5260.9
arb_top,core_area_um2,135965
arb_top,die_area_um2,139170
arb_top,excepted_endpoints,38
arb_top,exceptions,10
arb_top,hold_slack_ns,0.003381
arb_top,keep_up_ratio,1
arb_top,max_delays_ns,1
arb_top,multicycles,3
arb_top,period_ns,1
arb_top,power_mw,283.974
arb_top,setup_slack_ns,0.018752
arb_top,synth_cells,19045
arb_top,timed_endpoints,30686
arb_top,wire_length_um,417714
