run,commit,level,stage,flow_WNS_ps,flow_TNS_ps,flow_hold_ps,signoff_setup_ps,signoff_hold_ps,overflow,DRC_count,area_um2,record,note
place_01,,fea_lane,2_place,7.0,0.0,not timed (ideal clocks),not run,not run,not run,not routed,6813,place_01_first.rst,commit not recorded
place_01,,milarite_fea,2_place,-410.8,-8290.9,not timed (ideal clocks),not run,not run,not run,not routed,103289,place_01_first.rst,commit not recorded
place_02,,fea_lane,2_place,12.1,0.0,not timed (ideal clocks),not run,not run,1,not routed,6796,place_02_bank_channels.rst,commit not recorded
place_02,,milarite_fea,2_place,-457.7,-1834.5,not timed (ideal clocks),not run,not run,1220,not routed,103154,place_02_bank_channels.rst,commit not recorded
place_03,,milarite_fea,2_place,-25.2,-25.2,not timed (ideal clocks),not run,not run,87,not routed,not recorded,place_02_bank_channels.rst,commit not recorded
place_04,,fea_lane,2_place,9.7,0.0,not timed (ideal clocks),not run,not run,0,not routed,6849,place_04_top_density.rst,commit not recorded
place_04,,milarite_fea,2_place,22.0,0.0,not timed (ideal clocks),not run,not run,1071,not routed,103206,place_04_top_density.rst,commit not recorded
place_05,,fea_lane,2_place,6.6,0.0,not timed (ideal clocks),not run,not run,1,not routed,6849,place_04_top_density.rst,commit not recorded
place_05,,milarite_fea,2_place,33.9,0.0,not timed (ideal clocks),not run,not run,71,not routed,103210,place_04_top_density.rst,commit not recorded
place_06,,fea_lane,2_place,23.6,0.0,not timed (ideal clocks),not run,not run,0,not routed,6848,place_06_lane_gates.rst,commit not recorded
place_06,,milarite_fea,2_place,-0.2,-0.2,not timed (ideal clocks),not run,not run,83,not routed,103207,place_06_lane_gates.rst,commit not recorded
place_07,,fea_lane,2_place,13.5,0.0,not timed (ideal clocks),not run,not run,0,not routed,6333,place_07_final_netlists.rst,commit not recorded
place_07,,milarite_fea,2_place,17.5,0.0,not timed (ideal clocks),not run,not run,888,not routed,96842,place_07_final_netlists.rst,commit not recorded
place_08,f5da6e6,fea_lane,2_place,13.5,0.0,not timed (ideal clocks),not run,not run,0,not routed,6333,place_07_final_netlists.rst,commit from the README's results at 261d92a
place_08,f5da6e6,milarite_fea,2_place,30.1,0.0,not timed (ideal clocks),not run,not run,4,not routed,96861,place_07_final_netlists.rst,commit from the README's results at 261d92a
route_01,,fea_lane,6_final,69.2,,6.0,not run,not run,,,,route_01_first_routes.rst,"the record's table gives setup and hold WNS only, final stage, worst of SS and FF; commit not recorded"
route_01,,milarite_fea,6_final,-88.3,,1.8,not run,not run,,,,route_01_first_routes.rst,"the record's table gives setup and hold WNS only, final stage, worst of SS and FF; commit not recorded"
route_02,,milarite_fea,6_final,-157.5,,1.1,not run,not run,,,,route_01_first_routes.rst,"the record's table gives setup and hold WNS only, final stage, worst of SS and FF; commit not recorded"
route_03,,milarite_fea,6_final,-166.3,,-6.6,not run,not run,,,,route_01_first_routes.rst,"the record's table gives setup and hold WNS only, final stage, worst of SS and FF; commit not recorded"
route_04,,milarite_fea,6_final,-109.0,,-3.7,not run,not run,,,,route_01_first_routes.rst,"trial; the record's table gives setup and hold WNS only, final stage, worst of SS and FF; commit not recorded"
route_05,,fea_lane,6_final,24.0,,-4.5,not run,not run,,,,route_01_first_routes.rst,"the record's table gives setup and hold WNS only, final stage, worst of SS and FF; commit not recorded; the build in build/layout_f reads otherwise (next row of the level)"
route_05,,milarite_fea,6_final,-54.7,,2.4,not run,not run,,,,route_01_first_routes.rst,"the record's table gives setup and hold WNS only, final stage, worst of SS and FF; commit not recorded; the build in build/layout_f reads otherwise (next row of the level)"
route_05,ed69681..f54fcfa,fea_lane,6_final,-1.7,-29.4,4.9,not run,not run,0,0,6896,route_01_first_routes.rst,"build/layout_f/fea_lane reports and logs; WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; commit from the stage stamps' inputs"
route_05,ed69681..f54fcfa,milarite_fea,6_final,-36.7,-83.7,4.2,not run,not run,18,0,101141,route_01_first_routes.rst,"build/layout_f/milarite_fea reports and logs; WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; commit from the stage stamps' inputs"
release_1_0,afb85ed,fea_lane,6_final,19.7,0.0,1.5,52.8,13.7,0,0,6868,release_1_0.rst,"build/layout/fea_lane reports and logs; flow WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; commit from the stage stamps' inputs; sign-off figures from release_1_0.rst (top hold is the shift-mode port hold at FF)"
release_1_0,afb85ed,milarite_fea,6_final,0.0,0.0,-12.2,-12.0,-23.6,14,0,100389,release_1_0.rst,"build/layout/milarite_fea reports and logs; flow WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; commit from the stage stamps' inputs; sign-off figures from release_1_0.rst (top hold is the shift-mode port hold at FF)"
release_1_1,195a6dd,fea_lane,6_final,19.7,0.0,1.5,52.8,13.7,0,0,6868,release_1_1.rst,"build/layout/fea_lane reports and logs; flow WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; commit from the stage stamps' inputs; sign-off figures from that run's report (runs/signoff.csv)"
release_1_1,195a6dd,milarite_fea,6_final,0.0,0.0,-8.2,-7.4,7.4,15,0,100183,release_1_1.rst,"build/layout/milarite_fea reports and logs; flow WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; commit from the stage stamps' inputs; sign-off figures from that run's report (runs/signoff.csv)"
cts_06_R,none,fea_lane,6_final,9.0,0.0,8.7,38.9,14.0,0,0,7053,cts_06_partition_tree.rst,"build/attempts/R/fea_lane reports and logs; flow WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; layout not at a commit; sign-off figures from signoff --only slack,clocks,electrical"
cts_06_T2,none,fea_lane,6_final,20.3,0.0,9.4,39.2,15.0,0,0,7059,cts_06_partition_tree.rst,"build/layout/fea_lane reports and logs; flow WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; layout not at a commit; sign-off figures from signoff --only slack,clocks,electrical"
release_1_2,20e6cd4,fea_lane,6_final,20.3,0.0,9.4,39.2,15.0,0,0,7059,release_1_2.rst,"build/layout/fea_lane reports and logs of the release checkout; flow WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; sign-off figures from that run's report.json"
cts_07_U1,none,milarite_fea,6_final,0.0,0.0,4.0,not read,not read,15,0,100163,cts_07_top_trunk.rst,"the attempt's own layout folder, reports and logs; flow WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; commit from the stage stamps' inputs"
cts_07_U2,none,milarite_fea,6_final,0.0,0.0,2.9,not read,not read,13,0,100351,cts_07_top_trunk.rst,"the attempt's own layout folder, reports and logs; flow WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; commit from the stage stamps' inputs"
cts_07_U5,none,milarite_fea,6_final,0.0,0.0,4.3,not read,not read,15,0,100259,cts_07_top_trunk.rst,"the attempt's own layout folder, reports and logs; flow WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; commit from the stage stamps' inputs"
cts_07_U6,none,milarite_fea,6_final,0.0,0.0,4.3,not read,not read,15,0,100295,cts_07_top_trunk.rst,"the attempt's own layout folder, reports and logs; flow WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; commit from the stage stamps' inputs"
cts_07_U7,none,milarite_fea,6_final,0.0,0.0,3.6,not read,not read,18,0,100581,cts_07_top_trunk.rst,"the attempt's own layout folder, reports and logs; flow WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; commit from the stage stamps' inputs"
cts_07_U8,none,milarite_fea,6_final,0.0,0.0,4.0,not read,not read,16,0,100112,cts_07_top_trunk.rst,"the attempt's own layout folder, reports and logs; flow WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; commit from the stage stamps' inputs"
cts_07_U9,none,milarite_fea,6_final,0.0,0.0,3.3,not read,not read,12,0,100654,cts_07_top_trunk.rst,"the attempt's own layout folder, reports and logs; flow WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; commit from the stage stamps' inputs"
release_1_2,20e6cd4,milarite_fea,6_final,0.0,0.0,-1.7,-2.4,not read,25,0,99990,release_1_2.rst,"build/layout/milarite_fea reports and logs, layouts equal to the release checkout's; flow WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; sign-off setup from the slack line of that run's log, whose verdict never came (runs/release_1_2.rst)"
release_1_3,ffcdd7c,fea_lane,6_final,20.3,0.0,9.4,39.2,15.0,0,0,7059,release_1_3.rst,"build/layout/fea_lane reports and logs of the release 1.3 checkout; flow WNS and TNS over the clocks, worst of SS and FF; DRC is the router's markers left; sign-off setup and hold from that run's report (SIGNOFF PASS)"
cts_07_U11,8227a0e,milarite_fea,6_final,0.0,0.0,4.3,0.0,7.9,15,0,100297,cts_08_clock_slew.rst,"U6 with input port buffers restored after the routed balance; flow WNS and TNS over the clocks, worst of SS and FF; sign-off setup and hold from signoff --only electrical,slack; overflow is the global route's before detailed routing"
cts_08_U12,d429c30,milarite_fea,6_final,0.0,0.0,3.6,6.1,8.1,16,0,100142,cts_08_clock_slew.rst,"the attempt's own layout folder, laid out before the balance's slew report left macros out; flow WNS and TNS over the clocks, worst of SS and FF; sign-off setup and hold from signoff --only clocks,electrical,slack; overflow is the global route's before detailed routing"
release_1_4,a294e4e,fea_lane,6_final,13.2,0.0,5.9,48.9,14.2,not read,0,6997,release_1_4.rst,"build/layout/fea_lane reports and logs of the release 1.4 checkout; flow WNS and TNS over the clocks, worst of SS and FF; sign-off setup and hold from that run's report (SIGNOFF FAIL on ir only)"
release_1_4,a294e4e,milarite_fea,6_final,0.0,0.0,0.7,-16.8,6.7,not read,0,99921,release_1_4.rst,"build/layout/milarite_fea reports and logs of the release 1.4 checkout; flow WNS and TNS over the clocks, worst of SS and FF; sign-off setup and hold from that run's report (SIGNOFF FAIL on slack and levels)"
trial_32d623b,32d623b,fea_lane,6_final,16.6,0.0,7.9,41.2,13.8,not read,0,6974,release_1_4.rst,"trial layout at the flow of 32d623b in its own build folder; sign-off setup and hold from signoff --only power,ir,slack,electrical (all four pass, IR drop 0.23%)"
trial_32d623b,32d623b,milarite_fea,6_final,2.3,0.0,3.6,-11.0,6.9,not read,0,100237,release_1_4.rst,"trial layout at the flow of 32d623b over the partition of the same trial; sign-off setup and hold from signoff --only slack,electrical (slack fails on truth_data[1079], electrical passes)"
trial_7b42b1c,7b42b1c,fea_lane,6_final,21.8,0.0,10.3,26.5,10.3,not read,0,6711,release_1_5.rst,"trial layout at the flow of 7b42b1c (timing read by the tables) at seven threads in its own build folder; routed DEF identical to release_1_5's; sign-off setup and hold from signoff --only power,ir,slack,electrical (all pass but the stale pending row, IR drop 0.233%)"
trial_7b42b1c,7b42b1c,milarite_fea,6_final,0.0,0.0,6.4,0.0,6.5,not read,0,99096,release_1_5.rst,"trial layout at the flow of 7b42b1c over the partition of the same trial; routed DEF identical to release_1_5's; sign-off from signoff --only slack,electrical (setup 0.0 ps at the lockup latches, +21.8 ps elsewhere; fails only on the stale pending row)"
release_1_5,5f589e6,fea_lane,6_final,21.8,0.0,10.3,26.5,10.3,not read,0,6711,release_1_5.rst,"build/layout/fea_lane logs of the release 1.5 checkout; flow WNS and hold from the routed repair's last kept round; sign-off setup and hold from that run's report (SIGNOFF PASS)"
release_1_5,5f589e6,milarite_fea,6_final,0.0,0.0,6.4,0.0,6.5,not read,0,99096,release_1_5.rst,"build/layout/milarite_fea logs of the release 1.5 checkout; flow WNS and hold from the routed repair's last kept round; sign-off setup 0.0 ps at the lockup latches (+21.8 ps elsewhere) and hold from that run's report (SIGNOFF FAIL on levels alone)"
release_1_5_top_after,5f589e6,milarite_fea,6_final,0.0,0.0,6.4,0.0,6.5,not read,0,99096,release_1_5.rst,"the top's whole sign-off run again on the release 1.5 checkout and layouts after the partition's run (SIGNOFF PASS, 29 checks; power 515.36 mW with each partition at its own run's 50.49 mW); flow figures as release_1_5"
release_1_6,f7da3a2,fea_lane,6_final,21.8,0.0,10.3,26.5,10.3,not read,0,6711,release_1_6.rst,"build/layout/fea_lane logs of the release 1.6 checkout (make signoff); flow WNS and hold from the routed repair's last kept round; sign-off setup and hold from that run's report (SIGNOFF PASS); routed DEF identical to release_1_5's"
release_1_6,f7da3a2,milarite_fea,6_final,0.0,0.0,6.4,0.0,6.5,not read,0,99096,release_1_6.rst,"build/layout/milarite_fea logs of the release 1.6 checkout (make signoff); flow WNS and hold from the routed repair's last kept round; sign-off setup 0.0 ps at the lockup latches (+21.8 ps elsewhere) and hold from that run's report (SIGNOFF PASS after the partition's run); routed DEF identical to release_1_5's"
