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
