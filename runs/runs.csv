run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
slice_synth_vt_free,slice,1_synth,-101.1,-5729.4,,,,3713,27146
slice_synth_no_slvt,slice,1_synth,-101.1,-6544.7,,,,3716,27158
slice_place_pin_pairs,slice,3_4_detail_place,-35.1,-186.5,-3.6,,,4345.5,30267
slice_place_cell_pairs,slice,3_4_detail_place,-20.9,-109.2,-3.7,0,,4296.1,29878
top_synth,top,1_synth,62.5,0.0,,,,1930.6,12490
top_place_provisional,top,3_4_detail_place,-502.6,-502.6,-1564.4,,,3065.1,26659
top_place_margin0,top,3_4_detail_place,-4.9,-4.9,15.7,,,3285.0,28915
top_place_margin20,top,3_4_detail_place,9.1,0.0,15.1,,,3303.6,29084
top_place_open_channels,top,3_4_detail_place,21.6,0.0,14.2,,,3139.0,22608
top_route_m6_blocked,top,3_5_route_estimate,-100.0,-325.7,,0,,3139.0,22608
top_route_m6_open,top,3_5_route_estimate,-133.4,-156.3,,,,2999.4,21740
top_place_chain_ends,top,3_4_detail_place,112.9,0.0,14.2,,,3001.6,21769
top_route_chain_ends,top,3_5_route_estimate,21.7,0.0,,0,,3001.6,21769
slice_cts_first,slice,4_cts,-16.1,-101.9,10.7,,,4075.3,30052
slice_route_first,slice,6_final,-9.0,-52.5,7.3,0,0,4089.3,29222
top_cts,top,4_cts,17.1,0.0,6.4,,,3478.3,26877
slice_cts_port_buffers,slice,4_cts,-20.4,-136.4,-4.0,,,4083.6,29904
slice_global_route_rounds,slice,5_1_global_route,-1.7,-3.3,12.0,0,,4112.3,30142
slice_route_no_eco,slice,6_final,1.1,0.0,-12.7,0,0,4112.3,30142
slice_eco_first,slice,6_final,-4.4,-19.4,9.6,0,0,4097.4,29303
slice_eco_patch_loss,slice,6_final,-3.5,-6.8,3.5,0,10543,4137.1,30418
top_groute_detour,top,5_1_global_route,-324.8,,,0,,,
top_groute_view,top,5_1_global_route,-66.2,,,0,,,
top_route_view,top,5_1_global_route,-34.9,-642.2,-29.9,0,,3611.5,27874
top_route_view,top,6_final,-58.8,-1627.0,-29.8,0,0,3611.5,27874
top_eco_swap,top,5_2_eco,-58.8,,-29.8,,876419,,
slice_eco_round,slice,6_final,-3.5,-6.8,3.5,0,0,4137.1,30418
slice_eco_timing,slice,6_final,11.4,0.0,3.5,0,0,4137.1,30418
top_cts_repeaters,top,4_cts,10.7,0.0,8.5,,,3419.0,26111
top_cts_balance_levels,top,4_cts,10.7,0.0,8.5,,,3419.0,26111
top_cts_cluster12,top,4_cts,12.9,0.0,8.1,,,3427.3,26034
top_scaled_repair,top,5_1_global_route,-143.3,-7165.4,8.0,0,,3891.5,29217
top_scaled_repair,top,6_final,-64.2,-1954.5,6.7,0,0,3891.5,29217
top_hold_platform_rc,top,4_cts,12.9,0.0,8.1,,,3427.3,26034
top_flat_annotated,top,flat_ss_func,-254.2,-1834.6,-26.1,,,,
top_flat_annotated,top,flat_ss_shift,679.6,0.0,22.5,,,,
top_flat_annotated,top,flat_tt_func,-39.7,-39.7,-14.6,,,,
top_flat_annotated,top,flat_tt_shift,727.1,0.0,11.2,,,,
top_flat_annotated,top,flat_ff_func,84.9,0.0,-9.0,,,,
top_flat_annotated,top,flat_ff_shift,754.7,0.0,1.1,,,,
revb_slice_margin5,slice,6_1_eco,-10.6,,6.7,,0,,30810
revb_slice_trial,slice,6_final,5.0,0.0,2.2,,0,4194.3,31027
revb_top_margin5,top,6_1_eco repair,,,,,,,30430
revb_top_margin10,top,6_1_eco repair,,,,,,,30962
revb_top_swaps,top,6_final swaps only,-286.7,,-15.3,,,3844.7,29217
top_routed_eco,top,5_2_eco trial,-64.2,,6.7,,372185,,
slice_outline,slice,4_cts,-5.3,-27.3,-14.2,,,4117.1,30328
slice_outline,slice,6_final,3.4,0.0,-20.9,0,0,4173.0,30938
top_closure,top,3_4_detail_place,8.7,0.0,14.2,,,4287.8,29378
top_closure,top,4_cts,13.2,0.0,8.3,,,4938.3,35298
top_closure,top,5_1_global_route,19.5,0.0,9.6,0,,5402.1,37995
top_closure,top,6_final,10.7,0.0,-32.1,0,0,5402.1,37995
slice_returns,slice,4_cts,-8.8,-241.6,5.1,,,4136.9,30562
slice_returns,slice,5_1_global_route,-12.3,-13.5,12.1,0,,4151.3,30712
slice_returns,slice,5_route,0.4,0.0,0.7,0,0,4151.3,30712
slice_returns,slice,5_2_eco,-17.5,-194.5,10.4,,0,4183.3,31070
slice_returns,slice,5_3_eco,2.4,0.0,10.4,,0,4183.3,31070
slice_returns,slice,6_final,2.4,0.0,10.4,,0,4183.3,31070
slice_clock_wires,slice,4_cts,-8.8,-241.6,5.1,,,4136.9,30562
slice_clock_wires,slice,5_1_global_route,-12.3,-13.7,12.0,0,,4160.6,30841
slice_clock_wires,slice,5_route,-6.7,-12.6,4.4,0,0,4160.6,30841
slice_clock_wires,slice,5_2_eco,-11.0,-52.4,9.9,,0,4186.9,31130
slice_clock_wires,slice,5_3_eco,3.2,0.0,9.9,,0,4186.9,31130
slice_clock_wires,slice,6_final,3.2,0.0,9.9,,0,4186.9,31130
top_slew_rounds,top,3_4_detail_place,4.9,0.0,14.2,,,4287.9,29517
top_slew_rounds,top,4_cts,11.0,0.0,8.7,,,4921.0,35260
top_slew_rounds,top,5_1_global_route,26.4,0.0,2.5,0,,5967.6,41491
slice_gate_enables,slice,5_2_eco,-3.9,-3.9,4.2,,0,4188.4,31118
slice_gate_enables,slice,5_3_eco,8.6,0.0,4.2,,,4188.4,31118
slice_gate_enables,slice,6_final,8.6,0.0,4.2,,,4188.4,31118
revb_slice_gate_enables,slice_revb,6_final,5.2,0.0,-0.8,,0,4261.3,31773
top_one_round,top,3_4_detail_place,33.3,0.0,14.2,,,4287.3,29501
top_one_round,top,4_cts,11.7,0.0,8.5,,,4914.7,35223
top_one_round,top,5_1_global_route,37.7,0.0,2.9,0,,5587.0,39767
top_one_round,top,5_route,,,,0,0,5587.0,39767
top_one_round,top,6_final,11.8,0.0,3.2,,,5587.0,39767
top_split_leaves,top,4_cts,3.3,0.0,8.5,,,4925.6,35308
top_split_leaves,top,5_1_global_route,25.8,0.0,0.4,0,,5588.8,39860
revb_slice_output_margin,slice_revb,6_final,5.0,0.0,3.2,,0,4265.8,31835
top_rehang_gates,top,4_cts,7.2,0.0,8.0,,,4873.7,34506
top_rehang_gates,top,5_1_global_route,43.4,0.0,1.5,0,,5518.5,38833
top_rehang_gates,top,5_route,,,,0,0,5518.5,38833
top_rehang_gates,top,5_2_eco,30.9,0.0,-6.3,,,5518.5,38833
top_rehang_gates,top,5_3_hold,30.6,0.0,5.6,,0,5530.4,38996
top_rehang_gates,top,6_final,30.6,0.0,5.6,,,5530.4,38996
revb_top_local_routes,top_revb,6_1_eco repair,18.5,,4.0,,,,
revb_slice_local_repair,slice_revb,6_1_local,-1.7,-5.1,4.2,,0,,
revb_slice_local_repair,slice_revb,6_final,5.5,0.0,4.2,,0,4277.8,31946
revb_slice_clock_layers,slice_revb,6_1_local,-1.4,-3.6,4.2,,0,,
revb_slice_clock_layers,slice_revb,6_final,5.4,0.0,4.2,,0,4277.8,31946
top_channel_blockages,top,5_1_global_route,39.9,0.0,-1.8,0,,5462.0,38548
top_channel_blockages,top,5_route,,,,0,0,5460.2,38548
top_channel_blockages,top,5_2_eco,25.7,0.0,-4.8,,0,,
top_crossing_drivers,top,5_1_global_route,44.7,0.0,-4.4,0,,5787.0,38549
top_crossing_drivers,top,5_route,,,,0,0,5787.0,38549
top_crossing_drivers,top,5_2_eco,35.4,0.0,-6.9,,0,,
top_crossing_drivers,top,5_3_hold,37.8,0.0,5.0,,0,5795.8,38670
top_crossing_drivers,top,6_final,37.8,0.0,5.0,,0,5795.8,38670
revb_top_crossing_rule,top_revb,6_final,16.1,0.0,1.6,,0,5817.2,38901
revb_top_local_wires,top_revb,6_1_local,16.1,0.0,-0.3,,0,,
revb_top_local_wires,top_revb,6_1_hold,16.1,0.0,4.0,,0,,
revb_top_local_wires,top_revb,6_final,16.1,0.0,4.0,,0,5818.5,38919
release_clean_rebuild,slice,6_final,4.5,0.0,1.2,,0,4151.5,29912
release_clean_rebuild,slice_revb,6_final,5.7,0.0,4.2,,0,,
release_clean_rebuild,top,6_final,25.4,0.0,4.1,,0,5888.2,39750
release_clean_rebuild_top2,top,4_cts,-0.1,-0.1,8.9,,,4911.6,34820
release_clean_rebuild_top2,top,5_1_global_route,39.0,0.0,-2.4,,,,
release_clean_rebuild_top2,top,6_final,4.8,0.0,0.6,,0,5875.1,39431
release_clean_rebuild_top4,top,4_cts,-0.1,-0.1,8.6,,,4912.9,34588
release_clean_rebuild_top4,top,5_1_global_route,53.4,0.0,0.4,0,,5864.6,39055
release_clean_rebuild_top4,top,5_2_eco,19.5,0.0,-10.9,,0,5864.6,39055
release_clean_rebuild_top4,top,5_3_hold,20.0,0.0,-2.8,,0,5892.8,39431
release_clean_rebuild_top4,top,5_4_hold,21.3,0.0,5.4,,0,5899.8,39527
release_clean_rebuild_top4,top,6_final,21.3,0.0,5.4,,0,5899.8,39527
reset_edges_slice,slice,3_4_detail_place,13.3,0.0,4.1,,,3718.7,26381
reset_edges_slice,slice,4_cts,-8.8,-241.6,5.1,,,4136.9,30562
reset_edges_slice,slice,5_1_global_route,-12.3,-17.6,12.0,0,,4158.4,30809
reset_edges_slice,slice,5_route,-2.7,-4.8,6.0,,0,4158.4,30809
reset_edges_slice,slice,5_2_eco,-2.9,-2.9,5.5,,0,4186.9,31093
reset_edges_slice,slice,5_3_eco,9.6,0.0,5.5,,0,4186.9,31093
reset_edges_slice,slice,6_final,9.6,0.0,5.5,,0,4186.9,31093
reset_edges_top,top,3_4_detail_place,46.5,0.0,14.2,,,4271.8,29302
reset_edges_top,top,4_cts,22.0,0.0,9.2,,,4811.6,33708
reset_edges_top,top,5_1_global_route,24.6,0.0,1.7,0,,5744.7,38155
reset_edges_top,top,5_route,125.9,0.0,-17.9,,0,5744.7,38155
reset_edges_top,top,5_2_eco,10.6,0.0,-8.3,,,5744.7,38155
reset_edges_revb_slice,slice,6_1_eco,-12.7,,3.6,,0,,
reset_edges_revb_slice,slice,6_1_local,-6.3,,3.7,,0,,
reset_edges_revb_slice,slice,6_final,6.4,,3.7,,0,,
reset_edges_top,top,5_3_hold,18.5,0.0,5.6,,0,5746.4,38177
corner_rounds_revb_slice,slice,6_1_eco,-12.9,,3.5,,0,,
rebuild_slice,slice,4_cts,-8.8,-241.6,5.1,,,4136.9,30562
rebuild_slice,slice,5_1_global_route,-12.3,-17.6,12.0,0,,4158.4,30809
rebuild_slice,slice,5_route,-2.7,-4.8,6.0,,0,4158.4,30809
rebuild_slice,slice,5_3_eco,9.6,0.0,5.5,,0,4186.9,31093
rebuild_slice,slice,6_final,9.6,0.0,5.5,,0,4186.9,31093
rebuild_slice_2,slice,4_cts,-8.8,-241.6,5.1,,,4136.9,30562
rebuild_slice_2,slice,5_1_global_route,-12.3,-13.7,12.0,0,,4160.2,30836
rebuild_slice_2,slice,5_route,1.1,0.0,5.2,,0,4160.2,30836
rebuild_slice_2,slice,5_3_eco,9.4,0.0,4.7,,0,4187.6,31102
rebuild_slice_2,slice,6_final,9.4,0.0,4.7,,0,4187.6,31102
rebuild_top,top,4_cts,22.0,0.0,8.6,,,4866.9,34477
rebuild_top,top,5_1_global_route,31.4,0.0,-4.9,0,,5905.0,39978
rebuild_top,top,5_route,151.3,0.0,-36.5,,0,5905.0,39978
rebuild_top,top,5_2_eco,18.1,0.0,-5.3,,,5905.0,39978
rebuild_slice_3,slice,4_cts,-8.8,-241.6,5.1,,,4136.9,30562
rebuild_slice_3,slice,5_1_global_route,-12.3,-17.6,12.0,0,,4158.2,30806
rebuild_slice_3,slice,5_route,-4.1,-20.7,6.2,,0,4158.2,30806
rebuild_slice_3,slice,5_3_eco,8.6,0.0,4.9,,0,4185.0,31063
rebuild_slice_3,slice,6_final,8.6,0.0,4.9,,0,4185.0,31063
rebuild_revb_slice_2,slice,6_1_eco,-10.3,-248.8,3.1,,0,4257.7,31747
rebuild_revb_slice_2,slice,6_1_local,-5.3,-22.5,3.2,,0,4276.6,31905
rebuild_revb_slice_2,slice,6_1_slew,-5.3,-22.4,3.2,,0,4277.2,31909
rebuild_revb_slice_2,slice,6_final,5.1,0.0,3.2,,0,4277.2,31909
rebuild_slice_4,slice,4_cts,-8.8,-241.6,5.1,,,4136.9,30562
rebuild_slice_4,slice,5_1_global_route,-12.3,-13.7,12.0,0,,4160.2,30836
rebuild_slice_4,slice,5_route,1.1,0.0,5.2,,0,4160.2,30836
rebuild_slice_4,slice,5_2_eco,-2.7,-2.7,4.7,,0,4187.6,31102
rebuild_slice_4,slice,5_3_eco,9.4,0.0,4.7,,0,4187.6,31102
rebuild_slice_4,slice,6_final,9.4,0.0,4.7,,0,4187.6,31102
rebuild_top_2,top,4_cts,22.0,0.0,8.6,,,4866.9,34477
rebuild_top_2,top,5_1_global_route,39.1,0.0,-5.2,0,,5885.9,39666
rebuild_top_2,top,5_route,135.4,0.0,-36.5,,0,5885.9,39666
rebuild_top_2,top,5_2_eco,20.2,0.0,-12.6,,0,5885.9,39666
rebuild_revb_slice_3,slice,6_1_eco,-8.5,-67.6,3.0,,0,4258.1,31765
rebuild_revb_slice_3,slice,6_1_local,-12.4,-133.0,2.9,,0,4274.5,31898
rebuild_revb_slice_3,slice,6_1_slew,-12.4,-132.4,2.9,,0,4275.0,31900
rebuild_revb_slice_3,slice,6_final,5.8,0.0,2.9,,0,4275.0,31900
