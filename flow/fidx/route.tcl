source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl

set clock_tree_built 1
open_finish_stage 5_1_global_route $repair_corners
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer

detailed_route -output_drc $build_dir/reports/5_route.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
close_finish_stage 5_route
set markers [drt::detailed_route_num_drvs]
puts "route: $markers DRC markers"
if {$markers} {
  error "route: detailed routing ended with $markers DRC markers"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_finish_stage 5_route
