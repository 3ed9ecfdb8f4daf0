set design fidx_slice
set build_dir build/slice
set sdc_file constraints/fidx_slice.sdc
set orfs_vars $build_dir/orfs_vars.tcl

# floorplan
set target_utilization 0.52
# cell area that the tree, hold buffers and repair add after the scan swap
# (slice_eco_timing: 3,238.6 um2 at the floorplan, 4,137.1 um2 final)
set added_cell_fraction 0.277
# placement and repair may add up to 8 points before the clock tree
set utilization_margin {0.04 0.08}
set core_margin 2.16
set channel_width 9.45
set macro_halo 2.0
set row_min_width 10.0
set tap_distance 25

# macro row, west to east, with the flow tables in the middle beside the flow path
set bank_macro fakeregfile_128x64
set table_macro fakeram_256x64
set macro_row_order {bank bank table bank bank}

# pins
set pin_layer M5
set pin_depth 0.384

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
set macro_strap_pitch 2.7
set sram_grid_south_halo 1.0

# placement and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set min_routing_layer M2
set max_routing_layer M6
set place_density 0.60
set setup_margin 0.0

# scan
set scan_chain_count 4
set scan_column_width 6.0
set synchronizer_first_stages {*sync*stage*0*}
