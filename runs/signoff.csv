name,figure,value
hsel,bench_cycles,2798
hsel,bench_lane_mask_0_interval_cycles,8
hsel,bench_lane_mask_0_lanes,4
hsel,bench_lane_mask_1_interval_cycles,32
hsel,bench_lane_mask_1_lanes,1
hsel,bench_lanes,10
hsel,bench_road_interval_cycles,3.2
hsel,bench_road_latency_cycles,50
hsel,cell_area_um2,15171.5
hsel,core_area_um2,35365.9
hsel,die_area_um2,36199.7
hsel,excepted_endpoints,8
hsel,exceptions,7
hsel,hold_slack_ns,0.003941
hsel,max_delays_ns,2.856
hsel,period_ns,0.952
hsel,power_mw,116.595
hsel,road_interval_x_lanes,32
hsel,setup_slack_ns,0.030085
hsel,synth_cells,83524
hsel,timed_endpoints,88854
hsel,wire_length_um,784690
hsel_1200,bench_cycles,2798
hsel_1200,bench_lane_mask_0_interval_cycles,8
hsel_1200,bench_lane_mask_0_lanes,4
hsel_1200,bench_lane_mask_1_interval_cycles,32
hsel_1200,bench_lane_mask_1_lanes,1
hsel_1200,bench_lanes,10
hsel_1200,bench_road_interval_cycles,3.2
hsel_1200,bench_road_latency_cycles,50
hsel_1200,cell_area_um2,15321.9
hsel_1200,core_area_um2,35365.9
hsel_1200,die_area_um2,36199.7
hsel_1200,excepted_endpoints,8
hsel_1200,exceptions,7
hsel_1200,hold_slack_ns,0.006981
hsel_1200,max_delays_ns,2.499
hsel_1200,period_ns,0.833
hsel_1200,power_mw,133.724
hsel_1200,road_interval_x_lanes,32
hsel_1200,setup_slack_ns,0.024742
hsel_1200,synth_cells,87318
hsel_1200,timed_endpoints,88856
hsel_1200,wire_length_um,936331
hsel_compact,bench_cycles,2798
hsel_compact,bench_lane_mask_0_interval_cycles,8
hsel_compact,bench_lane_mask_0_lanes,4
hsel_compact,bench_lane_mask_1_interval_cycles,32
hsel_compact,bench_lane_mask_1_lanes,1
hsel_compact,bench_lanes,10
hsel_compact,bench_road_interval_cycles,3.2
hsel_compact,bench_road_latency_cycles,50
hsel_compact,cell_area_um2,15119.2
hsel_compact,core_area_um2,32968.4
hsel_compact,die_area_um2,33768.4
hsel_compact,excepted_endpoints,8
hsel_compact,exceptions,7
hsel_compact,hold_slack_ns,0.007491
hsel_compact,max_delays_ns,2.856
hsel_compact,period_ns,0.952
hsel_compact,power_mw,116.597
hsel_compact,road_interval_x_lanes,32
hsel_compact,setup_slack_ns,0.083517
hsel_compact,synth_cells,85489
hsel_compact,timed_endpoints,88856
hsel_compact,wire_length_um,891219
