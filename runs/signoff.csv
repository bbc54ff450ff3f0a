name,figure,value
efe_partition,bench_frame_cycles,788.47
efe_partition,bench_idle_end_ns,10574
efe_partition,bench_idle_start_ns,6566
efe_partition,bench_mean_iterations,6.196
efe_partition,bench_peak_end_ns,6351.5
efe_partition,bench_peak_start_ns,1086.5
efe_partition,bench_port_wait_cycles,26
efe_partition,bench_queue_end,0
efe_partition,bench_queue_start,0
efe_partition,bench_slot_wait_cycles,1018
efe_partition,cell_area_um2,11801.9
efe_partition,core_area_um2,53094.3
efe_partition,die_area_um2,54144
efe_partition,excepted_endpoints,0
efe_partition,exceptions,9
efe_partition,hold_slack_ns,0.002612
efe_partition,period_ns,1
efe_partition,power_mw,106.482
efe_partition,setup_slack_ns,0.018687
efe_partition,synth_cells,76208
efe_partition,timed_endpoints,77093
efe_partition,wire_length_um,936787
efe_top,bench_frame_cycles,788.47
efe_top,bench_idle_end_ns,10574
efe_top,bench_idle_start_ns,6566
efe_top,bench_mean_iterations,6.196
efe_top,bench_peak_end_ns,6351.5
efe_top,bench_peak_start_ns,1086.5
efe_top,bench_port_wait_cycles,26
efe_top,bench_queue_end,0
efe_top,bench_queue_start,0
efe_top,bench_slot_wait_cycles,1018
efe_top,cell_area_um2,4893.51
efe_top,core_area_um2,446756
efe_top,die_area_um2,450000
efe_top,excepted_endpoints,28
efe_top,exceptions,19
efe_top,hold_slack_ns,0.003249
efe_top,max_delays_ns,1
efe_top,period_ns,1
efe_top,power_mw,644.867
efe_top,setup_slack_ns,0.020974
efe_top,synth_cells,19703
efe_top,timed_endpoints,38496
efe_top,wire_length_um,511589
