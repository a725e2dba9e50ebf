name,figure,value
bf_lane,bench_frame_cycles,2048
bf_lane,bench_latency_cycles,53
bf_lane,bench_latency_spread_cycles,0
bf_lane,bench_refill_cycles,9345
bf_lane,cell_area_um2,100462
bf_lane,core_area_um2,139636
bf_lane,die_area_um2,720000
bf_lane,excepted_endpoints,0
bf_lane,exceptions,2
bf_lane,hold_slack_ns,0.070055
bf_lane,period_ns,9.76562
bf_lane,power_mw,11.4532
bf_lane,setup_slack_ns,1.37826
bf_lane,synth_cells,5457
bf_lane,timed_endpoints,4476
bf_lane,wire_length_um,318570
patina,bench_frame_cycles,2048
patina,bench_latency_cycles,53
patina,bench_latency_spread_cycles,0
patina,bench_refill_cycles,9345
patina,cell_area_um2,464073
patina,core_area_um2,6.00211e+06
patina,die_area_um2,9.5481e+06
patina,die_aspect_ratio,1
patina,excepted_endpoints,8859
patina,exceptions,21
patina,hold_slack_ns,0.091338
patina,max_delays_ns,9.765
patina,multicycles,196
patina,period_ns,9.76562
patina,power_mw,66.3489
patina,setup_slack_ns,0.067025
patina,synth_cells,20644
patina,timed_endpoints,26121
patina,wire_length_um,1.51137e+06
