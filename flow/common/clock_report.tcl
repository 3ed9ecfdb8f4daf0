# CLOCK_DB names the database and CLOCK_CORNER the corner (ss, tt or ff).
# CLOCK_SPEF, if set, gives extracted parasitics in place of the estimate.
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/fidx_slice/settings.tcl"}]
source flow/fidx_slice/settings_finish.tcl
source flow/common/load.tcl
source flow/common/finish.tcl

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

# registers and SRAMs apart, clock gates left out
# Each pin's latency is taken midway between its early and late arrival.
set macros [lsort -unique [lmap inst [macro_instances [ord::get_db_block]] {[$inst getMaster] getName}]]
set groups {registers {} srams {}}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} continue
  set group [expr {$cell in $macros ? "srams" : "registers"}]
  set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  dict lappend groups $group [list [get_full_name $pin] $latency [get_property $pin slew_max]]
}

file mkdir $build_dir/reports
set report [open $build_dir/reports/$stage.clock_$corner.rpt w]
puts $report "clock $clock_port at $corner, $stage"
puts $report [format "%-10s %6s %8s %8s %8s %8s %8s" group pins min_ps mean_ps max_ps skew_ps slew_ps]
foreach group {registers srams} {
  set pins [dict get $groups $group]
  set latencies [lmap pin $pins {lindex $pin 1}]
  set lowest [tcl::mathfunc::min {*}$latencies]
  set highest [tcl::mathfunc::max {*}$latencies]
  puts $report [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $group [llength $pins] $lowest \
    [expr {[tcl::mathop::+ {*}$latencies] / [llength $pins]}] $highest [expr {$highest - $lowest}] \
    [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]]
}

# the extremes by name
foreach group {registers srams} {
  set sorted [lsort -real -index 1 [dict get $groups $group]]
  foreach pin [concat [lrange $sorted 0 2] [lrange $sorted end-2 end]] {
    puts $report [format "  %-9s %8.1f %8.1f  %s" $group [lindex $pin 1] [lindex $pin 2] [lindex $pin 0]]
  }
}
close $report
puts [exec cat $build_dir/reports/$stage.clock_$corner.rpt]
