source flow/fidx_slice/settings.tcl
source flow/common/load.tcl

open_stage 2_5_pdn

global_placement -timing_driven -density $place_density

close_stage 3_1_global_place
