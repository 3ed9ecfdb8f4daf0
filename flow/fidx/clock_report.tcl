# CLOCK_DB names the database and CLOCK_CORNER the corner (ss, tt or ff).
# CLOCK_SPEF, if set, gives extracted parasitics in place of the estimate.
source flow/fidx/settings.tcl
source flow/fidx/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl
source flow/fidx/corners.tcl

set corner $::env(CLOCK_CORNER)
set stage [file rootname [file tail $::env(CLOCK_DB)]]
read_corner_libraries $corner
read_db $::env(CLOCK_DB)
set clock_tree_built 1
set_flow_options
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

source flow/fidx/clock_balance.tcl
set view [lindex [corner_libraries $corner] end]
lassign [slice_insertion $view] slice_min slice_max
set slice_mean [expr {($slice_min + $slice_max) / 2.0}]

proc summary {values} {
  set lowest [tcl::mathfunc::min {*}$values]
  set highest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $lowest $mean $highest [expr {$highest - $lowest}]]
}

# registers by clock, slices apart
set block [ord::get_db_block]
sta::worst_slack_cmd max
set report_name $build_dir/reports/$stage.clock_$corner.rpt
file mkdir $build_dir/reports
set report [open $report_name w]
puts $report "clocks at $corner, $stage, slice tree $slice_min to $slice_max ps (mean $slice_mean)"
puts $report [format "%-10s %6s %8s %8s %8s %8s %8s" clock pins min_ps mean_ps max_ps skew_ps slew_ps]
set register_mean {}
foreach clock {core_clk stg_clk} {
  set latencies {}
  set slews {}
  foreach pin [register_clock_pins $clock] {
    lappend latencies [pin_latency $pin]
    lappend slews [get_property $pin slew_max]
  }
  lassign [summary $latencies] lowest mean highest skew
  dict set register_mean $clock $mean
  puts $report [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock [llength $latencies] \
    $lowest $mean $highest $skew [tcl::mathfunc::max {*}$slews]]
}

# Each slice's registers are clocked at the arrival on its pin plus the
# slice's own insertion delay, which the offset compares with the top's
# core_clk registers.
puts $report ""
puts $report [format "%-10s %8s %8s %8s %8s %8s" slice pin_ps tree_ps total_ps offset_ps slew_ps]
set totals {}
foreach inst [macro_instances $block] {
  set pin [get_pins [$inst getName]/core_clk]
  set arrival [pin_latency $pin]
  set total [expr {$arrival + $slice_mean}]
  lappend totals $total
  puts $report [format "%-10s %8.1f %8.1f %8.1f %8.1f %8.1f" [$inst getName] $arrival $slice_mean $total \
    [expr {$total - [dict get $register_mean core_clk]}] [get_property $pin slew_max]]
}
lassign [summary $totals] lowest mean highest skew
puts $report [format "%-10s %8s %8s %8.1f %8.1f %8s" slices "" "" $mean \
  [expr {$mean - [dict get $register_mean core_clk]}] ""]
puts $report [format "slice skew %.1f ps" $skew]
close $report
puts [exec cat $report_name]
