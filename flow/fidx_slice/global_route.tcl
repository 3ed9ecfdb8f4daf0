source flow/fidx_slice/settings.tcl
source flow/fidx_slice/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl

set clock_tree_built 1
open_finish_stage 4_cts $repair_corners
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# global route
file mkdir $build_dir/reports
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/5_1_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns
report_worst_slack -min

# repair on global route parasitics
# The buffers that repair puts beside the SRAM pins land in a channel, and
# legalizing moves them back to the rows, up to 35 um away. Each round repairs
# on the wires of the round before.
for {set round 1} {$round <= $repair_rounds} {incr round} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_global_route.congestion_repair.rpt
  estimate_parasitics -global_routing
  set violations [sta::max_slew_violation_count]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "global route: round %d, %d slew violations, setup %.1f ps" $round $violations $worst]
  if {!$violations && $worst >= 0} break
}

# fill ahead of detailed routing, so that no spacer lands beside a wire
filler_placement $::env(FILL_CELLS)
check_placement

close_finish_stage 5_1_global_route
estimate_parasitics -global_routing
report_finish_stage 5_1_global_route
