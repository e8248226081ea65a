run,commit,stage,lanes,cells,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,record
r01,d4fb237,synthesis,32,66729,9223,,,,,,r01_trial_synthesis.rst
r02,a94e9d7,synthesis,24,65821,9109,,,,,,r01_trial_synthesis.rst
r03,d4fb237,placement,32,69604,11449,-40.8,-2034.4,,0,,r02_placement.rst
r04,eced30b,placement,24,69237,,-90.1,-3395.9,,,,r02_placement.rst
r05,ba501c1,placement,24,69170,,-81.3,-4931.5,,,,r02_placement.rst
r06,5dbae50,placement,24,69169,,-7.2,-45.8,,0,,r02_placement.rst
r07,1c447c8,cts,24,80562,11963,-6.8,-10.9,6.5,,,r04_clock_tree.rst
r08,c9a6cf7,placement (clean-clone CI),24,69097,,-3.5,-6.2,,,,r02_placement.rst
r09,1c447c8,global route + repair,24,,,0.1,0.0,10.0,0,,r04_clock_tree.rst
r10,d4b2327,detailed route (stopped),24,77681,11670,0.1,0.0,5.0,0,19945,r05_first_full_pass.rst
r11,820f792,signoff (routed GDS),24,78182,11777,-1.6,-1.6,-5.4,0,63,r05_first_full_pass.rst
r12,47c76ae,placement (scan_en repaired),24,70951,,-1.7,-6.2,,,,r05_first_full_pass.rst
r13,257a40b,placement (clean-clone CI),24,70951,,-1.7,-6.2,,,,r05_first_full_pass.rst
r14,52e43aa,cts,24,78932,12021,5.4,0.0,0.1,,,r05_first_full_pass.rst
r15,20898b9,placement,24,69859,,1.0,0.0,,,,r07_closure_run_r15.rst
r15,20898b9,cts,24,78442,11861,2.2,0.0,0.4,,,r07_closure_run_r15.rst
r15,20898b9,global route repaired,24,,,-16.3,-16.3,5.0,0,,r07_closure_run_r15.rst
r15,d73dad0,signoff (routed GDS; ECO stopped),24,79293,11948,-58.9,-1778.0,-5.4,0,0,r07_closure_run_r15.rst
r16,b61623a,cts,24,77256,11747,2.5,0.0,3.1,,,r07_closure_run_r15.rst
r16,b61623a,global route repaired,24,,,0.5,0.0,5.0,0,,r07_closure_run_r15.rst
r17,a90b4b3,placement (clean-clone CI),24,69814,,-0.6,-3.3,,,,r07_closure_run_r15.rst
r18,bea8e9a,placement,24,69814,,-0.6,-3.3,,,,r08_closure_run_r19.rst
r18,bea8e9a,cts,24,77256,11747,2.5,0.0,3.1,,,r08_closure_run_r19.rst
r19,1ab54a9,placement,24,70915,,-0.1,-0.4,,,,r08_closure_run_r19.rst
r19,1ab54a9,cts,24,79117,12044,4.0,0.0,-0.0,,,r08_closure_run_r19.rst
r19,1ab54a9,global route,24,,,-38.9,-4755.2,-5.9,0,,r08_closure_run_r19.rst
r19,1ab54a9,global route repaired,24,,,10.0,0.0,5.0,0,,r08_closure_run_r19.rst
r20,f7224fb,placement (clean-clone CI),24,70915,,-0.1,-0.4,,,,r08_closure_run_r19.rst
r19,1ab54a9,detailed route (extracted),24,,,-50.3,-730.6,-2.4,0,0,r08_closure_run_r19.rst
r19,fcced8e,ECO swaps and delay cells (not rerouted; route stopped on DRT-1231),24,,,4.3,0.0,-1.6,,,r08_closure_run_r19.rst
r21,a67788f,ECO swaps and delay cells (not rerouted; route stopped on DRT-1231),24,,,16.4,0.0,0.9,,,r09_eco_route_r23.rst
r22,a67788f,clock tree (clean clone; databases equal to r19's),24,79117,,4.0,,-0.0,,,r09_eco_route_r23.rst
r23,c5d08e7,ECO full reroute (sign-off; 192 nets open),24,79815,12100,8.5,0.0,0.7,0,0,r09_eco_route_r23.rst
r26,c5d08e7,placement (clean-clone CI),24,70915,,-0.1,-0.4,,,,r09_eco_route_r23.rst
r24,666b953,ECO open nets routed among kept wires (stopped on DRT-1231),24,,,,,,,,r09_eco_route_r23.rst
r25,ed0b93c,ECO whole-block reroute with local-net routes (sign-off PASS),24,79815,12100,13.4,0.0,0.3,0,0,r09_eco_route_r23.rst
r27,a6328ab,release: make signoff from a clean clone (SIGNOFF PASS with --release),24,79815,12100,13.4,0.0,0.3,0,0,r10_release.rst
r28,a6328ab,placement (clean-clone CI),24,70915,,-0.1,-0.4,,,,r10_release.rst
r29,e53f080,placement,24,70661,,-1.2,-20.2,,,,r11_register_reset_chunk_close.rst
r29,e53f080,cts,24,78551,11990,3.6,0.0,0.4,,,r11_register_reset_chunk_close.rst
r29,e53f080,global route,24,,,-47.0,-5716.9,-2.3,0,,r11_register_reset_chunk_close.rst
r29,e53f080,global route repaired,24,,,10.1,0.0,5.0,0,,r11_register_reset_chunk_close.rst
r29,e53f080,detailed route (extracted),24,,,-39.8,-878.8,-4.3,0,0,r11_register_reset_chunk_close.rst
r29,e53f080,ECO whole-block reroute (flow timing before the route),24,,,13.0,0.0,5.0,,0,r11_register_reset_chunk_close.rst
r30,74e4f31,placement (clean-clone CI; database equal to r29's),24,70661,,-1.2,-20.2,,,,r11_register_reset_chunk_close.rst
r29b,74e4f31,sign-off of r29 (SIGNOFF FAIL: hold at FF and one clock-pin slew),24,79151,12046,16.4,0.0,-3.0,0,0,r11_register_reset_chunk_close.rst
r31,c8ae477,ECO whole-block reroute (flow timing before the route; stages to routing are r29's),24,,,13.0,0.0,5.0,,0,r12_hold_reference_clock_slew.rst
r31b,9d18e42,sign-off of r31 (SIGNOFF PASS; --record),24,79167,12047,15.2,0.0,2.3,0,0,r12_hold_reference_clock_slew.rst
r31c,33ae31e,release: make signoff with --release in the clone of r31 (SIGNOFF PASS; no stage rebuilt),24,79167,12047,15.2,0.0,2.3,0,0,r12_hold_reference_clock_slew.rst
r32,33ae31e,placement (clean-clone CI; database equal to r29's),24,70661,,-1.2,-20.2,,,,r12_hold_reference_clock_slew.rst
r33,33ae31e,release: make signoff with --release from an empty build folder (SIGNOFF PASS; every database equal to r31's),24,79167,12047,15.2,0.0,2.3,0,0,r12_hold_reference_clock_slew.rst
r34,c497584,"clock tree, routing and ECO again with the shift hold rounds free (every database equal to r31's)",24,79167,12047,13.0,0.0,5.0,,0,r13_shift_mode_gated_registers.rst
r34b,c497584,sign-off of r34 (SIGNOFF FAIL: no port buffer on test_mode; --record),24,79167,12047,15.2,0.0,2.3,0,0,r13_shift_mode_gated_registers.rst
r35,c497584,placement (clean-clone CI; database equal to r29's),24,70661,,-1.2,-20.2,,,,r13_shift_mode_gated_registers.rst
r36,79d392c,ECO whole-block reroute with the test_mode port buffer (flow timing before the route),24,,,13.0,0.0,5.0,,0,r13_shift_mode_gated_registers.rst
r36b,b78fbc6,sign-off of r36 (SIGNOFF FAIL: hold -0.7 ps at SS; stopped after its timing),24,,,,,-0.7,,,r13_shift_mode_gated_registers.rst
r37,8482fc5,ECO (stopped: hold endpoints not read),24,,,,,,,,r13_shift_mode_gated_registers.rst
r38,a1e8852,ECO whole-block reroute with hold repair at SS TT and FF (flow timing before the route),24,,,13.0,0.0,5.0,,0,r13_shift_mode_gated_registers.rst
r38b,2e6b517,sign-off of r38 (SIGNOFF FAIL: test enable slew 320.5 ps at SS; stopped after its electrical check),24,,,,,3.5,,,r13_shift_mode_gated_registers.rst
r39,ba7531a,finish with SLVT test enable drivers (stages to the ECO are r38's),24,79172,12048,,,,,0,r13_shift_mode_gated_registers.rst
r39b,ba7531a,sign-off of r39 (SIGNOFF PASS; --record),24,79172,12048,13.7,0.0,3.5,0,0,r13_shift_mode_gated_registers.rst
r39c,ea15630,release: make signoff with --release in a clean clone on r39's build (SIGNOFF PASS; no stage rebuilt),24,79172,12048,13.7,0.0,3.5,0,0,r13_shift_mode_gated_registers.rst
