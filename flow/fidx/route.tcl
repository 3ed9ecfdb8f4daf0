source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl

set clock_tree_built 1
open_finish_stage 5_1_global_route $repair_corners
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

set drc_report $build_dir/reports/5_route.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1

# The router can stall on its last few markers, so the nets at any marker
# left lose their wires and are routed again from their guides.
for {set round 1} {$round <= 2 && [drt::detailed_route_num_drvs]} {incr round} {
  set stream [open $drc_report]
  set names [lsort -unique [regexp -all -inline -- {net:\S+} [read $stream]]]
  close $stream
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: round $round routes [llength $names] nets at markers again"
  detailed_route -output_drc $drc_report -droute_end_iter $reroute_iterations -verbose 1
}
close_finish_stage 5_route
set markers [drt::detailed_route_num_drvs]
puts "route: $markers DRC markers"
if {$markers} {
  error "route: detailed routing ended with $markers DRC markers"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_finish_stage 5_route
