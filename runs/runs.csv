run,commit,stage,pixels_per_cycle,cells,cell_area_um2,core_area_um2,utilization_pct,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,note
trial-synthesis-p4,8c1c3a4,synthesis,4,35069,4768.7,,,,,,,,synthesis estimate before placement; P chosen
trial-synthesis-p2,8c1c3a4,synthesis,2,30420,4146.4,,,,,,,,synthesis estimate before placement
first-placement,8c1c3a4,floorplan,4,35057,4982.2,22993.9,49.7,0.000,0.000,-0.008,,,ideal clocks
first-placement,8c1c3a4,scan_replace,4,35057,5472.6,22993.9,51.8,0.000,0.000,-0.005,,,ideal clocks
first-placement,8c1c3a4,global_place,4,37648,5700.3,22993.9,52.8,-0.022,-0.055,-0.002,0,,ideal clocks
first-placement,8c1c3a4,scan_stitch,4,37655,5702.0,22993.9,52.8,-0.052,-0.180,0.000,0,,ideal clocks; eight chains
first-placement,8c1c3a4,detail_place,4,37485,5692.8,22993.9,52.8,0.000,0.000,0.000,0,,ideal clocks; worst clk path +0.026 ns
first-route,c77ab5c,cts,4,38264,5794.1,22993.9,53.2,0.000,0.000,0.000,0,,flow estimates after the tree; clk insertion 223 to 234 ps at SS
first-route,c77ab5c,global_route,4,39037,5857.4,22993.9,53.5,0.000,0.000,0.000,0,,
first-route,c77ab5c,detail_route,4,39037,5857.4,22993.9,53.5,0.000,0.000,0.000,,0,router violations 0
signoff-a0,c77ab5c,signoff,4,39037,5857.4,22993.9,54.0,0.032,0.000,0.007,0,0,whole sign-off run: SIGNOFF PASS; setup at SS func, hold at FF
signoff-a0-closure,e417052,signoff,4,39037,5857.4,22993.9,54.0,0.032,0.000,0.007,0,0,whole sign-off with the locked outline and 70000-cell ceiling: SIGNOFF PASS; layout identical to signoff-a0
eco-b0-copy,786c9cd~,eco patch,4,,,,,,,,,,cone copy alone: 312 cells added and 133 removed (445) before repair; over 400
eco-b0-rewire,786c9cd~,eco,4,,,22993.9,,0.000,0.000,0.000,,0,pin moves and gate insertion: 263 added and 54 removed; loop +28.6 ps in the flow's extraction (A0 +72); taps on loop nets
eco-b0-isolated,786c9cd~,eco,4,,,22993.9,,0.000,0.000,0.000,,0,bound off the loop over two cycles and buffers on tapped critical nets: 398 changed; loop +49.8 ps
eco-b0,646c5ca,eco,4,39308,5896.7,22993.9,53.7,0.000,0.000,0.000,,0,group count cleared for the early end and slew repair: 341 changed (306 added; 35 removed); loop +48 ps in the flow's extraction
signoff-b0,646c5ca,signoff,4,39308,5896.7,22993.9,54.2,0.032,0.000,0.007,0,0,whole sign-off of B0: SIGNOFF PASS; loop +63.5 ps (A0 +81.1)
release-1.0,91978c6,signoff,4,39308,5896.7,22993.9,54.2,0.032,0.000,0.007,0,0,make signoff from a clean clone: A0 and B0 SIGNOFF PASS and every own check; 18.8 min; figures of B0
