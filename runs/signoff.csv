name,figure,value
didim_pbr,bench_blocked_class_lost_credits,2
didim_pbr,bench_blocked_class_share,0.31
didim_pbr,bench_blocked_class_wait,128
didim_pbr,bench_burst_lost_credits,3
didim_pbr,bench_headers_per_cycle,4
didim_pbr,bench_latency_cycles,11
didim_pbr,bench_moved_head_lost_credits,2
didim_pbr,bench_reservation_lost_credits,1
didim_pbr,bench_reservation_share_min,0.5
didim_pbr,bench_shared_subqueues_lost_credits,1
didim_pbr,bench_slot_quarter_lost_credits,1
didim_pbr,bench_slot_quarter_lost_unchecked,18
didim_pbr,bench_slotless_holder_lost_credits,1
didim_pbr,bench_slow_egress_lost_credits,1
didim_pbr,bench_slow_return_lost_credits,1
didim_pbr,bench_two_counters_lost_credits,1
didim_pbr,bench_xbar_slot_lost_credits,1
didim_pbr,cell_area_um2,9797.28
didim_pbr,core_area_um2,29635.8
didim_pbr,die_area_um2,31183.1
didim_pbr,excepted_endpoints,182
didim_pbr,exceptions,10
didim_pbr,hold_slack_ns,0.009972
didim_pbr,max_delays_ns,5.888
didim_pbr,period_ns,0.888
didim_pbr,power_mw,64.9427
didim_pbr,setup_slack_ns,0.025829
didim_pbr,synth_cells,58191
didim_pbr,timed_endpoints,48610
didim_pbr,wire_length_um,569628
didim_pbr_eco1,bench_headers_per_cycle,4
didim_pbr_eco1,bench_latency_cycles,11
didim_pbr_eco1,bench_reservation_lost_credits,1
didim_pbr_eco1,bench_reservation_share_min,0.5
didim_pbr_eco1,bench_xbar_slot_lost_credits,2
didim_pbr_eco1,cell_area_um2,10206.3
didim_pbr_eco1,core_area_um2,29635.8
didim_pbr_eco1,die_area_um2,31183.1
didim_pbr_eco1,excepted_endpoints,178
didim_pbr_eco1,exceptions,10
didim_pbr_eco1,hold_slack_ns,0.00717
didim_pbr_eco1,max_delays_ns,5.888
didim_pbr_eco1,period_ns,0.888
didim_pbr_eco1,power_mw,71.3805
didim_pbr_eco1,setup_slack_ns,0.01164
didim_pbr_eco1,synth_cells,56881
didim_pbr_eco1,timed_endpoints,47774
didim_pbr_eco1,wire_length_um,558459
didim_pbr_eco2,bench_headers_per_cycle,4
didim_pbr_eco2,bench_latency_cycles,11
didim_pbr_eco2,bench_reservation_lost_credits,1
didim_pbr_eco2,bench_reservation_share_min,0.5
didim_pbr_eco2,bench_xbar_slot_lost_credits,2
didim_pbr_eco2,cell_area_um2,9504.79
didim_pbr_eco2,core_area_um2,29635.8
didim_pbr_eco2,die_area_um2,31183.1
didim_pbr_eco2,excepted_endpoints,180
didim_pbr_eco2,exceptions,10
didim_pbr_eco2,hold_slack_ns,0.006491
didim_pbr_eco2,max_delays_ns,5.888
didim_pbr_eco2,period_ns,0.888
didim_pbr_eco2,power_mw,70.2349
didim_pbr_eco2,setup_slack_ns,0.025148
didim_pbr_eco2,synth_cells,56383
didim_pbr_eco2,timed_endpoints,47780
didim_pbr_eco2,wire_length_um,554868
