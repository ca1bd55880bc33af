name,figure,value
forktail,bench_block_cycles,576
forktail,bench_pixels_per_cycle,4
forktail,block_cycles_over_budget,-8
forktail,cell_area_um2,5857.41
forktail,core_area_um2,22993.9
forktail,die_area_um2,23671.9
forktail,excepted_endpoints,516
forktail,exceptions,14
forktail,hold_slack_ns,0.006847
forktail,max_delays_ns,1
forktail,period_ns,1
forktail,power_mw,66.3065
forktail,setup_slack_ns,0.031887
forktail,synth_cells,35057
forktail,timed_endpoints,29038
forktail,wire_length_um,284887
forktail_900,bench_block_cycles,576
forktail_900,bench_pixels_per_cycle,4
forktail_900,block_cycles_over_budget,-8
forktail_900,cell_area_um2,5948.52
forktail_900,core_area_um2,22993.9
forktail_900,die_area_um2,23671.9
forktail_900,excepted_endpoints,520
forktail_900,exceptions,14
forktail_900,hold_slack_ns,0.006508
forktail_900,max_delays_ns,0.9
forktail_900,period_ns,0.9
forktail_900,power_mw,74.1581
forktail_900,setup_slack_ns,0.026785
forktail_900,synth_cells,35205
forktail_900,timed_endpoints,29040
forktail_900,wire_length_um,286694
forktail_b0,bench_block_cycles,574
forktail_b0,bench_pixels_per_cycle,4
forktail_b0,block_cycles_over_budget,-10
forktail_b0,cell_area_um2,5896.74
forktail_b0,core_area_um2,22993.9
forktail_b0,die_area_um2,23671.9
forktail_b0,excepted_endpoints,532
forktail_b0,exceptions,14
forktail_b0,hold_slack_ns,0.006843
forktail_b0,max_delays_ns,1
forktail_b0,period_ns,1
forktail_b0,power_mw,66.9218
forktail_b0,setup_slack_ns,0.031886
forktail_b0,synth_cells,34385
forktail_b0,timed_endpoints,29234
forktail_b0,wire_length_um,292335
forktail_b0_900,bench_block_cycles,574
forktail_b0_900,bench_pixels_per_cycle,4
forktail_b0_900,block_cycles_over_budget,-10
forktail_b0_900,cell_area_um2,5989.74
forktail_b0_900,core_area_um2,22993.9
forktail_b0_900,die_area_um2,23671.9
forktail_b0_900,excepted_endpoints,536
forktail_b0_900,exceptions,14
forktail_b0_900,hold_slack_ns,0.007008
forktail_b0_900,max_delays_ns,0.9
forktail_b0_900,period_ns,0.9
forktail_b0_900,power_mw,74.8817
forktail_b0_900,setup_slack_ns,0.023914
forktail_b0_900,synth_cells,35445
forktail_b0_900,timed_endpoints,29236
forktail_b0_900,wire_length_um,292874
