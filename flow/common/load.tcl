source $orfs_vars

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

proc set_flow_options {} {
  read_sdc $::sdc_file
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::dont_use_cells
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  }
}

proc open_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  set_flow_options
}

proc close_stage {name} {
  global_connect
  write_db $::build_dir/$name.odb
  report_stage $name
}

proc std_cell_area {block} {
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc macro_instances {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc report_stage {name} {
  set block [ord::get_db_block]
  set placed 0
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      incr placed
    }
  }
  # wires are estimated once most cells have a place
  if {$placed > [llength [$block getInsts]] / 2} {
    estimate_parasitics -placement
  }
  file mkdir $::build_dir/reports
  set report $::build_dir/reports/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report
  report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end -digits 1 >> $report
  report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_wns -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_design_area >> $report

  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      incr cells
    }
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set macro_area 0.0
  foreach inst [macro_instances $block] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set cell_area [std_cell_area $block]
  set utilization [expr {$core_area > 0 ? ($cell_area + $macro_area) / $core_area : 0.0}]
  set metrics [open $::build_dir/reports/$name.metrics w]
  puts $metrics "stage $name"
  puts $metrics [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $metrics [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $metrics [format "hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $metrics [format "cell_area_um2 %.1f" $cell_area]
  puts $metrics [format "macro_area_um2 %.1f" $macro_area]
  puts $metrics [format "core_area_um2 %.1f" $core_area]
  puts $metrics [format "utilization %.4f" $utilization]
  puts $metrics "cells $cells"
  puts $metrics [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
  close $metrics
}
