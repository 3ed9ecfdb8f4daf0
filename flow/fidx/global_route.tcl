source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl

set clock_tree_built 1
open_finish_stage 4_cts $repair_corners
set_routing_layers -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

source flow/fidx/route_view.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set blockages [route_view_begin]

# global route
file mkdir $build_dir/reports
pin_access
global_route -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $build_dir/reports/5_1_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns
report_worst_slack -min
report_check_types -max_slew -violators

# repair on global route parasitics
# Slews and setup are repaired on the estimate of the global routes. Hold waits
# for the routed ECO stage and its extracted wires, since the estimate reads the
# long nets into the north slices up to 1.3 times short and so over-repairs.
for {set round 1} {$round <= $repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/reports/5_1_global_route.congestion_repair_$round.rpt
}

# fill ahead of detailed routing, so that no spacer lands beside a wire
filler_placement $::env(FILL_CELLS)
check_placement

# slices back
route_view_end $blockages

close_finish_stage 5_1_global_route
estimate_parasitics -global_routing
report_finish_stage 5_1_global_route

# overflow, read back from the router's grid
set grid [[ord::get_db_block] getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set overflow 0
for {set level 2} {$level <= 7} {incr level} {
  set layer [[ord::get_db_tech] findRoutingLayer $level]
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
      if {$excess > 0} {
        set overflow [expr {$overflow + $excess}]
      }
    }
  }
}
set metrics [open $build_dir/reports/5_1_global_route.metrics a]
puts $metrics [format "overflow %.0f" $overflow]
puts $metrics "slew_violations [sta::max_slew_violation_count]"
close $metrics
