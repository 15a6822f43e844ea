name,figure,value
hjp_partition,bench_latency_cycles,12
hjp_partition,bench_rows_per_lane_cycle,0.942
hjp_partition,cell_area_um2,16431.5
hjp_partition,core_area_um2,72863
hjp_partition,die_area_um2,74041
hjp_partition,hold_slack_ns,0.001447
hjp_partition,period_ns,0.714
hjp_partition,power_mw,202.016
hjp_partition,setup_slack_ns,-0.068196
hjp_partition,synth_cells,72956
hjp_partition,wire_length_um,1.51188e+06
