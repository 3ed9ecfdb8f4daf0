source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl
source eco/common.tcl
source eco/local.tcl

# hold after the clock edits
# The hold stage (eco_hold.tcl) moves slow clock leaves and buffers slow clock
# sinks before it repairs hold, and the timer then reads those clock nets
# from placement or from their old extraction. In run release_clean_rebuild's
# fourth top the routed extraction of 5_3_hold put the clock of
# u_broadcast/g_column[0] about 20 ps later than the stage had read it (the
# new BUFx24 and 29 ps of routed wire before the gate), and hold was -2.8 ps
# at FF on 10 endpoints, 9 of them behind that gate and one behind a moved
# leaf. This stage repairs hold once more on the extraction of 5_3_hold, with
# the same margin and procedures and no clock edit, so that every clock net
# is read as routed; the new cells are placed with every other cell locked
# and the signal nets are routed again from their guides, as in 5_3_hold.
set eco_hold_margin 6.0

set clock_tree_built 1
open_finish_stage 5_3_hold $repair_corners
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_3_hold.spef
}
est::set_parasitics_src placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 50 -format end -digits 1 -slack_max 0 \
  > $build_dir/reports/5_4_hold.before.rpt

freeze_clock_tree $block
set before [instance_state $block]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
place_new_cells $block $before

set names [changed_cell_nets $block $before]
puts "eco hold clock: [llength $names] nets of new, resized or moved cells to route again"
clear_net_wires $block $names
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/5_4_hold.congestion.rpt
if {[llength $names]} {
  clear_signal_wires $block
}
filler_placement $::env(FILL_CELLS)
check_placement
set markers [route_eco $block $build_dir/reports/5_4_hold.drc.rpt $route_end_iteration]
clear_dont_touch $block
close_finish_stage 5_4_hold
if {$markers} {
  error "eco hold clock: detailed routing ended with $markers DRC markers"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_4_hold.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_4_hold.spef
}
report_finish_stage 5_4_hold
