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
arb_feed,cell_area_um2,8528.26
arb_feed,core_area_um2,24515.1
arb_feed,die_area_um2,25886.6
arb_feed,excepted_endpoints,0
arb_feed,exceptions,1
arb_feed,hold_slack_ns,0.006556
arb_feed,period_ns,1
arb_feed,power_mw,56.1412
arb_feed,setup_slack_ns,0.007963
arb_feed,synth_cells,48617
arb_feed,timed_endpoints,49050
arb_feed,wire_length_um,382260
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
arb_top,cell_area_um2,5249.06
arb_top,core_area_um2,135587
arb_top,die_area_um2,138787
arb_top,excepted_endpoints,38
arb_top,exceptions,10
arb_top,hold_slack_ns,0.00384
arb_top,keep_up_ratio,1
arb_top,max_delays_ns,1
arb_top,multicycles,3
arb_top,period_ns,1
arb_top,power_mw,283.321
arb_top,setup_slack_ns,0.010495
arb_top,synth_cells,19045
arb_top,timed_endpoints,30686
arb_top,wire_length_um,417480
