name,figure,value
bf_lane,bench_frame_cycles,4096
bf_lane,bench_latency_cycles,52
bf_lane,bench_latency_spread_cycles,2
bf_lane,bench_refill_cycles,9105
bf_lane,cell_area_um2,107247
bf_lane,core_area_um2,273234
bf_lane,die_area_um2,1.39677e+06
bf_lane,excepted_endpoints,0
bf_lane,exceptions,2
bf_lane,hold_slack_ns,0.059647
bf_lane,period_ns,9.76562
bf_lane,power_mw,11.9035
bf_lane,setup_slack_ns,1.17534
bf_lane,synth_cells,5475
bf_lane,timed_endpoints,4748
bf_lane,wire_length_um,404441
bf_lane_x4,bench_frame_cycles,2048
bf_lane_x4,bench_latency_cycles,53
bf_lane_x4,bench_latency_spread_cycles,2
bf_lane_x4,bench_refill_cycles,9297
bf_lane_x4,cell_area_um2,107002
bf_lane_x4,core_area_um2,139636
bf_lane_x4,die_area_um2,718502
bf_lane_x4,excepted_endpoints,0
bf_lane_x4,exceptions,2
bf_lane_x4,hold_slack_ns,0.072784
bf_lane_x4,period_ns,9.76562
bf_lane_x4,power_mw,11.9597
bf_lane_x4,setup_slack_ns,0.868149
bf_lane_x4,synth_cells,5555
bf_lane_x4,timed_endpoints,4980
bf_lane_x4,wire_length_um,326991
patina,bench_frame_cycles,4096
patina,bench_latency_cycles,52
patina,bench_latency_spread_cycles,2
patina,bench_refill_cycles,9105
patina,cell_area_um2,467308
patina,core_area_um2,5.70598e+06
patina,die_area_um2,9.32398e+06
patina,die_aspect_ratio,1.00047
patina,excepted_endpoints,8882
patina,exceptions,23
patina,hold_slack_ns,0.038436
patina,max_delays_ns,9.765
patina,multicycles,197
patina,period_ns,9.76562
patina,power_mw,39.1709
patina,setup_slack_ns,1.12304
patina,synth_cells,20009
patina,timed_endpoints,25766
patina,wire_length_um,1.90664e+06
patina_x4,bench_frame_cycles,2048
patina_x4,bench_latency_cycles,53
patina_x4,bench_latency_spread_cycles,2
patina_x4,bench_refill_cycles,9297
patina_x4,cell_area_um2,461128
patina_x4,core_area_um2,6.03797e+06
patina_x4,die_area_um2,9.74707e+06
patina_x4,die_aspect_ratio,1.00501
patina_x4,excepted_endpoints,8774
patina_x4,exceptions,23
patina_x4,hold_slack_ns,0.052845
patina_x4,max_delays_ns,9.765
patina_x4,multicycles,197
patina_x4,period_ns,9.76562
patina_x4,power_mw,67.5238
patina_x4,setup_slack_ns,0.92442
patina_x4,synth_cells,19608
patina_x4,timed_endpoints,25870
patina_x4,wire_length_um,1.9969e+06
