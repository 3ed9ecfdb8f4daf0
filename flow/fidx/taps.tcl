source flow/fidx/settings.tcl
source flow/common/load.tcl

open_stage 2_3_pins

# rows and taps
# The wide halo beside the slices leaves no rows in the channels between columns
# or in the side margins, so that the buses to the north row have those channels
# to themselves and no repeater pulls a net aside into them. Rows stay in the
# strip, in the row channel and along the north edge.
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $slice_side_halo \
  -halo_width_y $slice_halo \
  -row_min_width $row_min_width

close_stage 2_4_taps
