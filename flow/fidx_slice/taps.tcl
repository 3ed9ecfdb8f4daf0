source flow/fidx_slice/settings.tcl
source flow/common/load.tcl

open_stage 2_3_pins

# rows under the macro halo and the short rows left in the channels are cut,
# which keeps cells out of both
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

close_stage 2_4_taps
