source flow/fidx_slice/settings.tcl
source flow/fidx_slice/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source eco/fidx_slice_settings.tcl
source eco/common.tcl

set clock_tree_built 1
read_corner_libraries $repair_corners
read_db $build_dir/6_1_slew.odb
set_flow_options
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/6_1_slew.spef
}
freeze_clock_tree $block
set before [instance_state $block]

# threshold voltage swaps on the extracted wires
# New nets were estimated without wires in the first round, which left setup
# and a few transitions short once extracted. Swaps keep every footprint and
# pin, so the routing and the extraction still hold.
global_route -start_incremental
swap_slew_drivers $block $build_dir/reports/6_2_swaps.slew.rpt
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
write_swaps $block $before $build_dir/reports/6_2_swaps.txt
