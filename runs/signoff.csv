name,figure,value
hjp_partition,bench_latency_cycles,12
hjp_partition,bench_rows_per_lane_cycle,0.942
hjp_partition,cell_area_um2,15354
hjp_partition,core_area_um2,75792.7
hjp_partition,die_area_um2,76994.1
hjp_partition,excepted_endpoints,0
hjp_partition,exceptions,6
hjp_partition,hold_slack_ns,0.006073
hjp_partition,period_ns,0.714
hjp_partition,power_mw,200.623
hjp_partition,setup_slack_ns,0.008956
hjp_partition,synth_cells,72709
hjp_partition,timed_endpoints,173697
hjp_partition,wire_length_um,1.5193e+06
hjp_top,bench_bist_cycles,2586
hjp_top,bench_latency_cycles,56
hjp_top,bench_rows_per_lane_cycle,0.941
hjp_top,cell_area_um2,9595.33
hjp_top,core_area_um2,418668
hjp_top,die_area_um2,421480
hjp_top,excepted_endpoints,876
hjp_top,exceptions,17
hjp_top,hold_slack_ns,0.002719
hjp_top,max_delays_ns,12.714
hjp_top,period_ns,0.714
hjp_top,power_mw,848.934
hjp_top,setup_slack_ns,0.011831
hjp_top,synth_cells,35915
hjp_top,timed_endpoints,121033
hjp_top,wire_length_um,1.89499e+06
