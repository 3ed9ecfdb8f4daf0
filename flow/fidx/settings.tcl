set design fidx
set build_dir build/top
set sdc_file constraints/fidx.sdc
set orfs_vars $build_dir/orfs_vars.tcl

# floorplan
set slice_master fidx_slice
set core_margin 1.08
set strip_depth 30.0
set column_channel 12.0
set row_channel 12.0
set side_margin 8.0
set north_margin 6.5
set slice_halo 2.0
set slice_side_halo 6.0
set row_min_width 10.0
set slice_x_grid 0.432
set row_height 0.27
set tap_distance 25

# pins
set pin_layer M5
set pin_depth 0.384
set clock_gap 2.0

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set m7_strap_width 0.544
set m7_strap_spacing 0.352
set m7_strap_pitch 10.8
set m7_strap_offset 2.0
set v6_cut_pitch 0.078

# placement and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.55
set skid_fence_depth 12.0
set setup_margin 20.0

# scan
set scan_chain_count 8
set scan_column_width 6.0
set lockup_latch DLLx1_ASAP7_75t_L
