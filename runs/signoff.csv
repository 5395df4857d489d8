name,figure,value
pondweed_qm,bench_cycles,9328
pondweed_qm,bench_dequeue_interval_cycles,2.005
pondweed_qm,bench_enqueue_interval_cycles,2.007
pondweed_qm,bench_enqueue_to_eligible_cycles,7
pondweed_qm,bench_one_bank_dequeue_interval_cycles,3.997
pondweed_qm,bench_one_bank_enqueue_interval_cycles,4.008
pondweed_qm,bench_power_from_ns,5449.12
pondweed_qm,bench_power_to_ns,9283.3
pondweed_qm,bench_relink_buckets_moved,64
pondweed_qm,bench_relink_failover_cycles,121
pondweed_qm,bench_relink_failover_low_cycles,103
pondweed_qm,bench_relink_last_served_cycles,665
pondweed_qm,bench_relink_move_cycles,11.34
pondweed_qm,bench_relink_offer_wait_cycles,11
pondweed_qm,bench_single_flow_enqueue_interval_cycles,2
pondweed_qm,bench_single_flow_held_enqueue_interval_cycles,2
pondweed_qm,cell_area_um2,14667.8
pondweed_qm,core_area_um2,32969.1
pondweed_qm,die_area_um2,34225
pondweed_qm,excepted_endpoints,19420
pondweed_qm,exceptions,12
pondweed_qm,hold_slack_ns,0.002906
pondweed_qm,max_delays_ns,13.111
pondweed_qm,period_ns,1.111
pondweed_qm,power_mw,45.0101
pondweed_qm,setup_slack_ns,0.010201
pondweed_qm,synth_cells,94634
pondweed_qm,timed_endpoints,65833
pondweed_qm,wire_length_um,861879
