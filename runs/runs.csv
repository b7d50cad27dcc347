run,level,stage,WNS_ps,TNS_ps,hold_ps,overflow,DRC_count,area_um2,record
place_01,fea_lane,2_place,7.0,0.0,not timed (ideal clocks),not run,not routed,6813,place_01_first.rst
place_01,milarite_fea,2_place,-410.8,-8290.9,not timed (ideal clocks),not run,not routed,103289,place_01_first.rst
place_02,fea_lane,2_place,12.1,0.0,not timed (ideal clocks),1,not routed,6796,place_02_bank_channels.rst
place_02,milarite_fea,2_place,-457.7,-1834.5,not timed (ideal clocks),1220,not routed,103154,place_02_bank_channels.rst
place_03,milarite_fea,2_place,-25.2,-25.2,not timed (ideal clocks),87,not routed,not recorded,place_02_bank_channels.rst
place_04,fea_lane,2_place,9.7,0.0,not timed (ideal clocks),0,not routed,6849,place_04_top_density.rst
place_04,milarite_fea,2_place,22.0,0.0,not timed (ideal clocks),1071,not routed,103206,place_04_top_density.rst
place_05,fea_lane,2_place,6.6,0.0,not timed (ideal clocks),1,not routed,6849,place_04_top_density.rst
place_05,milarite_fea,2_place,33.9,0.0,not timed (ideal clocks),71,not routed,103210,place_04_top_density.rst
place_06,fea_lane,2_place,23.6,0.0,not timed (ideal clocks),0,not routed,6848,place_06_lane_gates.rst
place_06,milarite_fea,2_place,-0.2,-0.2,not timed (ideal clocks),83,not routed,103207,place_06_lane_gates.rst
place_07,fea_lane,2_place,13.5,0.0,not timed (ideal clocks),0,not routed,6333,place_07_final_netlists.rst
place_07,milarite_fea,2_place,17.5,0.0,not timed (ideal clocks),888,not routed,96842,place_07_final_netlists.rst
place_08,fea_lane,2_place,13.5,0.0,not timed (ideal clocks),0,not routed,6333,place_07_final_netlists.rst
place_08,milarite_fea,2_place,30.1,0.0,not timed (ideal clocks),4,not routed,96861,place_07_final_netlists.rst
