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
release-a0-at-900,d2eba8d,signoff,4,39037,5857.4,22993.9,53.5,-0.068,-8.231,0.007,,,the release's A0 timed at 0.9 ns by sign-off: 349 ends fail in four datapath classes; loop -18.9 ps
release-b0-at-900,d2eba8d,signoff,4,39308,5896.7,22993.9,53.7,-0.068,-9.271,0.007,,,the release's B0 timed at 0.9 ns: 385 ends fail; loop -36.5 ps; bound path -55.3 ps
grade-trial,d2eba8d,route,4,39558,5891.9,22993.9,53.7,0.042,0.000,0.006,0,0,synthesis and layout at 0.9 ns with SLVT open to repair: met; loop +87.7 ps; SLVT 5.6%; own drop 3.08% on VDD fails
grade-no-slvt,d2eba8d,route,4,39506,5926.4,22993.9,53.8,0.035,0.000,0.005,0,0,lever left out: LVT and RVT only; loop +63.1 ps; own drop 2.72%
grade-synthesis-1000,d2eba8d,route,4,39432,5865.5,22993.9,53.6,0.029,0.000,0.006,0,0,lever left out: 1.0 ns netlist; loop +65.0 ps; SLVT 6.2%
grade-grid-m5,42a1f44,route,4,39401,5883.6,22993.9,53.6,0.032,0.000,0.003,0,0,M5 straps at 2.7 um: own drop 1.54% VDD and 2.04% VSS; hold +2.6 ps at a window macro's write data
grade-grid-m5-m6,d2eba8d,route,4,39680,5903.9,22993.9,53.7,,,,0,0,M5 and M6 straps at 2.7 um: own drop 1.28% VDD and 1.82% VSS; not kept
signoff-a0-900-hold5,42a1f44,signoff,4,39401,5883.6,22993.9,54.1,0.032,0.000,0.003,0,0,whole sign-off of A0 at 0.9 ns with 5 ps hold margin: all passed but record; timing model -6.1 ps port hold at FF
signoff-b0-900-hold5,750873d,signoff,4,39672,5923.8,22993.9,,0.032,0.000,0.003,0,0,whole sign-off of B0 on that database: SIGNOFF PASS; loop +88.5 ps; superseded by the 15 ps hold margin
signoff-a0-900,d43f5a4,signoff,4,40166,5948.5,22993.9,54.3,0.027,0.000,0.007,0,0,whole sign-off of A0 at 0.9 ns: SIGNOFF PASS; loop +92.3 ps; hold repaired to 15 ps; SLVT 6.7%; 74.2 mW; drop 1.34%
eco-b0-900,750873d,eco,4,40451,5989.7,22993.9,,0.000,0.000,0.000,,0,ECO on the grade's A0 database (hold margin 15 ps): 353 changed (319 added; 34 removed); 16 isolation and 24 repair buffers; 97 A0 nets rerouted
signoff-b0-900,d43f5a4,signoff,4,40451,5989.7,22993.9,54.5,0.024,0.000,0.007,0,0,whole sign-off of B0 at 0.9 ns: SIGNOFF PASS; loop +79.8 ps (16 pins at least +75.6); 74.9 mW; drop 1.34%
release-1.1-first,c295e3a,signoff,4,39506,5926.4,22993.9,,0.035,0.000,0.005,0,0,clean make signoff PASS; make signoff-900 failed only record: the grade inherited 1.0's threshold list, M5 pitch and hold margin from make's environment
release-1.1,c1ed2c3,signoff,4,40451,5989.7,22993.9,54.5,0.024,0.000,0.007,0,0,make signoff and make signoff-900 from one clean clone: all four configurations SIGNOFF PASS and every own check; 1.0 DEFs identical to release 1.0; tagged v1.1; figures of B0 at 0.9 ns
signoff-a0-spares-first,348527c,signoff,4,40222,6002.9,22993.9,54.1,0.033,0.000,0.002,0,0,first spare base (38 units): every check passed but record; check-netlist then found a spare flop upsized by repair
a1-trial-20-units,00f72a2,eco,4,40998,6052.5,22993.9,,,,,,6,A1 patch on the 45-unit set: the bound's chain over four grid units (estimate -10.5 ps); route left 6 violations at one AO22's pins; set grown to 51 units
signoff-a0-spares,2e8eb66,signoff,4,40985,6071.9,22993.9,54.4,0.044,0.000,0.005,0,0,A0 with 1683 spare cells at 1.0 GHz: SIGNOFF PASS (recorded); loop +75.3 ps; drop 1.21% (own 2.47/2.12%); 66.5 mW; leakage 1.68 mW
eco-b0-spares-first,cc21699,eco,4,41258,6111.3,22993.9,,,,,,0,B0 on the spare base: 343 changed (308 added; 35 removed); 202 clock nets held; 45 A0 nets rerouted, none a clock net
signoff-b0-spares-first,cc21699,signoff,4,41258,6111.3,22993.9,54.6,0.036,0.000,0.005,0,0,B0 on the spare base at 1.0 GHz before the enable buffers: SIGNOFF PASS; loop +43.7 ps (flow report)
a1,cc21699,eco,4,40985,6071.9,22993.9,54.4,,,,,0,A1 metal-only: 387 patch cells on spares; 28 spare buffers; 689 nets routed with 42959 held; 0 cells changed; masks M2-M7 and V1-V6
signoff-a1,cc21699,signoff,4,40985,6071.9,22993.9,54.4,0.045,0.000,0.005,0,0,A1 at 1.0 GHz: SIGNOFF PASS (recorded) with base_layers frozen; loop +64.3 ps; 67.1 mW
signoff-a0-900-spares,2e8eb66,signoff,4,41372,6098.2,22993.9,54.6,0.039,0.000,0.008,0,0,A0 with spares at 0.9 ns: SIGNOFF PASS (recorded); loop +84.5 ps; SLVT 7.1%; 74.2 mW; drop 1.34% (own 1.62/2.07%)
signoff-b0-900-spares-first,cc21699,signoff,4,41654,6139.1,22993.9,,0.028,0.000,0.010,0,0,B0 at 0.9 ns on the spare base: FAIL electrical only; 15 scan enable pins of new flops at 445 ps against 320
eco-b0-spares,6f8450d,eco,4,41264,6112.0,22993.9,,,,,,0,B0 on the spare base at 1.0 GHz: 349 changed (314 added; 35 removed); 6 of 18 enable nets buffered; 202 clock nets held; 48 A0 nets rerouted; none a clock net
signoff-b0-spares,6f8450d,signoff,4,41264,6112.0,22993.9,54.6,0.026,0.000,0.005,0,0,B0 on the spare base at 1.0 GHz: SIGNOFF PASS (recorded); loop +53.7 ps; bound path +25.5 ps; 67.1 mW
eco-b0-900-spares,6f8450d,eco,4,41663,6140.0,22993.9,,,,,,0,B0 on the spare base at 0.9 ns: 359 changed (325 added; 34 removed); 8 of 23 enable nets buffered; 256 clock nets held; 70 A0 nets rerouted; none a clock net
signoff-b0-900-spares,6f8450d,signoff,4,41663,6140.0,22993.9,54.7,0.034,0.000,0.010,0,0,B0 on the spare base at 0.9 ns: SIGNOFF PASS (recorded); loop +72.3 ps; 74.9 mW; drop 1.34%
release-1.2,77bb01f,signoff,4,40985,6071.9,22993.9,54.4,0.044,0.000,0.005,0,0,make signoff and make signoff-900 from one clean clone: all five configurations SIGNOFF PASS and every own check; DEFs identical to the runs quoted; figures of A0 at 1.0 GHz
b0-loop,f3c291e,eco,4,41266,6112.1,22993.9,,,,,,0,B0 at 1.0 GHz with the ECO stage's scan links costed by their own length: 351 changed (316 added; 35 removed); bound path +37.9 ps (was +25.5); loop +55.3 ps (was +53.7); a trial on a scratch copy
signoff-b0-fix,f3c291e,signoff,4,41266,6112.1,22993.9,,0.032,0.000,0.005,0,0,B0 at 1.0 GHz with the new scan insertion: SIGNOFF PASS; loop +55.3 ps; bound +37.9 ps; worst setup candidate_ok +31.6 ps; 67.1 mW; not recorded in signoff.csv
signoff-lp-a0,911fd56,signoff,4,40400,6026.2,22993.9,54.3,0.026,0.000,0.002,0,0,low-power derivative A0: every check but record (no row yet); 51.8 mW; loop +97.6 ps; 20 clock gates
signoff-b0-lp,911fd56,signoff,4,40681,6066.5,22993.9,54.4,0.031,0.000,0.003,0,0,B0 on the derivative: every check but record (no row yet); 52.9 mW; loop +86.8 ps; 351 changed (316 added; 35 removed)
signoff-lp-a0-record,911fd56,signoff,4,40400,6026.2,22993.9,54.3,0.026,0.000,0.002,0,0,low-power derivative A0: SIGNOFF PASS (recorded); 51.8 mW; drop 1.03%
signoff-b0-lp-record,911fd56,signoff,4,40681,6066.5,22993.9,54.4,0.031,0.000,0.003,0,0,B0 on the derivative: SIGNOFF PASS (recorded); 52.9 mW; drop 1.04%
release-1.3,7d53329,signoff,4,40985,6071.9,22993.9,54.4,0.044,0.000,0.005,0,0,make signoff; signoff-900 and signoff-lp with RELEASE=1 from one clean clone: all seven configurations SIGNOFF PASS and every own check; B0 new in both grades; other DEFs identical to the runs quoted; figures of A0 at 1.0 GHz
signoff-b0-record,7d53329,signoff,4,41266,6112.1,22993.9,54.6,0.032,0.000,0.005,0,0,B0 at 1.0 GHz from release 1.3's build: SIGNOFF PASS (recorded)
signoff-b0-900-record,7d53329,signoff,4,41658,6139.5,22993.9,54.7,0.030,0.000,0.010,0,0,B0 at 0.9 ns from release 1.3's build: SIGNOFF PASS (recorded); loop +74.6 ps
compact-0,cc0c3a0,global_place,4,,5642.7,17020.6,,,,,,,compact outline with the released caps (window channel at 60%) and a 12 um register column: the placer's minimum feasible density 76.0% over 7423.8 um2 of free rows was above the target 0.72 and the stage stopped; target raised to 0.80
compact-1,cc0c3a0,fill,4,40900,6087.8,17020.6,73.7,0.019,0.000,,0,0,placement target 0.80 and M5 straps at 5.4 um as released: global route 20.2% with no overflow and its tightest area at 115%; setup at global route +19.2 ps; own drop check 4.69% VDD and 5.89% VSS at a rail end beside the line-motion macro (FAIL)
compact-2,cc0c3a0,fill,4,41109,6084.9,17020.6,73.6,,,,0,0,M5 straps at 2.7 um for the drop: VSS 2.32% but VDD 4.43% on the same kind of rail end (FAIL); loop +49.6 ps on the flow's extraction; global route 21.1%
compact-3,cc0c3a0,fill,4,40748,6070.7,17020.6,73.6,,,,0,0,scratch build with M5 straps at 1.8 um: own drop 1.69% VDD and 2.07% VSS; loop +68.6 ps; global route 22.0% with M3 at 35.6%
compact-4,cc0c3a0,fill,4,40355,6026.3,17020.6,73.3,0.014,0.000,,0,0,M5 at 1.8 um with the register column at 8 um and the window channel uncapped (placer's minimum feasible density 68.1%) at a target of 0.75: global route 19.7% with its tightest area at 106%; own drop 1.34% and 1.90%; loop +66.4 ps
compact-5,0c51baa,fill,4,40674,6050.6,17020.6,73.4,0.014,0.000,,0,0,hold repaired again on the routed extraction: 319 hold buffers; the layout signed off as signoff-compact-a0
signoff-compact-a0,0c51baa,signoff,4,40674,6050.6,17020.6,73.4,0.021,0.000,0.007,0,0,compact A0: SIGNOFF PASS (recorded); 17604.5 um2 die; 51.8 mW; drop 1.06%; loop +76.4 ps
signoff-compact-b0,9b8ee5c,signoff,4,40949,6090.9,17020.6,73.7,0.011,0.000,0.007,0,0,compact B0: SIGNOFF PASS (recorded); 52.9 mW; 345 cells changed (310 added, 35 removed); loop +65.0 ps; bound +34.5 ps
release-1.4,6c1f0d3,signoff,4,40674,6050.6,17020.6,73.4,0.021,0.000,0.007,0,0,signoff and signoff-900 in one lane and signoff-compact and signoff-lp in another from one clean clone with the release bars: all nine configurations SIGNOFF PASS (A1's sign-off and the derivative's proof of mutant 90 after a rerun in the same clone) and every own check; every earlier layout byte for byte; figures of the compact A0
wide-1,9a959d7,global_route,4,,5433.5,28005.3,,0.0315,0.000,0.0055,0,,first wide floorplan (four columns of two 256x64 macros about an uncapped 30 um central channel; 490 rows x 3920 sites from the counted netlist): global route 12.4% (M3 17.6% M4 16.3% M6 15.5%) with no overflow and its tightest area at 105%; loop +31.5 ps at global route with best_cost and center_cost in the south strip beside the cost array; pick nets sized to 69 to 79 ps
wide-2,9a959d7,fill,4,,5433.5,28005.3,,,,,0,0,compare-select registers held in an inclusive region in the central channel: global route 14.7% with 2.2% of the die above 100% and 16% more wire as the cost array followed them north; loop +22.8 ps at global route and +27.7 ps on the flow's extraction; dropped
wide-3,9a959d7,fill,4,,5433.5,28005.3,,,,,0,0,registers free again: loop +39.7 ps on the flow's extraction; 24 hold buffers on the loop before the window address pins with 26 to 47 ps of extracted hold slack at FF (the repairs pad every narrowly met end)
wide-4,439b1b0,fill,4,41145,6081.4,28005.3,54.5,,,,0,0,buffers before the address pins taken out after the last hold repair where the extracted slack allows (23 of 25): loop +46.3 ps on the flow's extraction and +54.5 ps with sign-off's; address hold at FF +9.8 ps; detailed routing 3070 to 0 violations in 6 iterations
wide-5,439b1b0,fill,4,,,28005.3,,,,,0,0,clock tree skew bound 12 ps in place of 30 to balance the gated macro pins: pins within 6.4 ps of the search control but the clk insertion 322 ps in place of 247 and the loop +37.9 ps; not taken
signoff-b0-wide-1,737f313,signoff,4,,6123.4,28005.3,,-0.0493,,0.0088,0,0,B0 on the wide-4 A0: sign-off setup -49.3 ps from best_cost through A0's move nets and B0's new mux (isolation buffer BUFx2 with 9 loads and 91 ps of slew and an RVT OA331x1) into center_cost[15]; A0 kept only 110 ps on these paths and B0's mux adds about 160 ps; the ECO's repair stopped at -73 ps with A0's cells held (FAIL)
wide-6,8101c03,fill,4,,,28005.3,,,,,0,0,A0 repairs the paths into the center-cost registers to a 700 ps budget (348.5 ps of slack in the period after global route; 780 ps gave 245.5 ps and B0 +1.6 ps) and B0's stage repairs its cells to 40 ps of estimated slack: B0's center-cost paths +33.2 ps on the flow's extraction; A0 loop +44.2 ps on the flow's extraction
signoff-wide-a0,8101c03,signoff,4,41270,6099.5,28005.3,54.5,0.025,0.000,0.009,0,0,wide A0: SIGNOFF PASS (recorded); 28752.9 um2 die; 53.42 mW; drop 0.67%; loop +52.5 ps
signoff-wide-b0,7105c5f,signoff,4,41553,6139.9,28005.3,54.7,0.024,0.000,0.009,0,0,wide B0 on the same A0: SIGNOFF PASS (recorded); 54.41 mW; 351 cells changed (317 added, 34 removed); loop +47.4 ps; center-cost paths +41.3 ps; bound +63.7 ps
release-1.5-try,7105c5f,signoff,4,,,,,,,,,,first try of release 1.5 at 6 threads and 6 sign-off cores a lane: stopped after about 5 minutes when the machine's disk filled with earlier sessions' build folders (132 GB); both lanes' targets failed while writing
release-1.5,7105c5f,signoff,4,,,,,,,,,,release 1.5 from one clean clone in two lanes at 5 threads and 5 sign-off cores: all eleven configurations SIGNOFF PASS with every record check in their first runs; lane times 4746 + 2922 s and 2888 + 3007 + 3982 s; peak memory 10.5 to 13.8 GB a target; handoff 346 s; every earlier layout byte for byte
