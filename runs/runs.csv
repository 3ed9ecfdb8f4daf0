run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
slice_synth_vt_free,slice,1_synth,-101.1,-5729.4,,,,3713,27146
slice_synth_no_slvt,slice,1_synth,-101.1,-6544.7,,,,3716,27158
slice_place_pin_pairs,slice,3_4_detail_place,-35.1,-186.5,-3.6,,,4345.5,30267
slice_place_cell_pairs,slice,3_4_detail_place,-20.9,-109.2,-3.7,0,,4296.1,29878
