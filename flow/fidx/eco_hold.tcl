source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl
source eco/common.tcl

# hold on the routed top
# Hold is repaired at global routing on estimated wires. In run
# top_rehang_gates the routed extraction then read -6.3 ps at FF on the
# record inputs u_ingress/in_data (46 endpoints under 0), whose registers
# sit behind a late leaf of the register tree. This stage repairs hold on
# the extracted wires of 5_route (the swaps of 5_2_eco keep every wire), puts
# the new buffers in place with every other cell locked, and routes the nets
# of the new cells again; every other net keeps its wires. The procedures
# are the Rev B ECO's (eco/common.tcl).
# Hold is repaired 6 ps beyond the SDC's 5 ps uncertainty; the flow's
# extraction and sign-off's read the same hold at FF in run top_one_round.
set eco_hold_margin 6.0

set clock_tree_built 1
open_finish_stage 5_2_eco $repair_corners
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
# New nets are estimated from placement; without a source they carry only
# their pins' load.
est::set_parasitics_src placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 50 -format end -digits 1 -slack_max 0 \
  > $build_dir/reports/5_3_hold.before.rpt

freeze_clock_tree $block
set before [instance_state $block]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
place_new_cells $block $before

# the nets of new cells lose their wires
set names {}
dict for {name state} [instance_state $block] {
  if {[dict exists $before $name]} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
}
set names [lsort -unique $names]
puts "eco hold: [llength $names] nets of new cells to route again"
clear_net_wires $block $names
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/reports/5_3_hold.congestion.rpt

# every signal net is routed again from its guide
# In run top_channel_blockages the detailed router stopped on a pin without
# access point (DRT-1231) on an unchanged scan flop beside the new buffers;
# with that net's wire cleared, it stayed at 310 markers for 60 iterations.
# The guides of unchanged nets are kept, so the full detailed routing
# follows the same paths as the routing of 5_route, which ended clean. The
# clock nets keep their wires.
if {[llength $names]} {
  clear_signal_wires $block
}
filler_placement $::env(FILL_CELLS)
check_placement
set markers [route_eco $block $build_dir/reports/5_3_hold.drc.rpt $route_end_iteration]
clear_dont_touch $block
close_finish_stage 5_3_hold
if {$markers} {
  error "eco hold: detailed routing ended with $markers DRC markers"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/5_3_hold.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_3_hold.spef
}
report_finish_stage 5_3_hold
