name,figure,value
forktail,bench_block_cycles,576
forktail,bench_pixels_per_cycle,4
forktail,block_cycles_over_budget,-8
forktail,cell_area_um2,6071.9
forktail,core_area_um2,22993.9
forktail,die_area_um2,23671.9
forktail,excepted_endpoints,520
forktail,exceptions,14
forktail,hold_slack_ns,0.004603
forktail,max_delays_ns,1
forktail,period_ns,1
forktail,power_mw,66.509
forktail,setup_slack_ns,0.043972
forktail,synth_cells,35057
forktail,timed_endpoints,29244
forktail,wire_length_um,293846
forktail_900,bench_block_cycles,576
forktail_900,bench_pixels_per_cycle,4
forktail_900,block_cycles_over_budget,-8
forktail_900,cell_area_um2,6098.17
forktail_900,core_area_um2,22993.9
forktail_900,die_area_um2,23671.9
forktail_900,excepted_endpoints,520
forktail_900,exceptions,14
forktail_900,hold_slack_ns,0.007999
forktail_900,max_delays_ns,0.9
forktail_900,period_ns,0.9
forktail_900,power_mw,74.2151
forktail_900,setup_slack_ns,0.038957
forktail_900,synth_cells,35205
forktail_900,timed_endpoints,29244
forktail_900,wire_length_um,287175
forktail_a1,bench_block_cycles,574
forktail_a1,bench_pixels_per_cycle,4
forktail_a1,block_cycles_over_budget,-10
forktail_a1,cell_area_um2,6071.9
forktail_a1,core_area_um2,22993.9
forktail_a1,die_area_um2,23671.9
forktail_a1,excepted_endpoints,536
forktail_a1,exceptions,14
forktail_a1,hold_slack_ns,0.004642
forktail_a1,max_delays_ns,1
forktail_a1,period_ns,1
forktail_a1,power_mw,67.0526
forktail_a1,setup_slack_ns,0.04503
forktail_a1,synth_cells,46612
forktail_a1,timed_endpoints,29342
forktail_a1,wire_length_um,303336
forktail_b0,bench_block_cycles,574
forktail_b0,bench_pixels_per_cycle,4
forktail_b0,block_cycles_over_budget,-10
forktail_b0,cell_area_um2,6112.13
forktail_b0,core_area_um2,22993.9
forktail_b0,die_area_um2,23671.9
forktail_b0,excepted_endpoints,536
forktail_b0,exceptions,14
forktail_b0,hold_slack_ns,0.004581
forktail_b0,max_delays_ns,1
forktail_b0,period_ns,1
forktail_b0,power_mw,67.1324
forktail_b0,setup_slack_ns,0.031564
forktail_b0,synth_cells,34385
forktail_b0,timed_endpoints,29440
forktail_b0,wire_length_um,301206
forktail_b0_900,bench_block_cycles,574
forktail_b0_900,bench_pixels_per_cycle,4
forktail_b0_900,block_cycles_over_budget,-10
forktail_b0_900,cell_area_um2,6139.51
forktail_b0_900,core_area_um2,22993.9
forktail_b0_900,die_area_um2,23671.9
forktail_b0_900,excepted_endpoints,536
forktail_b0_900,exceptions,14
forktail_b0_900,hold_slack_ns,0.009601
forktail_b0_900,max_delays_ns,0.9
forktail_b0_900,period_ns,0.9
forktail_b0_900,power_mw,74.9211
forktail_b0_900,setup_slack_ns,0.03011
forktail_b0_900,synth_cells,35445
forktail_b0_900,timed_endpoints,29440
forktail_b0_900,wire_length_um,295123
forktail_b0_compact,bench_block_cycles,574
forktail_b0_compact,bench_pixels_per_cycle,4
forktail_b0_compact,block_cycles_over_budget,-10
forktail_b0_compact,cell_area_um2,6090.87
forktail_b0_compact,core_area_um2,17020.6
forktail_b0_compact,die_area_um2,17604.5
forktail_b0_compact,excepted_endpoints,532
forktail_b0_compact,exceptions,14
forktail_b0_compact,hold_slack_ns,0.006568
forktail_b0_compact,max_delays_ns,1
forktail_b0_compact,period_ns,1
forktail_b0_compact,power_mw,52.8571
forktail_b0_compact,setup_slack_ns,0.011347
forktail_b0_compact,synth_cells,34311
forktail_b0_compact,timed_endpoints,29474
forktail_b0_compact,wire_length_um,274001
forktail_b0_lp,bench_block_cycles,574
forktail_b0_lp,bench_pixels_per_cycle,4
forktail_b0_lp,block_cycles_over_budget,-10
forktail_b0_lp,cell_area_um2,6066.48
forktail_b0_lp,core_area_um2,22993.9
forktail_b0_lp,die_area_um2,23671.9
forktail_b0_lp,excepted_endpoints,532
forktail_b0_lp,exceptions,14
forktail_b0_lp,hold_slack_ns,0.002936
forktail_b0_lp,max_delays_ns,1
forktail_b0_lp,period_ns,1
forktail_b0_lp,power_mw,52.8593
forktail_b0_lp,setup_slack_ns,0.030608
forktail_b0_lp,synth_cells,34311
forktail_b0_lp,timed_endpoints,29474
forktail_b0_lp,wire_length_um,290734
forktail_b0_wide,bench_block_cycles,578
forktail_b0_wide,bench_pixels_per_cycle,4
forktail_b0_wide,block_cycles_over_budget,-6
forktail_b0_wide,cell_area_um2,6139.87
forktail_b0_wide,core_area_um2,28005.3
forktail_b0_wide,die_area_um2,28752.9
forktail_b0_wide,excepted_endpoints,540
forktail_b0_wide,exceptions,14
forktail_b0_wide,hold_slack_ns,0.009363
forktail_b0_wide,max_delays_ns,1
forktail_b0_wide,period_ns,1
forktail_b0_wide,power_mw,54.4136
forktail_b0_wide,setup_slack_ns,0.024074
forktail_b0_wide,synth_cells,34590
forktail_b0_wide,timed_endpoints,29626
forktail_b0_wide,wire_length_um,301496
forktail_compact,bench_block_cycles,576
forktail_compact,bench_pixels_per_cycle,4
forktail_compact,block_cycles_over_budget,-8
forktail_compact,cell_area_um2,6050.64
forktail_compact,core_area_um2,17020.6
forktail_compact,die_area_um2,17604.5
forktail_compact,excepted_endpoints,516
forktail_compact,exceptions,14
forktail_compact,hold_slack_ns,0.006883
forktail_compact,max_delays_ns,1
forktail_compact,period_ns,1
forktail_compact,power_mw,51.8395
forktail_compact,setup_slack_ns,0.021165
forktail_compact,synth_cells,34106
forktail_compact,timed_endpoints,29278
forktail_compact,wire_length_um,263392
forktail_lp,bench_block_cycles,576
forktail_lp,bench_pixels_per_cycle,4
forktail_lp,block_cycles_over_budget,-8
forktail_lp,cell_area_um2,6026.23
forktail_lp,core_area_um2,22993.9
forktail_lp,die_area_um2,23671.9
forktail_lp,excepted_endpoints,516
forktail_lp,exceptions,14
forktail_lp,hold_slack_ns,0.002258
forktail_lp,max_delays_ns,1
forktail_lp,period_ns,1
forktail_lp,power_mw,51.8429
forktail_lp,setup_slack_ns,0.026347
forktail_lp,synth_cells,34106
forktail_lp,timed_endpoints,29278
forktail_lp,wire_length_um,283594
forktail_wide,bench_block_cycles,576
forktail_wide,bench_pixels_per_cycle,4
forktail_wide,block_cycles_over_budget,-8
forktail_wide,cell_area_um2,6099.47
forktail_wide,core_area_um2,28005.3
forktail_wide,die_area_um2,28752.9
forktail_wide,excepted_endpoints,524
forktail_wide,exceptions,14
forktail_wide,hold_slack_ns,0.009339
forktail_wide,max_delays_ns,1
forktail_wide,period_ns,1
forktail_wide,power_mw,53.416
forktail_wide,setup_slack_ns,0.024937
forktail_wide,synth_cells,34259
forktail_wide,timed_endpoints,29430
forktail_wide,wire_length_um,295795
