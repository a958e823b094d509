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
arb_feed,cell_area_um2,7745.95
arb_feed,core_area_um2,24262.1
arb_feed,die_area_um2,25626.6
arb_feed,excepted_endpoints,0
arb_feed,exceptions,1
arb_feed,hold_slack_ns,0.000586
arb_feed,period_ns,1
arb_feed,power_mw,54.8394
arb_feed,setup_slack_ns,0.017574
arb_feed,synth_cells,45806
arb_feed,timed_endpoints,46125
arb_feed,wire_length_um,334733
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
arb_top,cell_area_um2,5241.96
arb_top,core_area_um2,134734
arb_top,die_area_um2,137924
arb_top,excepted_endpoints,26
arb_top,exceptions,8
arb_top,hold_slack_ns,0.003705
arb_top,keep_up_ratio,1
arb_top,max_delays_ns,1
arb_top,period_ns,1
arb_top,power_mw,279.115
arb_top,setup_slack_ns,0.011767
arb_top,synth_cells,19011
arb_top,timed_endpoints,30672
arb_top,wire_length_um,416572
