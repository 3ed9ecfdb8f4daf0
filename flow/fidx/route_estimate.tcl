source flow/fidx/settings.tcl
source flow/common/load.tcl

open_stage 3_4_detail_place

# global routing for estimates only
# The placement estimate gives every net the mean resistance of all layers, while
# the long nets of the top cross the slices on M7, which has under half of it.
# The placed database is global routed here to time it on the layers that the
# router picks and to see the overflow; nothing is written back.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_routing_layers -clock M4-$max_routing_layer
global_route -allow_congestion -congestion_report_file $build_dir/reports/3_5_congestion.rpt
estimate_parasitics -global_routing

set report $build_dir/reports/3_5_route_estimate.timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report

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

set metrics [open $build_dir/reports/3_5_route_estimate.metrics w]
puts $metrics [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $metrics [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $metrics "slew_violations [sta::max_slew_violation_count]"
puts $metrics [format "overflow %.0f" $overflow]
close $metrics
