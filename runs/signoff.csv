name,figure,value
concealer,bench_bist_cycles,2580
concealer,bench_block_cycles,518.1
concealer,bench_lanes,7
concealer,block_lane_cycles,3626.7
concealer,cell_area_um2,21960.6
concealer,core_area_um2,49522.9
concealer,die_area_um2,51503.9
concealer,excepted_endpoints,12
concealer,exceptions,9
concealer,hold_slack_ns,0.004624
concealer,max_delays_ns,12.5252
concealer,period_ns,0.84175
concealer,power_mw,123.09
concealer,setup_slack_ns,0.00261
concealer,synth_cells,136917
concealer,timed_endpoints,160211
concealer,wire_length_um,982678
