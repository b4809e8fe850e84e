name,figure,value
sfe,bench_cycles,6722
sfe,bench_drain_wait_cycles,254
sfe,bench_egress_copies_per_cycle,4
sfe,bench_even_event_cycles,8
sfe,bench_even_event_cycles_draining,8
sfe,bench_events_before_stall,17
sfe,bench_first_write_cycles,7
sfe,bench_idle_latency_cycles,21
sfe,bench_north_backlog_copies_per_cycle,4
sfe,bench_one_bank_pair_cycles,33
sfe,bench_one_bank_pair_cycles_draining,33
sfe,bench_pick_loop_cycles,1
sfe,bench_power_from_ns,1178.61
sfe,bench_power_to_ns,1414.79
sfe,bench_reset_first_copy_cycles,322
sfe,bench_ring_fill_cycles,275
sfe,bench_stalled_port_ingress_rate,1
sfe,bench_stalled_ring_delivered,51
sfe,bench_steady_from_ns,1542.77
sfe,bench_steady_to_ns,3469.94
sfe,cell_area_um2,7002.18
sfe,core_area_um2,220727
sfe,die_area_um2,220727
sfe,excepted_endpoints,450
sfe,exceptions,34
sfe,hold_slack_ns,0.003056
sfe,max_delays_ns,10.9412
sfe,period_ns,0.941176
sfe,power_mw,347.93
sfe,setup_slack_ns,0.025544
sfe,synth_cells,24355
sfe,timed_endpoints,68052
sfe,wire_length_um,758165
sfe_partition,bench_cycles,6722
sfe_partition,bench_drain_wait_cycles,254
sfe_partition,bench_egress_copies_per_cycle,4
sfe_partition,bench_even_event_cycles,8
sfe_partition,bench_even_event_cycles_draining,8
sfe_partition,bench_events_before_stall,17
sfe_partition,bench_first_write_cycles,7
sfe_partition,bench_idle_latency_cycles,21
sfe_partition,bench_north_backlog_copies_per_cycle,4
sfe_partition,bench_one_bank_pair_cycles,33
sfe_partition,bench_one_bank_pair_cycles_draining,33
sfe_partition,bench_pick_loop_cycles,1
sfe_partition,bench_power_from_ns,1178.61
sfe_partition,bench_power_to_ns,1414.79
sfe_partition,bench_reset_first_copy_cycles,322
sfe_partition,bench_ring_fill_cycles,275
sfe_partition,bench_stalled_port_ingress_rate,1
sfe_partition,bench_stalled_ring_delivered,51
sfe_partition,bench_steady_from_ns,1542.77
sfe_partition,bench_steady_to_ns,3469.94
sfe_partition,cell_area_um2,4791.57
sfe_partition,core_area_um2,21006.4
sfe_partition,die_area_um2,21338.4
sfe_partition,excepted_endpoints,0
sfe_partition,exceptions,3
sfe_partition,hold_slack_ns,0.006969
sfe_partition,period_ns,0.941176
sfe_partition,power_mw,39.7574
sfe_partition,setup_slack_ns,0.01042
sfe_partition,synth_cells,25737
sfe_partition,timed_endpoints,43031
sfe_partition,wire_length_um,253556
